// Memory clock gating under the workload

`timescale 1ns/1ps

module memory_clock_tb;

  localparam int MACROS = 5;
  localparam int REPORT_LIMIT = 3;

  adccal_tb bench();

  // Watch each macro's clock pin and chip enable
  string names [MACROS] = '{"u_wave.u_bank0", "u_wave.u_bank1", "u_snap.u_raw", "u_snap.u_cor", "u_table.u_ram"};
  wire [MACROS-1:0] memory_clk;
  wire [MACROS-1:0] chip_enable;

  assign memory_clk[0] = bench.dut.u_wave.u_bank0.u_mem.clk;
  assign memory_clk[1] = bench.dut.u_wave.u_bank1.u_mem.clk;
  assign memory_clk[2] = bench.dut.u_snap.u_raw.u_mem.clk;
  assign memory_clk[3] = bench.dut.u_snap.u_cor.u_mem.clk;
  assign memory_clk[4] = bench.dut.u_table.u_ram.u_mem.clk;
  assign chip_enable[0] = bench.dut.u_wave.u_bank0.u_mem.ce_in;
  assign chip_enable[1] = bench.dut.u_wave.u_bank1.u_mem.ce_in;
  assign chip_enable[2] = bench.dut.u_snap.u_raw.u_mem.ce_in;
  assign chip_enable[3] = bench.dut.u_snap.u_cor.u_mem.ce_in;
  assign chip_enable[4] = bench.dut.u_table.u_ram.u_mem.ce_in;

  bit counting;
  int first_cycle;
  int cycles;
  int edges [MACROS];
  int accesses [MACROS];
  int idle_edges [MACROS];
  int missed_accesses [MACROS];
  int unknown_enables [MACROS];
  int cycle_edges [MACROS];
  logic [MACROS-1:0] enabled;

  // Take the chip enables at each rising edge. The enables are unknown until the core reset has
  // acted, so counting starts at the first edge that finds all five known.
  always @(posedge bench.core_clk) begin
    enabled = chip_enable;
    if (!counting && !$isunknown(enabled)) begin
      counting = 1'b1;
      first_cycle = bench.core_edges;
      $display("Memory clocks: counting from core cycle %0d, where every chip enable is known", first_cycle);
    end
  end

  // Count the edges at each clock pin
  for (genvar m = 0; m < MACROS; m++) begin : pins
    always @(posedge memory_clk[m]) cycle_edges[m]++;
  end

  // Compare each cycle's edges with its access at the falling edge
  always @(negedge bench.core_clk) begin
    if (counting) cycles++;
    for (int m = 0; m < MACROS; m++) begin
      if (counting) begin
        edges[m] += cycle_edges[m];
        if ($isunknown(enabled[m])) begin
          unknown_enables[m]++;
          if (unknown_enables[m] <= REPORT_LIMIT)
            $display("  core cycle %0d: %s chip enable unknown", bench.core_edges, names[m]);
        end else if (enabled[m]) begin
          accesses[m]++;
          if (cycle_edges[m] == 0) begin
            missed_accesses[m]++;
            if (missed_accesses[m] <= REPORT_LIMIT)
              $display("  core cycle %0d: %s accessed with its clock gate closed", bench.core_edges, names[m]);
          end
        end else if (cycle_edges[m] != 0) begin
          idle_edges[m]++;
          if (idle_edges[m] <= REPORT_LIMIT)
            $display("  core cycle %0d: %s clocked with ce_in low", bench.core_edges, names[m]);
        end
      end
      cycle_edges[m] = 0;
    end
  end

  // Report each macro
  final begin
    int failures;
    bit bench_passed;

    $display("Memory clocks over %0d core cycles of the workload:", cycles);
    $display("  %8s %8s %7s %11s %14s %8s  %s", "edges", "accesses", "duty", "idle edges", "closed access",
             "unknown", "macro");
    for (int m = 0; m < MACROS; m++) begin
      $display("  %8d %8d %6.1f%% %11d %14d %8d  %s", edges[m], accesses[m],
               cycles == 0 ? 0.0 : 100.0 * edges[m] / cycles, idle_edges[m], missed_accesses[m],
               unknown_enables[m], names[m]);
    end

    // Judge each macro by its cycles
    for (int m = 0; m < MACROS; m++) begin
      if (idle_edges[m] != 0)
        $display("FAIL: %s clocked in %0d cycles without an access (gate open with ce_in low)", names[m],
                 idle_edges[m]);
      if (missed_accesses[m] != 0)
        $display("FAIL: %s not clocked in %0d of its accesses (gate closed with ce_in high)", names[m],
                 missed_accesses[m]);
      if (unknown_enables[m] != 0)
        $display("FAIL: %s chip enable unknown in %0d cycles", names[m], unknown_enables[m]);
      if (idle_edges[m] + missed_accesses[m] + unknown_enables[m] != 0) begin
        failures++;
      end else if (cycles != 0) begin
        $display("PASS: %s clocked in exactly its %0d accesses", names[m], accesses[m]);
      end
    end

    // Check that the workload ran
    bench_passed = bench.loaded && bench.is_workload && bench.finished && bench.errors == 0;
    if (cycles == 0) $display("FAIL: no core cycle counted");
    if (!bench_passed) $display("FAIL: the workload bench did not pass");
    if (failures != 0 || cycles == 0 || !bench_passed) begin
      $error("MEMORY CLOCK FAIL");
    end else begin
      $display("MEMORY CLOCK PASS");
    end
  end

endmodule
