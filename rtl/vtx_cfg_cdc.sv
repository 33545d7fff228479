// Configuration and status crossing

module vtx_cfg_cdc
  import vtx_pkg::*;
(
  input  logic        pclk,
  input  logic        prst_n,
  input  logic        commit,
  input  logic [31:0] commit_t_start,
  input  logic [31:0] commit_t_stop,
  input  logic [15:0] commit_cool,
  input  logic [31:0] commit_cutoff,
  input  logic [5:0]  commit_cap,
  output logic        commit_busy,
  output logic        apb_configured,
  output logic [7:0]  apb_framing_count,
  output logic [7:0]  apb_over_count,
  output logic [31:0] apb_events_sent,
  input  logic        clk,
  input  logic        rst_n,
  output logic        cfg_valid,
  output logic [31:0] cfg_t_start,
  output logic [31:0] cfg_t_stop,
  output logic [15:0] cfg_cool,
  output logic [31:0] cfg_cutoff,
  output logic [5:0]  cfg_cap,
  input  logic [7:0]  framing_count,
  input  logic [7:0]  over_count,
  input  logic [31:0] events_sent
);

  localparam int CONFIG_BITS = 118;
  localparam int STATUS_BITS = 49;

  // Wait this long after a core reset before the status holding register is loaded again
  // and before the core asks for or takes a configuration. A status request cut by the
  // reset can still be captured on pclk up to three pclk cycles (30 ns) later. An APB reset
  // asserted up to 20 ns after the core reset takes five pclk edges (50 ns) to reach the
  // APB flops, so 101 clk cycles (72 ns) cover it even at the core reset's minimum length.
  localparam logic [6:0] RESET_GUARD = 7'd100;

  // handshake wires between the domains
  logic config_request;
  logic config_ack;
  logic status_request;
  logic status_ack;
  logic status_blocked;

  logic ask;

  // synchronized copies
  logic config_ack_apb;
  logic ask_apb;
  logic status_request_apb;
  logic status_blocked_apb;
  logic config_request_core;
  logic status_ack_core;

  vtx_sync #(.WIDTH(4), .STAGES(2)) u_sync_apb (
    .clk (pclk),
    .d   ({status_blocked, config_ack, ask, status_request}),
    .q   ({status_blocked_apb, config_ack_apb, ask_apb, status_request_apb})
  );

  vtx_sync #(.WIDTH(2), .STAGES(2)) u_sync_core (
    .clk (clk),
    .d   ({config_request, status_ack}),
    .q   ({config_request_core, status_ack_core})
  );

  // APB side: send the committed set on a commit, or when the core has none
  logic                   send_pending;
  logic                   config_start;
  logic [CONFIG_BITS-1:0] config_hold;

  assign config_start = !config_request & !config_ack_apb & (send_pending | ask_apb);

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      send_pending <= 1'b0;
      config_request <= 1'b0;
    end else begin
      if (commit) begin
        send_pending <= 1'b1;
      end else if (config_start) begin
        send_pending <= 1'b0;
      end
      if (config_start) begin
        config_request <= 1'b1;
      end else if (config_ack_apb) begin
        config_request <= 1'b0;
      end
    end
  end

  // The holding register has no reset, so that a reset never changes it under a capture
  always_ff @(posedge pclk) begin
    if (config_start) begin
      config_hold <= {commit_t_start, commit_t_stop, commit_cool, commit_cutoff, commit_cap};
    end
  end

  assign commit_busy = send_pending | config_request;

  // Core side: take the set once the request arrives. A request that was already raised
  // when the core left reset, or that rises before the guard ends, is acknowledged without
  // a capture, and the core asks again. Until the guard ends the APB side may still be in
  // its power-up state, so its request is not trusted.
  logic       config_capture;
  logic       request_low_seen;
  logic [6:0] guard;

  assign config_capture = config_request_core & !config_ack & request_low_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      guard <= RESET_GUARD;
      request_low_seen <= 1'b0;
      ask <= 1'b0;
    end else begin
      if (guard != 7'd0) begin
        guard <= guard - 7'd1;
      end
      if (!config_request_core && guard == 7'd0) begin
        request_low_seen <= 1'b1;
      end
      ask <= !cfg_valid & !config_capture & (guard == 7'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_ack <= 1'b0;
      cfg_valid <= 1'b0;
      cfg_t_start <= T_START_RESET;
      cfg_t_stop <= T_STOP_RESET;
      cfg_cool <= COOL_RESET;
      cfg_cutoff <= CUTOFF_RESET;
      cfg_cap <= CAP_RESET;
    end else begin
      config_ack <= config_request_core;
      if (config_capture) begin
        cfg_valid <= 1'b1;
        {cfg_t_start, cfg_t_stop, cfg_cool, cfg_cutoff, cfg_cap} <= config_hold;
      end
    end
  end

  // Core side: send the status round after round
  logic                   status_start;
  logic [STATUS_BITS-1:0] status_hold;

  assign status_start = !status_request & !status_ack_core & (guard == 7'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_request <= 1'b0;
    end else begin
      if (status_start) begin
        status_request <= 1'b1;
      end else if (status_ack_core) begin
        status_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (status_start) begin
      status_hold <= {cfg_valid, framing_count, over_count, events_sent};
    end
  end

  // Tell the APB side while the core is in reset or its guard
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_blocked <= 1'b1;
    end else begin
      status_blocked <= guard != 7'd0;
    end
  end

  // APB side: take the status once the request arrives
  // A request that was already high when this side left reset is acknowledged without a
  // capture, because its holding register was loaded before that reset. The copies read 0
  // while the core is in reset or its guard, since the core's own values are then 0.
  logic status_capture;
  logic status_low_seen;

  assign status_capture = status_request_apb & !status_ack & status_low_seen;

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      status_ack <= 1'b0;
      status_low_seen <= 1'b0;
      apb_configured <= 1'b0;
      apb_framing_count <= 8'd0;
      apb_over_count <= 8'd0;
      apb_events_sent <= 32'd0;
    end else begin
      status_ack <= status_request_apb;
      if (!status_request_apb) begin
        status_low_seen <= 1'b1;
      end
      if (status_blocked_apb) begin
        {apb_configured, apb_framing_count, apb_over_count, apb_events_sent} <= '0;
      end else if (status_capture) begin
        {apb_configured, apb_framing_count, apb_over_count, apb_events_sent} <= status_hold;
      end
    end
  end

endmodule
