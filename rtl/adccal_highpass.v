// Estimator high-pass filter

module adccal_highpass (
  input  wire               clk,
  input  wire               rst_n,
  input  wire signed [15:0] sample,
  output reg  signed [15:0] filtered
);

  `include "adccal_coefficients.vh"

  localparam LAST = 22;
  localparam CENTRE = 11;
  localparam signed [31:0] ROUNDING = 32'sd16384;
  localparam signed [16:0] LARGEST = 17'sd32767;
  localparam signed [16:0] SMALLEST = -17'sd32768;

  // Find the bits that hold a full-scale sample weighed by the taps first to
  // last, plus a constant
  function integer sum_width(input integer first, input integer last, input integer constant);
    integer position;
    integer value;
    integer magnitude;
    begin
      magnitude = constant;
      for (position = first; position <= last; position = position + 1) begin
        /* verilator lint_off WIDTHEXPAND */
        value = highpass_tap(position);
        /* verilator lint_on WIDTHEXPAND */
        magnitude = magnitude + 32768 * ((value < 0) ? -value : value);
      end
      sum_width = 1;
      while ((magnitude >> (sum_width - 1)) != 0)
        sum_width = sum_width + 1;
    end
  endfunction

  // The filter is in transposed form with registered products. A sample is
  // weighed by the taps in the cycle after it arrives, and the products enter a
  // chain of partial sums in the cycle after that. The closing stage weighs only
  // the newest sample and adds the previous sample's product for tap 1, so no
  // stage holds more than one constant multiplier in series with an adder. The
  // taps are symmetric, so each product serves two positions.
  wire signed [31:0] product [0:CENTRE];
  wire signed [31:0] chain [2:LAST + 1];

  assign chain[LAST + 1] = ROUNDING;

  genvar tap;
  generate
    for (tap = 0; tap <= CENTRE; tap = tap + 1) begin : gen_product
      localparam signed [15:0] COEFFICIENT = highpass_tap(tap);
      localparam WIDTH = sum_width(tap, tap, 0);

      /* verilator lint_off UNUSEDSIGNAL */
      wire signed [31:0] weighted = sample * COEFFICIENT;
      /* verilator lint_on UNUSEDSIGNAL */
      reg  signed [WIDTH - 1:0] value;

      // Weigh the sample by one tap
      always @(posedge clk) begin
        if (!rst_n)
          value <= {WIDTH{1'b0}};
        else
          value <= weighted[WIDTH - 1:0];
      end

      assign product[tap] = {{(33 - WIDTH){value[WIDTH - 1]}}, value[WIDTH - 2:0]};
    end

    for (tap = 2; tap <= LAST; tap = tap + 1) begin : gen_chain
      localparam MIRROR = (tap <= CENTRE) ? tap : LAST - tap;
      localparam WIDTH = sum_width(tap, LAST, 16384);

      /* verilator lint_off UNUSEDSIGNAL */
      wire signed [31:0] next_partial = product[MIRROR] + chain[tap + 1];
      /* verilator lint_on UNUSEDSIGNAL */
      reg  signed [WIDTH - 1:0] partial;

      // Add this position's product to the older partial sum
      always @(posedge clk) begin
        if (!rst_n)
          partial <= {WIDTH{1'b0}};
        else
          partial <= next_partial[WIDTH - 1:0];
      end

      assign chain[tap] = {{(33 - WIDTH){partial[WIDTH - 1]}}, partial[WIDTH - 2:0]};
    end
  endgenerate

  // Close the sum with the newest sample and drop 15 fraction bits
  localparam signed [15:0] NEWEST_TAP = highpass_tap(0);

  wire signed [31:0] newest = sample * NEWEST_TAP;
  /* verilator lint_off UNUSEDSIGNAL */
  wire signed [31:0] sum = newest + product[1] + chain[2];
  /* verilator lint_on UNUSEDSIGNAL */
  reg  signed [16:0] rounded;

  always @(posedge clk) begin
    if (!rst_n)
      rounded <= 17'sd0;
    else
      rounded <= sum[31:15];
  end

  // Saturate to the sample format
  always @(posedge clk) begin
    if (!rst_n)
      filtered <= 16'sd0;
    else if (rounded > LARGEST)
      filtered <= LARGEST[15:0];
    else if (rounded < SMALLEST)
      filtered <= SMALLEST[15:0];
    else
      filtered <= rounded[15:0];
  end

endmodule
