// saf_top testbench

module saf_top_tb;

  localparam int SCAN_CHAINS = 68;
  localparam int ENTRIES = 8;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam real PCLK_PHASE_NS = 3.3;
  localparam int HOLD_LIMIT = 20000;
  localparam int TRANSFER_LIMIT = 500;
  localparam real WATCHDOG_NS = 1.0e6;

  // Cases, read from the project's root
  localparam string CASES = "tests/cases/";

  // answers expected of a transfer
  localparam int ANSWER_OKAY = 0;
  localparam int ANSWER_ERROR = 1;
  localparam int ANSWER_EITHER = 2;
  localparam int ANSWER_ABANDONED = 3;

  // reset_at of a transfer that starts while rst_n is held
  localparam int DURING_RESET = -2;

  // output expected in a cycle
  localparam int EXPECT_NONE = 0;
  localparam int EXPECT_IDLE = 1;
  localparam int EXPECT_RECORD = 2;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n;
  logic         presetn;
  logic [639:0] lane_data = '0;
  logic         lane_frame = 1'b0;
  logic         lane_valid = 1'b0;
  logic         trig = 1'b0;
  logic         trig_apb = 1'b0;
  logic [55:0]  sum_data;
  logic         sum_frame;
  logic         sum_valid;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [15:0]  paddr = '0;
  logic [31:0]  pwdata = '0;
  logic [3:0]   pstrb = '0;
  logic [2:0]   pprot = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic [SCAN_CHAINS-1:0] scan_out;

  // resets from the link script and from the APB script
  logic rst_n_link = 1'b0;
  logic rst_n_apb = 1'b1;
  logic presetn_start = 1'b0;
  logic presetn_apb = 1'b1;
  assign rst_n = rst_n_link & rst_n_apb;
  assign presetn = presetn_start & presetn_apb;

  saf_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .lane_data  (lane_data),
    .lane_frame (lane_frame),
    .lane_valid (lane_valid),
    .trig       (trig | trig_apb),
    .sum_data   (sum_data),
    .sum_frame  (sum_frame),
    .sum_valid  (sum_valid),
    .pclk       (pclk),
    .presetn    (presetn),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .pstrb      (pstrb),
    .pprot      (pprot),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    ({SCAN_CHAINS{1'b0}}),
    .scan_out   (scan_out)
  );

  // run settings
  string test_name;
  real   period_ns = 1.0;
  real   run_period_ns = 1.0;
  int    errors = 0;
  string case_name = "";
  int    case_errors [string];

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    run_period_ns = period_ns;
  end

  // clocks
  initial begin
    #0.001;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(PCLK_PHASE_NS);
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  // watchdog
  initial begin
    #(WATCHDOG_NS);
    $display("ERROR watchdog: no end after %0.0f ns", WATCHDOG_NS);
    $display("BENCH FAIL %s", test_name);
    $error("watchdog");
    $finish;
  end

  function automatic void fail(string message);
    errors++;
    if (case_name != "") case_errors[case_name]++;
    if (errors <= 30) begin
      $display("ERROR at %0.1f ns: %s", $realtime, message);
    end
  endfunction

  // shared between the link driver and the APB master
  int apb_go = 0;
  int apb_done = 0;
  int apb_checked = 0;
  int agreements_checked = 0;
  int reset_ready_checked = 0;
  int transfers = 0;

  // minimum reset lengths in ns
  function automatic real rst_n_length();
    return (64.0 * period_ns > 4.0 * PCLK_PERIOD_NS) ? 64.0 * period_ns : 4.0 * PCLK_PERIOD_NS;
  endfunction

  function automatic real presetn_length();
    return (16.0 * period_ns > 4.0 * PCLK_PERIOD_NS) ? 16.0 * period_ns : 4.0 * PCLK_PERIOD_NS;
  endfunction

  // ---------------------------------------------------------------
  // Link driver and sum checker

  int cycle = 0;
  int valid_index = 0;
  int entry_kind [ENTRIES];
  bit entry_valid [ENTRIES];
  bit entry_frame [ENTRIES];
  int entry_first [ENTRIES];
  logic [55:0] entry_data [ENTRIES];
  int input_cycle_of [int];
  int expect_file;
  int outputs_checked = 0;
  int sums_checked = 0;

  // measured figures
  bit measuring = 1'b0;
  int window_start = -1;
  int window_end = -1;
  int window_cycles = 0;
  int window_valid = 0;
  realtime window_start_ns = -1.0;
  realtime window_end_ns = -1.0;
  int first_sum_cycle = -1;
  int sum_cycles = 0;
  int latency_max = 0;

  function automatic void check_outputs();
    int slot;
    slot = (cycle - 2) % ENTRIES;
    if (cycle < 2 || rst_n !== 1'b1) begin
      return;
    end
    if (entry_kind[slot] == EXPECT_NONE) begin
      return;
    end
    outputs_checked++;
    if (entry_kind[slot] == EXPECT_IDLE || !entry_valid[slot]) begin
      if (sum_valid !== 1'b0 || sum_frame !== 1'b0) begin
        fail($sformatf("cycle %0d: sum_valid %b sum_frame %b, expected both low", cycle, sum_valid, sum_frame));
      end
      return;
    end
    if (sum_valid !== 1'b1 || sum_frame !== entry_frame[slot] || sum_data !== entry_data[slot]) begin
      fail($sformatf("cycle %0d: sum_valid %b sum_frame %b sum_data %014h, expected 1 %b %014h",
                     cycle, sum_valid, sum_frame, sum_data, entry_frame[slot], entry_data[slot]));
      return;
    end
    sums_checked++;

    // measure at the ports
    if (sum_frame && input_cycle_of.exists(entry_first[slot])) begin
      int latency;
      latency = cycle - input_cycle_of[entry_first[slot]];
      if (latency > latency_max) latency_max = latency;
    end
    if (window_start >= 0 && cycle >= window_start + 2 && (window_end < 0 || cycle < window_end + 2)) begin
      if (first_sum_cycle < 0) first_sum_cycle = cycle;
      sum_cycles++;
    end
  endfunction

  task automatic next_cycle();
    @(negedge clk);
    cycle++;
    check_outputs();
    if (cycle == window_start) window_start_ns = $realtime;
    if (cycle == window_end) window_end_ns = $realtime;
    if (measuring) begin
      window_cycles++;
    end
  endtask

  function automatic void set_entry(int kind);
    entry_kind[cycle % ENTRIES] = kind;
    entry_valid[cycle % ENTRIES] = 1'b0;
  endfunction

  function automatic logic [639:0] random_lanes();
    logic [639:0] value;
    for (int i = 0; i < 20; i++) begin
      value[32*i +: 32] = $urandom;
    end
    return value;
  endfunction

  task automatic stall_cycle();
    next_cycle();
    lane_valid = 1'b0;
    lane_frame = 1'b0;
    trig = 1'b0;
    lane_data = random_lanes();
    set_entry(EXPECT_IDLE);
  endtask

  task automatic data_cycle(bit valid, bit frame, bit trigger, logic [639:0] data);
    string line;
    int code;
    int expect_valid;
    int expect_frame;
    int expect_first;
    logic [55:0] expect_data;
    next_cycle();
    lane_valid = valid;
    lane_frame = frame;
    trig = trigger;
    lane_data = data;
    if (!valid) begin
      set_entry(EXPECT_IDLE);
      return;
    end
    if (measuring) window_valid++;
    input_cycle_of[valid_index] = cycle;
    valid_index++;

    // take the expected output of this valid cycle
    code = 0;
    while (code == 0) begin
      if ($fgets(line, expect_file) == 0) begin
        fail($sformatf("expected results end before valid cycle %0d", valid_index - 1));
        set_entry(EXPECT_NONE);
        return;
      end
      if (line.len() > 0 && line[0] != "#") begin
        code = $sscanf(line, "%d %d %d %h", expect_valid, expect_frame, expect_first, expect_data);
      end
    end
    if (code != 4) begin
      fail($sformatf("unreadable expected result: %s", line));
    end
    entry_kind[cycle % ENTRIES] = EXPECT_RECORD;
    entry_valid[cycle % ENTRIES] = (expect_valid != 0);
    entry_frame[cycle % ENTRIES] = (expect_frame != 0);
    entry_first[cycle % ENTRIES] = expect_first;
    entry_data[cycle % ENTRIES] = expect_data;
  endtask

  task automatic link_reset(int count, bit traffic);
    for (int i = 0; i < count; i++) begin
      next_cycle();
      rst_n_link = 1'b0;
      lane_valid = traffic;
      lane_frame = 1'b0;
      trig = traffic && (i < count / 2) && ($urandom % 4 == 0);
      lane_data = random_lanes();
      set_entry(EXPECT_IDLE);
    end
    next_cycle();
    rst_n_link = 1'b1;
    lane_valid = 1'b0;
    lane_frame = 1'b0;
    trig = 1'b0;
    set_entry(EXPECT_IDLE);
  endtask

  // Stall the link until an APB group is done, and end the run if the port hangs
  task automatic hold_for_apb(int group);
    int waited;
    int seen;
    waited = 0;
    seen = transfers;
    while (apb_done < group) begin
      stall_cycle();
      waited++;
      if (transfers != seen) begin
        waited = 0;
        seen = transfers;
      end
      if (waited > HOLD_LIMIT) begin
        fail($sformatf("no APB transfer ended in %0d cycles while waiting for group %0d", waited, group));
        finish_run();
      end
    end
  endtask

  initial begin : link_driver
    int link_file;
    string line;
    string path;
    int code;
    int count;
    int value;
    int valid;
    int frame;
    int trigger;
    logic [639:0] data;
    real clock_ns;
    bit finished;

    for (int i = 0; i < ENTRIES; i++) begin
      entry_kind[i] = EXPECT_NONE;
    end
    #0.002;

    // open the run's files
    path = {CASES, test_name, ".link"};
    link_file = $fopen(path, "r");
    expect_file = $fopen({CASES, test_name, ".expect"}, "r");
    if (link_file == 0 || expect_file == 0) begin
      $display("ERROR cannot open the files of run %s", test_name);
      $display("BENCH FAIL %s", test_name);
      $error("missing stimulus");
      $finish;
    end
    $display("run %s: period %0.3f ns", test_name, period_ns);

    // Hold both resets together from the start, each at its minimum length
    fork
      begin
        #(presetn_length());
        @(negedge pclk);
        presetn_start = 1'b1;
      end
    join_none
    while ($realtime < rst_n_length()) begin
      stall_cycle();
      rst_n_link = 1'b0;
    end
    next_cycle();
    rst_n_link = 1'b1;
    set_entry(EXPECT_IDLE);
    $display("run %s: reset released at cycle %0d", test_name, cycle);

    // play the link script
    finished = 1'b0;
    while (!finished) begin
      if ($fgets(line, link_file) == 0) begin
        fail("link script ends without its end line");
        break;
      end
      if (line.len() == 0 || line[0] == "#") begin
        continue;
      end
      case (line[0])
        "c": begin
          code = $sscanf(line, "c %d %d %d %h", valid, frame, trigger, data);
          if (code != 4) fail($sformatf("unreadable link line: %s", line));
          data_cycle(valid != 0, frame != 0, trigger != 0, data);
        end
        "s": begin
          code = $sscanf(line, "s %d", count);
          if (code != 1) fail($sformatf("unreadable link line: %s", line));
          repeat (count) stall_cycle();
        end
        "r": begin
          code = $sscanf(line, "r %d %d", count, value);
          if (code != 2) fail($sformatf("unreadable link line: %s", line));
          $display("run %s: rst_n for %0d cycles at cycle %0d", test_name, count, cycle);
          link_reset(count, value != 0);
        end
        "g": begin
          code = $sscanf(line, "g %d", value);
          if (code != 1) fail($sformatf("unreadable link line: %s", line));
          apb_go = value;
        end
        "w": begin
          code = $sscanf(line, "w %d", value);
          if (code != 1) fail($sformatf("unreadable link line: %s", line));
          hold_for_apb(value);
        end
        "m": begin
          code = $sscanf(line, "m %d", value);
          if (code != 1) fail($sformatf("unreadable link line: %s", line));
          if (value != 0) begin
            measuring = 1'b1;
            window_start = cycle + 1;
          end else begin
            measuring = 1'b0;
            window_end = cycle + 1;
          end
        end
        "k": begin
          code = $sscanf(line, "k %f", clock_ns);
          if (code != 1) fail($sformatf("unreadable link line: %s", line));
          period_ns = (clock_ns > 0.0) ? clock_ns : run_period_ns;
          $display("run %s: clk period %0.3f ns from cycle %0d", test_name, period_ns, cycle);
        end
        "e": finished = 1'b1;
        default: fail($sformatf("unknown link line: %s", line));
      endcase
    end

    // Drain the APB script and the sum pipeline
    apb_go = 1 << 30;
    hold_for_apb(1 << 30);
    repeat (80) stall_cycle();
    while ($fgets(line, expect_file) != 0) begin
      if (line.len() > 0 && line[0] != "#") begin
        fail("expected results left over at the end of the link script");
        break;
      end
    end
    finish_run();
  end

  // ---------------------------------------------------------------
  // APB master


  realtime presetn_release_time = -1.0;
  int pulses_running = 0;
  bit trigger_busy = 1'b0;
  logic [31:0] read_data_of [int];
  logic [31:0] expected_of [int];
  logic [31:0] other_of [int];
  logic [31:0] mask_of [int];
  logic answer_of [int];

  // Start the next transfer on a pclk falling edge
  task automatic align_to_pclk();
    if ($realtime != presetn_release_time) @(negedge pclk);
  endtask

  task automatic pulse_reset(string kind, real phase_ns);
    #(phase_ns);
    if (kind == "r" || kind == "b") rst_n_apb = 1'b0;
    if (kind == "p" || kind == "b") presetn_apb = 1'b0;
    fork
      if (kind == "r" || kind == "b") begin
        #(rst_n_length());
        rst_n_apb = 1'b1;
      end
      if (kind == "p" || kind == "b") begin
        #(presetn_length());
        @(negedge pclk);
        presetn_apb = 1'b1;
        presetn_release_time = $realtime;
      end
    join
  endtask

  task automatic transfer(bit write, logic [15:0] address, logic [31:0] data, logic [3:0] strobe,
                          string reset_kind, int reset_at, int reset_phase,
                          int answer, logic [31:0] read_data, logic [31:0] mask, logic [31:0] other,
                          int trigger_offset, output bit abandoned);
    int waited;
    bit reset_started;
    abandoned = 1'b0;
    reset_started = 1'b0;

    // Start the transfer two pclk cycles into an rst_n pulse, once the port
    // has seen it
    if (reset_kind == "r" && reset_at == DURING_RESET) begin
      pulses_running++;
      fork
        begin
          pulse_reset(reset_kind, reset_phase / 10.0);
          pulses_running--;
        end
      join_none
      reset_started = 1'b1;
      repeat (2) @(negedge pclk);
    end

    // A reset before the transfer ends in the cycle before its setup phase
    if (reset_kind != "n" && reset_at < 0 && reset_at != DURING_RESET) begin
      pulse_reset(reset_kind, reset_phase / 10.0);
      if (presetn_apb !== 1'b1 || rst_n_apb !== 1'b1) fail("reset pulse did not end");
      align_to_pclk();
    end

    // setup phase
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : $urandom;
    pstrb = write ? strobe : 4'($urandom);
    pprot = 3'($urandom);
    if (reset_kind != "n" && reset_at >= 0) begin
      pulses_running++;
      fork
        begin
          repeat (reset_at) @(posedge pclk);
          pulse_reset(reset_kind, reset_phase / 10.0);
          pulses_running--;
        end
      join_none
      reset_started = 1'b1;
    end

    // Raise trig for one clk cycle, a given number of clk cycles into the transfer
    if (trigger_offset > 0) begin
      trigger_busy = 1'b1;
      fork
        begin
          repeat (trigger_offset) @(negedge clk);
          trig_apb = 1'b1;
          @(negedge clk);
          trig_apb = 1'b0;
          repeat (2) @(negedge clk);
          trigger_busy = 1'b0;
        end
      join_none
    end

    // access phase
    @(negedge pclk);
    if (presetn !== 1'b1) begin
      abandoned = 1'b1;
    end else begin
      penable = 1'b1;
      waited = 0;
      forever begin
        #1;
        if (presetn !== 1'b1) begin
          abandoned = 1'b1;
          break;
        end
        if (pready === 1'b1) break;
        if (pready !== 1'b0) fail($sformatf("pready is %b in a transfer to %04h", pready, address));
        @(negedge pclk);
        waited++;
        if (waited > TRANSFER_LIMIT) begin
          fail($sformatf("no pready for %0d pclk cycles, transfer to %04h", waited, address));
          finish_run();
        end
      end
    end

    if (abandoned) begin
      psel = 1'b0;
      penable = 1'b0;
    end else begin
      apb_checked++;
      answer_of[transfers] = pslverr;
      if (!write && pslverr === 1'b0) begin
        read_data_of[transfers] = prdata;
        expected_of[transfers] = read_data;
        other_of[transfers] = other;
        mask_of[transfers] = mask;
      end
      if (answer == ANSWER_OKAY && pslverr !== 1'b0) begin
        fail($sformatf("transfer %0d %s %04h: pslverr %b, expected 0", transfers, write ? "write" : "read", address, pslverr));
      end else if (answer == ANSWER_ERROR && pslverr !== 1'b1) begin
        fail($sformatf("transfer %0d %s %04h: pslverr %b, expected 1", transfers, write ? "write" : "read", address, pslverr));
      end else if (answer == ANSWER_EITHER && pslverr !== 1'b0 && pslverr !== 1'b1) begin
        fail($sformatf("transfer %0d %s %04h: pslverr %b", transfers, write ? "write" : "read", address, pslverr));
      end else if (!write && answer != ANSWER_ABANDONED && pslverr === 1'b0
                   && ((prdata ^ read_data) & mask) !== 32'h0 && ((prdata ^ other) & mask) !== 32'h0) begin
        fail($sformatf("transfer %0d read %04h: prdata %08h, expected %08h under mask %08h",
                       transfers, address, prdata, read_data, mask));
      end
      @(negedge pclk);
      psel = 1'b0;
      penable = 1'b0;
    end

    // Let the trigger be decided before the next transfer
    if (trigger_busy) begin
      wait (!trigger_busy);
      @(negedge pclk);
    end

    // Let a reset of the transfer run to its end, also one that starts
    // only after the transfer has ended
    if (reset_started) begin
      wait (pulses_running == 0);
      align_to_pclk();
    end
    transfers++;
  endtask

  initial begin : apb_master
    int apb_file;
    string line;
    int code;
    int write;
    logic [15:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    int delay;
    string reset_kind;
    int reset_at;
    int reset_phase;
    int answer;
    logic [31:0] read_data;
    logic [31:0] mask;
    logic [31:0] other;
    int group;
    bit abandoned;
    int trigger_offset;
    int first;
    int first_bit;
    int second;
    int second_bit;

    #0.002;
    trigger_offset = 0;
    apb_file = $fopen({CASES, test_name, ".apb"}, "r");
    if (apb_file == 0) begin
      $display("ERROR cannot open the APB script of run %s", test_name);
      $display("BENCH FAIL %s", test_name);
      $error("missing stimulus");
      $finish;
    end
    wait (presetn === 1'b1);
    @(negedge pclk);

    forever begin
      if ($fgets(line, apb_file) == 0) begin
        fail("APB script ends without its end line");
        break;
      end
      if (line.len() == 0 || line[0] == "#") continue;
      if (line[0] == "x") break;
      if (line[0] == "n") begin
        code = $sscanf(line, "n %s", case_name);
        if (code != 1) fail($sformatf("unreadable APB line: %s", line));
        $display("run %s: case %s from cycle %0d", test_name, case_name, cycle);
        continue;
      end
      if (line[0] == "t") begin
        code = $sscanf(line, "t %d", trigger_offset);
        if (code != 1) fail($sformatf("unreadable APB line: %s", line));
        continue;
      end
      if (line[0] == "a") begin
        agreements_checked++;
        code = $sscanf(line, "a %d %d %d %d", first, first_bit, second, second_bit);
        if (code != 4) begin
          fail($sformatf("unreadable APB line: %s", line));
        end else if (!read_data_of.exists(first) || !read_data_of.exists(second)) begin
          fail($sformatf("transfers %0d and %0d: no read data to compare", first, second));
        end else if (read_data_of[first][first_bit] !== read_data_of[second][second_bit]) begin
          fail($sformatf("transfer %0d bit %0d is %b and transfer %0d bit %0d is %b, expected equal",
                         first, first_bit, read_data_of[first][first_bit],
                         second, second_bit, read_data_of[second][second_bit]));
        end
        continue;
      end
      // A write cut by a reset answers without error exactly when it landed,
      // which a later read of its word shows
      if (line[0] == "e") begin
        agreements_checked++;
        code = $sscanf(line, "e %d %d", first, second);
        if (code != 2) begin
          fail($sformatf("unreadable APB line: %s", line));
        end else if (!answer_of.exists(first) || !read_data_of.exists(second)) begin
          fail($sformatf("transfers %0d and %0d: no answer or read data to compare", first, second));
        end else if (answer_of[first] === 1'b0 && ((read_data_of[second] ^ other_of[second]) & mask_of[second]) !== 32'h0) begin
          fail($sformatf("transfer %0d ended without error, but read %0d gives %08h, not the written %08h",
                         first, second, read_data_of[second], other_of[second]));
        end else if (answer_of[first] === 1'b1 && ((read_data_of[second] ^ expected_of[second]) & mask_of[second]) !== 32'h0) begin
          fail($sformatf("transfer %0d ended with pslverr, but read %0d gives %08h, not the old %08h",
                         first, second, read_data_of[second], expected_of[second]));
        end else if (answer_of[first] !== 1'b0 && answer_of[first] !== 1'b1) begin
          fail($sformatf("transfer %0d: pslverr %b", first, answer_of[first]));
        end
        continue;
      end
      if (line[0] == "g") begin
        code = $sscanf(line, "g %d", group);
        if (code != 1) fail($sformatf("unreadable APB line: %s", line));
        apb_done = group - 1;
        while (apb_go < group) @(negedge pclk);
        continue;
      end
      code = $sscanf(line, "o %d %h %h %h %d %s %d %d %d %h %h %h", write, address, data, strobe, delay,
                     reset_kind, reset_at, reset_phase, answer, read_data, mask, other);
      if (code != 12) begin
        fail($sformatf("unreadable APB line: %s", line));
        continue;
      end
      repeat (delay) @(negedge pclk);
      transfer(write != 0, address, data, strobe, reset_kind, reset_at, reset_phase,
               answer, read_data, mask, other, trigger_offset, abandoned);
      trigger_offset = 0;
    end
    apb_done = 1 << 30;
  end

  // pready is low from the second pclk edge after presetn falls
  int presetn_low_edges = 0;
  always @(posedge pclk) begin
    if (presetn !== 1'b1) begin
      presetn_low_edges++;
    end else begin
      presetn_low_edges = 0;
    end
  end

  always @(negedge pclk) begin
    if (presetn !== 1'b1 && presetn_low_edges >= 2) reset_ready_checked++;
    if (presetn !== 1'b1 && presetn_low_edges >= 2 && pready !== 1'b0) begin
      fail($sformatf("pready is %b while presetn is asserted, %0d pclk edges into the reset, transfer %0d",
                     pready, presetn_low_edges, transfers));
    end
  end

  // ---------------------------------------------------------------
  // Verdict

  task automatic finish_run();
    $display("run %s: %0d cycles, %0d valid inputs, %0d output cycles checked, %0d with sums, %0d transfers checked",
             test_name, cycle, valid_index, outputs_checked, sums_checked, apb_checked);
    if (window_start >= 0) begin
      int output_cycles;
      if (window_cycles > 0) begin
        $display("FIGURE samples_per_cycle %0.2f", 64.0 * window_valid / window_cycles);
      end

      // Give the window's ends for the power activity
      if (window_start_ns >= 0.0 && window_end_ns > window_start_ns) begin
        $display("FIGURE window_start_ns %0.3f", window_start_ns);
        $display("FIGURE window_end_ns %0.3f", window_end_ns);
      end else begin
        fail("the measured window has no end");
      end
      output_cycles = window_end + 2 - first_sum_cycle;
      if (first_sum_cycle >= 0 && output_cycles > 0) begin
        $display("FIGURE sums_per_cycle %0.2f", 4.0 * sum_cycles / output_cycles);
      end else begin
        fail("no sums in the measured window");
      end
      if (latency_max > 0) begin
        $display("FIGURE latency_cycles %0d", latency_max);
      end else begin
        fail("no frame start seen at the sum lanes");
      end
    end
    if (outputs_checked == 0) begin
      fail("no output cycle was checked");
    end
    $display("run %s: %0d checks (%0d output cycles, %0d transfers, %0d agreements, %0d pclk cycles of presetn)",
             test_name, outputs_checked + apb_checked + agreements_checked + reset_ready_checked,
             outputs_checked, apb_checked, agreements_checked, reset_ready_checked);
    foreach (case_errors[name]) begin
      $display("run %s: case %s failed %0d checks", test_name, name, case_errors[name]);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL %s", test_name);
      $error("%0d checks failed", errors);
    end
    $finish;
  endtask

endmodule
