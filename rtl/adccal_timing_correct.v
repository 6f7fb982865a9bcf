// Lane timing correction

module adccal_timing_correct (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [15:0] centre_sample,
  input  wire [17:0] derivative,
  input  wire [15:0] estimate_next,
  input  wire        marker_stage8,
  output reg  [15:0] timing_sample,
  output reg  [15:0] estimate
);

  reg  [15:0]        estimate_transport;
  reg  [15:0]        stage8_sample;
  reg  [15:0]        stage9_sample;
  reg  [15:0]        stage10_sample;
  reg  [15:0]        stage11_sample;
  reg  signed [25:0] stage10_product_high;
  reg  signed [25:0] stage10_product_low;
  reg  [15:0]        stage11_product;

  wire signed [17:0] derivative_signed;
  wire signed [7:0]  estimate_high;
  wire signed [8:0]  estimate_low;
  wire signed [25:0] product_high;
  wire signed [26:0] product_low;
  wire               unused_product_sign;
  wire [33:0]        product_term_high;
  wire [33:0]        product_term_low;
  wire [33:0]        product_sum;
  wire [18:0]        product_rounded;
  wire [14:0]        unused_product_fraction;
  wire [15:0]        product_saturated;
  wire [16:0]        timing_difference;
  wire [15:0]        timing_saturated;

  // Register the working estimate
  always @(posedge clk) begin
    if (!rst_n) begin
      estimate_transport <= 16'd0;
    end else begin
      estimate_transport <= estimate_next;
    end
  end

  // Load the new estimate as the marker leaves stage 8, so the product takes it straight
  // from a register when the commit word reaches stage 9.
  always @(posedge clk) begin
    if (!rst_n) begin
      estimate <= 16'd0;
    end else if (marker_stage8) begin
      estimate <= estimate_transport;
    end
  end

  // Carry the centre sample
  always @(posedge clk) begin
    if (!rst_n) begin
      stage8_sample <= 16'd0;
      stage9_sample <= 16'd0;
      stage10_sample <= 16'd0;
      stage11_sample <= 16'd0;
    end else begin
      stage8_sample <= centre_sample;
      stage9_sample <= stage8_sample;
      stage10_sample <= stage9_sample;
      stage11_sample <= stage10_sample;
    end
  end

  // Form the timing half products
  assign derivative_signed = derivative;
  assign estimate_high = estimate[15:8];
  assign estimate_low = {1'b0, estimate[7:0]};
  assign product_high = derivative_signed * estimate_high;
  assign product_low = derivative_signed * estimate_low;
  assign unused_product_sign = product_low[26];

  always @(posedge clk) begin
    if (!rst_n) begin
      stage10_product_high <= 26'sd0;
      stage10_product_low <= 26'sd0;
    end else begin
      stage10_product_high <= product_high;
      stage10_product_low <= product_low[25:0];
    end
  end

  // Round and saturate the product
  assign product_term_high = {stage10_product_high, 8'd0};
  assign product_term_low = {{8{stage10_product_low[25]}}, stage10_product_low};
  assign product_sum = product_term_high + product_term_low + 34'h4000;
  assign {product_rounded, unused_product_fraction} = product_sum;
  assign product_saturated = (product_rounded[18:15] == 4'h0 || product_rounded[18:15] == 4'hf) ? product_rounded[15:0] : {product_rounded[18], {15{~product_rounded[18]}}};

  always @(posedge clk) begin
    if (!rst_n) begin
      stage11_product <= 16'd0;
    end else begin
      stage11_product <= product_saturated;
    end
  end

  // Subtract the timing product
  assign timing_difference = {stage11_sample[15], stage11_sample} - {stage11_product[15], stage11_product};
  assign timing_saturated = (timing_difference[16] == timing_difference[15]) ? timing_difference[15:0] : {timing_difference[16], {15{~timing_difference[16]}}};

  always @(posedge clk) begin
    if (!rst_n) begin
      timing_sample <= 16'd0;
    end else begin
      timing_sample <= timing_saturated;
    end
  end

endmodule
