// Output assembler unit test

`timescale 1ps/1ps

module tb_out;

  import vtx_pkg::*;

  localparam int PERIOD = 709;

  logic clk = 1'b0;
  logic rst_pin_n = 1'b0;

  always #(PERIOD / 2) clk = !clk;

  // DUT: reset synchronizer, assembler and twelve banks
  logic              rst_n;
  logic              rst_ahead_n;
  logic              closed;
  logic              closed_next;
  logic              ev_ready;
  logic              ev_take;
  logic              ev_slot;
  logic [21:0]       ev_id;
  logic [8:0]        ev_count;
  logic              ev_over;
  logic              ev_framing;
  logic [31:0]       ev_cutoff;
  logic [5:0]        ev_sweeps;
  logic [11:0]       ev_sweep_cycles;
  logic [11:0]       ev_fill_cycles;
  logic [5:0]        ev_turn_cycles;
  logic [5:0]        ev_turn_max;
  logic [17:0]       ev_total_cycles;
  logic [4:0]        fin_count;
  logic [15:0][11:0] fin_y;
  logic [15:0][16:0] fin_m0;
  logic              out_done;
  logic [31:0]       events_sent;
  logic [11:0]       out_read;
  logic [5:0]        out_addr;
  logic [11:0][19:0] read_data;
  logic [63:0]       res_tdata;
  logic              res_tvalid;
  logic              res_tlast;
  logic              res_tuser;
  logic              res_tready;
  logic [1:0][1:0]   owner;
  logic [11:0]       load_write;
  logic [5:0]        load_addr;
  logic [19:0]       load_data;

  vtx_reset_sync u_reset (
    .clk         (clk),
    .rst_in_n    (rst_pin_n),
    .test_mode   (1'b0),
    .rst_out_n   (rst_n),
    .rst_ahead_n (rst_ahead_n),
    .closed      (closed),
    .closed_next (closed_next)
  );

  vtx_out u_out (
    .clk             (clk),
    .rst_ahead_n     (rst_ahead_n),
    .test_enable     (1'b0),
    .closed_next     (closed_next),
    .ev_ready        (ev_ready),
    .ev_take         (ev_take),
    .ev_slot         (ev_slot),
    .ev_id           (ev_id),
    .ev_count        (ev_count),
    .ev_over         (ev_over),
    .ev_framing      (ev_framing),
    .ev_cutoff       (ev_cutoff),
    .ev_sweeps       (ev_sweeps),
    .ev_sweep_cycles (ev_sweep_cycles),
    .ev_fill_cycles  (ev_fill_cycles),
    .ev_turn_cycles  (ev_turn_cycles),
    .ev_turn_max     (ev_turn_max),
    .ev_total_cycles (ev_total_cycles),
    .fin_count       (fin_count),
    .fin_y           (fin_y),
    .fin_m0          (fin_m0),
    .out_done        (out_done),
    .events_sent     (events_sent),
    .bank_read       (out_read),
    .bank_addr       (out_addr),
    .bank_data       (read_data),
    .res_tdata       (res_tdata),
    .res_tvalid      (res_tvalid),
    .res_tlast       (res_tlast),
    .res_tuser       (res_tuser),
    .res_tready      (res_tready)
  );

  for (genvar b = 0; b < 12; b++) begin : g_bank
    vtx_bank u_bank (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (1'b0),
      .owner       (owner[b / 6]),
      .load_write  (load_write[b]),
      .load_addr   (load_addr),
      .load_data   (load_data),
      .lane_read   (1'b0),
      .lane_addr   (6'd0),
      .out_read    (out_read[b]),
      .out_addr    (out_addr),
      .read_data   (read_data[b])
    );
  end

  // Scoreboard
  int errors = 0;
  int checks = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      if (errors < 40) $display("  MISS %s", what);
    end
  endtask

  typedef struct {
    logic [21:0] id;
    int          tracks;
    int          vertices;
    logic [11:0] z [384];
    logic [7:0]  w [384];
    logic [11:0] y [16];
    logic [16:0] m0 [16];
    logic [31:0] cutoff;
    logic        over;
    logic        framing;
    logic [5:0]  sweeps;
    logic [53:0] header1;
  } event_t;

  logic [63:0] packets [$][$];
  logic [1:0]  flags [$][$];
  event_t      sent [$];
  int          ready_rate = 100;
  int          cycle = 0;
  int          header_cycle = 0;

  // Reference: nearest vertex, lowest index on a tie, outlier when w d^2 > C
  function automatic logic [4:0] assign_track(event_t e, int n);
    int best = 0;
    int best_distance = 1 << 20;
    longint energy;
    for (int k = 0; k < e.vertices; k++) begin
      int distance = int'($signed(e.z[n])) - int'($signed(e.y[k]));
      if (distance < 0) distance = -distance;
      if (distance < best_distance) begin
        best_distance = distance;
        best = k;
      end
    end
    energy = longint'(e.w[n]) * longint'(best_distance) * longint'(best_distance);
    return {energy > longint'(e.cutoff), 4'(best)};
  endfunction

  // Build the expected beats of a packet
  task automatic expect_packet(event_t e, int number, bit reset_flag);
    logic [63:0] beats [$];
    logic [1:0]  marks [$];
    beats.push_back({11'd0, reset_flag, e.framing, e.over, e.sweeps, 5'(e.vertices), 9'(e.tracks), 8'(number), e.id});
    beats.push_back({10'd0, e.header1});
    for (int k = 0; k < e.vertices; k++) beats.push_back({31'd0, e.m0[k], 4'(k), e.y[k]});
    for (int b = 0; b < (e.tracks + 11) / 12; b++) begin
      logic [63:0] beat = '0;
      for (int f = 0; f < 12; f++) begin
        if (12 * b + f < e.tracks) beat[5 * f +: 5] = assign_track(e, 12 * b + f);
      end
      beats.push_back(beat);
    end
    for (int i = 0; i < beats.size(); i++) marks.push_back({i == 0, i == beats.size() - 1});
    packets.push_back(beats);
    flags.push_back(marks);
  endtask

  // Result sink: random ready, AXI stability and closed checks
  logic [63:0] held_data;
  logic        held = 0;
  int          received = 0;
  int          packet_beat = 0;
  bit          armed = 0;
  bit          cut_expected = 0;
  bit          saw_last_in_cut = 0;

  initial res_tready = 1'b0;

  always @(posedge clk) begin
    if (armed && res_tvalid && closed) begin
      check(0, "result valid while the port is closed");
    end
    if (armed && held && !res_tvalid && !closed && rst_n) begin
      check(0, "valid dropped before ready");
    end
    if (armed && held && res_tvalid && res_tdata != held_data) begin
      check(0, "data changed before ready");
    end
    held <= res_tvalid & !res_tready;
    held_data <= res_tdata;
    if (armed && res_tvalid && res_tready) begin
      received++;
      if (cut_expected) begin
        if (res_tlast) saw_last_in_cut = 1;
      end else if (packets.size() == 0) begin
        check(0, $sformatf("unexpected beat %016h", res_tdata));
      end else begin
        // With ready high, header and vertex beats leave on consecutive cycles
        if (packet_beat == 0) header_cycle = cycle;
        if (ready_rate == 100 && packet_beat < 2 + int'(packets[0][0][43:39])) begin
          check(cycle == header_cycle + packet_beat, $sformatf("packet %06h beat %0d left %0d cycles after the header",
                                                               packets[0][0][21:0], packet_beat, cycle - header_cycle));
        end
        check(res_tdata == packets[0][packet_beat],
              $sformatf("packet %06h beat %0d is %016h, expected %016h", packets[0][0][21:0], packet_beat,
                        res_tdata, packets[0][packet_beat]));
        check({res_tuser, res_tlast} == flags[0][packet_beat],
              $sformatf("packet %06h beat %0d user/last %b, expected %b", packets[0][0][21:0], packet_beat,
                        {res_tuser, res_tlast}, flags[0][packet_beat]));
        packet_beat++;
        if (packet_beat == packets[0].size()) begin
          void'(packets.pop_front());
          void'(flags.pop_front());
          packet_beat = 0;
        end
      end
    end
    res_tready <= ($urandom % 100) < ready_rate;
    cycle++;
  end

  // Sequencer model: offer one event, change the bank owner after ev_take, free it after out_done
  event_t offered [$];
  int     takes = 0;
  int     dones = 0;
  int     slot_of_event [$];

  always @(posedge clk) begin
    if (armed && ev_take) begin
      check(ev_ready, "ev_take without ev_ready");
      ev_ready <= 1'b0;
      owner[ev_slot] <= OWNER_OUT;
      slot_of_event.push_back(ev_slot);
      takes++;
    end
    if (out_done) begin
      dones++;
      if (slot_of_event.size() > 0) begin
        automatic int done_slot = slot_of_event.pop_front();
        owner[done_slot] <= OWNER_NONE;
      end
    end
  end

  // Fill a slot through the load port, one word per cycle
  task automatic fill_slot(input logic slot, event_t e);
    while (owner[slot] != OWNER_NONE) @(posedge clk);
    owner[slot] <= OWNER_LOAD;
    for (int n = 0; n < 384; n++) begin
      @(posedge clk);
      load_write <= 12'(1) << (6 * slot + n % 6);
      load_addr <= 6'(n / 6);
      // Words past the count hold junk that must never be read
      load_data <= (n < e.tracks) ? {e.w[n], e.z[n]} : 20'($urandom);
    end
    @(posedge clk);
    load_write <= '0;
    owner[slot] <= OWNER_NONE;
    @(posedge clk);
  endtask

  // Make an event with positions drawn from a range, so that ties and equal vertices occur
  task automatic make_event(output event_t e, input logic [21:0] id, input int tracks, input int vertices,
                            input int spread, input logic [31:0] cutoff);
    e.id = id;
    e.tracks = tracks;
    e.vertices = vertices;
    e.cutoff = cutoff;
    e.over = 1'($urandom);
    e.framing = 1'($urandom);
    e.sweeps = 6'($urandom % 32 + 1);
    e.header1 = {18'($urandom), 6'($urandom), 6'($urandom), 12'($urandom), 12'($urandom)};
    for (int k = 0; k < 16; k++) begin
      e.y[k] = 12'($signed(int'($urandom % (2 * spread + 1)) - spread));
      e.m0[k] = 17'($urandom);
    end
    for (int n = 0; n < 384; n++) begin
      e.z[n] = 12'($signed(int'($urandom % (2 * spread + 1)) - spread));
      e.w[n] = 8'($urandom);
    end
    if (spread > 2000) begin
      e.z[0] = 12'h800;
      e.z[1] = 12'h7FF;
    end
  endtask

  int number = 0;
  bit first_after_reset = 1;

  // Offer an event once the previous offer was taken
  task automatic offer(input logic slot, event_t e);
    while (ev_ready) @(posedge clk);
    fill_slot(slot, e);
    expect_packet(e, number, first_after_reset);
    number++;
    first_after_reset = 0;
    @(posedge clk);
    ev_ready <= 1'b1;
    ev_slot <= slot;
    ev_id <= e.id;
    ev_count <= 9'(e.tracks);
    ev_over <= e.over;
    ev_framing <= e.framing;
    ev_cutoff <= e.cutoff;
    ev_sweeps <= e.sweeps;
    {ev_total_cycles, ev_turn_max, ev_turn_cycles, ev_fill_cycles, ev_sweep_cycles} <= e.header1;
    fin_count <= 5'(e.vertices);
    for (int k = 0; k < 16; k++) begin
      fin_y[k] <= e.y[k];
      fin_m0[k] <= e.m0[k];
    end
    @(posedge clk);
  endtask

  task automatic wait_sent(input int limit);
    int cycles = 0;
    while ((packets.size() > 0 || ev_ready) && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    check(cycles < limit, "time-out waiting for result packets");
    repeat (10) @(posedge clk);
  endtask

  task automatic reset_block();
    rst_pin_n <= 1'b0;
    repeat (16) @(posedge clk);
    rst_pin_n <= 1'b1;
    repeat (6) @(posedge clk);
  endtask

  initial begin
    event_t e;
    int sent_before;
    int slot = 0;
    ev_ready = 1'b0;
    owner = '0;
    load_write = '0;
    $display("out: reset");
    reset_block();
    armed = 1;

    $display("out: packets of 0, 1, 12, 13, 384 tracks with 1 to 16 vertices");
    make_event(e, 22'h100001, 0, 1, 100, 32'd100);
    offer(1'(slot++), e);
    make_event(e, 22'h100002, 1, 1, 100, 32'd100);
    offer(1'(slot++), e);
    make_event(e, 22'h100003, 12, 3, 20, 32'd500);
    offer(1'(slot++), e);
    make_event(e, 22'h100004, 13, 16, 20, 32'd500);
    offer(1'(slot++), e);
    make_event(e, 22'h100005, 384, 1, 2047, 32'hFFFF_FFFF);
    offer(1'(slot++), e);
    make_event(e, 22'h100006, 384, 16, 30, 32'd2000);
    offer(1'(slot++), e);
    make_event(e, 22'h100007, 384, 16, 2047, 32'd0);
    offer(1'(slot++), e);
    wait_sent(100000);
    check(events_sent == 32'd7, $sformatf("events sent %0d, expected 7", events_sent));

    $display("out: stalls on the result link");
    ready_rate = 40;
    for (int i = 0; i < 6; i++) begin
      make_event(e, 22'h200000 + 22'(i), $urandom % 200, $urandom % 16 + 1, 10 + 100 * i, $urandom % 4000);
      offer(1'(slot++), e);
    end
    wait_sent(200000);
    ready_rate = 100;

    $display("out: core reset in mid-packet");
    sent_before = received;
    make_event(e, 22'h300001, 384, 16, 500, 32'd1000);
    offer(1'(slot++), e);
    while (received < sent_before + 20) @(posedge clk);
    cut_expected = 1;
    rst_pin_n <= 1'b0;
    repeat (16) @(posedge clk);
    check(!saw_last_in_cut, "the cut packet ended with tlast");
    packets.delete();
    flags.delete();
    packet_beat = 0;
    owner <= '0;
    slot_of_event.delete();
    rst_pin_n <= 1'b1;
    repeat (6) @(posedge clk);
    cut_expected = 0;
    check(events_sent == 32'd0, "events sent not cleared by reset");
    number = 0;
    first_after_reset = 1;
    make_event(e, 22'h300002, 30, 4, 200, 32'd3000);
    offer(1'(slot++), e);
    make_event(e, 22'h300003, 25, 2, 200, 32'd3000);
    offer(1'(slot++), e);
    wait_sent(100000);
    check(events_sent == 32'd2, $sformatf("events sent %0d after reset, expected 2", events_sent));

    $display("out: %0d checks, %0d misses, %0d beats, %0t ps", checks, errors, received, $time);
    if (errors == 0) $display("TEST PASS");
    else $display("TEST FAIL");
    $finish;
  end

  initial begin
    #(PERIOD * 2000000);
    $display("TEST FAIL: watchdog");
    $finish;
  end

endmodule
