// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int PATTERN_BITS = 320;
  localparam int MAX_CYCLES = 8192;
  localparam real HALF_PERIOD = 5.0;

  reg         core_clk = 1'b0;
  reg         reg_clk = 1'b0;
  reg         core_rst_n = 1'b1;
  reg         reg_rst_n = 1'b1;
  reg         in_valid = 1'b0;
  reg  [47:0] in_data = 48'd0;
  reg         reg_req = 1'b0;
  reg         reg_we = 1'b0;
  reg  [9:0]  reg_addr = 10'd0;
  reg  [31:0] reg_wdata = 32'd0;
  reg         scan_en = 1'b1;
  reg         test_mode = 1'b1;
  reg  [7:0]  scan_in = 8'd0;
  wire        out_valid;
  wire [63:0] out_data;
  wire        reg_ack;
  wire [31:0] reg_rdata;
  wire [7:0]  scan_out;

  adccal dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  int length [CHAINS];
  bit invert [CHAINS];
  bit pattern [CHAINS][MAX_CYCLES];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int failures;
  int cycles;

  // Advance both shift clocks by one period
  task automatic clock_cycle();
    #(HALF_PERIOD);
    core_clk = 1'b1;
    reg_clk = 1'b1;
    #(HALF_PERIOD);
    core_clk = 1'b0;
    reg_clk = 1'b0;
  endtask

  initial begin
    // Read the chain lengths traced from the netlist
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("chain_invert%0d=%%d", chain), value)) begin
        $fatal(1, "SCAN FAIL: no +chain_length%0d or +chain_invert%0d", chain, chain);
      end
      invert[chain] = value[0];
      if (length[chain] < 1 || length[chain] + PATTERN_BITS > MAX_CYCLES) begin
        $fatal(1, "SCAN FAIL: chain %0d has length %0d", chain, length[chain]);
      end
      if (length[chain] + PATTERN_BITS > cycles) begin
        cycles = length[chain] + PATTERN_BITS;
      end
    end

    // Draw a pattern for each chain that opens with a 0011 flush
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic bit [31:0] state = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      for (int bit_index = 0; bit_index < cycles; bit_index++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][bit_index] = (bit_index < 16) ? bit_index[1] : state[0];
      end
    end
    $display("Shift: %0d cycles of 10 ns on both clocks, scan_en and test_mode high", cycles);

    // Shift; after edge c the last flop holds bit c - length + 1
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      clock_cycle();
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int source = cycle - length[chain] + 1;
        if (source >= 0) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][source] ^ invert[chain])) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $display("  chain %0d: bit %0d came out as %b after edge %0d, expected %b", chain,
                       source, scan_out[chain], cycle, pattern[chain][source] ^ invert[chain]);
            end
          end
        end
      end
    end

    // Report each chain
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("Chain %0d: %0d flops, %s, %0d bits compared, %0d mismatches", chain, length[chain],
               invert[chain] ? "inverting" : "in phase", compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] < PATTERN_BITS) begin
        failures++;
      end
    end

    // Check that the outputs are held low in functional mode
    test_mode = 1'b0;
    scan_en = 1'b0;
    #1;
    if (scan_out !== 8'd0) begin
      $display("  scan_out is %b with test_mode low", scan_out);
      failures++;
    end else begin
      $display("Outputs: scan_out low with test_mode low");
    end

    if (failures != 0) begin
      $fatal(1, "SCAN FAIL: %0d chains or checks failed", failures);
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
