// Clock gate enables after a reset from an unknown start

`timescale 1ns/1ps

module gate_reset_x_tb;

  localparam int GATES = 10;
  localparam int REPORT_LIMIT = 3;

  adccal_reset_x_tb bench();

  // Watch the enable pin of each clock gate. The netlist keeps every gate as a flat cell with an
  // escaped name, so it takes the NETLIST define.
  string names [GATES] = '{"u_wave.u_bank0.u_gate", "u_wave.u_bank1.u_gate", "u_snap.u_raw.u_gate",
                           "u_snap.u_cor.u_gate", "u_table.u_ram.u_gate", "u_cg_timing", "u_cg_corr",
                           "u_cg_level", "u_cg_synth", "u_cg_regs"};
  wire [GATES-1:0] enable;

`ifdef NETLIST
  assign enable[0] = bench.dut.\u_wave.u_bank0.u_gate.u_icg .ENA;
  assign enable[1] = bench.dut.\u_wave.u_bank1.u_gate.u_icg .ENA;
  assign enable[2] = bench.dut.\u_snap.u_raw.u_gate.u_icg .ENA;
  assign enable[3] = bench.dut.\u_snap.u_cor.u_gate.u_icg .ENA;
  assign enable[4] = bench.dut.\u_table.u_ram.u_gate.u_icg .ENA;
  assign enable[5] = bench.dut.\u_cg_timing.u_icg .ENA;
  assign enable[6] = bench.dut.\u_cg_corr.u_icg .ENA;
  assign enable[7] = bench.dut.\u_cg_level.u_icg .ENA;
  assign enable[8] = bench.dut.\u_cg_synth.u_icg .ENA;
  assign enable[9] = bench.dut.\u_cg_regs.u_icg .ENA;
`else
  assign enable[0] = bench.dut.u_wave.u_bank0.u_gate.u_icg.ENA;
  assign enable[1] = bench.dut.u_wave.u_bank1.u_gate.u_icg.ENA;
  assign enable[2] = bench.dut.u_snap.u_raw.u_gate.u_icg.ENA;
  assign enable[3] = bench.dut.u_snap.u_cor.u_gate.u_icg.ENA;
  assign enable[4] = bench.dut.u_table.u_ram.u_gate.u_icg.ENA;
  assign enable[5] = bench.dut.u_cg_timing.u_icg.ENA;
  assign enable[6] = bench.dut.u_cg_corr.u_icg.ENA;
  assign enable[7] = bench.dut.u_cg_level.u_icg.ENA;
  assign enable[8] = bench.dut.u_cg_synth.u_icg.ENA;
  assign enable[9] = bench.dut.u_cg_regs.u_icg.ENA;
`endif

  int samples;
  int unknown [GATES];

  // Sample the enables mid-cycle once the core reset has acted, as the bench's own checks do
  always @(negedge bench.core_clk) begin
    if (bench.core_edges >= 3 && !bench.done) begin
      samples++;
      for (int g = 0; g < GATES; g++) begin
        if ($isunknown(enable[g])) begin
          unknown[g]++;
          if (unknown[g] <= REPORT_LIMIT)
            $display("  at %0.1f ns: %s enable is %b", $realtime, names[g], enable[g]);
        end
      end
    end
  end

  // Report each gate
  final begin
    int failures;

    $display("Clock gate enables: %0d core samples from the third core edge", samples);
    for (int g = 0; g < GATES; g++) begin
      if (unknown[g] != 0) begin
        failures++;
        $display("FAIL: %s enable unknown in %0d of %0d samples", names[g], unknown[g], samples);
      end else begin
        $display("PASS: %s enable known in every sample", names[g]);
      end
    end

    // Check that the bench reached its end
    if (samples == 0) $display("FAIL: no core sample taken");
    if (!bench.done) $display("FAIL: the reset bench stopped before its end");
    if (failures != 0 || samples == 0 || !bench.done) begin
      $error("GATE RESET X FAIL");
    end else begin
      $display("GATE RESET X PASS");
    end
  end

endmodule
