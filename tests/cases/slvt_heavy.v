// SLVT-heavy netlist

module slvt_heavy (a, b, c, y, z);
  input a;
  input b;
  input c;
  output y;
  output z;
  wire ab;
  wire abc;
  wire nc;

  TAPCELL_ASAP7_75t_R tap_0 ();
  AND2x2_ASAP7_75t_SL u_and (.A(a), .B(b), .Y(ab));
  OR2x2_ASAP7_75t_L u_or (.A(ab), .B(c), .Y(abc));
  INVx1_ASAP7_75t_SL u_inv (.A(c), .Y(nc));
  BUFx2_ASAP7_75t_R u_buffer_y (.A(abc), .Y(y));
  NAND2xp5_ASAP7_75t_L u_nand (.A(nc), .B(a), .Y(z));
endmodule
