// Event sequencer

module saf_sequencer
  import saf_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      advance,
  input  logic                      trig,
  output logic                      swap_accept,
  input  logic                      swap_armed,
  input  logic                      swap_start,
  input  logic                      locked,
  input  logic                      frame_error,
  input  logic                      access_request,
  input  logic                      access_write,
  input  logic [15:2]               access_address,
  input  logic [7:0]                access_write_data,
  input  logic                      access_byte_strobe,
  output logic                      access_start,
  output logic                      access_done,
  output logic                      access_error,
  output logic [31:0]               access_read_data,
  output logic [SRAMS-1:0]          sram_enable,
  output logic                      sram_write,
  output logic [SRAM_ADDR_BITS-1:0] sram_address,
  output logic                      row_capture,
  output logic                      merge_load,
  input  logic [ROW_BITS-1:0]       row_data,
  input  logic [31:0]               read_word,
  output logic [SETTINGS_BITS-1:0]  cfg_data,
  output logic [SLOT_BITS-1:0]      cfg_slot,
  output logic [TILES-1:0]          cfg_write
);

  // Advancing cycles from the swap marker until the egress stage has flipped
  localparam int FLIGHT_CYCLES = 40;

  // A row is read every 16 load steps from step 0, and the tile writes run from step 3 to 258
  localparam int FIRST_WRITE_STEP = 3;

  typedef enum logic [2:0] {
    PORT_IDLE,
    PORT_LOAD,
    PORT_READ,
    PORT_CAPTURE,
    PORT_MERGE,
    PORT_WRITE
  } port_state_t;

  port_state_t          port_state;
  logic [8:0]           load_step;
  logic [7:0]           write_position;
  logic                 writing;
  logic                 last_write;
  logic [SETTINGS_BITS-1:0] tile_settings;

  logic                 trig_q;
  logic                 trigger_accept;
  logic                 trigger_refuse;

  logic [EVENT_BITS:0]  event_count;
  logic [EVENT_BITS-1:0] start_register;
  logic                 ready;
  logic                 overrun;
  logic                 unaligned;
  logic                 frame_error_flag;
  logic                 loading;
  logic                 pending;
  logic [EVENT_BITS-1:0] pending_event;
  logic [EVENT_BITS-1:0] active_event;
  logic [EVENT_BITS-1:0] shadow_event;
  logic                 active_loaded;
  logic                 in_flight;
  logic [5:0]           flight_count;

  logic                 swapping;
  logic                 flight_end;
  logic                 load_due;
  logic                 load_end;
  logic                 start_hold;
  logic                 immediate_start;
  logic                 queued_valid;
  logic [EVENT_BITS-1:0] queued_event;
  logic [EVENT_BITS-1:0] next_event;

  logic                 memory_access;
  logic                 word_valid;
  logic                 register_valid;
  logic [1:0]           register_index;
  logic                 byte_write;
  logic                 memory_start;
  logic                 register_access;
  logic [SRAMS-1:0]     word_select;
  logic [4:0]           count_value;
  logic [EVENT_BITS-1:0] start_value;
  logic                 count_ok;
  logic                 start_ok;
  logic                 count_write;
  logic                 start_write;
  logic                 status_write;
  logic                 register_fault;
  logic [31:0]          register_value;
  logic                 refused_select;
  logic                 refused_clear;
  logic [7:0]           refused_count;

  // Decode the access
  assign memory_access = !access_address[15];
  assign word_valid = access_address[6:2] < 5'(ROW_WORDS);
  assign register_valid = access_address[14:4] == '0;
  assign register_index = access_address[3:2];
  assign refused_select = access_address[14:2] == 13'd4;
  assign byte_write = access_write && access_byte_strobe;

  assign access_start = access_request && (!memory_access || !word_valid || (port_state == PORT_IDLE && !load_due));
  assign memory_start = access_start && memory_access && word_valid;
  assign register_access = access_start && !memory_start;

  always_comb begin
    word_select = '0;
    for (int k = 0; k < SRAMS; k++) begin
      word_select[k] = access_address[6:3] == 4'(k);
    end
  end

  // Check register writes
  assign count_value = access_write_data[4:0];
  assign start_value = access_write_data[EVENT_BITS-1:0];
  assign count_ok = count_value != '0 && count_value <= 5'(EVENTS);
  assign start_ok = {1'b0, start_value} < event_count;

  assign count_write = register_access && register_valid && register_index == 2'd0 && byte_write && count_ok;
  assign start_write = register_access && register_valid && register_index == 2'd1 && byte_write && start_ok;
  assign status_write = register_access && register_valid && register_index == 2'd2 && byte_write;
  assign refused_clear = register_access && refused_select && byte_write;

  always_comb begin
    if (memory_access) begin
      register_fault = 1'b1;
    end else if (refused_select) begin
      register_fault = 1'b0;
    end else if (!register_valid) begin
      register_fault = 1'b1;
    end else if (byte_write && register_index == 2'd0) begin
      register_fault = !count_ok;
    end else if (byte_write && register_index == 2'd1) begin
      register_fault = !start_ok;
    end else begin
      register_fault = 1'b0;
    end
  end

  // Read registers
  always_comb begin
    case (register_index)
      2'd0: register_value = 32'(event_count);
      2'd1: register_value = 32'(start_register);
      2'd2: register_value = 32'({unaligned, pending, loading, swapping, locked, frame_error_flag, overrun, ready});
      default: register_value = 32'({active_loaded, shadow_event, active_event});
    endcase
  end

  // Capture the trigger every cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      trig_q <= 1'b0;
    end else begin
      trig_q <= trig;
    end
  end

  // A trigger is accepted only with READY and LOCKED both set at the edge
  // that decides it (release 2.1); before frame alignment it is refused
  assign trigger_accept = trig_q && ready && locked;
  assign trigger_refuse = trig_q && !(ready && locked);
  assign swap_accept = trigger_accept;

  // Count the swap through the tiles
  assign swapping = swap_armed || swap_start || in_flight;
  assign flight_end = in_flight && advance && flight_count == 6'(FLIGHT_CYCLES - 1);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_flight <= 1'b0;
      flight_count <= '0;
    end else if (swap_start) begin
      in_flight <= 1'b1;
      flight_count <= 6'd1;
    end else if (flight_end) begin
      in_flight <= 1'b0;
    end else if (in_flight && advance) begin
      flight_count <= flight_count + 1'b1;
    end
  end

  // Choose the next load
  assign load_due = loading && port_state != PORT_LOAD;
  assign load_end = last_write;
  assign start_hold = loading || swapping || trigger_accept;
  assign immediate_start = start_write && !start_hold;
  assign queued_valid = start_write || pending;
  assign queued_event = start_write ? start_value : pending_event;
  assign next_event = ({1'b0, active_event} + 1'b1 >= event_count) ? '0 : active_event + 1'b1;

  // Track events and banks
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      loading <= 1'b0;
      active_event <= '0;
      shadow_event <= '0;
      active_loaded <= 1'b0;
    end else if (immediate_start) begin
      loading <= 1'b1;
      shadow_event <= start_value;
    end else if (load_end) begin
      loading <= queued_valid;
      if (queued_valid) begin
        shadow_event <= queued_event;
      end
    end else if (flight_end) begin
      loading <= 1'b1;
      shadow_event <= queued_valid ? queued_event : next_event;
    end else if (swap_start) begin
      active_event <= shadow_event;
      shadow_event <= active_event;
      active_loaded <= 1'b1;
    end
  end

  // Hold a START write that arrives during a load or swap
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending <= 1'b0;
      pending_event <= '0;
    end else if (load_end || flight_end) begin
      pending <= 1'b0;
    end else if (start_write && start_hold) begin
      pending <= 1'b1;
      pending_event <= start_value;
    end
  end

  // Update status and software registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready <= 1'b0;
      overrun <= 1'b0;
      unaligned <= 1'b0;
      frame_error_flag <= 1'b0;
      event_count <= 5'(EVENTS);
      start_register <= '0;
    end else begin
      if (load_end && !queued_valid) begin
        ready <= 1'b1;
      end else if (trigger_accept || start_write) begin
        ready <= 1'b0;
      end

      if (trigger_refuse) begin
        overrun <= 1'b1;
      end else if (status_write && access_write_data[1]) begin
        overrun <= 1'b0;
      end

      if (trig_q && !locked) begin
        unaligned <= 1'b1;
      end else if (status_write && access_write_data[7]) begin
        unaligned <= 1'b0;
      end

      if (frame_error) begin
        frame_error_flag <= 1'b1;
      end else if (status_write && access_write_data[2]) begin
        frame_error_flag <= 1'b0;
      end

      if (count_write) begin
        event_count <= count_value;
      end

      if (start_write) begin
        start_register <= start_value;
      end
    end
  end

  // Count the refused triggers for REFUSED, saturating at 255. A trigger
  // refused in the cycle of a clearing write leaves a count of one.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      refused_count <= '0;
    end else if (refused_clear) begin
      refused_count <= 8'(trigger_refuse);
    end else if (trigger_refuse && refused_count != '1) begin
      refused_count <= refused_count + 1'b1;
    end
  end

  // Run the memory port
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_state <= PORT_IDLE;
      load_step <= '0;
      sram_enable <= '0;
      sram_write <= 1'b0;
      row_capture <= 1'b0;
    end else begin
      row_capture <= |sram_enable && !sram_write;
      case (port_state)
        PORT_IDLE: begin
          if (load_due) begin
            port_state <= PORT_LOAD;
            load_step <= 9'd1;
            sram_enable <= '1;
          end else if (memory_start) begin
            port_state <= PORT_READ;
            sram_enable <= word_select;
          end else begin
            sram_enable <= '0;
          end
        end
        PORT_LOAD: begin
          load_step <= load_step + 1'b1;
          sram_enable <= {SRAMS{load_step[3:0] == '0 && !load_step[8]}};
          if (load_end) begin
            port_state <= PORT_IDLE;
          end
        end
        PORT_READ: begin
          sram_enable <= '0;
          port_state <= PORT_CAPTURE;
        end
        PORT_CAPTURE: begin
          port_state <= PORT_MERGE;
        end
        PORT_MERGE: begin
          if (access_write) begin
            sram_enable <= word_select;
            sram_write <= 1'b1;
            port_state <= PORT_WRITE;
          end else begin
            port_state <= PORT_IDLE;
          end
        end
        default: begin
          sram_enable <= '0;
          sram_write <= 1'b0;
          port_state <= PORT_IDLE;
        end
      endcase
    end
  end

  // Address the memories
  always_ff @(posedge clk) begin
    if (port_state == PORT_IDLE && load_due) begin
      sram_address <= {shadow_event, SLOT_BITS'(0)};
    end else if (port_state == PORT_LOAD) begin
      sram_address <= {shadow_event, load_step[7:4]};
    end else if (memory_start) begin
      sram_address <= access_address[14:7];
    end
  end

  assign merge_load = port_state == PORT_MERGE && access_write;

  // Answer the access
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      access_done <= 1'b0;
      access_error <= 1'b0;
    end else begin
      access_done <= register_access || port_state == PORT_MERGE;
      if (register_access) begin
        access_error <= register_fault;
      end else if (port_state == PORT_MERGE) begin
        access_error <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (register_access) begin
      access_read_data <= register_fault ? '0 : refused_select ? 32'(refused_count) : register_value;
    end else if (port_state == PORT_MERGE) begin
      access_read_data <= read_word;
    end
  end

  // Step through the 256 tile writes
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      writing <= 1'b0;
      write_position <= '0;
      last_write <= 1'b0;
    end else begin
      last_write <= writing && write_position == '1;
      if (port_state == PORT_LOAD && load_step == 9'(FIRST_WRITE_STEP - 1)) begin
        writing <= 1'b1;
        write_position <= '0;
      end else if (writing) begin
        writing <= write_position != '1;
        write_position <= write_position + 1'b1;
      end
    end
  end

  // Select the tile settings

  always_comb begin
    tile_settings = '0;
    for (int t = 0; t < TILES; t++) begin
      if (write_position[3:0] == 4'(t)) begin
        tile_settings = row_data[t*SETTINGS_BITS +: SETTINGS_BITS];
      end
    end
  end

  // Drive the settings bus
  always_ff @(posedge clk) begin
    if (writing) begin
      cfg_data <= tile_settings;
      cfg_slot <= write_position[7:4];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_write <= '0;
    end else if (writing) begin
      cfg_write <= TILES'(1) << write_position[3:0];
    end else begin
      cfg_write <= '0;
    end
  end

endmodule
