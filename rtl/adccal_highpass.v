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
  localparam STAGES = 6;
  localparam LINE = 20;
  localparam signed [31:0] ROUNDING = 32'sd16384;
  localparam signed [16:0] LARGEST = 17'sd32767;
  localparam signed [16:0] SMALLEST = -17'sd32768;

  // The filter is in direct form. The taps are symmetric, so the two samples
  // of a tap are added before they are weighed. The sum builds up in a chain of
  // six stages of two taps each, and stage s works one cycle ahead of stage
  // s - 1. Stage s can take tap m for m >= s, and reads its newer sample at age
  // m - s. Only stage 1 and the closing stage read the newest sample, to keep
  // the load on its register low. Every other stage pairs a large tap with a
  // small one, and stage 6 takes the centre and the older half of tap 0.
  function integer stage_of(input integer tap);
    begin
      if (tap == 0 || tap == CENTRE)
        stage_of = STAGES;
      else if (tap <= 2)
        stage_of = 1;
      else if (tap <= STAGES)
        stage_of = tap - 1;
      else
        stage_of = CENTRE + 1 - tap;
    end
  endfunction

  // Find the taps of a stage, lower one first
  function integer stage_tap(input integer stage, input integer upper);
    integer tap;
    begin
      stage_tap = -1;
      for (tap = CENTRE; tap >= 0; tap = tap - 1)
        if (stage_of(tap) == stage && (stage_tap < 0 || !upper))
          stage_tap = tap;
    end
  endfunction

  // Find the bits that hold a full-scale sample weighed by the taps of a stage
  // and the stages above it, plus the rounding
  function integer stage_width(input integer stage);
    integer tap;
    integer value;
    integer magnitude;
    begin
      magnitude = 16384;
      for (tap = 0; tap <= CENTRE; tap = tap + 1) begin
        /* verilator lint_off WIDTHEXPAND */
        value = highpass_tap(tap);
        /* verilator lint_on WIDTHEXPAND */
        if (stage_of(tap) >= stage)
          magnitude = magnitude + ((tap == 0 || tap == CENTRE) ? 1 : 2) * 32768 * ((value < 0) ? -value : value);
      end
      stage_width = 1;
      while ((magnitude >> (stage_width - 1)) != 0)
        stage_width = stage_width + 1;
    end
  endfunction

  integer position;

  // Keep the samples that the stages still need
  reg signed [15:0] sample_line [1:LINE];

  always @(posedge clk) begin
    for (position = 1; position <= LINE; position = position + 1) begin
      if (!rst_n)
        sample_line[position] <= 16'sd0;
      else if (position == 1)
        sample_line[position] <= sample;
      else
        sample_line[position] <= sample_line[position - 1];
    end
  end

  // Index the samples by age. The sum that closes with sample n is in stage s
  // while sample n - s arrives, so that stage reads sample n - m at age m - s.
  wire signed [15:0] aged [0:LINE];

  assign aged[0] = sample;

  genvar age;
  generate
    for (age = 1; age <= LINE; age = age + 1) begin : gen_aged
      assign aged[age] = sample_line[age];
    end
  endgenerate

  // Fold and weigh each tap in its stage
  wire signed [31:0] weighted [0:CENTRE];

  genvar tap;
  generate
    for (tap = 0; tap <= CENTRE; tap = tap + 1) begin : gen_tap
      localparam STAGE = stage_of(tap);
      localparam signed [15:0] COEFFICIENT = highpass_tap(tap);

      wire signed [16:0] folded;

      if (tap == 0) begin : gen_older
        assign folded = aged[LAST - STAGE];
      end else if (tap == CENTRE) begin : gen_centre
        assign folded = aged[CENTRE - STAGE];
      end else begin : gen_pair
        assign folded = aged[tap - STAGE] + aged[LAST - tap - STAGE];
      end

      assign weighted[tap] = folded * COEFFICIENT;
    end
  endgenerate

  // Add two taps to the sum of the stage above
  wire signed [31:0] chain [1:STAGES + 1];

  assign chain[STAGES + 1] = ROUNDING;

  genvar stage;
  generate
    for (stage = 1; stage <= STAGES; stage = stage + 1) begin : gen_stage
      localparam FIRST = stage_tap(stage, 0);
      localparam SECOND = stage_tap(stage, 1);
      localparam WIDTH = stage_width(stage);

      /* verilator lint_off UNUSEDSIGNAL */
      wire signed [31:0] next_partial = weighted[FIRST] + weighted[SECOND] + chain[stage + 1];
      /* verilator lint_on UNUSEDSIGNAL */
      reg  signed [WIDTH - 1:0] partial;

      always @(posedge clk) begin
        if (!rst_n)
          partial <= {WIDTH{1'b0}};
        else
          partial <= next_partial[WIDTH - 1:0];
      end

      assign chain[stage] = {{(33 - WIDTH){partial[WIDTH - 1]}}, partial[WIDTH - 2:0]};
    end
  endgenerate

  // Close the sum with the newest sample and drop 15 fraction bits
  localparam signed [15:0] NEWEST_TAP = highpass_tap(0);

  /* verilator lint_off UNUSEDSIGNAL */
  wire signed [31:0] sum = sample * NEWEST_TAP + chain[1];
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
