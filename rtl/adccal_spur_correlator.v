// Spur correlator

module adccal_spur_correlator (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         start,
  input  wire [2:0]   pass_index,
  input  wire [63:0]  bin_indices,
  input  wire [7:0]   bin_enables,
  input  wire [5:0]   step_weight,
  output wire         snapshot_read_enable,
  output wire [7:0]   snapshot_read_address,
  input  wire [63:0]  snapshot_read_data,
  output wire         table_read_enable,
  output wire [7:0]   table_read_address,
  input  wire [31:0]  table_read_data,
  input  wire         weight_write,
  input  wire [3:0]   weight_write_index,
  input  wire [23:0]  weight_write_data,
  input  wire [7:0]   weight_clear,
  output wire [191:0] weight_cos_values,
  output wire [191:0] weight_sin_values,
  output wire         level_valid,
  output wire         level_first,
  output wire         level_last,
  output wire [1:0]   level_channel,
  output wire [15:0]  level_sample
);

  localparam [25:0] GRADIENT_MAX = {1'b0, {25{1'b1}}};
  localparam [25:0] GRADIENT_MIN = {1'b1, 25'd0};
  localparam [23:0] WEIGHT_MAX = {1'b0, {23{1'b1}}};
  localparam [23:0] WEIGHT_MIN = {1'b1, 23'd0};
  localparam signed [15:0] TABLE_MAX = 16'sd32767;
  localparam signed [15:0] TABLE_MIN = -TABLE_MAX - 16'sd1;

  integer bin;

  // Latch the pass settings at the start pulse
  reg [2:0] pass_number;
  reg [7:0] pass_bin;
  reg       pass_enabled;
  reg [5:0] pass_step;

  always @(posedge clk) begin
    if (!rst_n) begin
      pass_number <= 3'd0;
      pass_bin <= 8'd0;
      pass_enabled <= 1'b0;
      pass_step <= 6'd0;
    end else if (start) begin
      pass_number <= pass_index;
      pass_bin <= bin_indices[8 * pass_index +: 8];
      pass_enabled <= bin_enables[pass_index];
      pass_step <= step_weight;
    end
  end

  wire level_pass = (pass_number == 3'd0);

  // Count samples and advance the phase
  // A full pass brings the phase back to zero. Load zero at the start pulse as well,
  // so a pass never depends on the previous one having run to its end.
  reg       issue_active;
  reg [9:0] issue_sample;
  reg [8:0] issue_phase;

  always @(posedge clk) begin
    if (!rst_n) begin
      issue_active <= 1'b0;
      issue_sample <= 10'd0;
      issue_phase <= 9'd0;
    end else if (start) begin
      issue_active <= 1'b1;
      issue_sample <= 10'd0;
      issue_phase <= 9'd0;
    end else if (issue_active) begin
      issue_active <= (issue_sample != 10'd1023);
      issue_sample <= issue_sample + 10'd1;
      issue_phase <= issue_phase + {1'b0, pass_bin};
    end
  end

  // Issue the memory reads
  wire word_start = (issue_sample[1:0] == 2'd0);

  assign snapshot_read_enable = issue_active & word_start & (pass_enabled | level_pass);
  assign snapshot_read_address = issue_sample[9:2];
  assign table_read_enable = issue_active & pass_enabled;
  assign table_read_address = issue_phase[7:0];

  // Track the reads in flight
  reg       read_valid;
  reg       read_first;
  reg       read_last;
  reg [1:0] read_lane;
  reg       read_negate;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_first <= 1'b0;
      read_last <= 1'b0;
      read_lane <= 2'd0;
      read_negate <= 1'b0;
    end else begin
      read_valid <= issue_active;
      read_first <= issue_active & (issue_sample == 10'd0);
      read_last <= issue_active & (issue_sample == 10'd1023);
      read_lane <= issue_sample[1:0];
      read_negate <= issue_phase[8];
    end
  end

  // Capture the table entry and the snapshot word
  // The snapshot is read once per word, so the word is held here for its four samples.
  reg        entry_valid;
  reg        entry_first;
  reg        entry_last;
  reg [1:0]  entry_lane;
  reg        entry_negate;
  reg [31:0] entry_value;
  reg [63:0] snapshot_word;

  always @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      entry_first <= 1'b0;
      entry_last <= 1'b0;
      entry_lane <= 2'd0;
      entry_negate <= 1'b0;
      entry_value <= 32'd0;
      snapshot_word <= 64'd0;
    end else begin
      entry_valid <= read_valid;
      entry_first <= read_first;
      entry_last <= read_last;
      entry_lane <= read_lane;
      entry_negate <= read_negate;
      if (read_valid & pass_enabled)
        entry_value <= table_read_data;
      if (read_valid & (read_lane == 2'd0))
        snapshot_word <= snapshot_read_data;
    end
  end

  // Pick the lane and fold the half wave
  wire signed [15:0] entry_cos = entry_value[15:0];
  wire signed [15:0] entry_sin = entry_value[31:16];
  wire signed [15:0] negated_cos = (entry_cos == TABLE_MIN) ? TABLE_MAX : -entry_cos;
  wire signed [15:0] negated_sin = (entry_sin == TABLE_MIN) ? TABLE_MAX : -entry_sin;

  reg               sample_valid;
  reg               sample_level;
  reg               sample_first;
  reg               sample_last;
  reg [1:0]         sample_channel;
  reg signed [15:0] sample_value;
  reg signed [15:0] cos_value;
  reg signed [15:0] sin_value;

  always @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_level <= 1'b0;
      sample_first <= 1'b0;
      sample_last <= 1'b0;
      sample_channel <= 2'd0;
      sample_value <= 16'sd0;
      cos_value <= 16'sd0;
      sin_value <= 16'sd0;
    end else begin
      sample_valid <= entry_valid & pass_enabled;
      sample_level <= entry_valid & level_pass;
      sample_first <= entry_first & level_pass;
      sample_last <= entry_last & level_pass;
      sample_channel <= entry_lane;
      sample_value <= snapshot_word[16 * entry_lane +: 16];
      cos_value <= entry_negate ? negated_cos : entry_cos;
      sin_value <= entry_negate ? negated_sin : entry_sin;
    end
  end

  assign level_valid = sample_level;
  assign level_first = sample_first;
  assign level_last = sample_last;
  assign level_channel = sample_channel;
  assign level_sample = sample_value;

  // Multiply by the high and low table bytes
  reg               partial_valid;
  reg signed [23:0] cos_high;
  reg signed [24:0] cos_low;
  reg signed [23:0] sin_high;
  reg signed [24:0] sin_low;

  always @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      cos_high <= 24'sd0;
      cos_low <= 25'sd0;
      sin_high <= 24'sd0;
      sin_low <= 25'sd0;
    end else begin
      partial_valid <= sample_valid;
      cos_high <= sample_value * $signed(cos_value[15:8]);
      cos_low <= sample_value * $signed({1'b0, cos_value[7:0]});
      sin_high <= sample_value * $signed(sin_value[15:8]);
      sin_low <= sample_value * $signed({1'b0, sin_value[7:0]});
    end
  end

  // Complete the products
  reg               product_valid;
  reg signed [31:0] product_cos;
  reg signed [31:0] product_sin;

  always @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_cos <= 32'sd0;
      product_sin <= 32'sd0;
    end else begin
      product_valid <= partial_valid;
      product_cos <= {cos_high, 8'd0} + {{7{cos_low[24]}}, cos_low};
      product_sin <= {sin_high, 8'd0} + {{7{sin_low[24]}}, sin_low};
    end
  end

  // Shift by the step and keep the rounding bit
  // Rounding half up equals the shifted value plus the last bit shifted out, so no
  // wide add has to come before the shifter.
  wire [5:0]         round_index = pass_step - 6'd1;
  wire [63:0]        extended_cos = {{32{product_cos[31]}}, product_cos};
  wire [63:0]        extended_sin = {{32{product_sin[31]}}, product_sin};

  reg               shifted_valid;
  reg signed [31:0] shifted_cos;
  reg signed [31:0] shifted_sin;
  reg               round_cos;
  reg               round_sin;

  always @(posedge clk) begin
    if (!rst_n) begin
      shifted_valid <= 1'b0;
      shifted_cos <= 32'sd0;
      shifted_sin <= 32'sd0;
      round_cos <= 1'b0;
      round_sin <= 1'b0;
    end else begin
      shifted_valid <= product_valid;
      shifted_cos <= product_cos >>> pass_step;
      shifted_sin <= product_sin >>> pass_step;
      round_cos <= (pass_step != 6'd0) & extended_cos[round_index];
      round_sin <= (pass_step != 6'd0) & extended_sin[round_index];
    end
  end

  // Round and saturate the gradients
  wire [31:0] rounded_cos = shifted_cos + {31'd0, round_cos};
  wire [31:0] rounded_sin = shifted_sin + {31'd0, round_sin};
  wire        fits_cos = (rounded_cos[31:25] == {7{rounded_cos[31]}});
  wire        fits_sin = (rounded_sin[31:25] == {7{rounded_sin[31]}});

  reg               gradient_valid;
  reg signed [25:0] gradient_cos;
  reg signed [25:0] gradient_sin;

  always @(posedge clk) begin
    if (!rst_n) begin
      gradient_valid <= 1'b0;
      gradient_cos <= 26'sd0;
      gradient_sin <= 26'sd0;
    end else begin
      gradient_valid <= shifted_valid;
      if (fits_cos)
        gradient_cos <= rounded_cos[25:0];
      else
        gradient_cos <= rounded_cos[31] ? GRADIENT_MIN : GRADIENT_MAX;
      if (fits_sin)
        gradient_sin <= rounded_sin[25:0];
      else
        gradient_sin <= rounded_sin[31] ? GRADIENT_MIN : GRADIENT_MAX;
    end
  end

  // Update the pass's weights once a cycle
  reg [191:0] weight_cos;
  reg [191:0] weight_sin;

  wire [23:0] current_cos = weight_cos[24 * pass_number +: 24];
  wire [23:0] current_sin = weight_sin[24 * pass_number +: 24];
  wire [4:0]  leak_cos = {current_cos[23], current_cos[23:20]} + {4'd0, current_cos[19]};
  wire [4:0]  leak_sin = {current_sin[23], current_sin[23:20]} + {4'd0, current_sin[19]};
  wire [26:0] updated_cos = {{3{current_cos[23]}}, current_cos} - {{22{leak_cos[4]}}, leak_cos} + {gradient_cos[25], gradient_cos};
  wire [26:0] updated_sin = {{3{current_sin[23]}}, current_sin} - {{22{leak_sin[4]}}, leak_sin} + {gradient_sin[25], gradient_sin};
  wire        fits_weight_cos = (updated_cos[26:23] == {4{updated_cos[26]}});
  wire        fits_weight_sin = (updated_sin[26:23] == {4{updated_sin[26]}});

  // Saturate the updated weights to 24 bits
  wire [23:0] saturated_cos = updated_cos[26] ? WEIGHT_MIN : WEIGHT_MAX;
  wire [23:0] saturated_sin = updated_sin[26] ? WEIGHT_MIN : WEIGHT_MAX;
  wire [23:0] next_cos = fits_weight_cos ? updated_cos[23:0] : saturated_cos;
  wire [23:0] next_sin = fits_weight_sin ? updated_sin[23:0] : saturated_sin;

  wire update = gradient_valid;
  wire [2:0] write_bin = weight_write_index[3:1];
  wire write_sin = weight_write_index[0];

  always @(posedge clk) begin
    if (!rst_n) begin
      weight_cos <= 192'd0;
      weight_sin <= 192'd0;
    end else begin
      for (bin = 0; bin < 8; bin = bin + 1) begin
        if (weight_clear[bin])
          weight_cos[24 * bin +: 24] <= 24'd0;
        else if (weight_write & ~write_sin & (write_bin == bin[2:0]))
          weight_cos[24 * bin +: 24] <= weight_write_data;
        else if (update & (pass_number == bin[2:0]))
          weight_cos[24 * bin +: 24] <= next_cos;
        if (weight_clear[bin])
          weight_sin[24 * bin +: 24] <= 24'd0;
        else if (weight_write & write_sin & (write_bin == bin[2:0]))
          weight_sin[24 * bin +: 24] <= weight_write_data;
        else if (update & (pass_number == bin[2:0]))
          weight_sin[24 * bin +: 24] <= next_sin;
      end
    end
  end

  assign weight_cos_values = weight_cos;
  assign weight_sin_values = weight_sin;

endmodule
