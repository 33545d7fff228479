// APB registers

module vtx_apb
  import vtx_pkg::*;
#(
  parameter int LANES = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        closed,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [7:0]  paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        commit,
  output logic [31:0] commit_t_start,
  output logic [31:0] commit_t_stop,
  output logic [15:0] commit_cool,
  output logic [31:0] commit_cutoff,
  output logic [5:0]  commit_cap,
  input  logic        commit_busy,
  input  logic        core_configured,
  input  logic [7:0]  framing_count,
  input  logic [7:0]  over_count,
  input  logic [31:0] events_sent
);

  localparam logic [5:0] ADDR_T_START = 6'h00;
  localparam logic [5:0] ADDR_T_STOP = 6'h01;
  localparam logic [5:0] ADDR_COOL = 6'h02;
  localparam logic [5:0] ADDR_CUTOFF = 6'h03;
  localparam logic [5:0] ADDR_CAP = 6'h04;
  localparam logic [5:0] ADDR_COMMIT = 6'h05;
  localparam logic [5:0] ADDR_STATUS = 6'h06;
  localparam logic [5:0] ADDR_EVENTS = 6'h07;
  localparam logic [5:0] ADDR_ID = 6'h08;

  // Register the bus at the pins
  logic        select_q;
  logic        enable_q;
  logic        write_q;
  logic [7:0]  addr_q;
  logic [31:0] wdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_q <= 1'b0;
      enable_q <= 1'b0;
    end else begin
      select_q <= psel;
      enable_q <= penable;
    end
  end

  always_ff @(posedge clk) begin
    write_q <= pwrite;
    addr_q <= paddr;
    wdata_q <= pwdata;
  end

  // Answer once per transfer, in its second access cycle
  logic respond;
  logic served;
  logic ready_q;

  assign respond = select_q & !ready_q & (!enable_q | !served);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      served <= 1'b0;
    end else if (ready_q) begin
      served <= 1'b1;
    end else if (!select_q || !enable_q) begin
      served <= 1'b0;
    end
  end

  // Decode and check the access
  logic [5:0]  index;
  logic [31:0] pend_t_start;
  logic [31:0] pend_t_stop;
  logic [15:0] pend_cool;
  logic [31:0] pend_cutoff;
  logic [5:0]  pend_cap;
  logic        write_legal;
  logic        read_legal;
  logic        commit_request;
  logic [31:0] read_value;
  logic        error;

  assign index = addr_q[7:2];
  assign commit_request = wdata_q[0];

  always_comb begin
    case (index)
      ADDR_T_START: write_legal = wdata_q != 32'd0;
      ADDR_T_STOP: write_legal = wdata_q != 32'd0;
      ADDR_COOL: write_legal = (wdata_q[31:16] == 16'd0) & (wdata_q[15:0] != 16'd0);
      ADDR_CUTOFF: write_legal = 1'b1;
      ADDR_CAP: write_legal = (wdata_q != 32'd0) & (wdata_q <= 32'd32);
      ADDR_COMMIT: write_legal = !commit_request | (pend_t_stop <= pend_t_start);
      default: write_legal = 1'b0;
    endcase
  end

  always_comb begin
    read_legal = 1'b1;
    case (index)
      ADDR_T_START: read_value = pend_t_start;
      ADDR_T_STOP: read_value = pend_t_stop;
      ADDR_COOL: read_value = {16'd0, pend_cool};
      ADDR_CUTOFF: read_value = pend_cutoff;
      ADDR_CAP: read_value = {26'd0, pend_cap};
      ADDR_COMMIT: read_value = 32'd0;
      ADDR_STATUS: read_value = {8'd0, over_count, framing_count, 6'd0, core_configured, commit_busy};
      ADDR_EVENTS: read_value = events_sent;
      ADDR_ID: read_value = {BLOCK_ID, 8'(LANES)};
      default: begin
        read_value = 32'd0;
        read_legal = 1'b0;
      end
    endcase
  end

  // Treat an address that is not word aligned as unused
  assign error = (addr_q[1:0] != 2'd0) | (write_q ? !write_legal : !read_legal);

  // Return the response registered, with ready hidden while the port is closed
  logic error_q;
  logic [31:0] read_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      error_q <= 1'b0;
      read_q <= 32'd0;
      commit <= 1'b0;
    end else begin
      ready_q <= respond;
      error_q <= respond & error;
      read_q <= (respond && !write_q && !error) ? read_value : 32'd0;
      commit <= respond & write_q & (index == ADDR_COMMIT) & commit_request & !error;
    end
  end

  assign pready = ready_q & !closed;
  assign pslverr = error_q;
  assign prdata = read_q;

  // Gate the register file between writes
  logic store;
  logic gated_clk;

  assign store = respond & write_q & !error;

  vtx_clock_gate u_gate (
    .clk         (clk),
    .enable      (store | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // Pending set
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      pend_t_start <= T_START_RESET;
      pend_t_stop <= T_STOP_RESET;
      pend_cool <= COOL_RESET;
      pend_cutoff <= CUTOFF_RESET;
      pend_cap <= CAP_RESET;
    end else if (store) begin
      case (index)
        ADDR_T_START: pend_t_start <= wdata_q;
        ADDR_T_STOP: pend_t_stop <= wdata_q;
        ADDR_COOL: pend_cool <= wdata_q[15:0];
        ADDR_CUTOFF: pend_cutoff <= wdata_q;
        ADDR_CAP: pend_cap <= wdata_q[5:0];
        default: ;
      endcase
    end
  end

  // Committed set
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      commit_t_start <= T_START_RESET;
      commit_t_stop <= T_STOP_RESET;
      commit_cool <= COOL_RESET;
      commit_cutoff <= CUTOFF_RESET;
      commit_cap <= CAP_RESET;
    end else if (store && index == ADDR_COMMIT && commit_request) begin
      commit_t_start <= pend_t_start;
      commit_t_stop <= pend_t_stop;
      commit_cool <= pend_cool;
      commit_cutoff <= pend_cutoff;
      commit_cap <= pend_cap;
    end
  end

endmodule
