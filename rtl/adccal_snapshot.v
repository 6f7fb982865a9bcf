// Raw and corrected snapshot memories

module adccal_snapshot (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        raw_write_enable,
  input  wire [7:0]  raw_write_address,
  input  wire [47:0] raw_write_data,
  input  wire        raw_read_enable,
  input  wire [7:0]  raw_read_address,
  output wire [47:0] raw_read_data,
  input  wire        corrected_write_enable,
  input  wire [7:0]  corrected_write_address,
  input  wire [63:0] corrected_write_data,
  input  wire        corrected_read_enable,
  input  wire [7:0]  corrected_read_address,
  output wire [63:0] corrected_read_data
);

  reg         raw_write_pending;
  reg  [7:0]  raw_write_address_held;
  reg  [47:0] raw_write_data_held;
  reg         corrected_write_pending;
  reg  [7:0]  corrected_write_address_held;
  reg  [63:0] corrected_write_data_held;

  wire        raw_enable;
  wire [7:0]  raw_address;
  wire [63:0] raw_memory_data;
  wire [15:0] unused_raw_spare;
  wire        corrected_enable;
  wire [7:0]  corrected_address;

  // Register the write enables
  always @(posedge clk) begin
    if (!rst_n) begin
      raw_write_pending <= 1'b0;
      corrected_write_pending <= 1'b0;
    end else begin
      raw_write_pending <= raw_write_enable;
      corrected_write_pending <= corrected_write_enable;
    end
  end

  // Hold address and data only on a write
  always @(posedge clk) begin
    if (!rst_n) begin
      raw_write_address_held <= 8'd0;
      raw_write_data_held <= 48'd0;
    end else if (raw_write_enable) begin
      raw_write_address_held <= raw_write_address;
      raw_write_data_held <= raw_write_data;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      corrected_write_address_held <= 8'd0;
      corrected_write_data_held <= 64'd0;
    end else if (corrected_write_enable) begin
      corrected_write_address_held <= corrected_write_address;
      corrected_write_data_held <= corrected_write_data;
    end
  end

  // Let a pending write take the port
  assign raw_enable = raw_write_pending | raw_read_enable;
  assign raw_address = raw_write_pending ? raw_write_address_held : raw_read_address;
  assign corrected_enable = corrected_write_pending | corrected_read_enable;
  assign corrected_address = corrected_write_pending ? corrected_write_address_held : corrected_read_address;

  adccal_sram_256x64 u_raw (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (raw_enable),
    .write      (raw_write_pending),
    .address    (raw_address),
    .write_data ({16'd0, raw_write_data_held}),
    .read_data  (raw_memory_data)
  );

  adccal_sram_256x64 u_cor (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (corrected_enable),
    .write      (corrected_write_pending),
    .address    (corrected_address),
    .write_data (corrected_write_data_held),
    .read_data  (corrected_read_data)
  );

  // Drop the spare bits
  assign {unused_raw_spare, raw_read_data} = raw_memory_data;

endmodule
