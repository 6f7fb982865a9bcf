// Two-flop synchroniser

module adccal_sync #(
  parameter WIDTH = 1
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire [WIDTH-1:0] data_in,
  output wire [WIDTH-1:0] data_out
);

  reg [WIDTH-1:0] sync_first;
  reg [WIDTH-1:0] sync_second;

  // Sample, then settle one cycle
  always @(posedge clk) begin
    if (!rst_n) begin
      sync_first <= {WIDTH{1'b0}};
      sync_second <= {WIDTH{1'b0}};
    end else begin
      sync_first <= data_in;
      sync_second <= sync_first;
    end
  end

  assign data_out = sync_second;

endmodule
