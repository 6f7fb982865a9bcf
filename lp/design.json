{
 "top": "adccal",
 "files": [
  "build/adccal_lp/src/rtl/adccal_sync.v",
  "build/adccal_lp/src/rtl/adccal_reset_sync.v",
  "build/adccal_lp/src/rtl/adccal_clock_gate.v",
  "build/adccal_lp/src/rtl/adccal_sram_128x64.v",
  "build/adccal_lp/src/rtl/adccal_sram_256x64.v",
  "build/adccal_lp/src/rtl/adccal_sram_256x32.v",
  "build/adccal_lp/src/rtl/adccal_pipe_control.v",
  "build/adccal_lp/src/rtl/adccal_front_end.v",
  "build/adccal_lp/src/rtl/adccal_window.v",
  "build/adccal_lp/src/rtl/adccal_differentiator.v",
  "build/adccal_lp/src/rtl/adccal_timing_correct.v",
  "build/adccal_lp/src/rtl/adccal_spur_subtract.v",
  "build/adccal_lp/src/rtl/adccal_wave_reader.v",
  "build/adccal_lp/src/rtl/adccal_snapshot.v",
  "build/adccal_lp/src/rtl/adccal_highpass.v",
  "build/adccal_lp/src/rtl/adccal_timing_estimator.v",
  "build/adccal_lp/src/rtl/adccal_spur_correlator.v",
  "build/adccal_lp/src/rtl/adccal_level_estimator.v",
  "build/adccal_lp/src/rtl/adccal_wave_synth.v",
  "build/adccal_lp/src/rtl/adccal_table.v",
  "build/adccal_lp/src/rtl/adccal_sequencer.v",
  "build/adccal_lp/src/rtl/adccal_regfile.v",
  "build/adccal_lp/src/rtl/adccal_reg_port.v",
  "build/adccal_lp/src/rtl/adccal.v"
 ],
 "inc": [
  "build/adccal_lp/src/rtl"
 ],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "reg_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "reg_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "adccal_tb",
  "files": [
   "build/adccal_lp/src/tb/adccal_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=back_to_back",
   "+test=dr1_fullscale",
   "+test=dr2_leak",
   "+test=dr3_offsets",
   "+test=dr5_bins",
   "+test=dr6_commit",
   "+test=dr7_midround",
   "+test=dr9_capture",
   "+test=core_reset",
   "+test=reg_reset",
   "+test=limits"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/plan.rst",
 "model": "model/adccal_model.py",
 "macros": [
  "fakeram7_128x64",
  "fakeram_256x64",
  "fakeram7_256x32"
 ],
 "platform": "asap7",
 "flow": {
  "config": "lp/config.mk",
  "sdc": [
   "constraints/adccal_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_samples_per_cycle",
  "claimed": 4.0
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "Adaptive Calibration of Frequency Response Mismatches in Time-Interleaved Analog-to-Digital Converters, chapter 3",
   "LMS-Based Identification and Compensation of Timing Mismatches in a Two-Channel Time-Interleaved Analog-to-Digital Converter, section III"
  ]
 }
}
