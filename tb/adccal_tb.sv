// ADCCAL top-level testbench

`timescale 1ns/1ps

module adccal_tb;

  localparam int MAX_CYCLES = 262144;
  localparam int MAX_OPERATIONS = 8192;
  localparam int LATENCY = 14;
  localparam int LATENCY_LIMIT = 16;
  localparam int HANDSHAKE_LIMIT = 16;
  localparam int LATE_START = 12;
  localparam int DRAIN_LIMIT = 3000;
  localparam int ERROR_LIMIT = 10;
  localparam int PROGRESS_EVERY = 10000;
  localparam int INITIAL_PORT_RESET = 3;

  // Edge offsets as fractions of the core period
  localparam real STIMULUS_DELAY = 0.25;
  localparam real REG_CLK_SKEW = 0.3;
  localparam real REG_DRIVE_DELAY = 0.1;

  // Ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic [47:0] in_data = '0;
  wire out_valid;
  wire [63:0] out_data;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [9:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  adccal dut (
    .core_clk (core_clk),
    .core_rst_n (core_rst_n),
    .in_valid (in_valid),
    .in_data (in_data),
    .out_valid (out_valid),
    .out_data (out_data),
    .reg_clk (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req (reg_req),
    .reg_we (reg_we),
    .reg_addr (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en (scan_en),
    .test_mode (test_mode),
    .scan_in (scan_in),
    .scan_out (scan_out)
  );

  // Case data, filled with ones so that short files show up
  logic [31:0] meta [0:3];
  logic [51:0] stimulus [0:MAX_CYCLES-1];
  logic [67:0] expected [0:MAX_CYCLES-1];
  logic [115:0] operations [0:MAX_OPERATIONS-1];

  string case_files [3] = '{"meta", "stim", "expect"};
  string test_name = "";
  string case_dir = "tests/cases";
  real period_ns = 1.0;
  int cycle_count = 0;
  int operation_count = 0;
  bit is_workload = 1'b0;
  bit loaded = 1'b0;

  // Run state
  int core_edges = 0;
  int errors = 0;
  bit finished = 1'b0;
  int words_compared = 0;
  int mismatches = 0;
  int test_mode_cycles = 0;

  // Latency and throughput
  int words_in_flight [$];
  int latency_count = 0;
  int latency_max = 0;
  bit previous_in_valid = 1'b0;
  bit previous_out_valid = 1'b0;
  int last_reset_line = -1000;
  int valid_out_first = -1;
  int valid_out_last = -1;
  int valid_out_words = 0;

  // Register port state
  typedef enum int {IDLE, WAIT_ACK, WAIT_HOLD, WAIT_DROP} access_state_t;
  access_state_t access_state = IDLE;
  int reg_edge = -1;
  int next_operation = 0;
  int current_operation = -1;
  int access_wait = 0;
  int access_start_edge = 0;
  bit after_wait = 1'b0;
  bit port_reset_active = 1'b1;
  int port_reset_assert_edge = -1;
  int port_reset_release_edge = INITIAL_PORT_RESET - 1;
  bit post_reset_access = 1'b0;
  logic previous_ack = 1'b0;
  logic [31:0] read_value = '0;
  int writes_done = 0;
  int reads_compared = 0;
  int port_resets = 0;
  int accesses_abandoned = 0;
  int post_reset_accesses = 0;
  int late_operations = 0;
  int latest_start = 0;
  int longest_ack_wait = 0;
  int longest_drop_wait = 0;

  function automatic real read_period();
    real value;
    value = 1.0;
    if ($value$plusargs("period_ns=%f", value) && value <= 0.0) value = 1.0;
    return value;
  endfunction

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    $display("summary: %0d cycles, %0d words compared, %0d mismatches, %0d latency measurements, %0d cycles in test mode",
             core_edges, words_compared, mismatches, latency_count, test_mode_cycles);
    $display("summary: %0d of %0d register operations, %0d writes, %0d reads compared, %0d port resets, %0d abandoned, %0d late",
             next_operation, operation_count, writes_done, reads_compared, port_resets,
             accesses_abandoned, late_operations);
    $display("summary: reg_ack rose within %0d and fell within %0d reg_clk cycles outside resets, limit %0d",
             longest_ack_wait, longest_drop_wait, HANDSHAKE_LIMIT);
    $display("summary: operations started up to %0d cycles after their start cycle, %0d requests right after a port reset",
             latest_start, post_reset_accesses);
    if (errors == 0 && loaded) begin
      $display("FIGURE cycles %0d", cycle_count);
      if (is_workload) begin
        $display("FIGURE samples_per_cycle %0.3f",
                 4.0 * valid_out_words / (valid_out_last - valid_out_first + 1));
        $display("FIGURE latency_cycles %0d", latency_max);
      end
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic fail(string message);
    if (finished) return;
    errors++;
    $display("ERROR at %0t: %s", $realtime, message);
    if (errors >= ERROR_LIMIT) begin
      $display("stopping after %0d errors", errors);
      finish_run();
    end
  endtask

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // Load the case folder
  task automatic load_case(output bit ok);
    string folder;
    string name;
    ok = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=<name> given");
      return;
    end
    void'($value$plusargs("case_dir=%s", case_dir));
    is_workload = (test_name == "workload");
    folder = {case_dir, "/", test_name};
    foreach (meta[i]) meta[i] = '1;
    for (int i = 0; i < MAX_CYCLES; i++) begin
      stimulus[i] = '1;
      expected[i] = '1;
    end
    for (int i = 0; i < MAX_OPERATIONS; i++) operations[i] = '1;

    foreach (case_files[i]) begin
      name = {folder, "/", case_files[i], ".hex"};
      if (!file_exists(name)) begin
        fail({"missing case file ", name});
        return;
      end
    end
    $readmemh({folder, "/meta.hex"}, meta);
    if ($isunknown({meta[0], meta[1]}) || meta[0] == 0 || meta[0] > MAX_CYCLES ||
        meta[1] > MAX_OPERATIONS || meta[2] !== '1) begin
      fail($sformatf("meta.hex unreadable: %h %h %h", meta[0], meta[1], meta[2]));
      return;
    end
    cycle_count = meta[0];
    operation_count = meta[1];
    if (operation_count > 0 && !file_exists({folder, "/regs.hex"})) begin
      fail({"missing case file ", folder, "/regs.hex"});
      return;
    end
    $readmemh({folder, "/stim.hex"}, stimulus);
    $readmemh({folder, "/expect.hex"}, expected);
    if (operation_count > 0) $readmemh({folder, "/regs.hex"}, operations);

    // Check line counts and fields
    for (int i = 0; i < cycle_count; i++) begin
      if ($isunknown({stimulus[i], expected[i]}) || stimulus[i][51] != 1'b0 || expected[i][67:66] != 2'b00) begin
        fail($sformatf("stim.hex or expect.hex has no valid line %0d", i));
        return;
      end
    end
    if (cycle_count < MAX_CYCLES && (stimulus[cycle_count] !== '1 || expected[cycle_count] !== '1)) begin
      fail("stim.hex or expect.hex is longer than meta.hex says");
      return;
    end
    for (int i = 0; i < operation_count; i++) begin
      if ($isunknown(operations[i]) || operations[i][115:112] != 4'h0 || operations[i][79:76] > 4'd4) begin
        fail($sformatf("regs.hex line %0d unreadable: %h", i, operations[i]));
        return;
      end
    end
    if (operation_count < MAX_OPERATIONS && operations[operation_count] !== '1) begin
      fail("regs.hex is longer than meta.hex says");
      return;
    end
    ok = 1'b1;
    $display("case %s: %0d cycles, %0d register operations, core period %0.3f ns",
             test_name, cycle_count, operation_count, period_ns);
  endtask

  // Clocks
  // Derive reg_clk from the core edge count, so that its rising edges stay 0.3 periods after every
  // tenth core rising edge at any period, as the case timing assumes.
  initial begin : clocks
    real half;
    real skew;
    period_ns = read_period();
    half = period_ns / 2.0;
    skew = REG_CLK_SKEW * period_ns;
    core_clk = 1'b0;
    reg_clk = 1'b0;
    core_edges = 0;
    forever begin
      #(half);
      core_clk = 1'b1;
      core_edges = core_edges + 1;
      if ((core_edges - 1) % 10 == 0) begin
        #(skew) reg_clk = 1'b1;
        #(half - skew) core_clk = 1'b0;
      end else if ((core_edges - 1) % 10 == 5) begin
        #(skew) reg_clk = 1'b0;
        #(half - skew) core_clk = 1'b0;
      end else begin
        #(half) core_clk = 1'b0;
      end
    end
  end

  task automatic apply_stimulus(int line);
    test_mode = stimulus[line][50];
    core_rst_n = stimulus[line][49];
    in_valid = stimulus[line][48];
    in_data = stimulus[line][47:0];
  endtask

  // Check the outputs after edge c
  task automatic check_cycle(int c);
    logic [67:0] want;
    logic valid_now;
    logic [63:0] data_now;
    bit stage_reset;
    bit valid_sampled;
    int latency;

    want = expected[c];
    valid_now = out_valid;
    data_now = out_data;

    // Reset acts on the registers at edge c when the pin was low two lines earlier, and the
    // outputs stay zero until the first word sampled after it reaches stage 14.
    stage_reset = (c < 2) || (stimulus[c - 2][49] == 1'b0);
    if (c >= 2 && stimulus[c - 2][49] == 1'b0) last_reset_line = c - 2;

    if (c >= 2 && last_reset_line >= c - 15 && (valid_now !== 1'b0 || data_now !== 64'd0))
      fail($sformatf("cycle %0d: outputs not zero during core reset, valid %b data %h", c, valid_now, data_now));
    // A netlist's scan outputs follow the chains while test_mode is high
    if (c >= 2 && test_mode === 1'b0 && scan_out !== 8'd0)
      fail($sformatf("cycle %0d: scan_out %h in functional mode", c, scan_out));
    if (test_mode === 1'b1) test_mode_cycles++;

    // Compare with the model
    if (want[65]) begin
      words_compared++;
      if ({valid_now, data_now} !== want[64:0]) begin
        mismatches++;
        fail($sformatf("mismatch in cycle %0d: expected valid %b lanes %h %h %h %h, actual valid %b lanes %h %h %h %h",
                       c, want[64], want[15:0], want[31:16], want[47:32], want[63:48],
                       valid_now, data_now[15:0], data_now[31:16], data_now[47:32], data_now[63:48]));
      end
    end

    // Latency from the rising edges of the valid stream
    if (stage_reset) words_in_flight.delete();
    if (c >= 3 && valid_now === 1'b1 && previous_out_valid === 1'b0) begin
      if (words_in_flight.size() == 0) begin
        fail($sformatf("cycle %0d: out_valid rose with no valid word in flight", c));
      end else begin
        latency = c + 1 - words_in_flight.pop_front();
        latency_count++;
        if (latency > latency_max) latency_max = latency;
        if (latency != LATENCY)
          fail($sformatf("cycle %0d: latency %0d cycles, specified %0d (limit %0d)", c, latency, LATENCY,
                         LATENCY_LIMIT));
      end
    end
    if (words_in_flight.size() > 0 && c + 1 - words_in_flight[0] > LATENCY_LIMIT) begin
      fail($sformatf("no valid output within %0d cycles of the word sampled at edge %0d",
                     LATENCY_LIMIT, words_in_flight[0]));
      void'(words_in_flight.pop_front());
    end
    valid_sampled = !stage_reset && stimulus[c][48];
    if (valid_sampled && !previous_in_valid) words_in_flight.push_back(c);
    previous_in_valid = valid_sampled;
    previous_out_valid = valid_now;

    // Sustained throughput since the latest reset
    if (stage_reset) begin
      valid_out_first = -1;
      valid_out_last = -1;
      valid_out_words = 0;
    end else if (valid_now === 1'b1) begin
      if (valid_out_first < 0) valid_out_first = c;
      valid_out_last = c;
      valid_out_words++;
    end
  endtask

  // Core side
  initial begin : core_side
    bit ok;
    $timeformat(-9, 1, " ns", 0);
    period_ns = read_period();
    load_case(ok);
    if (!ok) begin
      finish_run();
    end else begin
      loaded = 1'b1;
      apply_stimulus(0);
      $display("phase reset: core_rst_n low from cycle 0");
      for (int c = 0; c < cycle_count && !finished; c++) begin
        @(posedge core_clk);
        #(STIMULUS_DELAY * period_ns);
        check_cycle(c);
        if (c + 1 < cycle_count) begin
          if (stimulus[c + 1][49] && !stimulus[c][49])
            $display("phase traffic: core_rst_n released at cycle %0d", c + 1);
          if (!stimulus[c + 1][49] && stimulus[c][49])
            $display("phase reset: core_rst_n asserted at cycle %0d", c + 1);
          if (stimulus[c + 1][50] && !stimulus[c][50])
            $display("phase test mode: test_mode raised at cycle %0d", c + 1);
          if (!stimulus[c + 1][50] && stimulus[c][50])
            $display("phase traffic: test_mode lowered at cycle %0d", c + 1);
          apply_stimulus(c + 1);
        end
        if ((c + 1) % PROGRESS_EVERY == 0)
          $display("cycle %0d: %0d words compared, %0d of %0d register operations started",
                   c + 1, words_compared, next_operation, operation_count);
      end

      // Let the register operations drain
      if (!finished && !operations_done()) begin
        $display("phase drain: %0d register operations left after the last stimulus line",
                 operation_count - next_operation);
        for (int c = 0; c < DRAIN_LIMIT && !operations_done(); c++) @(posedge core_clk);
        #(STIMULUS_DELAY * period_ns);
        if (!operations_done())
          fail($sformatf("register operations not done %0d cycles after the stimulus", DRAIN_LIMIT));
      end
      if (port_resets > 0 && post_reset_accesses == 0)
        fail("no register request was made in the first reg_clk cycle after a port reset");
      if (is_workload && latency_count == 0) fail("latency not measured in the workload");
      if (is_workload && valid_out_words == 0) fail("no valid output in the workload");
      finish_run();
    end
  end

  // Watchdog
  initial begin : watchdog
    wait (loaded);
    repeat (cycle_count + DRAIN_LIMIT + 100) @(posedge core_clk);
    fail("watchdog: run exceeded its cycle limit");
    finish_run();
  end

  function automatic bit operations_done();
    return next_operation >= operation_count && access_state == IDLE && !port_reset_active;
  endfunction

  function automatic int operation_start(int index);
    return int'(operations[index][111:80]);
  endfunction

  function automatic int operation_kind(int index);
    return int'(operations[index][79:76]);
  endfunction

  task automatic start_access(int index);
    logic [115:0] operation;
    int late;
    operation = operations[index];
    reg_we = (operation[79:76] == 4'd0) || (operation[79:76] == 4'd4);
    reg_addr = operation[73:64];
    reg_wdata = reg_we ? operation[63:32] : 32'd0;
    reg_req = 1'b1;
    access_state = WAIT_ACK;
    access_wait = 0;
    access_start_edge = reg_edge;
    current_operation = index;
    post_reset_access = port_resets > 0 && !port_reset_active &&
                        reg_edge >= port_reset_release_edge && reg_edge <= port_reset_release_edge + 1;
    if (port_reset_active)
      $display("register operation %0d requested during a port reset", index);
    late = core_edges - operation_start(index);
    if (late > latest_start) latest_start = late;
    if (late > LATE_START) begin
      late_operations++;
      if (late_operations <= 5)
        $display("note: register operation %0d started %0d cycles after its start cycle", index, late);
    end
  endtask

  task automatic end_access();
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  endtask

  // Register port, stepped just after every reg_clk rising edge
  task automatic register_step();
    logic ack_now;
    logic request_seen;
    logic [115:0] operation;
    bit in_port_reset;
    bit reset_settling;
    bit counting;
    int kind;

    if (finished) return;
    reg_edge++;
    ack_now = reg_ack;
    request_seen = reg_req;
    counting = core_rst_n && reg_rst_n;

    // Check the handshake rules
    // An acknowledge may still arrive for an abandoned request until the port reset has passed
    // its synchroniser, two edges after the pin fell.
    in_port_reset = reg_edge >= port_reset_assert_edge + 3 &&
                    (port_reset_active || reg_edge <= port_reset_release_edge + 3);
    reset_settling = port_resets > 0 && reg_edge > port_reset_assert_edge &&
                     reg_edge < port_reset_assert_edge + 3;
    if (reg_edge >= 2) begin
      if ($isunknown(ack_now))
        fail($sformatf("cycle %0d: reg_ack unknown", core_edges));
      else if (in_port_reset && ack_now)
        fail($sformatf("cycle %0d: reg_ack high while the register port is in reset", core_edges));
      else if (!previous_ack && ack_now && request_seen !== 1'b1 && !reset_settling)
        fail($sformatf("cycle %0d: reg_ack rose while reg_req was low", core_edges));
      else if (previous_ack && !ack_now && request_seen !== 1'b0)
        fail($sformatf("cycle %0d: reg_ack fell while reg_req was high", core_edges));
    end
    previous_ack = ack_now;

    // Release a port reset
    if (port_reset_active && reg_edge >= port_reset_release_edge) begin
      reg_rst_n = 1'b1;
      port_reset_active = 1'b0;
      $display("phase port reset: reg_rst_n released at cycle %0d", core_edges);
    end

    // Abandon an access for a port reset that is due
    if (access_state != IDLE && next_operation < operation_count &&
        operation_kind(next_operation) == 2 && core_edges >= operation_start(next_operation)) begin
      if (access_state == WAIT_ACK) begin
        accesses_abandoned++;
        $display("register operation %0d abandoned for a port reset", current_operation);
      end
      end_access();
      access_state = IDLE;
    end

    // Access in progress
    if (access_state == WAIT_ACK) begin
      if (ack_now === 1'b1) begin
        operation = operations[current_operation];
        if (operation[79:76] == 4'd1) begin
          read_value = reg_rdata;
          reads_compared++;
          if ((read_value & operation[31:0]) !== (operation[63:32] & operation[31:0]))
            fail($sformatf("cycle %0d: register read %0d at 0x%03h: expected %h mask %h, read %h",
                           core_edges, current_operation, operation[73:64], operation[63:32],
                           operation[31:0], read_value));
        end else begin
          writes_done++;
        end
        if (post_reset_access) begin
          post_reset_accesses++;
          $display("register request after a port reset acknowledged %0d reg_clk cycles after it was raised",
                   reg_edge - access_start_edge);
        end
        if (access_wait + 1 > longest_ack_wait) longest_ack_wait = access_wait + 1;
        access_wait = 0;
        // Hold reg_req after the acknowledge for the cycles in the mask field
        if (operation[79:76] == 4'd4 && operation[31:0] > 0) begin
          $display("register operation %0d: reg_req held %0d reg_clk cycles after reg_ack", current_operation,
                   operation[31:0]);
          access_state = WAIT_HOLD;
        end else begin
          end_access();
          access_state = WAIT_DROP;
        end
      end else if (counting && access_wait + 1 > HANDSHAKE_LIMIT) begin
        fail($sformatf("cycle %0d: register operation %0d: no reg_ack within %0d reg_clk cycles",
                       core_edges, current_operation, HANDSHAKE_LIMIT));
        end_access();
        access_state = IDLE;
      end else if (counting) begin
        access_wait++;
      end
    end else if (access_state == WAIT_HOLD) begin
      if (ack_now !== 1'b1)
        fail($sformatf("cycle %0d: reg_ack fell while reg_req was held high", core_edges));
      access_wait++;
      if (access_wait >= int'(operations[current_operation][31:0])) begin
        end_access();
        access_state = WAIT_DROP;
        access_wait = 0;
      end
    end else if (access_state == WAIT_DROP) begin
      if (ack_now === 1'b0) begin
        if (access_wait + 1 > longest_drop_wait) longest_drop_wait = access_wait + 1;
        access_state = IDLE;
      end else begin
        if (operations[current_operation][79:76] == 4'd1 && reg_rdata !== read_value)
          fail($sformatf("cycle %0d: reg_rdata changed from %h to %h while reg_ack was high", core_edges,
                         read_value, reg_rdata));
        if (counting) access_wait++;
        if (access_wait > HANDSHAKE_LIMIT) begin
          fail($sformatf("cycle %0d: register operation %0d: reg_ack still high %0d reg_clk cycles after reg_req fell",
                         core_edges, current_operation, HANDSHAKE_LIMIT));
          access_state = IDLE;
        end
      end
    end

    // Start the next operations that are due
    while (next_operation < operation_count && !finished) begin
      kind = operation_kind(next_operation);
      if (core_edges < operation_start(next_operation)) break;
      if (kind == 3) begin
        after_wait = 1'b1;
        next_operation++;
        continue;
      end
      if (kind == 2) begin
        if (port_reset_active || access_state != IDLE) break;
        if (operations[next_operation][63:32] == 0) begin
          fail($sformatf("register operation %0d: port reset of zero cycles", next_operation));
          next_operation++;
          continue;
        end
        reg_rst_n = 1'b0;
        port_reset_active = 1'b1;
        port_reset_assert_edge = reg_edge;
        port_reset_release_edge = reg_edge + int'(operations[next_operation][63:32]);
        port_resets++;
        after_wait = 1'b0;
        $display("phase port reset: reg_rst_n asserted at cycle %0d for %0d reg_clk cycles",
                 core_edges, operations[next_operation][63:32]);
        next_operation++;
        break;
      end
      if (access_state != IDLE || (port_reset_active && !after_wait)) break;
      start_access(next_operation);
      after_wait = 1'b0;
      next_operation++;
      break;
    end
  endtask

  initial begin : register_side
    period_ns = read_period();
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    wait (loaded);
    forever begin
      @(posedge reg_clk);
      #(REG_DRIVE_DELAY * period_ns);
      register_step();
    end
  end

endmodule
