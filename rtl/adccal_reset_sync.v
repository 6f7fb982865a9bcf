// Reset synchroniser

module adccal_reset_sync (
  input  wire clk,
  input  wire test_mode,
  input  wire reset_pin_n,
  output wire rst_n
);

  reg reset_first;
  reg reset_second;

  // Pass the pin through two flops
  always @(posedge clk) begin
    reset_first <= reset_pin_n;
    reset_second <= reset_first;
  end

  // Take the pin itself in test mode
  assign rst_n = test_mode ? reset_pin_n : reset_second;

endmodule
