// ADCCAL top level

module adccal #(
  parameter DIFF_TAPS = 11
) (
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire        in_valid,
  input  wire [47:0] in_data,
  output wire        out_valid,
  output wire [63:0] out_data,
  input  wire        reg_clk,
  input  wire        reg_rst_n,
  input  wire        reg_req,
  input  wire        reg_we,
  input  wire [9:0]  reg_addr,
  input  wire [31:0] reg_wdata,
  output wire        reg_ack,
  output wire [31:0] reg_rdata,
  input  wire        scan_en,
  input  wire        test_mode,
  // The scan inputs stay unread until the chains are stitched after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [7:0]  scan_out
);

  // Resets
  wire          core_reset_n;
  wire          port_reset_n;

  // Gated clocks
  wire          timing_clk;
  wire          correlator_clk;
  wire          level_clk;
  wire          synth_clk;
  wire          regs_clk;
  wire          timing_clock_enable;
  wire          correlator_clock_enable;
  wire          level_clock_enable;
  wire          synth_clock_enable;
  wire          regs_clock_enable;

  // Register port
  wire          request_synced;
  wire          held_write;
  wire [9:0]    held_address;
  wire [31:0]   held_data;
  wire          acknowledge;
  wire [31:0]   read_data;
  wire          register_active;

  // Register file outputs
  wire          run;
  wire          once_request;
  wire          apply_request;
  wire          timing_enable;
  wire          offset_enable;
  wire          gain_enable;
  wire [5:0]    step_timing;
  wire [5:0]    step_weight;
  wire [4:0]    step_offset;
  wire [4:0]    step_gain;
  wire [7:0]    bin_enable;
  wire [63:0]   bin_index;
  wire          coefficient_write;
  wire          level_write;
  wire          weight_write;
  wire [3:0]    register_write_index;
  wire [23:0]   register_write_data;
  wire          table_register_enable;
  wire          table_register_write;
  wire [7:0]    table_register_address;
  wire [31:0]   table_register_write_data;
  wire [31:0]   table_register_read_data;

  // Sequencer outputs
  wire          commit_request;
  wire          busy;
  wire [15:0]   rounds;
  wire [15:0]   restarts;
  wire [7:0]    bin_flags;
  wire          round_timing_enable;
  wire          round_offset_enable;
  wire          round_gain_enable;
  wire [5:0]    round_step_timing;
  wire [5:0]    round_step_weight;
  wire [4:0]    round_step_offset;
  wire [4:0]    round_step_gain;
  wire [63:0]   round_bin_index;
  wire [7:0]    weight_clear;
  wire [7:0]    round_bin_active;
  wire          raw_write_enable;
  wire [7:0]    raw_write_address;
  wire          corrected_write_enable;
  wire [7:0]    corrected_write_address;
  wire          timing_start;
  wire          correlator_start;
  wire [2:0]    pass_index;
  wire          level_start;
  wire          synth_start;
  wire [1:0]    table_owner;

  // Pipeline control, of which only some stages are used here
  wire [6:0]    phase;
  wire          commit_taken;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [14:1]   stage_valid;
  wire [14:1]   stage_marker;
  /* verilator lint_on UNUSEDSIGNAL */

  // Datapath words
  wire [47:0]   raw_word;
  wire [63:0]   front_word;
  wire [16*DIFF_TAPS-1:0] window_0;
  wire [16*DIFF_TAPS-1:0] window_1;
  wire [16*DIFF_TAPS-1:0] window_2;
  wire [16*DIFF_TAPS-1:0] window_3;
  wire [63:0]   centre_word;
  wire [17:0]   derivative_0;
  wire [17:0]   derivative_1;
  wire [17:0]   derivative_2;
  wire [17:0]   derivative_3;
  wire [63:0]   timing_word;
  wire [63:0]   spur_word;
  wire [63:0]   wave_word;
  wire          bank_valid;

  // Estimator values
  wire [63:0]   offsets;
  wire [63:0]   gains;
  wire [47:0]   coefficients;
  wire [63:0]   estimates_next;
  wire [63:0]   estimates;
  wire [191:0]  weight_cos_values;
  wire [191:0]  weight_sin_values;
  wire [383:0]  weights;

  // Snapshot read ports
  wire          raw_read_enable;
  wire [7:0]    raw_read_address;
  wire [47:0]   raw_read_data;
  wire          corrected_read_enable;
  wire [7:0]    corrected_read_address;
  wire [63:0]   corrected_read_data;

  // Table and waveform traffic
  wire          correlator_table_enable;
  wire [7:0]    correlator_table_address;
  wire          synth_table_enable;
  wire [7:0]    synth_table_address;
  wire [31:0]   table_read_data;
  wire          bank_write_enable;
  wire [6:0]    bank_write_address;
  wire [63:0]   bank_write_data;

  // Correlator to level estimator
  wire          level_valid;
  wire          level_first;
  wire          level_last;
  wire [1:0]    level_channel;
  wire [15:0]   level_sample;

  // Tie the scan outputs low until the chains are stitched
  assign scan_out = 8'd0;

  // Reset synchronisers
  adccal_reset_sync u_core_reset (
    .clk         (core_clk),
    .test_mode   (test_mode),
    .reset_pin_n (core_rst_n),
    .rst_n       (core_reset_n)
  );

  adccal_reset_sync u_reg_reset (
    .clk         (reg_clk),
    .test_mode   (test_mode),
    .reset_pin_n (reg_rst_n),
    .rst_n       (port_reset_n)
  );

  // Register port and register file
  adccal_reg_port u_port (
    .reg_clk        (reg_clk),
    .reg_rst_n      (port_reset_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .request_synced (request_synced),
    .held_write     (held_write),
    .held_address   (held_address),
    .held_data      (held_data),
    .acknowledge    (acknowledge),
    .read_data      (read_data)
  );

  adccal_regfile #(
    .DIFF_TAPS (DIFF_TAPS)
  ) u_regs (
    .clk                  (regs_clk),
    .rst_n                (core_reset_n),
    .request              (request_synced),
    .held_write           (held_write),
    .held_address         (held_address),
    .held_data            (held_data),
    .acknowledge          (acknowledge),
    .read_data            (read_data),
    .active               (register_active),
    .busy                 (busy),
    .rounds               (rounds),
    .restarts             (restarts),
    .bin_flags            (bin_flags),
    .bank_valid           (bank_valid),
    .run                  (run),
    .once_request         (once_request),
    .apply_request        (apply_request),
    .timing_enable        (timing_enable),
    .offset_enable        (offset_enable),
    .gain_enable          (gain_enable),
    .step_timing          (step_timing),
    .step_weight          (step_weight),
    .step_offset          (step_offset),
    .step_gain            (step_gain),
    .bin_enable           (bin_enable),
    .bin_index            (bin_index),
    .coefficients         (coefficients),
    .offsets              (offsets),
    .gains                (gains),
    .estimates            (estimates),
    .weights              (weights),
    .coefficient_write    (coefficient_write),
    .level_write          (level_write),
    .weight_write         (weight_write),
    .register_write_index (register_write_index),
    .register_write_data  (register_write_data),
    .table_enable         (table_register_enable),
    .table_write          (table_register_write),
    .table_address        (table_register_address),
    .table_write_data     (table_register_write_data),
    .table_read_data      (table_register_read_data)
  );

  // Order the weights as the registers do, cosine of bin b at 2b and sine at 2b+1
  genvar bin;
  generate
    for (bin = 0; bin < 8; bin = bin + 1) begin : gen_weight
      assign weights[48*bin +: 24]      = weight_cos_values[24*bin +: 24];
      assign weights[48*bin + 24 +: 24] = weight_sin_values[24*bin +: 24];
    end
  endgenerate

  // Round sequencer
  adccal_sequencer u_seq (
    .clk                     (core_clk),
    .rst_n                   (core_reset_n),
    .run                     (run),
    .once_request            (once_request),
    .apply_request           (apply_request),
    .timing_enable           (timing_enable),
    .offset_enable           (offset_enable),
    .gain_enable             (gain_enable),
    .step_timing             (step_timing),
    .step_weight             (step_weight),
    .step_offset             (step_offset),
    .step_gain               (step_gain),
    .bin_enable              (bin_enable),
    .bin_index               (bin_index),
    .coefficient_write       (coefficient_write),
    .level_write             (level_write),
    .weight_write            (weight_write),
    .weight_write_bin        (register_write_index[3:1]),
    .register_active         (register_active),
    .phase                   (phase),
    .stage_valid_1           (stage_valid[1]),
    .commit_taken            (commit_taken),
    .marker_stage14          (stage_marker[14]),
    .commit_request          (commit_request),
    .busy                    (busy),
    .rounds                  (rounds),
    .restarts                (restarts),
    .bin_flags               (bin_flags),
    .round_timing_enable     (round_timing_enable),
    .round_offset_enable     (round_offset_enable),
    .round_gain_enable       (round_gain_enable),
    .round_step_timing       (round_step_timing),
    .round_step_weight       (round_step_weight),
    .round_step_offset       (round_step_offset),
    .round_step_gain         (round_step_gain),
    .round_bin_index         (round_bin_index),
    .round_bin_active        (round_bin_active),
    .weight_clear            (weight_clear),
    .raw_write_enable        (raw_write_enable),
    .raw_write_address       (raw_write_address),
    .corrected_write_enable  (corrected_write_enable),
    .corrected_write_address (corrected_write_address),
    .timing_start            (timing_start),
    .correlator_start        (correlator_start),
    .pass_index              (pass_index),
    .level_start             (level_start),
    .synth_start             (synth_start),
    .table_owner             (table_owner),
    .timing_clock_enable     (timing_clock_enable),
    .correlator_clock_enable (correlator_clock_enable),
    .level_clock_enable      (level_clock_enable),
    .synth_clock_enable      (synth_clock_enable),
    .regs_clock_enable       (regs_clock_enable)
  );

  // Clock gates
  adccal_clock_gate u_cg_timing (
    .clk         (core_clk),
    .enable      (timing_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (timing_clk)
  );

  adccal_clock_gate u_cg_corr (
    .clk         (core_clk),
    .enable      (correlator_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (correlator_clk)
  );

  adccal_clock_gate u_cg_level (
    .clk         (core_clk),
    .enable      (level_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (level_clk)
  );

  adccal_clock_gate u_cg_synth (
    .clk         (core_clk),
    .enable      (synth_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (synth_clk)
  );

  adccal_clock_gate u_cg_regs (
    .clk         (core_clk),
    .enable      (regs_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (regs_clk)
  );

  // Valid, phase and commit marker
  adccal_pipe_control u_pipe (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .in_valid       (in_valid),
    .commit_request (commit_request),
    .phase          (phase),
    .commit_taken   (commit_taken),
    .stage_valid    (stage_valid),
    .stage_marker   (stage_marker),
    .out_valid      (out_valid)
  );

  // Input register and front end, stages 1 to 4
  adccal_front_end u_front0 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .in_valid      (in_valid),
    .in_sample     (in_data[11:0]),
    .offset_next   (offsets[15:0]),
    .gain_next     (gains[15:0]),
    .marker_stage1 (stage_marker[1]),
    .raw_sample    (raw_word[11:0]),
    .front_sample  (front_word[15:0])
  );

  adccal_front_end u_front1 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .in_valid      (in_valid),
    .in_sample     (in_data[23:12]),
    .offset_next   (offsets[31:16]),
    .gain_next     (gains[31:16]),
    .marker_stage1 (stage_marker[1]),
    .raw_sample    (raw_word[23:12]),
    .front_sample  (front_word[31:16])
  );

  adccal_front_end u_front2 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .in_valid      (in_valid),
    .in_sample     (in_data[35:24]),
    .offset_next   (offsets[47:32]),
    .gain_next     (gains[47:32]),
    .marker_stage1 (stage_marker[1]),
    .raw_sample    (raw_word[35:24]),
    .front_sample  (front_word[47:32])
  );

  adccal_front_end u_front3 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .in_valid      (in_valid),
    .in_sample     (in_data[47:36]),
    .offset_next   (offsets[63:48]),
    .gain_next     (gains[63:48]),
    .marker_stage1 (stage_marker[1]),
    .raw_sample    (raw_word[47:36]),
    .front_sample  (front_word[63:48])
  );

  // Window, stages 5 to 7
  adccal_window #(
    .TAPS (DIFF_TAPS)
  ) u_window (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .front_word  (front_word),
    .window_0    (window_0),
    .window_1    (window_1),
    .window_2    (window_2),
    .window_3    (window_3),
    .centre_word (centre_word)
  );

  // Differentiators, stages 8 and 9
  adccal_differentiator #(
    .TAPS (DIFF_TAPS)
  ) u_diff0 (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .window     (window_0),
    .derivative (derivative_0)
  );

  adccal_differentiator #(
    .TAPS (DIFF_TAPS)
  ) u_diff1 (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .window     (window_1),
    .derivative (derivative_1)
  );

  adccal_differentiator #(
    .TAPS (DIFF_TAPS)
  ) u_diff2 (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .window     (window_2),
    .derivative (derivative_2)
  );

  adccal_differentiator #(
    .TAPS (DIFF_TAPS)
  ) u_diff3 (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .window     (window_3),
    .derivative (derivative_3)
  );

  // Timing correction, stages 10 to 12
  adccal_timing_correct u_tcorr0 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .centre_sample (centre_word[15:0]),
    .derivative    (derivative_0),
    .estimate_next (estimates_next[15:0]),
    .marker_stage8 (stage_marker[8]),
    .timing_sample (timing_word[15:0]),
    .estimate      (estimates[15:0])
  );

  adccal_timing_correct u_tcorr1 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .centre_sample (centre_word[31:16]),
    .derivative    (derivative_1),
    .estimate_next (estimates_next[31:16]),
    .marker_stage8 (stage_marker[8]),
    .timing_sample (timing_word[31:16]),
    .estimate      (estimates[31:16])
  );

  adccal_timing_correct u_tcorr2 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .centre_sample (centre_word[47:32]),
    .derivative    (derivative_2),
    .estimate_next (estimates_next[47:32]),
    .marker_stage8 (stage_marker[8]),
    .timing_sample (timing_word[47:32]),
    .estimate      (estimates[47:32])
  );

  adccal_timing_correct u_tcorr3 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .centre_sample (centre_word[63:48]),
    .derivative    (derivative_3),
    .estimate_next (estimates_next[63:48]),
    .marker_stage8 (stage_marker[8]),
    .timing_sample (timing_word[63:48]),
    .estimate      (estimates[63:48])
  );

  // Spur subtract and output register, stages 13 and 14
  adccal_spur_subtract u_spur0 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .timing_sample (timing_word[15:0]),
    .wave_sample   (wave_word[15:0]),
    .spur_sample   (spur_word[15:0]),
    .out_sample    (out_data[15:0])
  );

  adccal_spur_subtract u_spur1 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .timing_sample (timing_word[31:16]),
    .wave_sample   (wave_word[31:16]),
    .spur_sample   (spur_word[31:16]),
    .out_sample    (out_data[31:16])
  );

  adccal_spur_subtract u_spur2 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .timing_sample (timing_word[47:32]),
    .wave_sample   (wave_word[47:32]),
    .spur_sample   (spur_word[47:32]),
    .out_sample    (out_data[47:32])
  );

  adccal_spur_subtract u_spur3 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .timing_sample (timing_word[63:48]),
    .wave_sample   (wave_word[63:48]),
    .spur_sample   (spur_word[63:48]),
    .out_sample    (out_data[63:48])
  );

  // Waveform banks
  adccal_wave_reader u_wave (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .test_mode     (test_mode),
    .phase         (phase),
    .marker_stage8 (stage_marker[8]),
    .write_enable  (bank_write_enable),
    .write_address (bank_write_address),
    .write_data    (bank_write_data),
    .wave_word     (wave_word),
    .bank_valid    (bank_valid)
  );

  // Snapshots
  adccal_snapshot u_snap (
    .clk                     (core_clk),
    .rst_n                   (core_reset_n),
    .test_mode               (test_mode),
    .raw_write_enable        (raw_write_enable),
    .raw_write_address       (raw_write_address),
    .raw_write_data          (raw_word),
    .raw_read_enable         (raw_read_enable),
    .raw_read_address        (raw_read_address),
    .raw_read_data           (raw_read_data),
    .corrected_write_enable  (corrected_write_enable),
    .corrected_write_address (corrected_write_address),
    .corrected_write_data    (spur_word),
    .corrected_read_enable   (corrected_read_enable),
    .corrected_read_address  (corrected_read_address),
    .corrected_read_data     (corrected_read_data)
  );

  // Timing estimator
  adccal_timing_estimator #(
    .DIFF_TAPS (DIFF_TAPS)
  ) u_timing (
    .clk                    (timing_clk),
    .rst_n                  (core_reset_n),
    .start                  (timing_start),
    .timing_enable          (round_timing_enable),
    .step_timing            (round_step_timing),
    .offsets                (offsets),
    .snapshot_read_enable   (raw_read_enable),
    .snapshot_read_address  (raw_read_address),
    .snapshot_read_data     (raw_read_data),
    .coefficient_write      (coefficient_write),
    .coefficient_write_index(register_write_index[1:0]),
    .coefficient_write_data (register_write_data[15:0]),
    .coefficients           (coefficients),
    .estimates              (estimates_next)
  );

  // Spur correlator
  adccal_spur_correlator u_corr (
    .clk                   (correlator_clk),
    .rst_n                 (core_reset_n),
    .start                 (correlator_start),
    .pass_index            (pass_index),
    .bin_indices           (round_bin_index),
    .bin_enables           (round_bin_active),
    .step_weight           (round_step_weight),
    .snapshot_read_enable  (corrected_read_enable),
    .snapshot_read_address (corrected_read_address),
    .snapshot_read_data    (corrected_read_data),
    .table_read_enable     (correlator_table_enable),
    .table_read_address    (correlator_table_address),
    .table_read_data       (table_read_data),
    .weight_write          (weight_write),
    .weight_write_index    (register_write_index),
    .weight_write_data     (register_write_data),
    .weight_clear          (weight_clear),
    .weight_cos_values     (weight_cos_values),
    .weight_sin_values     (weight_sin_values),
    .level_valid           (level_valid),
    .level_first           (level_first),
    .level_last            (level_last),
    .level_channel         (level_channel),
    .level_sample          (level_sample)
  );

  // Level estimator
  adccal_level_estimator u_level (
    .clk               (level_clk),
    .rst_n             (core_reset_n),
    .sample_valid      (level_valid),
    .sample_first      (level_first),
    .sample_last       (level_last),
    .sample_channel    (level_channel),
    .sample_value      (level_sample),
    .step_offset       (round_step_offset),
    .step_gain         (round_step_gain),
    .offset_enable     (round_offset_enable),
    .gain_enable       (round_gain_enable),
    .start             (level_start),
    .level_write       (level_write),
    .level_write_index (register_write_index[2:0]),
    .level_write_data  (register_write_data[15:0]),
    .offsets           (offsets),
    .gains             (gains)
  );

  // Waveform synthesizer
  adccal_wave_synth u_synth (
    .clk                (synth_clk),
    .rst_n              (core_reset_n),
    .start              (synth_start),
    .bin_indices        (round_bin_index),
    .bin_enables        (round_bin_active),
    .weight_cos_values  (weight_cos_values),
    .weight_sin_values  (weight_sin_values),
    .table_read_enable  (synth_table_enable),
    .table_read_address (synth_table_address),
    .table_read_data    (table_read_data),
    .bank_write_enable  (bank_write_enable),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data)
  );

  // Sine and cosine table
  adccal_table u_table (
    .clk                     (core_clk),
    .rst_n                   (core_reset_n),
    .test_mode               (test_mode),
    .owner                   (table_owner),
    .register_enable         (table_register_enable),
    .register_write          (table_register_write),
    .register_address        (table_register_address),
    .register_write_data     (table_register_write_data),
    .register_read_data      (table_register_read_data),
    .correlator_read_enable  (correlator_table_enable),
    .correlator_read_address (correlator_table_address),
    .synth_read_enable       (synth_table_enable),
    .synth_read_address      (synth_table_address),
    .read_data               (table_read_data)
  );

endmodule
