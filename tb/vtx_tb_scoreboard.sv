// Event scoreboard
module vtx_tb_scoreboard #(
  parameter int LANES = 6
) (
  input logic        clk,
  input logic [63:0] cycle,
  input logic        rst_n,
  input logic [63:0] trk0_tdata,
  input logic        trk0_tvalid,
  input logic        trk0_tlast,
  input logic        trk0_tuser,
  input logic        trk0_tready,
  input logic [63:0] trk1_tdata,
  input logic        trk1_tvalid,
  input logic        trk1_tlast,
  input logic        trk1_tuser,
  input logic        trk1_tready,
  input logic [63:0] res_tdata,
  input logic        res_tvalid,
  input logic        res_tlast,
  input logic        res_tuser,
  input logic        res_tready
);

  localparam int SWEEP_PER_PROTOTYPE = 384 / LANES;
  localparam int TURNAROUND_LIMIT = 32;
  localparam int FILL_MARGIN = 25;
  localparam int PORT_OVERHEAD = 128;
  localparam int MAX_EVENTS = 1024;

  // event states
  localparam int QUEUED = 0;
  localparam int LOADING = 1;
  localparam int LOADED = 2;
  localparam int OUTPUT = 3;
  localparam int DONE = 4;
  localparam int DISCARDED = 5;
  localparam int CUT = 6;

  // header fields that the testbench checks from its own count
  localparam logic [65:0] HEADER_MASK = ~((66'h1 << 52) | (66'hFF << 22));

  int errors = 0;

  // expected beats: {tuser, tlast, tdata}
  logic [65:0] store[$];

  // event table
  int          event_count = 0;
  int          e_id       [MAX_EVENTS];
  int          e_link     [MAX_EVENTS];
  int          e_off      [MAX_EVENTS];
  int          e_len      [MAX_EVENTS];
  int          e_alt_off  [MAX_EVENTS];
  int          e_alt_len  [MAX_EVENTS];
  int          e_state    [MAX_EVENTS];
  longint      e_first    [MAX_EVENTS];
  longint      e_last_beat[MAX_EVENTS];
  longint      e_loaded   [MAX_EVENTS];
  longint      e_header   [MAX_EVENTS];
  longint      e_end      [MAX_EVENTS];
  logic [63:0] e_hdr0     [MAX_EVENTS];
  logic [63:0] e_hdr1     [MAX_EVENTS];
  string       e_name     [MAX_EVENTS];

  // core reset and counters since the last one
  bit     in_reset = 1'b0;
  bit     first_after_reset = 1'b1;
  int     results_since_reset = 0;
  int     events_since_reset = 0;
  int     framing_drops = 0;
  int     over_events = 0;
  int     core_resets = 0;
  int     cut_packets = 0;
  int     results_done = 0;
  longint reset_end_cycle = 0;
  longint last_header_cycle = 0;
  longint last_end_cycle = 0;
  longint last_stall_cycle = 0;
  longint accepted [2] = '{0, 0};
  int     link_open[2] = '{-1, -1};
  int     core_low_edges = 0;
  int     core_high_edges = 0;
  bit     core_seen_low = 1'b0;
  bit     power_up = 1'b1;

  // result packet being received
  int  packet_entry = -1;
  int  packet_beat = 0;
  int  packet_length = 0;
  bit  packet_checked = 1'b0;
  bit  packet_cut = 1'b0;
  bit  packet_match[2];

  function automatic void error(input string text);
    errors++;
    if (errors <= 40)
      $display("ERROR [%0d] scoreboard: %s", cycle, text);
  endfunction

  function automatic int store_beat(input logic [65:0] beat);
    store.push_back(beat);
    return store.size() - 1;
  endfunction

  function automatic int expect_event(input int link, input int id, input int offset, input int length,
                                      input int alt_offset, input int alt_length, input string name);
    int index;
    if (event_count >= MAX_EVENTS) begin
      error("event table full");
      return -1;
    end
    index = event_count;
    event_count++;
    e_id[index] = id;
    e_link[index] = link;
    e_off[index] = offset;
    e_len[index] = length;
    e_alt_off[index] = alt_offset;
    e_alt_len[index] = alt_length;
    e_state[index] = QUEUED;
    e_first[index] = 0;
    e_last_beat[index] = 0;
    e_loaded[index] = 0;
    e_header[index] = 0;
    e_end[index] = 0;
    e_hdr0[index] = '0;
    e_hdr1[index] = '0;
    e_name[index] = name;
    return index;
  endfunction

  function automatic int outstanding();
    int count;
    count = 0;
    for (int i = 0; i < event_count; i++)
      if (e_state[i] == QUEUED || e_state[i] == LOADING || e_state[i] == LOADED || e_state[i] == OUTPUT)
        count++;
    return count;
  endfunction

  function automatic int state_of(input int index);
    return e_state[index];
  endfunction

  function automatic bit packet_open();
    return packet_entry != -1;
  endfunction

  function automatic int packet_beats();
    return packet_entry == -1 ? -1 : packet_beat;
  endfunction

  function automatic string state_name(input int state);
    case (state)
      QUEUED: return "queued";
      LOADING: return "loading";
      LOADED: return "loaded";
      OUTPUT: return "output";
      DONE: return "done";
      DISCARDED: return "discarded";
      CUT: return "cut";
      default: return "?";
    endcase
  endfunction

  // Print every event that did not finish
  function automatic void report_open();
    for (int i = 0; i < event_count; i++)
      if (e_state[i] == QUEUED || e_state[i] == LOADING || e_state[i] == LOADED || e_state[i] == OUTPUT)
        $display("  open event %s id 0x%06h link %0d: %s", e_name[i], e_id[i], e_link[i], state_name(e_state[i]));
  endfunction

  function automatic int beat_id(input logic [63:0] data);
    return int'({data[63:53], data[31:21]});
  endfunction

  // Track side
  function automatic void end_load(input int index);
    if (e_state[index] == LOADING) begin
      e_state[index] = LOADED;
      e_loaded[index] = e_last_beat[index];
    end
  endfunction

  function automatic int oldest_queued(input int link);
    for (int i = 0; i < event_count; i++)
      if (e_state[i] == QUEUED && e_link[i] == link)
        return i;
    return -1;
  endfunction

  function automatic void track_beat(input int link, input logic [65:0] beat);
    int index;
    accepted[link]++;
    if (beat[65]) begin
      index = oldest_queued(link);
      if (index < 0 || e_id[index] != beat_id(beat[63:0])) begin
        error($sformatf("link %0d took the first beat of event 0x%06h, which the testbench did not send next",
                        link, beat_id(beat[63:0])));
        return;
      end
    end

    // a beat taken after rst_n fell belongs to a discarded event
    if (in_reset) begin
      if (beat[65])
        e_state[index] = DISCARDED;
      return;
    end

    if (beat[65]) begin
      if (link_open[link] >= 0)
        end_load(link_open[link]);
      e_state[index] = LOADING;
      e_first[index] = cycle;
      e_last_beat[index] = cycle;
      link_open[link] = index;
      if (beat[64]) begin
        end_load(index);
        link_open[link] = -1;
      end
    end else if (link_open[link] >= 0) begin
      e_last_beat[link_open[link]] = cycle;
      if (beat[64]) begin
        end_load(link_open[link]);
        link_open[link] = -1;
      end
    end else begin
      framing_drops++;
    end
  endfunction

  // Core reset edges as seen at the port
  function automatic void enter_reset();
    in_reset = 1'b1;
    core_resets++;
    for (int i = 0; i < event_count; i++)
      if (e_state[i] == LOADING || e_state[i] == LOADED)
        e_state[i] = DISCARDED;
    if (packet_entry != -1)
      packet_cut = 1'b1;
    link_open[0] = -1;
    link_open[1] = -1;
    results_since_reset = 0;
    events_since_reset = 0;
    framing_drops = 0;
    over_events = 0;
    last_header_cycle = 0;
    last_end_cycle = 0;
  endfunction

  function automatic void leave_reset();
    in_reset = 1'b0;
    first_after_reset = 1'b1;
    reset_end_cycle = cycle;
    if (packet_entry != -1) begin
      if (packet_entry >= 0)
        e_state[packet_entry] = CUT;
      cut_packets++;
      $display("[%0d] scoreboard: result packet cut by the core reset after %0d beats", cycle, packet_beat);
      packet_entry = -1;
    end
    packet_cut = 1'b0;
  endfunction

  // Check header beat 1 against the formulas and the port timing.
  // The ports show only when an event's last track beat and its result header are taken. So the
  // total annealing count must fit between them, and with res_tready high the header must follow
  // within the total plus PORT_OVERHEAD cycles of the time the engine could start (the last track
  // beat, the previous header or the previous last beat, whichever is latest). At one vertex every
  // sweep repeats the last one, so the total must also equal the sweep count times the period
  // turnaround + fill + sweep - 1, give or take the start and the final update.
  function automatic void check_cycle_counts(input int index);
    logic [63:0] h0;
    logic [63:0] h1;
    longint      vertices;
    longint      sweeps;
    longint      sweep;
    longint      fill;
    longint      turnaround;
    longint      longest;
    longint      total;
    longint      lower;
    longint      upper;
    longint      period;
    longint      start;
    longint      latency;
    string       tag;

    h0 = e_hdr0[index];
    h1 = e_hdr1[index];
    vertices = longint'(h0[43:39]);
    sweeps = longint'(h0[49:44]);
    sweep = longint'(h1[11:0]);
    fill = longint'(h1[23:12]);
    turnaround = longint'(h1[29:24]);
    longest = longint'(h1[35:30]);
    total = longint'(h1[53:36]);
    tag = $sformatf("event 0x%06h", e_id[index]);

    if (h1[63:54] != 0)
      error($sformatf("%s: header beat 1 bits [63:54] not zero", tag));
    if (vertices < 1 || vertices > 16 || sweeps < 1 || sweeps > 32) begin
      error($sformatf("%s: vertex count %0d or sweep count %0d out of range", tag, vertices, sweeps));
      return;
    end

    // sweep length at the vertex count of the last sweep, which has no split
    if (sweep != SWEEP_PER_PROTOTYPE * vertices)
      error($sformatf("%s: sweep cycles %0d, expected %0d x %0d", tag, sweep, SWEEP_PER_PROTOTYPE, vertices));
    if (fill < vertices || fill > vertices + FILL_MARGIN)
      error($sformatf("%s: fill cycles %0d outside %0d to %0d", tag, fill, vertices, vertices + FILL_MARGIN));
    if (sweeps >= 2) begin
      if (turnaround < 1 || turnaround > TURNAROUND_LIMIT)
        error($sformatf("%s: turnaround %0d outside 1 to %0d", tag, turnaround, TURNAROUND_LIMIT));
      if (longest < turnaround || longest > TURNAROUND_LIMIT)
        error($sformatf("%s: longest turnaround %0d outside %0d to %0d", tag, longest, turnaround, TURNAROUND_LIMIT));
    end else if (turnaround != 0 || longest != 0) begin
      error($sformatf("%s: one sweep but turnaround %0d and longest %0d", tag, turnaround, longest));
    end

    // total against the least and the greatest sweep sequence that ends at this count
    lower = sweeps - 1;
    for (longint s = 0; s < sweeps; s++) begin
      longint k;
      longint halvings;
      halvings = sweeps - 1 - s;
      k = halvings >= 5 ? 1 : (vertices + (64'd1 << halvings) - 1) >> halvings;
      if (k < 1)
        k = 1;
      lower += SWEEP_PER_PROTOTYPE * k + k;
    end
    upper = sweeps * (SWEEP_PER_PROTOTYPE * vertices + longint'(TURNAROUND_LIMIT) + vertices + longint'(FILL_MARGIN)) + 64;
    if (total < lower || total > upper)
      error($sformatf("%s: total annealing cycles %0d outside %0d to %0d", tag, total, lower, upper));

    // at one prototype every sweep repeats the last one's period
    if (vertices == 1) begin
      period = turnaround + fill + sweep - 1;
      if (total < sweeps * period - turnaround || total > sweeps * period + longint'(TURNAROUND_LIMIT))
        error($sformatf("%s: total %0d does not match %0d sweeps of period %0d (turnaround %0d, fill %0d, sweep %0d)",
                        tag, total, sweeps, period, turnaround, fill, sweep));
    end

    // the header can't leave before the event was loaded and annealed
    if (e_loaded[index] != 0) begin
      latency = e_header[index] - e_loaded[index];
      if (latency <= total)
        error($sformatf("%s: header %0d cycles after the last track beat, but annealing took %0d", tag, latency, total));
      start = e_loaded[index];
      if (last_header_cycle > start)
        start = last_header_cycle;
      if (last_end_cycle > start)
        start = last_end_cycle;
      if (last_stall_cycle < start && start > reset_end_cycle && e_header[index] - start > total + longint'(PORT_OVERHEAD))
        error($sformatf("%s: header %0d cycles after the engine could start, annealing took %0d (allowance %0d)",
                        tag, e_header[index] - start, total, PORT_OVERHEAD));
    end
  endfunction

  // Result side
  function automatic bit beat_matches(input int offset, input int length, input int beat_index,
                                      input logic [65:0] beat);
    logic [65:0] expected;
    if (offset < 0 || beat_index >= length)
      return 1'b0;
    expected = store[offset + beat_index];
    if (beat_index == 0)
      return ((beat ^ expected) & HEADER_MASK) == 0;
    if (beat_index == 1)
      return beat[65:64] == expected[65:64];
    return beat == expected;
  endfunction

  function automatic int find_result_entry(input int id);
    for (int i = 0; i < event_count; i++)
      if (e_id[i] == id && (e_state[i] == LOADING || e_state[i] == LOADED))
        return i;
    return -1;
  endfunction

  function automatic void start_packet(input logic [65:0] beat);
    int index;
    int id;
    int tracks;
    int vertices;

    id = int'(beat[21:0]);
    packet_beat = 0;
    packet_checked = 1'b0;
    tracks = int'(beat[38:30]);
    vertices = int'(beat[43:39]);
    packet_length = 2 + vertices + (tracks + 11) / 12;

    // a header offered before the port closed for a core reset
    if (in_reset) begin
      packet_entry = -2;
      return;
    end

    index = find_result_entry(id);
    if (index < 0) begin
      error($sformatf("result for event 0x%06h, which is not loaded", id));
      packet_entry = -2;
      return;
    end
    for (int i = 0; i < index; i++)
      if (e_link[i] == e_link[index] && (e_state[i] == LOADING || e_state[i] == LOADED))
        error($sformatf("result for event 0x%06h came before that of event 0x%06h, loaded earlier on link %0d",
                        id, e_id[i], e_link[index]));

    packet_entry = index;
    packet_checked = 1'b1;
    e_state[index] = OUTPUT;
    e_header[index] = cycle;
    e_hdr0[index] = beat[63:0];

    if (int'(beat[29:22]) != (results_since_reset & 255))
      error($sformatf("event 0x%06h: event number %0d, expected %0d", id, beat[29:22], results_since_reset & 255));
    if (beat[52] != first_after_reset)
      error($sformatf("event 0x%06h: reset flag %0d, expected %0d", id, beat[52], first_after_reset));
    if (beat[63:54] != 0)
      error($sformatf("event 0x%06h: header beat 0 bits [63:54] not zero", id));
    first_after_reset = 1'b0;
    results_since_reset++;
  endfunction

  function automatic void result_beat(input logic [65:0] beat);
    string tag;
    if (packet_entry == -1) begin
      if (!beat[65]) begin
        error($sformatf("beat %h outside a packet, without res_tuser", beat));
        return;
      end
      start_packet(beat);
    end else if (beat[65]) begin
      error($sformatf("res_tuser on beat %0d of a packet", packet_beat));
    end

    if (packet_entry >= 0 && packet_checked) begin
      tag = $sformatf("event 0x%06h (%s) beat %0d", e_id[packet_entry], e_name[packet_entry], packet_beat);
      if (packet_beat == 0) begin
        packet_match[0] = beat_matches(e_off[packet_entry], e_len[packet_entry], 0, beat);
        packet_match[1] = beat_matches(e_alt_off[packet_entry], e_alt_len[packet_entry], 0, beat);
      end else begin
        packet_match[0] = packet_match[0] && beat_matches(e_off[packet_entry], e_len[packet_entry], packet_beat, beat);
        packet_match[1] = packet_match[1] && beat_matches(e_alt_off[packet_entry], e_alt_len[packet_entry], packet_beat, beat);
      end
      if (!packet_match[0] && !packet_match[1]) begin
        if (packet_beat < e_len[packet_entry])
          error($sformatf("%s: got %h, expected %h", tag, beat, store[e_off[packet_entry] + packet_beat]));
        else
          error($sformatf("%s: packet longer than the expected %0d beats", tag, e_len[packet_entry]));
        packet_checked = 1'b0;
      end
    end
    if (packet_entry >= 0 && packet_beat == 1) begin
      e_hdr1[packet_entry] = beat[63:0];
      if (!packet_cut && !in_reset)
        check_cycle_counts(packet_entry);
    end

    if (beat[64] && packet_entry != -1) begin
      if (packet_beat + 1 != packet_length)
        error($sformatf("res_tlast on beat %0d, header gives %0d beats", packet_beat, packet_length));
      if (packet_entry >= 0) begin
        e_state[packet_entry] = DONE;
        e_end[packet_entry] = cycle;
        if (!in_reset) begin
          events_since_reset++;
          if (e_hdr0[packet_entry][50])
            over_events++;
          last_header_cycle = e_header[packet_entry];
          last_end_cycle = cycle;
        end
        results_done++;
      end
      packet_entry = -1;
      packet_cut = 1'b0;
      return;
    end
    packet_beat++;
  endfunction

  // Sample the ports at the falling edge; the transfers take place at the next rising edge
  logic        take_trk0 = 1'b0;
  logic        take_trk1 = 1'b0;
  logic        take_res = 1'b0;
  logic [65:0] beat_trk0;
  logic [65:0] beat_trk1;
  logic [65:0] beat_res;

  always @(negedge clk) begin
    take_trk0 = trk0_tvalid === 1'b1 && trk0_tready === 1'b1;
    take_trk1 = trk1_tvalid === 1'b1 && trk1_tready === 1'b1;
    take_res = res_tvalid === 1'b1 && res_tready === 1'b1;
    beat_trk0 = {trk0_tuser, trk0_tlast, trk0_tdata};
    beat_trk1 = {trk1_tuser, trk1_tlast, trk1_tdata};
    beat_res = {res_tuser, res_tlast, res_tdata};
    if (res_tready !== 1'b1)
      last_stall_cycle = cycle + 1;

    // Judge the ports from the fourth edge of the power-up reset
    if (!power_up || core_low_edges >= 3) begin
      if ($isunknown({trk0_tready, trk1_tready}))
        error("trk0_tready or trk1_tready unknown");

      // ports closed from the fourth rising edge after rst_n falls to the fifth after it rises
      if ((core_low_edges >= 3 && rst_n !== 1'b1) || (core_seen_low && core_high_edges < 5 && rst_n === 1'b1))
        if (trk0_tready !== 1'b0 || trk1_tready !== 1'b0 || res_tvalid !== 1'b0)
          error($sformatf("port open %0s: trk0_tready %b trk1_tready %b res_tvalid %b",
                          rst_n === 1'b1 ? $sformatf("at edge %0d after rst_n rose", core_high_edges + 1)
                                         : $sformatf("at edge %0d after rst_n fell", core_low_edges + 1),
                          trk0_tready, trk1_tready, res_tvalid));
    end
  end

  // Process the transfers with the reset state of the edge that made them
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      core_seen_low = 1'b1;
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_low_edges = 0;
      core_high_edges++;
      power_up = 1'b0;
    end

    if (rst_n !== 1'b1 && !in_reset)
      enter_reset();
    else if (rst_n === 1'b1 && in_reset)
      leave_reset();

    // Judge every transfer but those of the power-up reset's first three edges, which come from the start state
    if (!power_up || core_low_edges > 3) begin
      if (take_trk0)
        track_beat(0, beat_trk0);
      if (take_trk1)
        track_beat(1, beat_trk1);
      if (take_res)
        result_beat(beat_res);
    end
    take_trk0 = 1'b0;
    take_trk1 = 1'b0;
    take_res = 1'b0;
  end

endmodule
