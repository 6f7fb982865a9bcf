// Cross-lane differentiator window

module adccal_window #(
  parameter TAPS = 11
) (
  input  wire               clk,
  input  wire               rst_n,
  input  wire [63:0]        front_word,
  output wire [16*TAPS-1:0] window_0,
  output wire [16*TAPS-1:0] window_1,
  output wire [16*TAPS-1:0] window_2,
  output wire [16*TAPS-1:0] window_3,
  output wire [63:0]        centre_word
);

  localparam HALF = (TAPS - 1) / 2;

  // Find the lowest source lane that a lane's window reaches in an older word
  function integer first_source;
    input integer lane;
    input integer word_offset;
    integer lowest;
    begin
      lowest = lane - 4 * word_offset - HALF;
      if (lowest < 0) begin
        lowest = 0;
      end
      first_source = lowest;
    end
  endfunction

  // Find the word that holds a window tap, counted from two words older
  function integer tap_word;
    input integer lane;
    input integer tap;
    begin
      tap_word = (lane + tap - HALF + 8) / 4;
    end
  endfunction

  // Find the lane that holds a window tap
  function integer tap_lane;
    input integer lane;
    input integer tap;
    begin
      tap_lane = (lane + tap - HALF + 8) % 4;
    end
  endfunction

  wire [4*16*TAPS-1:0] windows;

  genvar lane;
  genvar tap;

  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : lane_copy
      reg [63:0] stage5_word;
      reg [63:0] stage6_word;
      reg [63:0] stage7_word;

      // Register every lane's sample in transit, then wait two words
      always @(posedge clk) begin
        if (!rst_n) begin
          stage5_word <= 64'd0;
          stage6_word <= 64'd0;
          stage7_word <= 64'd0;
        end else begin
          stage5_word <= front_word;
          stage6_word <= stage5_word;
          stage7_word <= stage6_word;
        end
      end

      // Take the centre and newer taps from the stage registers
      for (tap = 0; tap < TAPS; tap = tap + 1) begin : newer_tap
        if (tap_word(lane, tap) == 4) begin : from_stage5
          assign windows[16 * (TAPS * lane + tap) +: 16] = stage5_word[16 * tap_lane(lane, tap) +: 16];
        end
        if (tap_word(lane, tap) == 3) begin : from_stage6
          assign windows[16 * (TAPS * lane + tap) +: 16] = stage6_word[16 * tap_lane(lane, tap) +: 16];
        end
        if (tap_word(lane, tap) == 2) begin : from_stage7
          assign windows[16 * (TAPS * lane + tap) +: 16] = stage7_word[16 * tap_lane(lane, tap) +: 16];
        end
      end

      assign centre_word[16 * lane +: 16] = stage7_word[16 * lane +: 16];

      // Keep only the older samples that this lane's window reaches
      if (first_source(lane, -1) < 4) begin : history
        reg [16 * (4 - first_source(lane, -1)) - 1:0] history1_part;

        always @(posedge clk) begin
          if (!rst_n) begin
            history1_part <= {16 * (4 - first_source(lane, -1)){1'b0}};
          end else begin
            history1_part <= stage7_word[63:16 * first_source(lane, -1)];
          end
        end

        for (tap = 0; tap < TAPS; tap = tap + 1) begin : older_tap
          if (tap_word(lane, tap) == 1) begin : from_history1
            assign windows[16 * (TAPS * lane + tap) +: 16] = history1_part[16 * (tap_lane(lane, tap) - first_source(lane, -1)) +: 16];
          end
        end

        if (first_source(lane, -2) < 4) begin : oldest
          reg [16 * (4 - first_source(lane, -2)) - 1:0] history2_part;

          always @(posedge clk) begin
            if (!rst_n) begin
              history2_part <= {16 * (4 - first_source(lane, -2)){1'b0}};
            end else begin
              history2_part <= history1_part[16 * (4 - first_source(lane, -1)) - 1:16 * (first_source(lane, -2) - first_source(lane, -1))];
            end
          end

          for (tap = 0; tap < TAPS; tap = tap + 1) begin : oldest_tap
            if (tap_word(lane, tap) == 0) begin : from_history2
              assign windows[16 * (TAPS * lane + tap) +: 16] = history2_part[16 * (tap_lane(lane, tap) - first_source(lane, -2)) +: 16];
            end
          end
        end
      end
    end
  endgenerate

  assign window_0 = windows[0 * 16 * TAPS +: 16 * TAPS];
  assign window_1 = windows[1 * 16 * TAPS +: 16 * TAPS];
  assign window_2 = windows[2 * 16 * TAPS +: 16 * TAPS];
  assign window_3 = windows[3 * 16 * TAPS +: 16 * TAPS];

endmodule
