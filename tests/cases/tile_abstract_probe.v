// One tile with a net to each edge
module tile_probe (south_in, north_in, west_in, east_out);
  input south_in, north_in, west_in;
  output east_out;
  wire [639:0] broadcast;
  wire [39:0] lanes;
  wire [13:0] sums;
  assign broadcast[0] = south_in;
  assign broadcast[320] = north_in;
  assign lanes[0] = west_in;
  assign east_out = sums[0];
  saf_tile u_tile (.bcast_in(broadcast), .lane_data(lanes), .sum_data(sums));
endmodule
