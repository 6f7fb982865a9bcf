// Register file and core side of the register port

module adccal_regfile #(
  parameter DIFF_TAPS = 11
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         request,
  input  wire         held_write,
  input  wire [9:0]   held_address,
  input  wire [31:0]  held_data,
  output reg          acknowledge,
  output reg  [31:0]  read_data,
  output wire         active,
  input  wire         busy,
  input  wire [15:0]  rounds,
  input  wire [15:0]  restarts,
  input  wire [7:0]   bin_flags,
  input  wire         bank_valid,
  output reg          run,
  output reg          once_request,
  output reg          apply_request,
  output reg          timing_enable,
  output reg          offset_enable,
  output reg          gain_enable,
  output reg  [5:0]   step_timing,
  output reg  [5:0]   step_weight,
  output reg  [4:0]   step_offset,
  output reg  [4:0]   step_gain,
  output reg  [7:0]   bin_enable,
  output reg  [63:0]  bin_index,
  input  wire [47:0]  coefficients,
  input  wire [63:0]  offsets,
  input  wire [63:0]  gains,
  input  wire [63:0]  estimates,
  input  wire [383:0] weights,
  output reg          coefficient_write,
  output reg          level_write,
  output reg          weight_write,
  output wire [3:0]   register_write_index,
  output wire [23:0]  register_write_data,
  output reg          table_enable,
  output wire         table_write,
  output wire [7:0]   table_address,
  output wire [31:0]  table_write_data,
  input  wire [31:0]  table_read_data
);

  // Access states
  localparam [2:0] STATE_IDLE    = 3'd0;
  localparam [2:0] STATE_ISSUE   = 3'd1;
  localparam [2:0] STATE_TABLE   = 3'd2;
  localparam [2:0] STATE_MEMORY  = 3'd3;
  localparam [2:0] STATE_RETURN  = 3'd4;
  localparam [2:0] STATE_READ    = 3'd5;
  localparam [2:0] STATE_ACK     = 3'd6;

  // Constant fields
  localparam [7:0] LATENCY = 8'd14;
  localparam [7:0] TAPS    = DIFF_TAPS;

  reg  [2:0]  state;
  reg         command_write;
  reg  [9:0]  command_address;
  reg  [31:0] command_data;
  reg         write_dropped;
  reg         read_busy;
  reg         table_granted;
  reg  [31:0] register_value;
  integer     entry;

  wire        low_page;
  wire        select_ctrl;
  wire        select_status;
  wire        select_step;
  wire        select_bin_enable;
  wire        select_restarts;
  wire        select_info;
  wire        select_bin;
  wire        select_coefficient;
  wire        select_level;
  wire        select_estimate;
  wire        select_weight;
  wire        select_table;
  wire        issue;
  wire        issue_write;
  wire        issue_read;
  wire [1:0]  coefficient_index;
  wire [2:0]  bin_number;
  wire [1:0]  lane;
  wire [15:0] coefficient_value;
  wire [15:0] offset_value;
  wire [15:0] gain_value;
  wire [15:0] estimate_value;
  wire [23:0] weight_value;
  wire [7:0]  bin_value;

  // Decode the address
  assign low_page           = (command_address[9:8] == 2'b00);
  assign select_ctrl        = low_page & (command_address[7:0] == 8'h00);
  assign select_status      = low_page & (command_address[7:0] == 8'h01);
  assign select_step        = low_page & (command_address[7:0] == 8'h02);
  assign select_bin_enable  = low_page & (command_address[7:0] == 8'h03);
  assign select_restarts    = low_page & (command_address[7:0] == 8'h04);
  assign select_info        = low_page & (command_address[7:0] == 8'h05);
  assign select_bin         = low_page & (command_address[7:3] == 5'b00001);
  assign select_coefficient = low_page & (command_address[7:2] == 6'b000100) & (command_address[1:0] != 2'b11);
  assign select_level       = low_page & ((command_address[7:2] == 6'b000101) | (command_address[7:2] == 6'b000110));
  assign select_estimate    = low_page & (command_address[7:2] == 6'b000111);
  assign select_weight      = low_page & (command_address[7:4] == 4'h2);
  assign select_table       = (command_address[9:8] == 2'b01);

  assign issue       = (state == STATE_ISSUE);
  assign issue_write = issue & command_write;
  assign issue_read  = issue & ~command_write;

  // Drive the unit write port
  assign register_write_index = select_level ? (command_address[3:0] - 4'd4) : command_address[3:0];
  assign register_write_data  = command_data[23:0];
  assign table_write          = command_write;
  assign table_address        = command_address[7:0];
  assign table_write_data     = command_data;

  // Keep the clock running during an access
  assign active = request | (state != STATE_IDLE);

  // Sequence an access
  always @(posedge clk) begin
    if (!rst_n) begin
      state           <= STATE_IDLE;
      acknowledge     <= 1'b0;
      command_write   <= 1'b0;
      command_address <= 10'd0;
      command_data    <= 32'd0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (request) begin
            state           <= STATE_ISSUE;
            command_write   <= held_write;
            command_address <= held_address;
            command_data    <= held_data;
          end
        end
        STATE_ISSUE: begin
          state <= STATE_TABLE;
        end
        STATE_TABLE: begin
          state <= STATE_MEMORY;
        end
        STATE_MEMORY: begin
          state <= STATE_RETURN;
        end
        STATE_RETURN: begin
          state <= STATE_READ;
        end
        STATE_READ: begin
          state       <= STATE_ACK;
          acknowledge <= 1'b1;
        end
        STATE_ACK: begin
          if (!request) begin
            state       <= STATE_IDLE;
            acknowledge <= 1'b0;
          end
        end
        default: begin
          state       <= STATE_IDLE;
          acknowledge <= 1'b0;
        end
      endcase
    end
  end

  // Write the configuration
  always @(posedge clk) begin
    if (!rst_n) begin
      run           <= 1'b0;
      timing_enable <= 1'b0;
      offset_enable <= 1'b0;
      gain_enable   <= 1'b0;
      step_timing   <= 6'd0;
      step_weight   <= 6'd0;
      step_offset   <= 5'd0;
      step_gain     <= 5'd0;
      bin_enable    <= 8'd0;
      bin_index     <= 64'd0;
    end else if (issue_write) begin
      if (select_ctrl) begin
        run           <= command_data[0];
        timing_enable <= command_data[4];
        offset_enable <= command_data[5];
        gain_enable   <= command_data[6];
      end
      if (select_step) begin
        step_timing <= command_data[5:0];
        step_weight <= command_data[13:8];
        step_offset <= command_data[20:16];
        step_gain   <= command_data[28:24];
      end
      if (select_bin_enable) begin
        bin_enable <= command_data[7:0];
      end
      // Write the bin entry through constant indices. Yosys turns a variable part-select
      // write into a shift by a negative amount, which Verilator reads wrongly.
      for (entry = 0; entry < 8; entry = entry + 1) begin
        if (select_bin & (command_address[2:0] == entry[2:0]))
          bin_index[8 * entry +: 8] <= command_data[7:0];
      end
    end
  end

  // Issue requests, strobes and flags
  always @(posedge clk) begin
    if (!rst_n) begin
      once_request      <= 1'b0;
      apply_request     <= 1'b0;
      coefficient_write <= 1'b0;
      level_write       <= 1'b0;
      weight_write      <= 1'b0;
      table_enable      <= 1'b0;
      write_dropped     <= 1'b0;
      read_busy         <= 1'b0;
    end else begin
      once_request      <= issue_write & select_ctrl & command_data[1] & ~busy;
      apply_request     <= issue_write & select_ctrl & command_data[2] & ~busy;
      coefficient_write <= issue_write & select_coefficient & ~busy;
      level_write       <= issue_write & select_level & ~busy;
      weight_write      <= issue_write & select_weight & ~busy;
      table_enable      <= issue & select_table & ~busy;

      // Drop protected writes while the estimator runs
      if (issue_write & busy & (select_coefficient | select_level | select_weight | select_table
                                | (select_ctrl & (command_data[1] | command_data[2])))) begin
        write_dropped <= 1'b1;
      end else if (issue_write & select_status & command_data[2]) begin
        write_dropped <= 1'b0;
      end

      // Refuse table reads while the estimator owns the table
      if (issue_read & busy & select_table) begin
        read_busy <= 1'b1;
      end else if (issue_write & select_status & command_data[3]) begin
        read_busy <= 1'b0;
      end
    end
  end

  // Keep the table read's grant for the read multiplexer, since BUSY can fall before STATE_READ
  always @(posedge clk) begin
    if (issue) begin
      table_granted <= ~busy;
    end
  end

  // Select the read value
  assign coefficient_index = command_address[1:0];
  assign lane              = command_address[1:0];
  assign bin_number        = command_address[2:0];
  assign coefficient_value = coefficient_index[1] ? coefficients[47:32] : coefficient_index[0] ? coefficients[31:16] : coefficients[15:0];
  assign offset_value      = offsets[16*lane +: 16];
  assign gain_value        = gains[16*lane +: 16];
  assign estimate_value    = estimates[16*lane +: 16];
  assign weight_value      = weights[24*command_address[3:0] +: 24];
  assign bin_value         = bin_index[8*bin_number +: 8];

  always @(*) begin
    register_value = 32'd0;
    if (select_ctrl) begin
      register_value = {25'd0, gain_enable, offset_enable, timing_enable, 3'd0, run};
    end
    if (select_status) begin
      register_value = {rounds, bin_flags, 4'd0, read_busy, write_dropped, bank_valid, busy};
    end
    if (select_step) begin
      register_value = {3'd0, step_gain, 3'd0, step_offset, 2'd0, step_weight, 2'd0, step_timing};
    end
    if (select_bin_enable) begin
      register_value = {24'd0, bin_enable};
    end
    if (select_restarts) begin
      register_value = {16'd0, restarts};
    end
    if (select_info) begin
      register_value = {16'd0, LATENCY, TAPS};
    end
    if (select_bin) begin
      register_value = {24'd0, bin_value};
    end
    if (select_coefficient) begin
      register_value = {{16{coefficient_value[15]}}, coefficient_value};
    end
    if (select_level & ~command_address[3]) begin
      register_value = {{16{offset_value[15]}}, offset_value};
    end
    if (select_level & command_address[3]) begin
      register_value = {{16{gain_value[15]}}, gain_value};
    end
    if (select_estimate) begin
      register_value = {{16{estimate_value[15]}}, estimate_value};
    end
    if (select_weight) begin
      register_value = {{8{weight_value[23]}}, weight_value};
    end
    if (select_table & table_granted) begin
      register_value = table_read_data;
    end
  end

  // Hold the read data with the acknowledge. It has no reset, because the port can still take it
  // on an acknowledge that its synchroniser caught before a core reset.
  always @(posedge clk) begin
    if (rst_n & (state == STATE_READ)) begin
      read_data <= command_write ? 32'd0 : register_value;
    end
  end

endmodule
