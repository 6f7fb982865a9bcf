// Reset from an unknown start

`timescale 1ns/1ps

module adccal_reset_x_tb;

  localparam real CORE_HALF = 0.5;
  localparam real REG_HALF = 5.0;
  localparam int REG_RESET_CYCLES = 4;
  localparam int RUN_CYCLES = 400;

  reg         core_clk = 1'b0;
  reg         reg_clk = 1'b0;
  reg         core_rst_n = 1'b0;
  reg         reg_rst_n = 1'b0;
  reg         in_valid = 1'b0;
  reg  [47:0] in_data = 48'd0;
  reg         reg_req = 1'b0;
  reg         reg_we = 1'b0;
  reg  [9:0]  reg_addr = 10'd0;
  reg  [31:0] reg_wdata = 32'd0;
  reg         scan_en = 1'b0;
  reg         test_mode = 1'b0;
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

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(REG_HALF) reg_clk = ~reg_clk;

  int core_edges;
  int reg_edges;
  int failures;
  int core_samples;
  int reg_samples;
  int data_unknown;
  int core_reset_cycles;
  bit done;

  always @(posedge core_clk) core_edges++;
  always @(posedge reg_clk) reg_edges++;

  // Note a failure, with the first few in full
  task automatic miss(input string text);
    failures++;
    if (failures <= 10) begin
      $display("  at %0.1f ns: %s", $realtime, text);
    end
  endtask

  // Check the core-side outputs mid-cycle, once the reset has acted (three edges)
  always @(negedge core_clk) begin
    if (core_edges >= 3 && !done) begin
      core_samples++;
      if ($isunknown(out_valid)) miss($sformatf("out_valid is %b", out_valid));
      if ($isunknown(scan_out)) miss($sformatf("scan_out is %b", scan_out));
      if (core_edges < core_reset_cycles) begin
        if (out_valid !== 1'b0 || out_data !== 64'd0) begin
          miss($sformatf("out_valid %b, out_data %h during the core reset", out_valid, out_data));
        end
      end else if ($isunknown(out_data)) begin
        data_unknown++;
        miss($sformatf("out_data is %h", out_data));
      end
    end
  end

  // Check the port outputs mid-cycle, once the port reset has acted
  always @(negedge reg_clk) begin
    if (reg_edges >= 3 && !done) begin
      reg_samples++;
      if ($isunknown(reg_ack)) miss($sformatf("reg_ack is %b", reg_ack));
      if (reg_edges < REG_RESET_CYCLES + 3 && reg_ack !== 1'b0) begin
        miss($sformatf("reg_ack is %b during the port reset", reg_ack));
      end
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) miss($sformatf("reg_rdata is %h with reg_ack high", reg_rdata));
    end
  end

  // One register access through the four-phase handshake
  task automatic access(input bit write, input [9:0] address, input [31:0] data, output [31:0] read);
    int waited = 0;
    @(posedge reg_clk);
    #1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    while (reg_ack !== 1'b1 && waited < 32) begin
      @(posedge reg_clk);
      #1;
      waited++;
    end
    read = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack !== 1'b0 && waited < 64) begin
      @(posedge reg_clk);
      #1;
      waited++;
    end
    if (waited >= 64) miss($sformatf("the access to %h was not acknowledged", address));
  endtask

  initial begin
    bit [31:0] step;
    bit [31:0] info;
    string order;

    // Hold the core reset past the port's, or release it before the port reset has acted
    if (!$value$plusargs("order=%s", order)) order = "port_first";
    if (order == "port_first") begin
      core_reset_cycles = 60;
    end else if (order == "core_first") begin
      core_reset_cycles = 20;
    end else begin
      $fatal(1, "RESET X FAIL: unknown +order=%s", order);
    end
    $display("Reset (%s): both resets low from an unknown start, %0d core and %0d port cycles",
             order, core_reset_cycles, REG_RESET_CYCLES);

    // Release each reset between edges of its own clock
    fork
      begin
        wait (reg_edges == REG_RESET_CYCLES);
        #(REG_HALF / 2);
        reg_rst_n = 1'b1;
      end
      begin
        wait (core_edges == core_reset_cycles);
        #(CORE_HALF / 2);
        core_rst_n = 1'b1;
      end
    join
    $display("Released the port reset after %0d port edges and the core reset after %0d core edges",
             REG_RESET_CYCLES, core_reset_cycles);

    // Stream words, valid in runs, while a register is written and read back
    fork
      begin
        for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
          @(negedge core_clk);
          in_valid = (cycle % 7) != 3;
          in_data = {$urandom, $urandom};
        end
      end
      begin
        repeat (6) @(posedge reg_clk);
        access(1'b1, 10'h002, 32'h1f1f_3f3f, step);
        access(1'b0, 10'h002, 32'd0, step);
        if (step !== 32'h1f1f_3f3f) miss($sformatf("STEP read back as %h", step));
        access(1'b0, 10'h005, 32'd0, info);
        $display("Register port: STEP written as 1f1f3f3f and read back as %h, INFO reads %h", step, info);
      end
    join
    done = 1'b1;

    $display("Checked %0d core and %0d port samples, out_data unknown in %0d", core_samples, reg_samples,
             data_unknown);
    if (failures != 0) begin
      $fatal(1, "RESET X FAIL: %0d unknown or nonzero outputs after the reset had acted", failures);
    end
    $display("RESET X PASS");
    $finish;
  end

endmodule
