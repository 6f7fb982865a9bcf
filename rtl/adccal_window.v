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
  localparam TRUNK = 4;

  // Words are counted from the oldest (0) to the newest in transit (4), and a window
  // tap of lane k at position p = k + tap - HALF + 8 lies in word p / 4, lane p % 4.
  function integer reads;
    input integer lane;
    input integer word;
    input integer source;
    integer position;
    begin
      position = 4 * word + source;
      reads = (lane < 4) && (position >= lane - HALF + 8) && (position <= lane + HALF + 8);
    end
  endfunction

  // Find the lowest lane whose window reads a sample, or the trunk if none does
  function integer home;
    input integer word;
    input integer source;
    integer lane;
    begin
      home = TRUNK;
      for (lane = 3; lane >= 0; lane = lane - 1) begin
        if (reads(lane, word, source)) begin
          home = lane;
        end
      end
    end
  endfunction

  // A sample that no window reads stays in transit only while an older word is read
  function integer carried;
    input integer word;
    input integer source;
    integer older;
    integer lane;
    begin
      carried = 0;
      for (older = 0; older < word; older = older + 1) begin
        for (lane = 0; lane < 4; lane = lane + 1) begin
          if (reads(lane, older, source)) begin
            carried = 1;
          end
        end
      end
    end
  endfunction

  function integer slot;
    input integer owner;
    input integer word;
    input integer source;
    begin
      slot = 16 * (20 * owner + 4 * word + source);
    end
  endfunction

  // Every held sample, by owner (lanes 0 to 3, trunk 4), word and source lane
  wire [16*100-1:0] held;
  wire [4*16*TAPS-1:0] windows;

  genvar owner;
  genvar word;
  genvar source;
  genvar tap;

  // Hold each sample where a window reads it, loading from the sample's home one word
  // newer. Copies of one sample hold the same value, so the window of every lane is
  // unchanged, and a sample that no lane reads is carried once, in the trunk.
  generate
    for (owner = 0; owner <= TRUNK; owner = owner + 1) begin : lane_copy
      for (word = 0; word <= 4; word = word + 1) begin : held_word
        for (source = 0; source < 4; source = source + 1) begin : held_sample
          if (reads(owner, word, source) ||
              (owner == TRUNK && home(word, source) == TRUNK && carried(word, source))) begin : sample
            reg [15:0] value;
            wire [15:0] newer;

            if (word == 4) begin : from_front
              assign newer = front_word[16 * source +: 16];
            end else begin : from_home
              assign newer = held[slot(home(word + 1, source), word + 1, source) +: 16];
            end

            always @(posedge clk) begin
              if (!rst_n)
                value <= 16'd0;
              else
                value <= newer;
            end

            assign held[slot(owner, word, source) +: 16] = value;
          end else begin : unused
            assign held[slot(owner, word, source) +: 16] = 16'd0;
          end
        end
      end
    end

    // Gather each lane's window from its own samples
    for (owner = 0; owner < 4; owner = owner + 1) begin : lane_window
      for (tap = 0; tap < TAPS; tap = tap + 1) begin : window_tap
        assign windows[16 * (TAPS * owner + tap) +: 16] =
          held[slot(owner, (owner + tap - HALF + 8) / 4, (owner + tap - HALF + 8) % 4) +: 16];
      end

      assign centre_word[16 * owner +: 16] = held[slot(owner, 2, owner) +: 16];
    end
  endgenerate

  assign window_0 = windows[0 * 16 * TAPS +: 16 * TAPS];
  assign window_1 = windows[1 * 16 * TAPS +: 16 * TAPS];
  assign window_2 = windows[2 * 16 * TAPS +: 16 * TAPS];
  assign window_3 = windows[3 * 16 * TAPS +: 16 * TAPS];

endmodule
