// Shared table products

module adccal_table_product (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [31:0] table_read_data,
  input  wire        correlator_read_valid,
  input  wire        correlator_read_enable,
  input  wire        correlator_read_negate,
  input  wire        correlator_entry_valid,
  input  wire [15:0] correlator_sample,
  input  wire        synth_read_valid,
  input  wire        synth_read_enable,
  input  wire        synth_read_negate,
  input  wire        synth_entry_valid,
  input  wire [23:0] synth_weight_cos,
  input  wire [23:0] synth_weight_sin,
  output wire [39:0] product_cos,
  output wire [39:0] product_sin
);

  localparam [15:0] TABLE_MAX = {1'b0, {15{1'b1}}};
  localparam [15:0] TABLE_MIN = {1'b1, 15'd0};

  // Capture the table entry
  // The entry loads in every cycle, because a cycle without a table read is
  // silenced by entry_enabled below and its product is never used.
  reg        entry_enabled;
  reg        entry_negate;
  reg [31:0] entry_value;

  always @(posedge clk) begin
    if (!rst_n) begin
      entry_enabled <= 1'b0;
      entry_negate <= 1'b0;
      entry_value <= 32'd0;
    end else begin
      entry_enabled <= correlator_read_enable | synth_read_enable;
      entry_negate <= synth_read_valid ? synth_read_negate : correlator_read_negate;
      entry_value <= table_read_data;
    end
  end

  // Fold the half wave and pick the operands
  wire [15:0] entry_cos = entry_value[15:0];
  wire [15:0] entry_sin = entry_value[31:16];
  wire [15:0] negated_cos = (entry_cos == TABLE_MIN) ? TABLE_MAX : 16'd0 - entry_cos;
  wire [15:0] negated_sin = (entry_sin == TABLE_MIN) ? TABLE_MAX : 16'd0 - entry_sin;
  wire [15:0] folded_cos = entry_negate ? negated_cos : entry_cos;
  wire [15:0] folded_sin = entry_negate ? negated_sin : entry_sin;
  wire [23:0] extended_sample = {{8{correlator_sample[15]}}, correlator_sample};

  reg signed [15:0] cos_value;
  reg signed [15:0] sin_value;
  reg signed [23:0] operand_cos;
  reg signed [23:0] operand_sin;

  always @(posedge clk) begin
    if (!rst_n) begin
      cos_value <= 16'sd0;
      sin_value <= 16'sd0;
      operand_cos <= 24'sd0;
      operand_sin <= 24'sd0;
    end else begin
      cos_value <= entry_enabled ? folded_cos : 16'd0;
      sin_value <= entry_enabled ? folded_sin : 16'd0;
      operand_cos <= synth_entry_valid ? synth_weight_cos : extended_sample;
      operand_sin <= synth_entry_valid ? synth_weight_sin : extended_sample;
    end
  end

  // Multiply by the high and low table bytes
  reg signed [31:0] cos_high;
  reg signed [32:0] cos_low;
  reg signed [31:0] sin_high;
  reg signed [32:0] sin_low;

  always @(posedge clk) begin
    if (!rst_n) begin
      cos_high <= 32'sd0;
      cos_low <= 33'sd0;
      sin_high <= 32'sd0;
      sin_low <= 33'sd0;
    end else begin
      cos_high <= operand_cos * $signed(cos_value[15:8]);
      cos_low <= operand_cos * $signed({1'b0, cos_value[7:0]});
      sin_high <= operand_sin * $signed(sin_value[15:8]);
      sin_low <= operand_sin * $signed({1'b0, sin_value[7:0]});
    end
  end

  // Complete the products
  reg [39:0] product_cos_value;
  reg [39:0] product_sin_value;

  always @(posedge clk) begin
    if (!rst_n) begin
      product_cos_value <= 40'd0;
      product_sin_value <= 40'd0;
    end else begin
      product_cos_value <= {cos_high, 8'd0} + {{7{cos_low[32]}}, cos_low};
      product_sin_value <= {sin_high, 8'd0} + {{7{sin_low[32]}}, sin_low};
    end
  end

  assign product_cos = product_cos_value;
  assign product_sin = product_sin_value;

  // Check that the two users never meet
  // The spur passes and the resynthesis take turns by the round schedule, so each
  // select above follows the synthesizer's valid at its own stage.
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(correlator_read_valid & synth_read_valid));
      assert (!(correlator_entry_valid & synth_entry_valid));
    end
  end

endmodule
