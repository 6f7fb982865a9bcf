// Lane spur subtract and output register

module adccal_spur_subtract (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [15:0] timing_sample,
  input  wire [15:0] wave_sample,
  output reg  [15:0] spur_sample,
  output reg  [15:0] out_sample
);

  wire [16:0] spur_difference;
  wire [15:0] spur_saturated;

  // Subtract the waveform sample
  assign spur_difference = {timing_sample[15], timing_sample} - {wave_sample[15], wave_sample};
  assign spur_saturated = (spur_difference[16] == spur_difference[15]) ? spur_difference[15:0] : {spur_difference[16], {15{~spur_difference[16]}}};

  always @(posedge clk) begin
    if (!rst_n) begin
      spur_sample <= 16'd0;
    end else begin
      spur_sample <= spur_saturated;
    end
  end

  // Register the output
  always @(posedge clk) begin
    if (!rst_n) begin
      out_sample <= 16'd0;
    end else begin
      out_sample <= spur_sample;
    end
  end

endmodule
