// Spur waveform synthesizer

module adccal_wave_synth (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         start,
  input  wire [63:0]  bin_indices,
  input  wire [7:0]   bin_enables,
  input  wire [191:0] weight_cos_values,
  input  wire [191:0] weight_sin_values,
  output wire         table_read_enable,
  output wire [7:0]   table_read_address,
  input  wire [31:0]  table_read_data,
  output wire         bank_write_enable,
  output wire [6:0]   bank_write_address,
  output wire [63:0]  bank_write_data
);

  localparam [15:0] TABLE_MAX = {1'b0, {15{1'b1}}};
  localparam [15:0] TABLE_MIN = {1'b1, 15'd0};
  localparam [15:0] SAMPLE_MAX = {1'b0, {15{1'b1}}};
  localparam [15:0] SAMPLE_MIN = {1'b1, 15'd0};

  integer bin;

  // Step through sample n and bin b, one table read a cycle
  reg        issue_active;
  reg [8:0]  issue_sample;
  reg [2:0]  issue_bin;
  reg [71:0] bin_phase;

  wire [8:0] current_phase = bin_phase[9 * issue_bin +: 9];
  wire [7:0] current_index = bin_indices[8 * issue_bin +: 8];
  wire       current_enabled = bin_enables[issue_bin];
  wire       last_slot = (issue_sample == 9'd511) & (issue_bin == 3'd7);

  always @(posedge clk) begin
    if (!rst_n) begin
      issue_active <= 1'b0;
      issue_sample <= 9'd0;
      issue_bin <= 3'd0;
      bin_phase <= 72'd0;
    end else if (start) begin
      issue_active <= 1'b1;
      issue_sample <= 9'd0;
      issue_bin <= 3'd0;
      bin_phase <= 72'd0;
    end else if (issue_active) begin
      issue_active <= ~last_slot;
      issue_bin <= issue_bin + 3'd1;
      if (issue_bin == 3'd7)
        issue_sample <= issue_sample + 9'd1;
      for (bin = 0; bin < 8; bin = bin + 1) begin
        if (issue_bin == bin[2:0])
          bin_phase[9 * bin +: 9] <= current_phase + {1'b0, current_index};
      end
    end
  end

  assign table_read_enable = issue_active & current_enabled;
  assign table_read_address = current_phase[7:0];

  // Track the table read
  reg       read_valid;
  reg       read_enabled;
  reg       read_negate;
  reg [2:0] read_bin;
  reg [8:0] read_sample;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_enabled <= 1'b0;
      read_negate <= 1'b0;
      read_bin <= 3'd0;
      read_sample <= 9'd0;
    end else begin
      read_valid <= issue_active;
      read_enabled <= issue_active & current_enabled;
      read_negate <= current_phase[8];
      read_bin <= issue_bin;
      read_sample <= issue_sample;
    end
  end

  // Capture the table entry
  reg        entry_valid;
  reg        entry_enabled;
  reg        entry_negate;
  reg [2:0]  entry_bin;
  reg [8:0]  entry_sample;
  reg [31:0] entry_value;

  always @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      entry_enabled <= 1'b0;
      entry_negate <= 1'b0;
      entry_bin <= 3'd0;
      entry_sample <= 9'd0;
      entry_value <= 32'd0;
    end else begin
      entry_valid <= read_valid;
      entry_enabled <= read_enabled;
      entry_negate <= read_negate;
      entry_bin <= read_bin;
      entry_sample <= read_sample;
      if (read_enabled)
        entry_value <= table_read_data;
    end
  end

  // Fold the half wave, silence disabled bins and pick the weights
  wire [15:0] entry_cos = entry_value[15:0];
  wire [15:0] entry_sin = entry_value[31:16];
  wire [15:0] negated_cos = (entry_cos == TABLE_MIN) ? TABLE_MAX : 16'd0 - entry_cos;
  wire [15:0] negated_sin = (entry_sin == TABLE_MIN) ? TABLE_MAX : 16'd0 - entry_sin;
  wire [15:0] folded_cos = entry_negate ? negated_cos : entry_cos;
  wire [15:0] folded_sin = entry_negate ? negated_sin : entry_sin;

  reg               operand_valid;
  reg               operand_first;
  reg               operand_last;
  reg [8:0]         operand_sample;
  reg signed [15:0] cos_value;
  reg signed [15:0] sin_value;
  reg signed [23:0] weight_cos;
  reg signed [23:0] weight_sin;

  always @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_first <= 1'b0;
      operand_last <= 1'b0;
      operand_sample <= 9'd0;
      cos_value <= 16'sd0;
      sin_value <= 16'sd0;
      weight_cos <= 24'sd0;
      weight_sin <= 24'sd0;
    end else begin
      operand_valid <= entry_valid;
      operand_first <= entry_valid & (entry_bin == 3'd0);
      operand_last <= entry_valid & (entry_bin == 3'd7);
      operand_sample <= entry_sample;
      cos_value <= entry_enabled ? folded_cos : 16'd0;
      sin_value <= entry_enabled ? folded_sin : 16'd0;
      weight_cos <= weight_cos_values[24 * entry_bin +: 24];
      weight_sin <= weight_sin_values[24 * entry_bin +: 24];
    end
  end

  // Multiply by the high and low table bytes
  reg               partial_valid;
  reg               partial_first;
  reg               partial_last;
  reg [8:0]         partial_sample;
  reg signed [31:0] cos_high;
  reg signed [32:0] cos_low;
  reg signed [31:0] sin_high;
  reg signed [32:0] sin_low;

  always @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      partial_first <= 1'b0;
      partial_last <= 1'b0;
      partial_sample <= 9'd0;
      cos_high <= 32'sd0;
      cos_low <= 33'sd0;
      sin_high <= 32'sd0;
      sin_low <= 33'sd0;
    end else begin
      partial_valid <= operand_valid;
      partial_first <= operand_first;
      partial_last <= operand_last;
      partial_sample <= operand_sample;
      cos_high <= weight_cos * $signed(cos_value[15:8]);
      cos_low <= weight_cos * $signed({1'b0, cos_value[7:0]});
      sin_high <= weight_sin * $signed(sin_value[15:8]);
      sin_low <= weight_sin * $signed({1'b0, sin_value[7:0]});
    end
  end

  // Complete the products
  reg        product_valid;
  reg        product_first;
  reg        product_last;
  reg [8:0]  product_sample;
  reg [39:0] product_cos;
  reg [39:0] product_sin;

  always @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
      product_sample <= 9'd0;
      product_cos <= 40'd0;
      product_sin <= 40'd0;
    end else begin
      product_valid <= partial_valid;
      product_first <= partial_first;
      product_last <= partial_last;
      product_sample <= partial_sample;
      product_cos <= {cos_high, 8'd0} + {{7{cos_low[32]}}, cos_low};
      product_sin <= {sin_high, 8'd0} + {{7{sin_low[32]}}, sin_low};
    end
  end

  // Accumulate the sample over its eight bins
  reg        sum_done;
  reg [8:0]  sum_sample;
  reg [43:0] accumulator;

  wire [43:0] accumulator_base = product_first ? 44'd0 : accumulator;

  always @(posedge clk) begin
    if (!rst_n) begin
      sum_done <= 1'b0;
      sum_sample <= 9'd0;
      accumulator <= 44'd0;
    end else begin
      sum_done <= product_last;
      sum_sample <= product_sample;
      if (product_valid)
        accumulator <= accumulator_base + {{4{product_cos[39]}}, product_cos} + {{4{product_sin[39]}}, product_sin};
    end
  end

  // Round, saturate and pack four samples a word
  wire [21:0] rounded = accumulator[43:22] + {21'd0, accumulator[21]};
  wire        sample_fits = (rounded[21:15] == {7{rounded[21]}});
  wire [15:0] sample_limit = rounded[21] ? SAMPLE_MIN : SAMPLE_MAX;
  wire [15:0] wave_sample = sample_fits ? rounded[15:0] : sample_limit;
  wire [1:0]  sample_lane = sum_sample[1:0];

  reg [47:0] word_buffer;
  reg        write_enable;
  reg [6:0]  write_address;
  reg [63:0] write_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      word_buffer <= 48'd0;
      write_enable <= 1'b0;
      write_address <= 7'd0;
      write_data <= 64'd0;
    end else begin
      write_enable <= sum_done & (sample_lane == 2'd3);
      if (sum_done & (sample_lane == 2'd0))
        word_buffer[15:0] <= wave_sample;
      if (sum_done & (sample_lane == 2'd1))
        word_buffer[31:16] <= wave_sample;
      if (sum_done & (sample_lane == 2'd2))
        word_buffer[47:32] <= wave_sample;
      if (sum_done & (sample_lane == 2'd3)) begin
        write_address <= sum_sample[8:2];
        write_data <= {wave_sample, word_buffer};
      end
    end
  end

  assign bank_write_enable = write_enable;
  assign bank_write_address = write_address;
  assign bank_write_data = write_data;

endmodule
