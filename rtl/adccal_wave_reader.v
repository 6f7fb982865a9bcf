// Waveform bank reader

module adccal_wave_reader (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire [6:0]  phase,
  input  wire        marker_stage8,
  input  wire        write_enable,
  input  wire [6:0]  write_address,
  input  wire [63:0] write_data,
  output reg  [63:0] wave_word,
  output reg         bank_valid
);

  reg  [6:0]  read_address;
  reg         read_bank;
  reg         fetch_bank;
  reg         fetch_valid;
  reg  [63:0] fetch_word;
  reg         write_pending;
  reg  [6:0]  write_address_held;
  reg  [63:0] write_data_held;

  wire        bank0_enable;
  wire        bank0_write;
  wire [6:0]  bank0_address;
  wire [63:0] bank0_data;
  wire        bank1_enable;
  wire        bank1_write;
  wire [6:0]  bank1_address;
  wire [63:0] bank1_data;
  wire [63:0] fetch_selected;

  // Issue each read as its word enters stage 9. The address register takes the stage 1
  // phase less 7, one cycle ahead, so it holds the phase of the word in stage 9.
  always @(posedge clk) begin
    if (!rst_n) begin
      read_address <= 7'd0;
    end else begin
      read_address <= phase - 7'd7;
    end
  end

  // Swap the banks at the marker
  always @(posedge clk) begin
    if (!rst_n) begin
      read_bank <= 1'b0;
      bank_valid <= 1'b0;
    end else if (marker_stage8) begin
      read_bank <= ~read_bank;
      bank_valid <= 1'b1;
    end
  end

  // Register the synthesizer's write
  always @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= write_enable;
    end
  end

  // Hold address and data only on a write
  always @(posedge clk) begin
    if (!rst_n) begin
      write_address_held <= 7'd0;
      write_data_held <= 64'd0;
    end else if (write_enable) begin
      write_address_held <= write_address;
      write_data_held <= write_data;
    end
  end

  // Read the active bank, write the idle one
  assign bank0_enable = ~read_bank | write_pending;
  assign bank0_write = read_bank;
  assign bank0_address = read_bank ? write_address_held : read_address;
  assign bank1_enable = read_bank | write_pending;
  assign bank1_write = ~read_bank;
  assign bank1_address = read_bank ? read_address : write_address_held;

  adccal_sram_128x64 u_bank0 (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (bank0_enable),
    .write      (bank0_write),
    .address    (bank0_address),
    .write_data (write_data_held),
    .read_data  (bank0_data)
  );

  adccal_sram_128x64 u_bank1 (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (bank1_enable),
    .write      (bank1_write),
    .address    (bank1_address),
    .write_data (write_data_held),
    .read_data  (bank1_data)
  );

  // Follow the answering bank
  always @(posedge clk) begin
    if (!rst_n) begin
      fetch_bank <= 1'b0;
      fetch_valid <= 1'b0;
    end else begin
      fetch_bank <= read_bank;
      fetch_valid <= bank_valid;
    end
  end

  // Carry the word to the lanes, zero until the first commit
  assign fetch_selected = fetch_bank ? bank1_data : bank0_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      fetch_word <= 64'd0;
      wave_word <= 64'd0;
    end else begin
      fetch_word <= fetch_valid ? fetch_selected : 64'd0;
      wave_word <= fetch_word;
    end
  end

endmodule
