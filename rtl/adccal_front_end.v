// Lane front end

module adccal_front_end (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        in_valid,
  input  wire [11:0] in_sample,
  input  wire [15:0] offset_next,
  input  wire [15:0] gain_next,
  input  wire        marker_stage1,
  output reg  [11:0] raw_sample,
  output reg  [15:0] front_sample
);

  reg  [15:0]        offset_transport;
  reg  [15:0]        gain_transport;
  reg  [15:0]        offset_committed;
  reg  [15:0]        gain_committed;
  reg  signed [15:0] stage2_sample;
  reg  signed [15:0] stage3_sample;
  reg  signed [23:0] stage3_product_high;
  reg  signed [23:0] stage3_product_low;

  wire [15:0]        offset_used;
  wire signed [16:0] offset_difference;
  wire [15:0]        offset_saturated;
  wire signed [7:0]  gain_high;
  wire signed [8:0]  gain_low;
  wire signed [23:0] product_high;
  wire signed [24:0] product_low;
  wire               unused_product_sign;
  wire [31:0]        gain_term_sample;
  wire [31:0]        gain_term_high;
  wire [31:0]        gain_term_low;
  wire [31:0]        gain_sum;
  wire [16:0]        gain_rounded;
  wire [14:0]        unused_gain_fraction;
  wire [15:0]        gain_saturated;

  // Register the working values
  always @(posedge clk) begin
    if (!rst_n) begin
      offset_transport <= 16'd0;
      gain_transport <= 16'd0;
    end else begin
      offset_transport <= offset_next;
      gain_transport <= gain_next;
    end
  end

  // Switch the offset at the marker
  assign offset_used = marker_stage1 ? offset_transport : offset_committed;

  // Load the new gain as the marker leaves stage 1, one stage early, so the multiplier
  // takes its operand straight from a register.
  always @(posedge clk) begin
    if (!rst_n) begin
      offset_committed <= 16'd0;
      gain_committed <= 16'd0;
    end else begin
      offset_committed <= offset_used;
      if (marker_stage1) begin
        gain_committed <= gain_transport;
      end
    end
  end

  // Register the input, zero if invalid
  always @(posedge clk) begin
    if (!rst_n) begin
      raw_sample <= 12'd0;
    end else if (in_valid) begin
      raw_sample <= in_sample;
    end else begin
      raw_sample <= 12'd0;
    end
  end

  // Scale and subtract the offset
  assign offset_difference = $signed({raw_sample[11], raw_sample, 4'd0}) - $signed({offset_used[15], offset_used});
  assign offset_saturated = (offset_difference[16] == offset_difference[15]) ? offset_difference[15:0] : {offset_difference[16], {15{~offset_difference[16]}}};

  always @(posedge clk) begin
    if (!rst_n) begin
      stage2_sample <= 16'sd0;
    end else begin
      stage2_sample <= offset_saturated;
    end
  end

  // Form the gain half products
  assign gain_high = gain_committed[15:8];
  assign gain_low = {1'b0, gain_committed[7:0]};
  assign product_high = stage2_sample * gain_high;
  assign product_low = stage2_sample * gain_low;
  assign unused_product_sign = product_low[24];

  always @(posedge clk) begin
    if (!rst_n) begin
      stage3_sample <= 16'sd0;
      stage3_product_high <= 24'sd0;
      stage3_product_low <= 24'sd0;
    end else begin
      stage3_sample <= stage2_sample;
      stage3_product_high <= product_high;
      stage3_product_low <= product_low[23:0];
    end
  end

  // Add the rounded product. The sample and the rounding constant share one operand,
  // because the sample scaled by 2^15 has no low bits.
  assign gain_term_sample = {stage3_sample[15], stage3_sample, 15'h4000};
  assign gain_term_high = {stage3_product_high, 8'd0};
  assign gain_term_low = {{8{stage3_product_low[23]}}, stage3_product_low};
  assign gain_sum = gain_term_sample + gain_term_high + gain_term_low;
  assign {gain_rounded, unused_gain_fraction} = gain_sum;
  assign gain_saturated = (gain_rounded[16] == gain_rounded[15]) ? gain_rounded[15:0] : {gain_rounded[16], {15{~gain_rounded[16]}}};

  always @(posedge clk) begin
    if (!rst_n) begin
      front_sample <= 16'd0;
    end else begin
      front_sample <= gain_saturated;
    end
  end

endmodule
