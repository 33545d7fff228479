// Inverurie-VTX top

module inverurie_vtx
  import vtx_pkg::*;
#(
  parameter int LANES = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic [63:0] trk0_tdata,
  input  logic        trk0_tvalid,
  input  logic        trk0_tlast,
  input  logic        trk0_tuser,
  output logic        trk0_tready,
  input  logic [63:0] trk1_tdata,
  input  logic        trk1_tvalid,
  input  logic        trk1_tlast,
  input  logic        trk1_tuser,
  output logic        trk1_tready,
  output logic [63:0] res_tdata,
  output logic        res_tvalid,
  output logic        res_tlast,
  output logic        res_tuser,
  input  logic        res_tready,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [7:0]  apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int BANKS = 2 * SLOT_BANKS;

  // Scan chains are stitched after synthesis
  assign scan_out = 16'd0;

  // Resets
  // Core reset copies: 0 for the links, merger, crossing and sums, 1 for the banks,
  // 2 for the lanes and 3 for the prototype unit and the sequencer
  logic [3:0] core_rst_n;
  logic core_rst_ahead_n;
  logic core_closed_next;
  logic apb_rst_n;
  logic apb_closed;

  vtx_reset_sync #(.COPIES(4)) u_core_reset (
    .clk         (clk),
    .rst_in_n    (rst_n),
    .test_mode   (test_mode),
    .rst_out_n   (core_rst_n),
    .rst_ahead_n (core_rst_ahead_n),
    .closed      (),
    .closed_next (core_closed_next)
  );

  vtx_reset_sync u_apb_reset (
    .clk         (pclk),
    .rst_in_n    (presetn),
    .test_mode   (test_mode),
    .rst_out_n   (apb_rst_n),
    .rst_ahead_n (),
    .closed      (apb_closed),
    .closed_next ()
  );

  // Configuration crossing
  logic        cfg_valid;
  logic [31:0] cfg_t_start;
  logic [31:0] cfg_t_stop;
  logic [15:0] cfg_cool;
  logic [31:0] cfg_cutoff;
  logic [5:0]  cfg_cap;
  logic        commit;
  logic [31:0] commit_t_start;
  logic [31:0] commit_t_stop;
  logic [15:0] commit_cool;
  logic [31:0] commit_cutoff;
  logic [5:0]  commit_cap;
  logic        commit_busy;
  logic        apb_configured;
  logic [7:0]  apb_framing_count;
  logic [7:0]  apb_over_count;
  logic [31:0] apb_events_sent;
  logic [7:0]  framing_count;
  logic [7:0]  over_count;
  logic [31:0] events_sent;

  vtx_apb #(.LANES(LANES)) u_apb (
    .clk             (pclk),
    .rst_n           (apb_rst_n),
    .test_enable     (scan_en),
    .closed          (apb_closed),
    .psel            (apb_psel),
    .penable         (apb_penable),
    .pwrite          (apb_pwrite),
    .paddr           (apb_paddr),
    .pwdata          (apb_pwdata),
    .prdata          (apb_prdata),
    .pready          (apb_pready),
    .pslverr         (apb_pslverr),
    .commit          (commit),
    .commit_t_start  (commit_t_start),
    .commit_t_stop   (commit_t_stop),
    .commit_cool     (commit_cool),
    .commit_cutoff   (commit_cutoff),
    .commit_cap      (commit_cap),
    .commit_busy     (commit_busy),
    .core_configured (apb_configured),
    .framing_count   (apb_framing_count),
    .over_count      (apb_over_count),
    .events_sent     (apb_events_sent)
  );

  vtx_cfg_cdc u_cfg_cdc (
    .pclk              (pclk),
    .prst_n            (apb_rst_n),
    .commit            (commit),
    .commit_t_start    (commit_t_start),
    .commit_t_stop     (commit_t_stop),
    .commit_cool       (commit_cool),
    .commit_cutoff     (commit_cutoff),
    .commit_cap        (commit_cap),
    .commit_busy       (commit_busy),
    .apb_configured    (apb_configured),
    .apb_framing_count (apb_framing_count),
    .apb_over_count    (apb_over_count),
    .apb_events_sent   (apb_events_sent),
    .clk               (clk),
    .rst_n             (core_rst_n[0]),
    .cfg_valid         (cfg_valid),
    .cfg_t_start       (cfg_t_start),
    .cfg_t_stop        (cfg_t_stop),
    .cfg_cool          (cfg_cool),
    .cfg_cutoff        (cfg_cutoff),
    .cfg_cap           (cfg_cap),
    .framing_count     (framing_count),
    .over_count        (over_count),
    .events_sent       (events_sent)
  );

  // Track links
  logic [1:0]       link_valid;
  logic [1:0][63:0] link_data;
  logic [1:0]       link_last;
  logic [1:0]       link_user;
  logic [1:0]       link_ready;
  logic [1:0]       link_granted;

  vtx_link_rx u_link0 (
    .clk         (clk),
    .rst_n       (core_rst_n[0]),
    .test_enable (scan_en),
    .closed_next (core_closed_next),
    .enable      (cfg_valid),
    .granted     (link_granted[0]),
    .s_tdata     (trk0_tdata),
    .s_tvalid    (trk0_tvalid),
    .s_tlast     (trk0_tlast),
    .s_tuser     (trk0_tuser),
    .s_tready    (trk0_tready),
    .out_data    (link_data[0]),
    .out_last    (link_last[0]),
    .out_user    (link_user[0]),
    .out_valid   (link_valid[0]),
    .out_ready   (link_ready[0])
  );

  vtx_link_rx u_link1 (
    .clk         (clk),
    .rst_n       (core_rst_n[0]),
    .test_enable (scan_en),
    .closed_next (core_closed_next),
    .enable      (cfg_valid),
    .granted     (link_granted[1]),
    .s_tdata     (trk1_tdata),
    .s_tvalid    (trk1_tvalid),
    .s_tlast     (trk1_tlast),
    .s_tuser     (trk1_tuser),
    .s_tready    (trk1_tready),
    .out_data    (link_data[1]),
    .out_last    (link_last[1]),
    .out_user    (link_user[1]),
    .out_valid   (link_valid[1]),
    .out_ready   (link_ready[1])
  );

  // Input merger
  logic             ld_slot;
  logic             ld_free;
  logic             ld_start;
  logic             ld_done;
  logic [8:0]       ld_count;
  logic [21:0]      ld_id;
  logic             ld_over;
  logic             ld_framing;
  logic [11:0]      load_write;
  logic [5:0][5:0]  load_addr;
  logic [5:0][19:0] load_data;

  vtx_merger u_merger (
    .clk           (clk),
    .rst_n         (core_rst_n[0]),
    .test_enable   (scan_en),
    .link_valid    (link_valid),
    .link_data     (link_data),
    .link_last     (link_last),
    .link_user     (link_user),
    .link_ready    (link_ready),
    .link_granted  (link_granted),
    .cfg_valid     (cfg_valid),
    .ld_slot       (ld_slot),
    .ld_free       (ld_free),
    .ld_start      (ld_start),
    .ld_done       (ld_done),
    .ld_count      (ld_count),
    .ld_id         (ld_id),
    .ld_over       (ld_over),
    .ld_framing    (ld_framing),
    .bank_write    (load_write),
    .bank_addr     (load_addr),
    .bank_data     (load_data),
    .framing_count (framing_count),
    .over_count    (over_count)
  );

  // Track banks, six per slot
  logic [1:0][1:0]  bank_owner;
  logic             lane_slot;
  logic [5:0]       lane_read;
  logic [5:0]       lane_addr;
  logic [LANES-1:0] lane_keep;
  logic             lane_upper;
  logic [11:0]      out_read;
  logic [5:0]       out_addr;
  logic [11:0][19:0] bank_data;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    vtx_bank u_bank (
      .clk         (clk),
      .rst_n       (core_rst_n[1]),
      .test_enable (scan_en),
      .owner       (bank_owner[b / SLOT_BANKS]),
      .load_write  (load_write[b]),
      .load_addr   (load_addr[b % SLOT_BANKS]),
      .load_data   (load_data[b % SLOT_BANKS]),
      .lane_read   (lane_read[b % SLOT_BANKS] & (lane_slot == 1'(b / SLOT_BANKS))),
      .lane_addr   (lane_addr),
      .out_read    (out_read[b]),
      .out_addr    (out_addr),
      .read_data   (bank_data[b])
    );
  end

  // Broadcast: two registers from the prototype unit to the lanes
  typedef struct packed {
    logic        valid;
    logic [3:0]  k;
    logic [11:0] y;
    logic        first;
    logic        last;
    logic        sweep_first;
    logic        sweep_last;
    logic [15:0] bm;
    logic [4:0]  te;
    logic [4:0]  sh2;
    logic [16:0] z0;
  } broadcast_t;

  broadcast_t proto_bc;
  broadcast_t stage_bc [2];
  logic [1:0] stage_bc_valid;
  logic [6:0] bc_track;

  // Delay the valid bits on the free clock
  always_ff @(posedge clk) begin
    if (!core_rst_n[0]) begin
      stage_bc_valid <= 2'b00;
    end else begin
      stage_bc_valid <= {stage_bc_valid[0], proto_bc.valid};
    end
  end

  // Clock each stage's fields only when a valid beat enters it. The lanes use the fields of
  // valid beats only, and the prototype unit changes them only along with a valid beat.
  for (genvar s = 0; s < 2; s++) begin : g_broadcast_stage
    broadcast_t                    source;
    logic                          fields_clk;
    logic [$bits(broadcast_t)-2:0] fields;

    assign source = (s == 0) ? proto_bc : stage_bc[0];

    vtx_clock_gate u_gate (
      .clk         (clk),
      .enable      (source.valid),
      .test_enable (scan_en),
      .gated_clk   (fields_clk)
    );

    always_ff @(posedge fields_clk) begin
      fields <= source[$bits(broadcast_t)-2:0];
    end

    assign stage_bc[s] = {stage_bc_valid[s], fields};
  end

  // Gibbs lanes
  logic [LANES-1:0]             mo_valid;
  logic [LANES-1:0][3:0]        mo_k;
  logic [LANES-1:0]             mo_first;
  logic [LANES-1:0]             mo_last;
  logic [LANES-1:0][30:0]       mo_t0;
  logic [LANES-1:0][30:0]       mo_t1;
  logic [LANES-1:0][30:0]       mo_t2;
  logic [LANES-1:0]             lane_gibbs_first;

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic [19:0] track;
    logic [3:0]  track_bank;

    // Lane j reads bank j, and bank j + 3 as well with three lanes
    assign track_bank = 4'(j) + ((LANES == 3 && lane_upper) ? 4'd3 : 4'd0) + (lane_slot ? 4'd6 : 4'd0);
    assign track = bank_data[track_bank];

    // Zero the position of a slot past the count as well as its weight. Its word may never
    // have been written, and an unknown position would reach the moment sums through the
    // multipliers even though the zero weight cancels it.
    vtx_lane u_lane (
      .clk            (clk),
      .rst_n          (core_rst_n[2]),
      .test_enable    (scan_en),
      .bc_valid       (stage_bc[1].valid),
      .bc_k           (stage_bc[1].k),
      .bc_y           (stage_bc[1].y),
      .bc_first       (stage_bc[1].first),
      .bc_last        (stage_bc[1].last),
      .bc_sweep_first (stage_bc[1].sweep_first),
      .bc_sweep_last  (stage_bc[1].sweep_last),
      .bc_bm          (stage_bc[1].bm),
      .bc_te          (stage_bc[1].te),
      .bc_sh2         (stage_bc[1].sh2),
      .bc_z0          (stage_bc[1].z0),
      .track_z        (lane_keep[j] ? track[11:0] : 12'd0),
      .track_w        (lane_keep[j] ? track[19:12] : 8'd0),
      .mo_valid       (mo_valid[j]),
      .mo_k           (mo_k[j]),
      .mo_first       (mo_first[j]),
      .mo_last        (mo_last[j]),
      .mo_t0          (mo_t0[j]),
      .mo_t1          (mo_t1[j]),
      .mo_t2          (mo_t2[j]),
      .gibbs_first    (lane_gibbs_first[j])
    );
  end

  // Lanes run in lockstep, so lane 0 carries the tags for all
  logic unused_lane_tags;

  assign unused_lane_tags = ^{mo_valid[LANES-1:1], mo_k[LANES-1:1], mo_first[LANES-1:1],
                              mo_last[LANES-1:1], lane_gibbs_first[LANES-1:1]};

  // Reduction trees
  logic [2:0]       sum_valid;
  logic [2:0][3:0]  sum_k;
  logic [2:0]       sum_first;
  logic [2:0]       sum_last;
  logic [2:0][33:0] sum;

  vtx_reduce #(.LANES(LANES), .SIGNED(0)) u_reduce_m0 (
    .clk         (clk),
    .rst_n       (core_rst_n[0]),
    .test_enable (scan_en),
    .in_valid    (mo_valid[0]),
    .in_k        (mo_k[0]),
    .in_first    (mo_first[0]),
    .in_last     (mo_last[0]),
    .in_terms    (mo_t0),
    .out_valid   (sum_valid[0]),
    .out_k       (sum_k[0]),
    .out_first   (sum_first[0]),
    .out_last    (sum_last[0]),
    .out_sum     (sum[0])
  );

  vtx_reduce #(.LANES(LANES), .SIGNED(1)) u_reduce_m1 (
    .clk         (clk),
    .rst_n       (core_rst_n[0]),
    .test_enable (scan_en),
    .in_valid    (mo_valid[0]),
    .in_k        (mo_k[0]),
    .in_first    (mo_first[0]),
    .in_last     (mo_last[0]),
    .in_terms    (mo_t1),
    .out_valid   (sum_valid[1]),
    .out_k       (sum_k[1]),
    .out_first   (sum_first[1]),
    .out_last    (sum_last[1]),
    .out_sum     (sum[1])
  );

  vtx_reduce #(.LANES(LANES), .SIGNED(0)) u_reduce_m2 (
    .clk         (clk),
    .rst_n       (core_rst_n[0]),
    .test_enable (scan_en),
    .in_valid    (mo_valid[0]),
    .in_k        (mo_k[0]),
    .in_first    (mo_first[0]),
    .in_last     (mo_last[0]),
    .in_terms    (mo_t2),
    .out_valid   (sum_valid[2]),
    .out_k       (sum_k[2]),
    .out_first   (sum_first[2]),
    .out_last    (sum_last[2]),
    .out_sum     (sum[2])
  );

  // The trees carry identical tags, so the first one's feed the accumulators
  logic unused_sum_tags;

  assign unused_sum_tags = ^{sum_valid[2:1], sum_k[2:1], sum_first[2:1], sum_last[2:1]};

  // Accumulators
  logic        acc_first;
  logic        fin_valid;
  logic [3:0]  fin_k;
  logic [39:0] fin_m0;
  logic [39:0] back_m1;
  logic [39:0] back_m2;
  logic        back_valid;
  logic [3:0]  back_k;

  vtx_accum u_accum (
    .clk         (clk),
    .rst_n       (core_rst_n[0]),
    .test_enable (scan_en),
    .sum_valid   (sum_valid[0]),
    .sum_k       (sum_k[0]),
    .sum_first   (sum_first[0]),
    .sum_last    (sum_last[0]),
    .sum_m0      (sum[0]),
    .sum_m1      (sum[1]),
    .sum_m2      (sum[2]),
    .acc_first   (acc_first),
    .fin_valid   (fin_valid),
    .fin_k       (fin_k),
    .fin_m0      (fin_m0),
    .back_valid  (back_valid),
    .back_k      (back_k),
    .back_m1     (back_m1),
    .back_m2     (back_m2)
  );

  // Prototype unit
  logic              ev_start;
  logic              nx_valid;
  logic [15:0]       nx_bm;
  logic [4:0]        nx_te;
  logic [4:0]        nx_sh2;
  logic [16:0]       nx_z0;
  logic [31:0]       nx_ts;
  logic              nx_last;
  logic              nx_take;
  logic [4:0]        sweep_protos;
  logic              upd_done;
  logic              upd_final;
  logic [4:0]        list_count;
  logic [15:0][11:0] list_y;
  logic [15:0][16:0] list_m0;

  vtx_proto #(.LANES(LANES)) u_proto (
    .clk            (clk),
    .rst_n          (core_rst_n[3]),
    .test_enable    (scan_en),
    .ev_start       (ev_start),
    .nx_valid       (nx_valid),
    .nx_bm          (nx_bm),
    .nx_te          (nx_te),
    .nx_sh2         (nx_sh2),
    .nx_z0          (nx_z0),
    .nx_ts          (nx_ts),
    .nx_last        (nx_last),
    .nx_take        (nx_take),
    .fin_valid      (fin_valid),
    .fin_k          (fin_k),
    .fin_m0         (fin_m0),
    .back_valid     (back_valid),
    .back_k         (back_k),
    .back_m1        (back_m1),
    .back_m2        (back_m2),
    .sweep_protos   (sweep_protos),
    .upd_done       (upd_done),
    .upd_final      (upd_final),
    .bc_valid       (proto_bc.valid),
    .bc_k           (proto_bc.k),
    .bc_y           (proto_bc.y),
    .bc_first       (proto_bc.first),
    .bc_last        (proto_bc.last),
    .bc_sweep_first (proto_bc.sweep_first),
    .bc_sweep_last  (proto_bc.sweep_last),
    .bc_bm          (proto_bc.bm),
    .bc_te          (proto_bc.te),
    .bc_sh2         (proto_bc.sh2),
    .bc_z0          (proto_bc.z0),
    .bc_track       (bc_track),
    .list_count     (list_count),
    .list_y         (list_y),
    .list_m0        (list_m0)
  );

  // Sequencer
  logic        ev_ready;
  logic        ev_take;
  logic        out_done;
  logic        ev_slot;
  logic [21:0] ev_id;
  logic [8:0]  ev_count;
  logic        ev_over;
  logic        ev_framing;
  logic        ev_reset_flag;
  logic        ev_capped;
  logic [31:0] ev_cutoff;
  logic [5:0]  ev_sweeps;
  logic [11:0] ev_sweep_cycles;
  logic [11:0] ev_fill_cycles;
  logic [5:0]  ev_turn_cycles;
  logic [5:0]  ev_turn_max;
  logic [17:0] ev_total_cycles;

  vtx_seq #(.LANES(LANES)) u_seq (
    .clk             (clk),
    .rst_n           (core_rst_n[3]),
    .test_enable     (scan_en),
    .cfg_t_start     (cfg_t_start),
    .cfg_t_stop      (cfg_t_stop),
    .cfg_cool        (cfg_cool),
    .cfg_cutoff      (cfg_cutoff),
    .cfg_cap         (cfg_cap),
    .ld_slot         (ld_slot),
    .ld_free         (ld_free),
    .ld_start        (ld_start),
    .ld_done         (ld_done),
    .ld_count        (ld_count),
    .ld_id           (ld_id),
    .ld_over         (ld_over),
    .ld_framing      (ld_framing),
    .bank_owner      (bank_owner),
    .lane_slot       (lane_slot),
    .lane_read       (lane_read),
    .lane_addr       (lane_addr),
    .lane_keep       (lane_keep),
    .lane_upper      (lane_upper),
    .ev_start        (ev_start),
    .nx_valid        (nx_valid),
    .nx_bm           (nx_bm),
    .nx_te           (nx_te),
    .nx_sh2          (nx_sh2),
    .nx_z0           (nx_z0),
    .nx_ts           (nx_ts),
    .nx_last         (nx_last),
    .nx_take         (nx_take),
    .bc_valid        (proto_bc.valid),
    .bc_first        (proto_bc.first),
    .bc_track        (bc_track),
    .acc_first       (acc_first),
    .fin_valid       (fin_valid),
    .fin_k           (fin_k),
    .sweep_protos    (sweep_protos),
    .gibbs_first     (lane_gibbs_first[0]),
    .upd_done        (upd_done),
    .upd_final       (upd_final),
    .ev_ready        (ev_ready),
    .ev_take         (ev_take),
    .out_done        (out_done),
    .ev_slot         (ev_slot),
    .ev_id           (ev_id),
    .ev_count        (ev_count),
    .ev_over         (ev_over),
    .ev_framing      (ev_framing),
    .ev_reset_flag   (ev_reset_flag),
    .ev_capped       (ev_capped),
    .ev_cutoff       (ev_cutoff),
    .ev_sweeps       (ev_sweeps),
    .ev_sweep_cycles (ev_sweep_cycles),
    .ev_fill_cycles  (ev_fill_cycles),
    .ev_turn_cycles  (ev_turn_cycles),
    .ev_turn_max     (ev_turn_max),
    .ev_total_cycles (ev_total_cycles)
  );

  // The assembler keeps its own first-result flag
  logic unused_reset_flag;

  assign unused_reset_flag = ev_reset_flag;

  // Output assembler
  vtx_out u_out (
    .clk             (clk),
    .rst_ahead_n     (core_rst_ahead_n),
    .test_enable     (scan_en),
    .closed_next     (core_closed_next),
    .ev_ready        (ev_ready),
    .ev_take         (ev_take),
    .ev_slot         (ev_slot),
    .ev_id           (ev_id),
    .ev_count        (ev_count),
    .ev_over         (ev_over),
    .ev_framing      (ev_framing),
    .ev_capped       (ev_capped),
    .ev_cutoff       (ev_cutoff),
    .ev_sweeps       (ev_sweeps),
    .ev_sweep_cycles (ev_sweep_cycles),
    .ev_fill_cycles  (ev_fill_cycles),
    .ev_turn_cycles  (ev_turn_cycles),
    .ev_turn_max     (ev_turn_max),
    .ev_total_cycles (ev_total_cycles),
    .fin_count       (list_count),
    .fin_y           (list_y),
    .fin_m0          (list_m0),
    .out_done        (out_done),
    .events_sent     (events_sent),
    .bank_read       (out_read),
    .bank_addr       (out_addr),
    .bank_data       (bank_data),
    .res_tdata       (res_tdata),
    .res_tvalid      (res_tvalid),
    .res_tlast       (res_tlast),
    .res_tuser       (res_tuser),
    .res_tready      (res_tready)
  );

  // Scan inputs reach the flops only once the chains are stitched
  logic unused_scan;

  assign unused_scan = ^scan_in;

endmodule
