// Cosine and sine table

module adccal_table (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire [1:0]  owner,
  input  wire        register_enable,
  input  wire        register_write,
  input  wire [7:0]  register_address,
  input  wire [31:0] register_write_data,
  output wire [31:0] register_read_data,
  input  wire        correlator_read_enable,
  input  wire [7:0]  correlator_read_address,
  input  wire        synth_read_enable,
  input  wire [7:0]  synth_read_address,
  output wire [31:0] read_data
);

  localparam [1:0] OWNER_CORRELATOR = 2'd1;
  localparam [1:0] OWNER_SYNTH = 2'd2;

  // Register the request near the macro
  // The register file sits at the far end of the strip, so its request and the read
  // data each take a transport register.
  reg        request_enable;
  reg        request_write;
  reg [7:0]  request_address;
  reg [31:0] request_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      request_enable <= 1'b0;
      request_write <= 1'b0;
      request_address <= 8'd0;
      request_data <= 32'd0;
    end else begin
      request_enable <= register_enable;
      if (register_enable) begin
        request_write <= register_write;
        request_address <= register_address;
        request_data <= register_write_data;
      end
    end
  end

  // Select the owner's port
  wire register_owns = (owner != OWNER_CORRELATOR) & (owner != OWNER_SYNTH);

  reg       memory_enable;
  reg       memory_write;
  reg [7:0] memory_address;

  always @(*) begin
    if (owner == OWNER_CORRELATOR) begin
      memory_enable = correlator_read_enable;
      memory_write = 1'b0;
      memory_address = correlator_read_address;
    end else if (owner == OWNER_SYNTH) begin
      memory_enable = synth_read_enable;
      memory_write = 1'b0;
      memory_address = synth_read_address;
    end else begin
      memory_enable = request_enable;
      memory_write = request_write;
      memory_address = request_address;
    end
  end

  adccal_sram_256x32 u_ram (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (request_data),
    .read_data  (read_data)
  );

  // Return the register read data
  reg        read_pending;
  reg [31:0] register_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      register_data <= 32'd0;
    end else begin
      read_pending <= request_enable & ~request_write & register_owns;
      if (read_pending)
        register_data <= read_data;
    end
  end

  assign register_read_data = register_data;

endmodule
