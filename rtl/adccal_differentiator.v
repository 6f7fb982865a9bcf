// Antisymmetric differentiator

module adccal_differentiator #(
  parameter TAPS = 11
) (
  input  wire                     clk,
  input  wire                     rst_n,
  input  wire [TAPS * 16 - 1:0]   window,
  output reg  signed [17:0]       derivative
);

  `include "adccal_coefficients.vh"

  localparam HALF = (TAPS - 1) / 2;
  localparam signed [31:0] ROUNDING = 32'sd8192;

  // The centre sample has a zero tap. It stays in the window so that every
  // instance takes the same packed samples.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [15:0] centre = window[HALF * 16 +: 16];
  /* verilator lint_on UNUSEDSIGNAL */

  // Every tap is below 2^14 in magnitude, so a product fits 31 bits and the sum
  // of any accepted set stays below 30,445 * 65,535 < 2^31. The rounded sum is
  // then below 121,800 and the 18-bit saturation never acts, so it is left out.
  wire signed [31:0] running_sum [0:HALF];

  assign running_sum[0] = ROUNDING;

  genvar tap;
  generate
    for (tap = 1; tap <= HALF; tap = tap + 1) begin : gen_tap
      localparam signed [15:0] COEFFICIENT = diff_tap(TAPS, tap);

      wire signed [15:0] newer = window[(HALF + tap) * 16 +: 16];
      wire signed [15:0] older = window[(HALF - tap) * 16 +: 16];
      wire signed [16:0] difference = newer - older;
      reg  signed [30:0] product;
      wire signed [31:0] term = {product[30], product};

      // Weigh the pair difference
      always @(posedge clk) begin
        if (!rst_n)
          product <= 31'sd0;
        else
          product <= difference * COEFFICIENT;
      end

      assign running_sum[tap] = running_sum[tap - 1] + term;
    end
  endgenerate

  // Round away 14 fraction bits
  always @(posedge clk) begin
    if (!rst_n)
      derivative <= 18'sd0;
    else
      derivative <= running_sum[HALF][31:14];
  end

endmodule
