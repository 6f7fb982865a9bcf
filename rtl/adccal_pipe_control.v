// Datapath pipeline control

module adccal_pipe_control (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        in_valid,
  input  wire        commit_request,
  output reg  [6:0]  phase,
  output wire        commit_taken,
  output reg  [14:1] stage_valid,
  output reg  [14:1] stage_marker,
  output wire        out_valid
);

  wire phase_wraps;
  wire marker_next;

  // Find the phase-0 word entering stage 1
  assign phase_wraps = (phase == 7'd127);
  assign marker_next = commit_request & phase_wraps;

  // Count the word phase from 127, so word 0 after reset has phase 0
  always @(posedge clk) begin
    if (!rst_n) begin
      phase <= 7'd127;
    end else begin
      phase <= phase + 7'd1;
    end
  end

  // Carry valid and marker
  always @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 14'd0;
      stage_marker <= 14'd0;
    end else begin
      stage_valid <= {stage_valid[13:1], in_valid};
      stage_marker <= {stage_marker[13:1], marker_next};
    end
  end

  assign commit_taken = stage_marker[1];
  assign out_valid = stage_valid[14];

endmodule
