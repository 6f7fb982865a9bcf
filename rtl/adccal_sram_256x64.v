// Snapshot memory wrapper

module adccal_sram_256x64 (
  input  wire        clk,
  input  wire        test_mode,
  input  wire        enable,
  input  wire        write,
  input  wire [7:0]  address,
  input  wire [63:0] write_data,
  output wire [63:0] read_data
);

  wire chip_enable;

  // Keep the memory idle in test mode
  assign chip_enable = enable & ~test_mode;

  fakeram_256x64 u_mem (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (chip_enable)
  );

endmodule
