// Register port, reg_clk side

module adccal_reg_port (
  input  wire        reg_clk,
  input  wire        reg_rst_n,
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire        reg_req,
  input  wire        reg_we,
  input  wire [9:0]  reg_addr,
  input  wire [31:0] reg_wdata,
  output wire        reg_ack,
  output reg  [31:0] reg_rdata,
  output wire        request_synced,
  output reg         held_write,
  output reg  [9:0]  held_address,
  output reg  [31:0] held_data,
  input  wire        acknowledge,
  input  wire [31:0] read_data
);

  // Handshake states
  localparam [1:0] STATE_IDLE    = 2'd0;
  localparam [1:0] STATE_REQUEST = 2'd1;
  localparam [1:0] STATE_DONE    = 2'd2;
  localparam [1:0] STATE_RELEASE = 2'd3;

  reg  [1:0] state;
  reg        request;
  reg        port_acknowledge;
  reg  [1:0] settle;

  reg        edge_toggle;
  reg        edge_last;
  reg  [2:0] capture_window;

  wire       acknowledge_synced;
  wire       ready;
  wire       request_seen;
  wire       edge_seen;
  wire       reg_edge;
  wire [2:0] capture_window_next;

  // Pass the request into the core domain
  adccal_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .data_in  (request),
    .data_out (request_seen)
  );

  // Mark each reg_clk edge for the core side
  always @(posedge reg_clk) begin
    edge_toggle <= reg_rst_n & ~edge_toggle;
  end

  // Count reg_clk edges on the core side. These registers have no reset, so that the count goes
  // on through a core reset.
  adccal_sync #(
    .WIDTH (1)
  ) u_edge_sync (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .data_in  (edge_toggle),
    .data_out (edge_seen)
  );

  always @(posedge core_clk) begin
    edge_last <= edge_seen;
  end

  assign reg_edge = edge_seen ^ edge_last;

  // Hold the request back for three reg_clk edges after a core reset clears a raised acknowledge.
  // Until then the port can still complete on the acknowledge that its synchroniser caught, and the
  // read data must not change under it.
  assign capture_window_next = reg_edge ? {capture_window[1:0], 1'b0} : capture_window;

  always @(posedge core_clk) begin
    capture_window <= (~core_rst_n & acknowledge) ? 3'b111 : capture_window_next;
  end

  assign request_synced = request_seen & ~|capture_window_next;

  // Pass the acknowledge back
  adccal_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk      (reg_clk),
    .rst_n    (reg_rst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_synced)
  );

  // Wait after a port reset until the acknowledge synchroniser shows the core side again, because it restarts from zero.
  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      settle <= 2'd0;
    end else if (!settle[1]) begin
      settle <= settle + 2'd1;
    end
  end

  assign ready = settle[1] & ~acknowledge_synced;

  // Run the four-phase handshake
  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      state            <= STATE_IDLE;
      request          <= 1'b0;
      port_acknowledge <= 1'b0;
      reg_rdata        <= 32'd0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (reg_req & ready) begin
            state   <= STATE_REQUEST;
            request <= 1'b1;
          end
        end
        // Withdraw the request once the access is acknowledged, so that a core reset
        // before reg_req falls cannot make the core side perform the access again.
        STATE_REQUEST: begin
          if (acknowledge_synced) begin
            state            <= STATE_DONE;
            request          <= 1'b0;
            port_acknowledge <= 1'b1;
            reg_rdata        <= read_data;
          end
        end
        STATE_DONE: begin
          if (!reg_req) begin
            state <= STATE_RELEASE;
          end
        end
        default: begin
          if (!acknowledge_synced) begin
            state            <= STATE_IDLE;
            port_acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // Clear the held command in a reset only once the request is down. The core side may still be sampling it.
  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      if (!request) begin
        held_write   <= 1'b0;
        held_address <= 10'd0;
        held_data    <= 32'd0;
      end
    end else if ((state == STATE_IDLE) & reg_req & ready) begin
      held_write   <= reg_we;
      held_address <= reg_addr;
      held_data    <= reg_wdata;
    end
  end

  // Drive the acknowledge from its register alone, because in test mode the reset comes straight from the pin
  assign reg_ack = port_acknowledge;

endmodule
