// Estimator round sequencer

module adccal_sequencer (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        run,
  input  wire        once_request,
  input  wire        apply_request,
  input  wire        timing_enable,
  input  wire        offset_enable,
  input  wire        gain_enable,
  input  wire [5:0]  step_timing,
  input  wire [5:0]  step_weight,
  input  wire [4:0]  step_offset,
  input  wire [4:0]  step_gain,
  input  wire [7:0]  bin_enable,
  input  wire [63:0] bin_index,
  input  wire        coefficient_write,
  input  wire        level_write,
  input  wire        weight_write,
  input  wire [2:0]  weight_write_bin,
  input  wire        register_active,
  input  wire [6:0]  phase,
  input  wire        stage_valid_1,
  input  wire        commit_taken,
  input  wire        marker_stage14,
  output reg         commit_request,
  output reg         busy,
  output reg  [15:0] rounds,
  output reg  [15:0] restarts,
  output reg  [7:0]  bin_flags,
  output reg         round_timing_enable,
  output reg         round_offset_enable,
  output reg         round_gain_enable,
  output reg  [5:0]  round_step_timing,
  output reg  [5:0]  round_step_weight,
  output reg  [4:0]  round_step_offset,
  output reg  [4:0]  round_step_gain,
  output reg  [63:0] round_bin_index,
  output reg  [7:0]  round_bin_active,
  output reg  [7:0]  weight_clear,
  output wire        raw_write_enable,
  output wire [7:0]  raw_write_address,
  output reg         corrected_write_enable,
  output reg  [7:0]  corrected_write_address,
  output reg         timing_start,
  output reg         correlator_start,
  output reg  [2:0]  pass_index,
  output reg         level_start,
  output reg         synth_start,
  output reg  [1:0]  table_owner,
  output wire        timing_clock_enable,
  output wire        correlator_clock_enable,
  output wire        level_clock_enable,
  output wire        synth_clock_enable,
  output wire        regs_clock_enable
);

  // Round states
  localparam [2:0] STATE_IDLE    = 3'd0;
  localparam [2:0] STATE_WAIT    = 3'd1;
  localparam [2:0] STATE_CAPTURE = 3'd2;
  localparam [2:0] STATE_RUN     = 3'd3;
  localparam [2:0] STATE_COMMIT  = 3'd4;

  // Table owners
  localparam [1:0] OWNER_PORT       = 2'd0;
  localparam [1:0] OWNER_CORRELATOR = 2'd1;
  localparam [1:0] OWNER_SYNTH      = 2'd2;

  // Round schedule, in cycles after the boundary B
  localparam [13:0] CAPTURE_LAST     = 14'd257;
  localparam [13:0] CORRECTED_FIRST  = 14'd12;
  localparam [13:0] SPUR_FIRST       = 14'd1298;
  localparam [13:0] SPUR_LAST        = 14'd9585;
  localparam [13:0] PASS0_LAST       = 14'd2333;
  localparam [13:0] LEVEL_FIRST      = 14'd9586;
  localparam [13:0] LEVEL_LAST       = 14'd9593;
  localparam [13:0] SYNTH_FIRST      = 14'd9594;
  localparam [13:0] SYNTH_LAST       = 14'd13701;
  localparam [13:0] APPLY_SYNTH_LAST = 14'd4107;
  localparam [10:0] PASS_LAST        = 11'd1035;
  localparam [13:0] GATE_MARGIN      = 14'd4;

  reg  [2:0]  state;
  reg         apply_mode;
  reg         once_round;
  reg         once_after;
  reg         values_written;
  reg         restarted;
  reg  [13:0] round_cycle;
  reg         valid_previous;
  reg         spur_active;
  reg  [10:0] pass_cycle;
  reg         timing_window;
  reg         correlator_window;
  reg         level_window;
  reg         synth_window;
  reg  [1:0]  coefficient_write_delay;
  reg  [1:0]  level_write_delay;
  reg  [1:0]  weight_write_delay;

  wire        boundary_next;
  wire        words_before_valid;
  wire        cancel;
  wire        counting;
  wire        round_counting;
  wire        apply_counting;
  wire        capture_done;
  wire        pass_end;
  wire        latch;
  wire        start_apply;
  wire [7:0]  active_bins;
  integer     entry;

  // Find the effective bin enables
  genvar bin;
  generate
    for (bin = 0; bin < 8; bin = bin + 1) begin : gen_bin
      wire [7:0] index = bin_index[8*bin +: 8];
      wire       duplicate;
      if (bin == 0) begin : gen_first
        assign duplicate = 1'b0;
      end else begin : gen_later
        wire [bin-1:0] same;
        genvar lower;
        for (lower = 0; lower < bin; lower = lower + 1) begin : gen_lower
          assign same[lower] = bin_enable[lower] & (bin_index[8*lower +: 8] == index);
        end
        assign duplicate = |same;
      end
      assign active_bins[bin] = bin_enable[bin] & (index != 8'd0) & (index != 8'd128) & ~duplicate;
    end
  endgenerate

  // Decode the round conditions
  assign boundary_next      = (phase == 7'd127);
  assign words_before_valid = valid_previous & stage_valid_1;
  assign cancel             = ~apply_mode & ~once_round & ~run;
  assign counting           = (state == STATE_RUN) | (state == STATE_COMMIT);
  assign round_counting     = counting & ~apply_mode;
  assign apply_counting     = counting & apply_mode;
  assign capture_done       = (state == STATE_CAPTURE) & stage_valid_1 & (round_cycle == CAPTURE_LAST);
  assign pass_end           = spur_active & (pass_cycle == PASS_LAST);
  assign latch              = (state == STATE_WAIT) & ~cancel & boundary_next & (apply_mode | words_before_valid);

  // Run an apply ahead of the first round after values were written while stopped
  assign start_apply        = apply_request | ((run | once_request) & values_written);

  // Write the raw snapshot from the capture counter
  assign raw_write_enable  = (state == STATE_CAPTURE) & (round_cycle[13:8] == 6'd0);
  assign raw_write_address = round_cycle[7:0];

  // Round state machine
  always @(posedge clk) begin
    if (!rst_n) begin
      state          <= STATE_IDLE;
      apply_mode     <= 1'b0;
      once_round     <= 1'b0;
      once_after     <= 1'b0;
      restarted      <= 1'b0;
      round_cycle    <= 14'd0;
      busy           <= 1'b0;
      rounds         <= 16'd0;
      restarts       <= 16'd0;
      commit_request <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          restarted   <= 1'b0;
          round_cycle <= 14'd0;
          if (start_apply) begin
            state      <= STATE_WAIT;
            apply_mode <= 1'b1;
            once_round <= 1'b0;
            once_after <= once_request & ~run;
            busy       <= 1'b1;
          end else if (run | once_request) begin
            state      <= STATE_WAIT;
            apply_mode <= 1'b0;
            once_round <= ~run;
            busy       <= 1'b1;
          end
        end

        STATE_WAIT: begin
          round_cycle <= 14'd0;
          if (cancel) begin
            state <= STATE_IDLE;
            busy  <= 1'b0;
          end else if (boundary_next) begin
            if (apply_mode) begin
              state <= STATE_RUN;
            end else if (words_before_valid) begin
              state <= STATE_CAPTURE;
            end else if (!restarted) begin
              restarted <= 1'b1;
              restarts  <= restarts + 16'd1;
            end
          end
        end

        STATE_CAPTURE: begin
          if (cancel) begin
            state <= STATE_IDLE;
            busy  <= 1'b0;
          end else if (!stage_valid_1) begin
            state     <= STATE_WAIT;
            restarted <= 1'b1;
            restarts  <= restarts + 16'd1;
          end else begin
            round_cycle <= round_cycle + 14'd1;
            if (round_cycle == CAPTURE_LAST) begin
              state <= STATE_RUN;
            end
          end
        end

        STATE_RUN: begin
          round_cycle <= round_cycle + 14'd1;
          if (apply_mode ? (round_cycle == APPLY_SYNTH_LAST) : (round_cycle == SYNTH_LAST)) begin
            state          <= STATE_COMMIT;
            commit_request <= 1'b1;
          end
        end

        STATE_COMMIT: begin
          round_cycle <= round_cycle + 14'd1;
          if (commit_taken) begin
            commit_request <= 1'b0;
            if (!apply_mode) begin
              rounds <= rounds + 16'd1;
            end
          end
          if (marker_stage14) begin
            once_after <= 1'b0;
            if (run | once_after) begin
              state      <= STATE_WAIT;
              apply_mode <= 1'b0;
              once_round <= ~run;
              restarted  <= 1'b0;
            end else begin
              state <= STATE_IDLE;
              busy  <= 1'b0;
            end
          end
        end

        default: begin
          state <= STATE_IDLE;
          busy  <= 1'b0;
        end
      endcase
    end
  end

  // Remember the validity of the previous word
  always @(posedge clk) begin
    if (!rst_n) begin
      valid_previous <= 1'b0;
    end else begin
      valid_previous <= stage_valid_1;
    end
  end

  // Note values written while stopped until an apply puts them in force
  always @(posedge clk) begin
    if (!rst_n) begin
      values_written <= 1'b0;
    end else if ((state == STATE_IDLE) & start_apply) begin
      values_written <= 1'b0;
    end else if (coefficient_write | level_write | weight_write) begin
      values_written <= 1'b1;
    end
  end

  // Latch the configuration at a capture or apply start
  always @(posedge clk) begin
    if (!rst_n) begin
      round_timing_enable <= 1'b0;
      round_offset_enable <= 1'b0;
      round_gain_enable   <= 1'b0;
      round_step_timing   <= 6'd0;
      round_step_weight   <= 6'd0;
      round_step_offset   <= 5'd0;
      round_step_gain     <= 5'd0;
      round_bin_index     <= 64'd0;
      round_bin_active    <= 8'd0;
      bin_flags           <= 8'd0;
    end else if (latch) begin
      round_timing_enable <= timing_enable;
      round_offset_enable <= offset_enable;
      round_gain_enable   <= gain_enable;
      round_step_timing   <= step_timing;
      round_step_weight   <= step_weight;
      round_step_offset   <= step_offset;
      round_step_gain     <= step_gain;
      round_bin_index     <= bin_index;
      round_bin_active    <= active_bins;
      bin_flags           <= bin_enable & ~active_bins;
    end else if (weight_write) begin
      // A weight written while stopped belongs to the bin's index at that time. Constant
      // indices avoid a variable part-select write, which Verilator reads wrongly.
      for (entry = 0; entry < 8; entry = entry + 1) begin
        if (weight_write_bin == entry[2:0])
          round_bin_index[8 * entry +: 8] <= bin_index[8 * entry +: 8];
      end
    end
  end

  // Clear the weights of each bin whose index has changed since they were adapted or written
  always @(posedge clk) begin
    if (!rst_n) begin
      weight_clear <= 8'd0;
    end else begin
      for (entry = 0; entry < 8; entry = entry + 1) begin
        weight_clear[entry] <= latch & (bin_index[8 * entry +: 8] != round_bin_index[8 * entry +: 8]);
      end
    end
  end

  // Write the corrected snapshot twelve stages behind the raw one
  always @(posedge clk) begin
    if (!rst_n) begin
      corrected_write_enable  <= 1'b0;
      corrected_write_address <= 8'd0;
    end else if (((state == STATE_CAPTURE) & (cancel | ~stage_valid_1)) | (state == STATE_WAIT) | (state == STATE_IDLE)) begin
      corrected_write_enable  <= 1'b0;
      corrected_write_address <= 8'd0;
    end else if ((state == STATE_CAPTURE) & (round_cycle == CORRECTED_FIRST - 14'd1)) begin
      corrected_write_enable  <= 1'b1;
      corrected_write_address <= 8'd0;
    end else if (corrected_write_enable) begin
      corrected_write_enable  <= (corrected_write_address != 8'd255);
      corrected_write_address <= corrected_write_address + 8'd1;
    end
  end

  // Step through the spur passes
  always @(posedge clk) begin
    if (!rst_n) begin
      spur_active      <= 1'b0;
      pass_cycle       <= 11'd0;
      pass_index       <= 3'd0;
      correlator_start <= 1'b0;
    end else begin
      correlator_start <= 1'b0;
      if (round_counting & (round_cycle == SPUR_FIRST - 14'd1)) begin
        spur_active      <= 1'b1;
        pass_cycle       <= 11'd0;
        pass_index       <= 3'd0;
        correlator_start <= 1'b1;
      end else if (pass_end) begin
        pass_cycle <= 11'd0;
        if (pass_index == 3'd7) begin
          spur_active <= 1'b0;
        end else begin
          pass_index       <= pass_index + 3'd1;
          correlator_start <= 1'b1;
        end
      end else if (spur_active) begin
        pass_cycle <= pass_cycle + 11'd1;
      end
    end
  end

  // Start the units
  always @(posedge clk) begin
    if (!rst_n) begin
      timing_start <= 1'b0;
      level_start  <= 1'b0;
      synth_start  <= 1'b0;
    end else begin
      timing_start <= capture_done & ~cancel;
      level_start  <= round_counting & (round_cycle == LEVEL_FIRST - 14'd1);
      synth_start  <= (round_counting & (round_cycle == SYNTH_FIRST - 14'd1))
                    | ((state == STATE_WAIT) & apply_mode & boundary_next);
    end
  end

  // Hand the table over
  always @(posedge clk) begin
    if (!rst_n) begin
      table_owner <= OWNER_PORT;
    end else if (round_counting & (round_cycle == SPUR_FIRST - 14'd1)) begin
      table_owner <= OWNER_CORRELATOR;
    end else if ((round_counting & (round_cycle == SPUR_LAST)) | (round_counting & (round_cycle == SYNTH_LAST))
                 | (apply_counting & (round_cycle == APPLY_SYNTH_LAST))) begin
      table_owner <= OWNER_PORT;
    end else if ((round_counting & (round_cycle == SYNTH_FIRST - 14'd1)) | ((state == STATE_WAIT) & apply_mode & boundary_next)) begin
      table_owner <= OWNER_SYNTH;
    end
  end

  // Open each clock gate for its slot and a few cycles more
  always @(posedge clk) begin
    if (!rst_n) begin
      timing_window     <= 1'b0;
      correlator_window <= 1'b0;
      level_window      <= 1'b0;
      synth_window      <= 1'b0;
    end else begin
      if (capture_done & ~cancel) begin
        timing_window <= 1'b1;
      end else if (round_counting & (round_cycle == SPUR_FIRST - 14'd1 + GATE_MARGIN)) begin
        timing_window <= 1'b0;
      end

      if (round_counting & (round_cycle == SPUR_FIRST - 14'd1)) begin
        correlator_window <= 1'b1;
      end else if (round_counting & (round_cycle == SPUR_LAST + GATE_MARGIN)) begin
        correlator_window <= 1'b0;
      end

      if (round_counting & ((round_cycle == SPUR_FIRST - 14'd1) | (round_cycle == LEVEL_FIRST - 14'd1))) begin
        level_window <= 1'b1;
      end else if (round_counting & ((round_cycle == PASS0_LAST + GATE_MARGIN) | (round_cycle == LEVEL_LAST + GATE_MARGIN))) begin
        level_window <= 1'b0;
      end

      if ((round_counting & (round_cycle == SYNTH_FIRST - 14'd1)) | ((state == STATE_WAIT) & apply_mode & boundary_next)) begin
        synth_window <= 1'b1;
      end else if ((round_counting & (round_cycle == SYNTH_LAST + GATE_MARGIN))
                   | (apply_counting & (round_cycle == APPLY_SYNTH_LAST + GATE_MARGIN))) begin
        synth_window <= 1'b0;
      end
    end
  end

  // Keep a gate open two cycles after a register write
  always @(posedge clk) begin
    if (!rst_n) begin
      coefficient_write_delay <= 2'd0;
      level_write_delay       <= 2'd0;
      weight_write_delay      <= 2'd0;
    end else begin
      coefficient_write_delay <= {coefficient_write_delay[0], coefficient_write};
      level_write_delay       <= {level_write_delay[0], level_write};
      weight_write_delay      <= {weight_write_delay[0], weight_write};
    end
  end

  // Keep every gate open through a core reset
  assign timing_clock_enable     = ~rst_n | timing_window | coefficient_write | (|coefficient_write_delay);
  assign correlator_clock_enable = ~rst_n | correlator_window | weight_write | (|weight_write_delay) | (|weight_clear);
  assign level_clock_enable      = ~rst_n | level_window | level_write | (|level_write_delay);
  assign synth_clock_enable      = ~rst_n | synth_window;
  assign regs_clock_enable       = ~rst_n | register_active;

endmodule
