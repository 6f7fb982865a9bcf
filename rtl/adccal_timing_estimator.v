// Timing mismatch estimator

module adccal_timing_estimator #(
  parameter DIFF_TAPS = 11
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        start,
  input  wire        timing_enable,
  input  wire [5:0]  step_timing,
  input  wire [63:0] offsets,
  output wire        snapshot_read_enable,
  output wire [7:0]  snapshot_read_address,
  input  wire [47:0] snapshot_read_data,
  input  wire        coefficient_write,
  input  wire [1:0]  coefficient_write_index,
  input  wire [15:0] coefficient_write_data,
  output wire [47:0] coefficients,
  output wire [63:0] estimates
);

  `include "adccal_coefficients.vh"

  localparam HALF = (DIFF_TAPS - 1) / 2;
  localparam LINE = (HALF >= 4) ? 2 * HALF : HALF + 4;

  // A pass counts its cycles from 0 after the start pulse. Sample j is
  // serialised in count j + 1, and sample i has its estimate selected in count
  // i + H + 3, its reference products in i + H + 6, its class sums in i + H + 7,
  // its references in i + H + 8, its gradient products in i + H + 9, its
  // gradient shifts in i + H + 10 and its update in i + H + 11. Samples H + 22 to
  // 1023 - H update.
  localparam [10:0] HALF_COUNT = DIFF_TAPS[11:1];
  localparam [10:0] LAST_COUNT = 11'd1034;
  localparam [10:0] FIRST_SHIFT_COUNT = {HALF_COUNT[9:0], 1'b0} + 11'd32;
  localparam [10:0] LAST_SHIFT_COUNT = 11'd1033;
  localparam [1:0] ESTIMATE_LAG = HALF_COUNT[1:0] + 2'd3;
  localparam [1:0] REFERENCE_LAG = HALF_COUNT[1:0];

  localparam signed [16:0] SAMPLE_LARGEST = 17'sd32767;
  localparam signed [16:0] SAMPLE_SMALLEST = -17'sd32768;
  localparam signed [17:0] COEFFICIENT_LARGEST = 18'sd32767;
  localparam signed [17:0] COEFFICIENT_SMALLEST = -18'sd32768;
  localparam signed [18:0] UPDATE_LARGEST = 19'sd32767;
  localparam signed [18:0] UPDATE_SMALLEST = -19'sd32768;
  localparam signed [18:0] ROUNDED_LARGEST = 19'sd32767;
  localparam signed [18:0] ROUNDED_SMALLEST = -19'sd32768;
  localparam signed [34:0] GRADIENT_LARGEST = 35'sd131071;
  localparam signed [34:0] GRADIENT_SMALLEST = -35'sd131072;
  localparam [5:0] LONGEST_SHIFT = 6'd34;

  integer position;
  integer stage;

  // Pass control
  reg        running;
  reg [10:0] pass_count;

  always @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      pass_count <= 11'd0;
    end else if (start) begin
      running <= 1'b1;
      pass_count <= 11'd0;
    end else if (running) begin
      if (pass_count == LAST_COUNT)
        running <= 1'b0;
      else
        pass_count <= pass_count + 11'd1;
    end
  end

  // Read a snapshot word every fourth cycle
  assign snapshot_read_enable = running & (pass_count[1:0] == 2'd0) & ~pass_count[10];
  assign snapshot_read_address = pass_count[9:2];

  // Serialise the word and remove the lane offset
  wire [1:0] lane = pass_count[1:0] - 2'd1;

  reg signed [11:0] raw_sample;
  reg signed [15:0] lane_offset;

  always @(*) begin
    case (lane)
      2'd0: begin
        raw_sample = snapshot_read_data[11:0];
        lane_offset = offsets[15:0];
      end
      2'd1: begin
        raw_sample = snapshot_read_data[23:12];
        lane_offset = offsets[31:16];
      end
      2'd2: begin
        raw_sample = snapshot_read_data[35:24];
        lane_offset = offsets[47:32];
      end
      default: begin
        raw_sample = snapshot_read_data[47:36];
        lane_offset = offsets[63:48];
      end
    endcase
  end

  wire signed [15:0] scaled_sample = {raw_sample, 4'd0};
  wire signed [16:0] offset_removed = scaled_sample - lane_offset;

  reg signed [15:0] sample_newest;

  always @(posedge clk) begin
    if (!rst_n)
      sample_newest <= 16'sd0;
    else if (offset_removed > SAMPLE_LARGEST)
      sample_newest <= SAMPLE_LARGEST[15:0];
    else if (offset_removed < SAMPLE_SMALLEST)
      sample_newest <= SAMPLE_SMALLEST[15:0];
    else
      sample_newest <= offset_removed[15:0];
  end

  // Keep the samples of the window and the centre sample for the subtract
  reg signed [15:0] sample_line [1:LINE];

  always @(posedge clk) begin
    for (position = 1; position <= LINE; position = position + 1) begin
      if (!rst_n)
        sample_line[position] <= 16'sd0;
      else if (position == 1)
        sample_line[position] <= sample_newest;
      else
        sample_line[position] <= sample_line[position - 1];
    end
  end

  wire [DIFF_TAPS * 16 - 1:0] window;

  assign window[DIFF_TAPS * 16 - 1 -: 16] = sample_newest;

  genvar slot;
  generate
    for (slot = 0; slot < DIFF_TAPS - 1; slot = slot + 1) begin : gen_window
      assign window[slot * 16 +: 16] = sample_line[2 * HALF - slot];
    end
  endgenerate

  wire signed [17:0] derivative;

  adccal_differentiator #(
    .TAPS(DIFF_TAPS)
  ) u_diff (
    .clk(clk),
    .rst_n(rst_n),
    .window(window),
    .derivative(derivative)
  );

  // Working coefficients
  reg signed [15:0] coefficient_1;
  reg signed [15:0] coefficient_2;
  reg signed [15:0] coefficient_3;

  wire signed [17:0] double_1 = {coefficient_1[15], coefficient_1, 1'b0};
  wire signed [17:0] double_2 = {coefficient_2[15], coefficient_2, 1'b0};
  wire signed [17:0] wide_3 = {{2{coefficient_3[15]}}, coefficient_3};

  // Form the channel estimate of the sample whose product starts next. It loads
  // one edge after the update of the sample nine places earlier and before the
  // update of the next one, which is the loop's update offset.
  wire [1:0] estimate_channel = pass_count[1:0] - ESTIMATE_LAG;

  reg signed [17:0] estimate_sum;
  reg signed [15:0] estimate_selected;

  always @(*) begin
    case (estimate_channel)
      2'd0: estimate_sum = double_1 + wide_3;
      2'd1: estimate_sum = -double_2 - wide_3;
      2'd2: estimate_sum = -double_1 + wide_3;
      default: estimate_sum = double_2 - wide_3;
    endcase
  end

  always @(posedge clk) begin
    if (!rst_n)
      estimate_selected <= 16'sd0;
    else if (estimate_sum > COEFFICIENT_LARGEST)
      estimate_selected <= COEFFICIENT_LARGEST[15:0];
    else if (estimate_sum < COEFFICIENT_SMALLEST)
      estimate_selected <= COEFFICIENT_SMALLEST[15:0];
    else
      estimate_selected <= estimate_sum[15:0];
  end

  // Multiply the estimate by the derivative in two halves
  reg signed [25:0] timing_high;
  reg signed [26:0] timing_low;

  wire signed [8:0] estimate_low = {1'b0, estimate_selected[7:0]};
  wire signed [7:0] estimate_high = estimate_selected[15:8];

  always @(posedge clk) begin
    if (!rst_n) begin
      timing_high <= 26'sd0;
      timing_low <= 27'sd0;
    end else begin
      timing_high <= estimate_high * derivative;
      timing_low <= estimate_low * derivative;
    end
  end

  // Round and saturate the timing product
  wire signed [33:0] timing_wide = {timing_high, 8'd0};
  wire signed [33:0] timing_part = {{7{timing_low[26]}}, timing_low};
  /* verilator lint_off UNUSEDSIGNAL */
  wire signed [33:0] timing_sum = timing_wide + timing_part + 34'sd16384;
  /* verilator lint_on UNUSEDSIGNAL */
  wire signed [18:0] timing_rounded = timing_sum[33:15];

  reg signed [15:0] timing_term;

  always @(posedge clk) begin
    if (!rst_n)
      timing_term <= 16'sd0;
    else if (timing_rounded > ROUNDED_LARGEST)
      timing_term <= ROUNDED_LARGEST[15:0];
    else if (timing_rounded < ROUNDED_SMALLEST)
      timing_term <= ROUNDED_SMALLEST[15:0];
    else
      timing_term <= timing_rounded[15:0];
  end

  // Subtract the timing term from the centre sample
  wire signed [15:0] centre_sample = sample_line[HALF + 4];
  wire signed [16:0] corrected_sum = centre_sample - timing_term;

  reg signed [15:0] corrected_sample;

  always @(posedge clk) begin
    if (!rst_n)
      corrected_sample <= 16'sd0;
    else if (corrected_sum > SAMPLE_LARGEST)
      corrected_sample <= SAMPLE_LARGEST[15:0];
    else if (corrected_sum < SAMPLE_SMALLEST)
      corrected_sample <= SAMPLE_SMALLEST[15:0];
    else
      corrected_sample <= corrected_sum[15:0];
  end

  wire signed [15:0] filtered;

  adccal_highpass u_highpass (
    .clk(clk),
    .rst_n(rst_n),
    .sample(corrected_sample),
    .filtered(filtered)
  );

  // Keep the derivatives of the reference window
  reg signed [17:0] derivative_line [1:24];

  always @(posedge clk) begin
    for (stage = 1; stage <= 24; stage = stage + 1) begin
      if (!rst_n)
        derivative_line[stage] <= 18'sd0;
      else if (stage == 1)
        derivative_line[stage] <= derivative;
      else
        derivative_line[stage] <= derivative_line[stage - 1];
    end
  end

  // Index the window of sample i by age. Its reference forms in the three counts
  // after d[i] reaches derivative_line[2], so older[m] is d[i-m] as it is weighed.
  wire signed [17:0] older [0:22];

  genvar age;
  generate
    for (age = 0; age <= 22; age = age + 1) begin : gen_older
      assign older[age] = derivative_line[age + 2];
    end
  endgenerate

  // Pre-add the symmetric pairs of the odd classes, d[i-m] + d[i-22+m] for m = 1, 3, 5, 7, 9
  reg signed [18:0] derivative_pair [0:4];

  always @(posedge clk) begin
    for (position = 0; position <= 4; position = position + 1) begin
      if (!rst_n)
        derivative_pair[position] <= 19'sd0;
      else
        derivative_pair[position] <= derivative_line[2 * position + 2] + derivative_line[22 - 2 * position];
    end
  end

  // Weigh the window by the high-pass taps, two products to a register. The taps
  // are symmetric, so f_m = f_(22-m).
  localparam signed [15:0] TAP_0 = highpass_tap(0);
  localparam signed [15:0] TAP_1 = highpass_tap(1);
  localparam signed [15:0] TAP_2 = highpass_tap(2);
  localparam signed [15:0] TAP_3 = highpass_tap(3);
  localparam signed [15:0] TAP_4 = highpass_tap(4);
  localparam signed [15:0] TAP_5 = highpass_tap(5);
  localparam signed [15:0] TAP_6 = highpass_tap(6);
  localparam signed [15:0] TAP_7 = highpass_tap(7);
  localparam signed [15:0] TAP_8 = highpass_tap(8);
  localparam signed [15:0] TAP_9 = highpass_tap(9);
  localparam signed [15:0] TAP_10 = highpass_tap(10);
  localparam signed [15:0] TAP_11 = highpass_tap(11);

  reg signed [31:0] even_term [0:5];
  reg signed [31:0] odd_term [0:3];

  always @(posedge clk) begin
    if (!rst_n) begin
      for (position = 0; position <= 5; position = position + 1)
        even_term[position] <= 32'sd0;
      for (position = 0; position <= 3; position = position + 1)
        odd_term[position] <= 32'sd0;
    end else begin
      even_term[0] <= older[0] * TAP_0 + older[4] * TAP_4;
      even_term[1] <= older[8] * TAP_8 + older[12] * TAP_10;
      even_term[2] <= older[16] * TAP_6 + older[20] * TAP_2;
      even_term[3] <= older[2] * TAP_2 + older[6] * TAP_6;
      even_term[4] <= older[10] * TAP_10 + older[14] * TAP_8;
      even_term[5] <= older[18] * TAP_4 + older[22] * TAP_0;
      odd_term[0] <= derivative_pair[0] * TAP_1 + derivative_pair[2] * TAP_5;
      odd_term[1] <= derivative_pair[4] * TAP_9;
      odd_term[2] <= derivative_pair[1] * TAP_3 + derivative_pair[3] * TAP_7;
      odd_term[3] <= older[11] * TAP_11;
    end
  end

  // Sum the classes of taps m = r mod 4 into S_0 - S_2, S_0 + S_2, S_1 - S_3 and
  // S_1 + S_3. A class sum stays below 10,635 * 2^17 < 2^31 in magnitude, and the
  // sum or difference of two below 20,900 * 2^17 < 2^32.
  reg signed [32:0] even_difference;
  reg signed [32:0] even_sum;
  reg signed [32:0] odd_difference;
  reg signed [32:0] odd_sum;

  wire signed [32:0] class_0 = even_term[0] + even_term[1] + even_term[2];
  wire signed [32:0] class_1 = odd_term[0] + odd_term[1];
  wire signed [32:0] class_2 = even_term[3] + even_term[4] + even_term[5];
  wire signed [32:0] class_3 = odd_term[2] + odd_term[3];

  always @(posedge clk) begin
    if (!rst_n) begin
      even_difference <= 33'sd0;
      even_sum <= 33'sd0;
      odd_difference <= 33'sd0;
      odd_sum <= 33'sd0;
    end else begin
      even_difference <= class_0 - class_2;
      even_sum <= class_0 + class_2;
      odd_difference <= class_1 - class_3;
      odd_sum <= class_1 + class_3;
    end
  end

  // Select the references of phase p = i mod 4. u_1 takes S_0 - S_2 at even p and
  // S_1 - S_3 at odd p, u_2 takes the other difference, and u_3 takes
  // (S_0 + S_2) - (S_1 + S_3). The phase also sets the sign of each.
  wire [1:0] phase = pass_count[1:0] - REFERENCE_LAG;
  wire       cosine_negative = phase[1];
  wire       sine_negative = phase[1] ^ phase[0];
  wire       alternating_negative = phase[0];

  wire signed [32:0] cosine_term = phase[0] ? odd_difference : even_difference;
  wire signed [32:0] sine_term = phase[0] ? even_difference : odd_difference;
  wire signed [33:0] alternating_term = alternating_negative ? odd_sum - even_sum : even_sum - odd_sum;

  // Round each reference by 15 bits. The factor 2 of u_1 and u_2 is taken by
  // rounding 14, and rnd(-v) is formed as (~v + 2^13 + 1) >> 14.
  /* verilator lint_off UNUSEDSIGNAL */
  wire signed [32:0] cosine_sum = (cosine_term ^ {33{cosine_negative}}) + {19'd0, 1'b1, 12'd0, cosine_negative};
  wire signed [32:0] sine_sum = (sine_term ^ {33{sine_negative}}) + {19'd0, 1'b1, 12'd0, sine_negative};
  wire signed [33:0] alternating_sum = alternating_term + 34'sd16384;
  /* verilator lint_on UNUSEDSIGNAL */

  reg signed [18:0] reference [1:3];

  always @(posedge clk) begin
    if (!rst_n) begin
      reference[1] <= 19'sd0;
      reference[2] <= 19'sd0;
      reference[3] <= 19'sd0;
    end else begin
      reference[1] <= cosine_sum[32:14];
      reference[2] <= sine_sum[32:14];
      reference[3] <= alternating_sum[33:15];
    end
  end

  // Multiply the filtered sample by each reference in two halves
  wire signed [8:0] filtered_low = {1'b0, filtered[7:0]};
  wire signed [7:0] filtered_high = filtered[15:8];

  reg signed [26:0] gradient_high [1:3];
  reg signed [27:0] gradient_low [1:3];

  always @(posedge clk) begin
    for (position = 1; position <= 3; position = position + 1) begin
      if (!rst_n) begin
        gradient_high[position] <= 27'sd0;
        gradient_low[position] <= 28'sd0;
      end else begin
        gradient_high[position] <= filtered_high * reference[position];
        gradient_low[position] <= filtered_low * reference[position];
      end
    end
  end

  // Keep the shift and its rounding half in local registers. Their inputs only
  // change at a capture, so they are reloaded every cycle. Shifts above 34 give
  // zero like 34 does, because every product stays below 32,768 * 167,200 < 2^33
  // in magnitude.
  wire [5:0] shift_limited = (step_timing > LONGEST_SHIFT) ? LONGEST_SHIFT : step_timing;

  reg [5:0]  shift;
  reg [33:0] rounding_half;

  always @(posedge clk) begin
    if (!rst_n) begin
      shift <= 6'd0;
      rounding_half <= 34'd0;
    end else begin
      shift <= shift_limited;
      rounding_half <= (shift_limited == 6'd0) ? 34'd0 : (34'd1 << (shift_limited - 6'd1));
    end
  end

  // Round, shift and saturate each gradient
  wire signed [17:0] gradient_limited [1:3];

  genvar index;
  generate
    for (index = 1; index <= 3; index = index + 1) begin : gen_gradient
      wire signed [34:0] product_wide = {gradient_high[index], 8'd0};
      wire signed [34:0] product_part = {{7{gradient_low[index][27]}}, gradient_low[index]};
      wire signed [34:0] rounded_sum = product_wide + product_part + {1'b0, rounding_half};
      wire signed [34:0] shifted = rounded_sum >>> shift;

      assign gradient_limited[index] = (shifted > GRADIENT_LARGEST) ? GRADIENT_LARGEST[17:0] :
                                       (shifted < GRADIENT_SMALLEST) ? GRADIENT_SMALLEST[17:0] : shifted[17:0];
    end
  endgenerate

  // Mark the samples that update
  reg signed [17:0] gradient_1;
  reg signed [17:0] gradient_2;
  reg signed [17:0] gradient_3;
  reg               gradient_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      gradient_1 <= 18'sd0;
      gradient_2 <= 18'sd0;
      gradient_3 <= 18'sd0;
      gradient_valid <= 1'b0;
    end else begin
      gradient_1 <= gradient_limited[1];
      gradient_2 <= gradient_limited[2];
      gradient_3 <= gradient_limited[3];
      gradient_valid <= running & timing_enable & (pass_count >= FIRST_SHIFT_COUNT) & (pass_count <= LAST_SHIFT_COUNT);
    end
  end

  // Update the coefficients with their leak, or take a register write
  wire signed [2:0] leak_1 = {coefficient_1[15], coefficient_1[15:14]} + {2'd0, coefficient_1[13]};
  wire signed [2:0] leak_2 = {coefficient_2[15], coefficient_2[15:14]} + {2'd0, coefficient_2[13]};
  wire signed [2:0] leak_3 = {coefficient_3[15], coefficient_3[15:14]} + {2'd0, coefficient_3[13]};
  wire signed [18:0] update_1 = {{3{coefficient_1[15]}}, coefficient_1} - {{16{leak_1[2]}}, leak_1} + {gradient_1[17], gradient_1};
  wire signed [18:0] update_2 = {{3{coefficient_2[15]}}, coefficient_2} - {{16{leak_2[2]}}, leak_2} + {gradient_2[17], gradient_2};
  wire signed [18:0] update_3 = {{3{coefficient_3[15]}}, coefficient_3} - {{16{leak_3[2]}}, leak_3} + {gradient_3[17], gradient_3};

  always @(posedge clk) begin
    if (!rst_n)
      coefficient_1 <= 16'sd0;
    else if (coefficient_write & (coefficient_write_index == 2'd0))
      coefficient_1 <= coefficient_write_data;
    else if (gradient_valid)
      coefficient_1 <= (update_1 > UPDATE_LARGEST) ? UPDATE_LARGEST[15:0] : (update_1 < UPDATE_SMALLEST) ? UPDATE_SMALLEST[15:0] : update_1[15:0];
  end

  always @(posedge clk) begin
    if (!rst_n)
      coefficient_2 <= 16'sd0;
    else if (coefficient_write & (coefficient_write_index == 2'd1))
      coefficient_2 <= coefficient_write_data;
    else if (gradient_valid)
      coefficient_2 <= (update_2 > UPDATE_LARGEST) ? UPDATE_LARGEST[15:0] : (update_2 < UPDATE_SMALLEST) ? UPDATE_SMALLEST[15:0] : update_2[15:0];
  end

  always @(posedge clk) begin
    if (!rst_n)
      coefficient_3 <= 16'sd0;
    else if (coefficient_write & (coefficient_write_index == 2'd2))
      coefficient_3 <= coefficient_write_data;
    else if (gradient_valid)
      coefficient_3 <= (update_3 > UPDATE_LARGEST) ? UPDATE_LARGEST[15:0] : (update_3 < UPDATE_SMALLEST) ? UPDATE_SMALLEST[15:0] : update_3[15:0];
  end

  assign coefficients = {coefficient_3, coefficient_2, coefficient_1};

  // Form the four channel estimates for the commit
  wire signed [17:0] channel_sum_0 = double_1 + wide_3;
  wire signed [17:0] channel_sum_1 = -double_2 - wide_3;
  wire signed [17:0] channel_sum_2 = -double_1 + wide_3;
  wire signed [17:0] channel_sum_3 = double_2 - wide_3;

  reg signed [15:0] channel_estimate [0:3];

  always @(posedge clk) begin
    if (!rst_n) begin
      channel_estimate[0] <= 16'sd0;
      channel_estimate[1] <= 16'sd0;
      channel_estimate[2] <= 16'sd0;
      channel_estimate[3] <= 16'sd0;
    end else begin
      channel_estimate[0] <= (channel_sum_0 > COEFFICIENT_LARGEST) ? COEFFICIENT_LARGEST[15:0] : (channel_sum_0 < COEFFICIENT_SMALLEST) ? COEFFICIENT_SMALLEST[15:0] : channel_sum_0[15:0];
      channel_estimate[1] <= (channel_sum_1 > COEFFICIENT_LARGEST) ? COEFFICIENT_LARGEST[15:0] : (channel_sum_1 < COEFFICIENT_SMALLEST) ? COEFFICIENT_SMALLEST[15:0] : channel_sum_1[15:0];
      channel_estimate[2] <= (channel_sum_2 > COEFFICIENT_LARGEST) ? COEFFICIENT_LARGEST[15:0] : (channel_sum_2 < COEFFICIENT_SMALLEST) ? COEFFICIENT_SMALLEST[15:0] : channel_sum_2[15:0];
      channel_estimate[3] <= (channel_sum_3 > COEFFICIENT_LARGEST) ? COEFFICIENT_LARGEST[15:0] : (channel_sum_3 < COEFFICIENT_SMALLEST) ? COEFFICIENT_SMALLEST[15:0] : channel_sum_3[15:0];
    end
  end

  assign estimates = {channel_estimate[3], channel_estimate[2], channel_estimate[1], channel_estimate[0]};

endmodule
