// Offset and gain level estimator

module adccal_level_estimator (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        sample_valid,
  input  wire        sample_first,
  input  wire        sample_last,
  input  wire [1:0]  sample_channel,
  input  wire [15:0] sample_value,
  input  wire [4:0]  step_offset,
  input  wire [4:0]  step_gain,
  input  wire        offset_enable,
  input  wire        gain_enable,
  input  wire        start,
  input  wire        level_write,
  input  wire [2:0]  level_write_index,
  input  wire [15:0] level_write_data,
  output wire [63:0] offsets,
  output wire [63:0] gains
);

  localparam [17:0] GRADIENT_MAX = {1'b0, {17{1'b1}}};
  localparam [17:0] GRADIENT_MIN = {1'b1, 17'd0};
  localparam [15:0] LEVEL_MAX = {1'b0, {15{1'b1}}};
  localparam [15:0] LEVEL_MIN = {1'b1, 15'd0};

  integer channel;
  integer item;

  // Add the sample and its magnitude to the channel sums
  reg [95:0] sample_sum;
  reg [95:0] magnitude_sum;

  wire [23:0] current_sum = sample_first ? 24'd0 : sample_sum[24 * sample_channel +: 24];
  wire [23:0] current_magnitude = sample_first ? 24'd0 : magnitude_sum[24 * sample_channel +: 24];
  wire        negative = sample_value[15];
  wire [23:0] next_sum = current_sum + {{8{negative}}, sample_value};
  wire [23:0] next_magnitude = current_magnitude + {8'd0, sample_value ^ {16{negative}}} + {23'd0, negative};

  // Restart every channel at the first sample
  always @(posedge clk) begin
    if (!rst_n) begin
      sample_sum <= 96'd0;
      magnitude_sum <= 96'd0;
    end else if (sample_valid) begin
      for (channel = 0; channel < 4; channel = channel + 1) begin
        if (sample_channel == channel[1:0]) begin
          sample_sum[24 * channel +: 24] <= next_sum;
          magnitude_sum[24 * channel +: 24] <= next_magnitude;
        end else if (sample_first) begin
          sample_sum[24 * channel +: 24] <= 24'd0;
          magnitude_sum[24 * channel +: 24] <= 24'd0;
        end
      end
    end
  end

  // Walk the four channels once the sums are complete
  // The gradients are formed at the end of pass 0, because the eight-cycle level
  // phase leaves no room to shift and round before each update.
  reg       gradient_active;
  reg [1:0] gradient_channel;

  always @(posedge clk) begin
    if (!rst_n) begin
      gradient_active <= 1'b0;
      gradient_channel <= 2'd0;
    end else if (sample_valid & sample_last) begin
      gradient_active <= 1'b1;
      gradient_channel <= 2'd0;
    end else if (gradient_active) begin
      gradient_active <= (gradient_channel != 2'd3);
      gradient_channel <= gradient_channel + 2'd1;
    end
  end

  // Form the offset sum and gain difference of the channel
  wire [23:0] own_sum = sample_sum[24 * gradient_channel +: 24];
  wire [23:0] own_magnitude = magnitude_sum[24 * gradient_channel +: 24];
  wire [26:0] total_magnitude = {3'd0, magnitude_sum[23:0]} + {3'd0, magnitude_sum[47:24]} + {3'd0, magnitude_sum[71:48]} + {3'd0, magnitude_sum[95:72]};

  reg        operand_valid;
  reg [1:0]  operand_channel;
  reg [26:0] offset_operand;
  reg [26:0] gain_operand;

  always @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_channel <= 2'd0;
      offset_operand <= 27'd0;
      gain_operand <= 27'd0;
    end else begin
      operand_valid <= gradient_active;
      operand_channel <= gradient_channel;
      offset_operand <= {{3{own_sum[23]}}, own_sum};
      gain_operand <= total_magnitude - {1'b0, own_magnitude, 2'd0};
    end
  end

  // Shift by the step shifts and keep the rounding bits
  wire [4:0]  offset_round_index = step_offset - 5'd1;
  wire [4:0]  gain_round_index = step_gain - 5'd1;
  wire [31:0] offset_extended = {{5{offset_operand[26]}}, offset_operand};
  wire [31:0] gain_extended = {{5{gain_operand[26]}}, gain_operand};

  reg        shifted_valid;
  reg [1:0]  shifted_channel;
  reg [26:0] offset_shifted;
  reg [26:0] gain_shifted;
  reg        offset_round;
  reg        gain_round;

  always @(posedge clk) begin
    if (!rst_n) begin
      shifted_valid <= 1'b0;
      shifted_channel <= 2'd0;
      offset_shifted <= 27'd0;
      gain_shifted <= 27'd0;
      offset_round <= 1'b0;
      gain_round <= 1'b0;
    end else begin
      shifted_valid <= operand_valid;
      shifted_channel <= operand_channel;
      offset_shifted <= $signed(offset_operand) >>> step_offset;
      gain_shifted <= $signed(gain_operand) >>> step_gain;
      offset_round <= (step_offset != 5'd0) & offset_extended[offset_round_index];
      gain_round <= (step_gain != 5'd0) & gain_extended[gain_round_index];
    end
  end

  // Round and saturate the gradients
  wire [26:0] offset_rounded = offset_shifted + {26'd0, offset_round};
  wire [26:0] gain_rounded = gain_shifted + {26'd0, gain_round};
  wire        offset_fits = (offset_rounded[26:17] == {10{offset_rounded[26]}});
  wire        gain_fits = (gain_rounded[26:17] == {10{gain_rounded[26]}});
  wire [17:0] offset_limit = offset_rounded[26] ? GRADIENT_MIN : GRADIENT_MAX;
  wire [17:0] gain_limit = gain_rounded[26] ? GRADIENT_MIN : GRADIENT_MAX;
  wire [17:0] offset_saturated = offset_fits ? offset_rounded[17:0] : offset_limit;
  wire [17:0] gain_saturated = gain_fits ? gain_rounded[17:0] : gain_limit;

  reg [71:0] offset_gradient;
  reg [71:0] gain_gradient;

  always @(posedge clk) begin
    if (!rst_n) begin
      offset_gradient <= 72'd0;
      gain_gradient <= 72'd0;
    end else if (shifted_valid) begin
      // Write through constant indices, as the sums do. Yosys turns a variable part-select
      // write into a shift by a negative amount, which Verilator reads wrongly.
      for (channel = 0; channel < 4; channel = channel + 1) begin
        if (shifted_channel == channel[1:0]) begin
          offset_gradient[18 * channel +: 18] <= offset_saturated;
          gain_gradient[18 * channel +: 18] <= gain_saturated;
        end
      end
    end
  end

  // Sequence the eight updates: o0 to o3, then e0 to e3
  reg       update_running;
  reg [2:0] update_index;

  wire update_active = start | update_running;

  always @(posedge clk) begin
    if (!rst_n) begin
      update_running <= 1'b0;
      update_index <= 3'd0;
    end else if (update_active) begin
      update_running <= (update_index != 3'd7);
      update_index <= update_index + 3'd1;
    end
  end

  // Update one level a cycle through a shared loop
  reg [63:0] working_offset;
  reg [63:0] working_gain;

  wire [127:0] level_values = {working_gain, working_offset};
  wire [143:0] level_gradients = {gain_gradient, offset_gradient};
  wire [15:0]  current_level = level_values[16 * update_index +: 16];
  wire [17:0]  current_gradient = level_gradients[18 * update_index +: 18];
  wire [4:0]   leak = {current_level[15], current_level[15:12]} + {4'd0, current_level[11]};
  wire [18:0]  updated_level = {{3{current_level[15]}}, current_level} - {{14{leak[4]}}, leak} + {current_gradient[17], current_gradient};

  wire        level_fits = (updated_level[18:15] == {4{updated_level[18]}});
  wire [15:0] level_limit = updated_level[18] ? LEVEL_MIN : LEVEL_MAX;
  wire [15:0] next_level = level_fits ? updated_level[15:0] : level_limit;
  wire        loop_enable = update_index[2] ? gain_enable : offset_enable;
  wire        update = update_active & loop_enable;

  always @(posedge clk) begin
    if (!rst_n) begin
      working_offset <= 64'd0;
      working_gain <= 64'd0;
    end else begin
      for (item = 0; item < 4; item = item + 1) begin
        if (level_write & (level_write_index == item[2:0]))
          working_offset[16 * item +: 16] <= level_write_data;
        else if (update & (update_index == item[2:0]))
          working_offset[16 * item +: 16] <= next_level;
        if (level_write & (level_write_index == item[2:0] + 3'd4))
          working_gain[16 * item +: 16] <= level_write_data;
        else if (update & (update_index == item[2:0] + 3'd4))
          working_gain[16 * item +: 16] <= next_level;
      end
    end
  end

  assign offsets = working_offset;
  assign gains = working_gain;

endmodule
