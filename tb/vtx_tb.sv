// Inverurie-VTX top-level testbench
module vtx_tb;

  localparam int MAX_LINES = 16384;
  localparam int MAX_RESULT_LINES = 4096;
  localparam int MAX_PACKETS = 1024;
  localparam int MAX_RESULTS = 256;

  // register offsets
  localparam logic [7:0] T_START = 8'h00;
  localparam logic [7:0] T_STOP = 8'h04;
  localparam logic [7:0] COOL = 8'h08;
  localparam logic [7:0] CUTOFF = 8'h0C;
  localparam logic [7:0] CAP = 8'h10;
  localparam logic [7:0] COMMIT = 8'h14;
  localparam logic [7:0] STATUS = 8'h18;
  localparam logic [7:0] EVENTS = 8'h1C;
  localparam logic [7:0] ID = 8'h20;
  localparam logic [31:0] RESET_VALUES[5] = '{32'h0100_0000, 32'h0000_0100, 32'h0000_C000, 32'h0000_4000, 32'h0000_0020};

  // minimum reset lengths from the interface specification
  localparam int CORE_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES = 8;
  localparam real PCLK_PERIOD_NS = 10.0;

  // run options
  real   period_ns = 0.709;
  int    seed = 1;
  string test = "workload";
  string case_root = "tests/cases";

  // ID of the release under test
  logic [31:0] id_value = 32'h5654_0206;

  int unsigned random_state = 32'h2545_F491;
  int          errors = 0;

  // clocks, resets and test inputs
  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [63:0] cycle = '0;
  logic        checks_on = 1'b0;
  int          reset_window_count = 0;
  logic        core_reset_window;

  // links
  logic [63:0] trk0_tdata;
  logic        trk0_tvalid;
  logic        trk0_tlast;
  logic        trk0_tuser;
  logic        trk0_tready;
  logic [63:0] trk1_tdata;
  logic        trk1_tvalid;
  logic        trk1_tlast;
  logic        trk1_tuser;
  logic        trk1_tready;
  logic [63:0] res_tdata;
  logic        res_tvalid;
  logic        res_tlast;
  logic        res_tuser;
  logic        res_tready;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [7:0]  apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  inverurie_vtx dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .trk0_tdata  (trk0_tdata),
    .trk0_tvalid (trk0_tvalid),
    .trk0_tlast  (trk0_tlast),
    .trk0_tuser  (trk0_tuser),
    .trk0_tready (trk0_tready),
    .trk1_tdata  (trk1_tdata),
    .trk1_tvalid (trk1_tvalid),
    .trk1_tlast  (trk1_tlast),
    .trk1_tuser  (trk1_tuser),
    .trk1_tready (trk1_tready),
    .res_tdata   (res_tdata),
    .res_tvalid  (res_tvalid),
    .res_tlast   (res_tlast),
    .res_tuser   (res_tuser),
    .res_tready  (res_tready),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  vtx_tb_track_link #(.LINK(0)) link0 (
    .clk    (clk),
    .tdata  (trk0_tdata),
    .tvalid (trk0_tvalid),
    .tlast  (trk0_tlast),
    .tuser  (trk0_tuser),
    .tready (trk0_tready)
  );

  vtx_tb_track_link #(.LINK(1)) link1 (
    .clk    (clk),
    .tdata  (trk1_tdata),
    .tvalid (trk1_tvalid),
    .tlast  (trk1_tlast),
    .tuser  (trk1_tuser),
    .tready (trk1_tready)
  );

  vtx_tb_result_link result_link (
    .clk               (clk),
    .cycle             (cycle),
    .checks_on         (checks_on),
    .core_reset_window (core_reset_window),
    .tdata             (res_tdata),
    .tvalid            (res_tvalid),
    .tlast             (res_tlast),
    .tuser             (res_tuser),
    .tready            (res_tready)
  );

  vtx_tb_apb apb (
    .pclk      (pclk),
    .presetn   (presetn),
    .psel      (apb_psel),
    .penable   (apb_penable),
    .pwrite    (apb_pwrite),
    .paddr     (apb_paddr),
    .pwdata    (apb_pwdata),
    .prdata    (apb_prdata),
    .pready    (apb_pready),
    .pslverr   (apb_pslverr)
  );

  vtx_tb_scoreboard scoreboard (
    .clk         (clk),
    .cycle       (cycle),
    .rst_n       (rst_n),
    .trk0_tdata  (trk0_tdata),
    .trk0_tvalid (trk0_tvalid),
    .trk0_tlast  (trk0_tlast),
    .trk0_tuser  (trk0_tuser),
    .trk0_tready (trk0_tready),
    .trk1_tdata  (trk1_tdata),
    .trk1_tvalid (trk1_tvalid),
    .trk1_tlast  (trk1_tlast),
    .trk1_tuser  (trk1_tuser),
    .trk1_tready (trk1_tready),
    .res_tdata   (res_tdata),
    .res_tvalid  (res_tvalid),
    .res_tlast   (res_tlast),
    .res_tuser   (res_tuser),
    .res_tready  (res_tready)
  );

  vtx_tb_watchdog watchdog (
    .clk   (clk),
    .cycle (cycle)
  );

  // Count core cycles and mark the cycles around a core reset
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n)
      reset_window_count <= 8;
    else if (reset_window_count != 0)
      reset_window_count <= reset_window_count - 1;
  end

  assign core_reset_window = !rst_n || reset_window_count != 0;

  // Reporting
  function automatic void progress(input string text);
    $display("[%0d] %s: %s", cycle, test, text);
  endfunction

  function automatic void error(input string text);
    errors++;
    if (errors <= 40)
      $display("ERROR [%0d] %s: %s", cycle, test, text);
  endfunction

  function automatic int unsigned draw();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int total_errors();
    return errors + scoreboard.errors + result_link.errors + apb.errors + (watchdog.expired ? 1 : 0);
  endfunction

  task automatic finish_run();
    int count;
    progress($sformatf("%0d results checked, %0d packets cut by reset, %0d core resets, %0d cycles",
                       scoreboard.results_done, scoreboard.cut_packets, scoreboard.core_resets, cycle));
    count = total_errors();
    if (count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d errors)", count);
      $fatal(1, "BENCH FAIL");
    end
    // hold the caller while the simulator ends
    forever
      @(posedge clk);
  endtask

  initial begin
    wait (watchdog.expired);
    scoreboard.report_open();
    finish_run();
  end

  // Case files: config.hex, tracks.hex, expected.hex, meta.hex
  logic [71:0] case_tracks [MAX_LINES];
  logic [71:0] case_results[MAX_RESULT_LINES];
  logic [31:0] case_config [5];
  logic [31:0] case_meta   [2];
  string       case_name;
  int          case_lines;
  int          case_result_lines;
  int          line_packet  [MAX_LINES];
  int          packet_count;
  int          packet_link  [MAX_PACKETS];
  int          packet_id    [MAX_PACKETS];
  int          result_count;
  int          result_id    [MAX_RESULTS];
  int          result_offset[MAX_RESULTS];
  int          result_length[MAX_RESULTS];

  task automatic require_file(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      error($sformatf("case file %s is missing", path));
      finish_run();
    end
    $fclose(descriptor);
  endtask

  task automatic load_case(input string name);
    string folder;
    int    open_packet[2];

    folder = {case_root, "/", name};
    require_file({folder, "/config.hex"});
    require_file({folder, "/tracks.hex"});
    require_file({folder, "/expected.hex"});
    require_file({folder, "/meta.hex"});
    case_name = name;

    for (int i = 0; i < 5; i++)
      case_config[i] = 'x;
    case_meta[0] = 'x;
    case_meta[1] = 'x;
    $readmemh({folder, "/config.hex"}, case_config);
    $readmemh({folder, "/meta.hex"}, case_meta);
    if ($isunknown({case_config[0], case_config[1], case_config[2], case_config[3], case_config[4]})
        || $isunknown({case_meta[0], case_meta[1]})) begin
      error($sformatf("case %s: config.hex or meta.hex unreadable", name));
      finish_run();
    end
    case_lines = int'(case_meta[0]);
    case_result_lines = int'(case_meta[1]);
    if (case_lines < 1 || case_lines > MAX_LINES || case_result_lines > MAX_RESULT_LINES) begin
      error($sformatf("case %s: %0d track lines and %0d result lines exceed the testbench's tables",
                      name, case_lines, case_result_lines));
      finish_run();
    end

    for (int i = 0; i < MAX_LINES; i++)
      case_tracks[i] = 'x;
    for (int i = 0; i < MAX_RESULT_LINES; i++)
      case_results[i] = 'x;
    $readmemh({folder, "/tracks.hex"}, case_tracks);
    if (case_result_lines > 0)
      $readmemh({folder, "/expected.hex"}, case_results);

    // split the beats of each link into packets
    open_packet[0] = -1;
    open_packet[1] = -1;
    packet_count = 0;
    for (int line = 0; line < case_lines; line++) begin
      logic [71:0] entry;
      int          link;
      entry = case_tracks[line];
      if ($isunknown(entry) || entry[71:68] > 1 || entry[67:66] != 0) begin
        error($sformatf("case %s: tracks.hex line %0d is malformed", name, line + 1));
        finish_run();
      end
      link = int'(entry[71:68]);
      if (entry[65] || open_packet[link] < 0) begin
        if (packet_count >= MAX_PACKETS) begin
          error($sformatf("case %s: too many packets", name));
          finish_run();
        end
        packet_link[packet_count] = link;
        packet_id[packet_count] = entry[65] ? int'({entry[63:53], entry[31:21]}) : -1;
        open_packet[link] = packet_count;
        packet_count++;
      end
      line_packet[line] = open_packet[link];
      if (entry[64])
        open_packet[link] = -1;
    end

    // copy the expected results into the scoreboard
    result_count = 0;
    for (int line = 0; line < case_result_lines; line++) begin
      logic [71:0] entry;
      int          offset;
      entry = case_results[line];
      if ($isunknown(entry) || entry[71:66] != 0 || (line == 0 && !entry[65])) begin
        error($sformatf("case %s: expected.hex line %0d is malformed", name, line + 1));
        finish_run();
      end
      offset = scoreboard.store_beat(entry[65:0]);
      if (entry[65]) begin
        if (result_count >= MAX_RESULTS) begin
          error($sformatf("case %s: too many results", name));
          finish_run();
        end
        result_id[result_count] = int'(entry[21:0]);
        result_offset[result_count] = offset;
        result_length[result_count] = 0;
        result_count++;
      end
      result_length[result_count - 1]++;
    end
    progress($sformatf("case %s: %0d beats in %0d packets, %0d results", name, case_lines, packet_count, result_count));
  endtask

  function automatic int find_result(input int id);
    for (int i = 0; i < result_count; i++)
      if (result_id[i] == id)
        return i;
    return -1;
  endfunction

  // Queue one packet on its link and tell the scoreboard its result
  function automatic int send_packet(input int packet, input int alt_offset = -1, input int alt_length = 0);
    int index;
    int result;
    index = -1;
    if (packet_id[packet] >= 0) begin
      result = find_result(packet_id[packet]);
      if (result < 0)
        error($sformatf("case %s: no expected result for event 0x%06h", case_name, packet_id[packet]));
      else
        index = scoreboard.expect_event(packet_link[packet], packet_id[packet], result_offset[result],
                                        result_length[result], alt_offset, alt_length, case_name);
    end
    for (int line = 0; line < case_lines; line++)
      if (line_packet[line] == packet) begin
        if (packet_link[packet] == 0)
          link0.push(case_tracks[line][65:0]);
        else
          link1.push(case_tracks[line][65:0]);
      end
    return index;
  endfunction

  function automatic void send_case();
    for (int packet = 0; packet < packet_count; packet++)
      void'(send_packet(packet));
  endfunction

  // A saved event for the checks between resets
  logic [65:0] saved_beats[$];
  int          saved_link;
  int          saved_id;
  int          saved_offset[2];
  int          saved_length[2];
  logic [31:0] saved_config[2][5];

  task automatic save_first_event(input int slot);
    int result;
    result = find_result(packet_id[0]);
    if (packet_id[0] < 0 || result < 0) begin
      error($sformatf("case %s: first packet has no result", case_name));
      finish_run();
    end
    saved_beats.delete();
    for (int line = 0; line < case_lines; line++)
      if (line_packet[line] == 0)
        saved_beats.push_back(case_tracks[line][65:0]);
    saved_link = packet_link[0];
    saved_id = packet_id[0];
    saved_offset[slot] = result_offset[result];
    saved_length[slot] = result_length[result];
    for (int i = 0; i < 5; i++)
      saved_config[slot][i] = case_config[i];
  endtask

  // slot 0 alone, or either slot when both is set
  function automatic int send_saved(input int slot, input bit both = 1'b0);
    int index;
    index = scoreboard.expect_event(saved_link, saved_id, saved_offset[slot], saved_length[slot],
                                    both ? saved_offset[1 - slot] : -1, both ? saved_length[1 - slot] : 0,
                                    both ? "tiny_a or tiny_b" : (slot == 0 ? "tiny_a" : "tiny_b"));
    foreach (saved_beats[i]) begin
      if (saved_link == 0)
        link0.push(saved_beats[i]);
      else
        link1.push(saved_beats[i]);
    end
    return index;
  endfunction

  // APB transfers
  task automatic apb_write(input logic [7:0] address, input logic [31:0] data, input bit expect_error = 1'b0);
    logic [31:0] rdata;
    logic        slverr;
    bit          done;
    apb.access(1'b1, address, data, rdata, slverr, done);
    if (!done)
      error($sformatf("write of 0x%08h to 0x%02h did not complete", data, address));
    else if (slverr !== expect_error)
      error($sformatf("write of 0x%08h to 0x%02h: apb_pslverr %b, expected %b", data, address, slverr, expect_error));
  endtask

  task automatic apb_read(input logic [7:0] address, output logic [31:0] data, input bit expect_error = 1'b0);
    logic slverr;
    bit   done;
    apb.access(1'b0, address, 32'h0, data, slverr, done);
    if (!done)
      error($sformatf("read of 0x%02h did not complete", address));
    else if (slverr !== expect_error)
      error($sformatf("read of 0x%02h: apb_pslverr %b, expected %b", address, slverr, expect_error));
  endtask

  task automatic apb_expect(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== value)
      error($sformatf("read of 0x%02h gave 0x%08h, expected 0x%08h", address, data, value));
  endtask

  task automatic write_config(input logic [31:0] values[5]);
    apb_write(T_START, values[0]);
    apb_write(T_STOP, values[1]);
    apb_write(COOL, values[2]);
    apb_write(CUTOFF, values[3]);
    apb_write(CAP, values[4]);
  endtask

  // Wait until the committed set has reached the core
  task automatic wait_commit();
    logic [31:0] status;
    for (int poll = 0; poll < 200; poll++) begin
      apb_read(STATUS, status);
      if (status[0] === 1'b0 && status[1] === 1'b1)
        return;
    end
    error($sformatf("commit still busy or core not configured after 200 reads (STATUS 0x%08h)", status));
    finish_run();
  endtask

  task automatic commit_config(input logic [31:0] values[5]);
    write_config(values);
    apb_write(COMMIT, 32'h1);
    wait_commit();
  endtask

  // Wait for every queued event to come back
  task automatic wait_quiet(input int limit = 100_000);
    for (int count = 0; count < limit; count++) begin
      @(posedge clk);
      if (link0.pending() == 0 && link1.pending() == 0 && scoreboard.outstanding() == 0
          && !scoreboard.packet_open() && res_tvalid !== 1'b1)
        return;
    end
    error($sformatf("traffic not finished after %0d cycles", limit));
    scoreboard.report_open();
    finish_run();
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // STATUS counts and EVENTS against the port-level count, after the crossing's lag
  task automatic check_status();
    logic [31:0] status;
    logic [31:0] events;
    int          framing;
    int          over;
    repeat (40) @(posedge pclk);
    apb_read(STATUS, status);
    apb_read(EVENTS, events);
    framing = scoreboard.framing_drops > 255 ? 255 : scoreboard.framing_drops;
    over = scoreboard.over_events > 255 ? 255 : scoreboard.over_events;
    if (status[15:8] !== framing[7:0])
      error($sformatf("STATUS framing count %0d, expected %0d", status[15:8], framing));
    if (status[23:16] !== over[7:0])
      error($sformatf("STATUS over-length count %0d, expected %0d", status[23:16], over));
    if (status[1:0] !== 2'b10)
      error($sformatf("STATUS busy/configured %b, expected 10", status[1:0]));
    if (status[31:24] !== 8'h0)
      error($sformatf("STATUS bits [31:24] 0x%02h not zero", status[31:24]));
    if (events !== scoreboard.events_since_reset)
      error($sformatf("EVENTS %0d, expected %0d", events, scoreboard.events_since_reset));
    progress($sformatf("STATUS 0x%08h, EVENTS %0d", status, events));
  endtask

  // Core values behind STATUS and EVENTS, each kept with the time at which it began
  localparam int COPY_LAG_PCLK = 10;
  localparam int CORE_CLEAR_EDGES = 6;
  localparam int CORE_GUARD_CYCLES = 101;

  typedef struct {
    realtime     at;
    logic [31:0] events;
    logic [7:0]  framing;
    logic [7:0]  over;
    int          configured;
  } core_view_t;

  // configured: 0 or 1, or 2 while the core may or may not hold its set
  core_view_t core_views[$];
  int         core_low_count = 0;
  int         core_high_count = 0;
  int         core_configured = 0;
  realtime    apb_out_of_reset_at = 0;
  bit         apb_was_in_reset = 1'b1;
  realtime    rst_n_moved_at = 0;
  logic       rst_n_previous = 1'b0;

  // Note the first pclk edge after each APB reset
  always @(posedge pclk) begin
    if (presetn && apb_was_in_reset)
      apb_out_of_reset_at = $realtime;
    apb_was_in_reset = !presetn;
  end

  // Follow the core: its logic clears within six edges of rst_n falling, and it takes no set for
  // 101 cycles after rst_n rises. The track links show ready only while it holds a set.
  always @(posedge clk) begin
    core_view_t view;
    if (rst_n != rst_n_previous)
      rst_n_moved_at = $realtime;
    rst_n_previous = rst_n;
    if (!rst_n) begin
      core_low_count++;
      core_high_count = 0;
    end else begin
      core_low_count = 0;
      core_high_count++;
    end
    if (!rst_n && core_low_count >= CORE_CLEAR_EDGES)
      core_configured = 0;
    else if (rst_n && core_configured == 0 && core_high_count > CORE_GUARD_CYCLES)
      core_configured = 2;
    if (rst_n && core_configured == 2 && (trk0_tready === 1'b1 || trk1_tready === 1'b1))
      core_configured = 1;

    // keep the values from before rst_n until the core logic has cleared them
    if (core_views.size() == 0) begin
      view = '{at: $realtime, events: 0, framing: 0, over: 0, configured: core_configured};
    end else begin
      view = core_views[core_views.size() - 1];
      view.configured = core_configured;
      if (rst_n || core_low_count >= CORE_CLEAR_EDGES) begin
        view.events = scoreboard.events_since_reset;
        view.framing = scoreboard.framing_drops > 255 ? 8'd255 : 8'(scoreboard.framing_drops);
        view.over = scoreboard.over_events > 255 ? 8'd255 : 8'(scoreboard.over_events);
      end
    end
    if (core_views.size() == 0 || view.events != core_views[core_views.size() - 1].events
        || view.framing != core_views[core_views.size() - 1].framing || view.over != core_views[core_views.size() - 1].over
        || view.configured != core_views[core_views.size() - 1].configured) begin
      view.at = $realtime;
      core_views.push_back(view);
    end
  end

  // Whether the core held a field's value within ten pclk cycles before the edge that completed a read
  function automatic bit core_held(input realtime done_at, input int field, input logic [31:0] value);
    realtime from;
    from = done_at - COPY_LAG_PCLK * PCLK_PERIOD_NS;
    foreach (core_views[i]) begin
      realtime ended;
      ended = i + 1 < core_views.size() ? core_views[i + 1].at : done_at;
      if (core_views[i].at <= done_at && ended > from)
        case (field)
          0: if (core_views[i].events == value) return 1'b1;
          1: if (core_views[i].framing == value[7:0]) return 1'b1;
          2: if (core_views[i].over == value[7:0]) return 1'b1;
          default: if (core_views[i].configured == 2 || core_views[i].configured == int'(value[0])) return 1'b1;
        endcase
    end
    return 1'b0;
  endfunction

  // A copy may also read 0 for ten pclk cycles from the first edge after an APB reset
  function automatic bit copy_allowed(input realtime done_at, input int field, input logic [31:0] value);
    if (value == 0 && done_at <= apb_out_of_reset_at + COPY_LAG_PCLK * PCLK_PERIOD_NS + 0.001)
      return 1'b1;
    return core_held(done_at, field, value);
  endfunction

  // Check the copies of one STATUS or EVENTS read against the core
  function automatic void check_copies(input logic [7:0] address, input logic [31:0] data, input realtime done_at);
    string fields;
    fields = "";
    if (address == EVENTS) begin
      if (!copy_allowed(done_at, 0, data))
        fields = $sformatf(" EVENTS %0d", data);
    end else begin
      if (data[31:24] !== 8'h0 || data[7:2] !== 6'h0)
        error($sformatf("STATUS 0x%08h: reserved bits not zero", data));
      if (!copy_allowed(done_at, 1, 32'(data[15:8])))
        fields = $sformatf(" framing count %0d", data[15:8]);
      if (!copy_allowed(done_at, 2, 32'(data[23:16])))
        fields = {fields, $sformatf(" over-length count %0d", data[23:16])};
      if (!copy_allowed(done_at, 3, 32'(data[1])))
        fields = {fields, $sformatf(" configured %0d", data[1])};
    end
    if (fields != "")
      error($sformatf("read of 0x%02h gave%s, not held by the core in the %0d pclk cycles before the read ended (rst_n moved %0.1f ns and the APB reset ended %0.1f ns before, to the clock edge)",
                      address, fields, COPY_LAG_PCLK, done_at - rst_n_moved_at, done_at - apb_out_of_reset_at));
  endfunction

  task automatic read_copies(input logic [7:0] address, output logic [31:0] data, output realtime done_at);
    apb_read(address, data);
    done_at = apb.done_at;
    check_copies(address, data, done_at);
  endtask

  // Resets, timed a set amount before a clock edge
  real reset_lead_ns = 0.1;

  task automatic core_reset(input int cycles = CORE_RESET_CYCLES);
    @(posedge clk);
    #(period_ns - reset_lead_ns);
    rst_n = 1'b0;
    #(cycles * period_ns);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(input int cycles = APB_RESET_CYCLES, input bit access_after = 1'b1);
    @(posedge pclk);
    #(PCLK_PERIOD_NS - 1.0);
    presetn = 1'b0;
    #(cycles * PCLK_PERIOD_NS);
    presetn = 1'b1;
    if (access_after)
      apb_first_access();
  endtask

  // An access whose setup phase is the first pclk cycle after presetn rises
  task automatic apb_first_access();
    logic [31:0] data;
    logic        slverr;
    bit          done;
    apb.access_now(1'b0, T_START, 32'h0, data, slverr, done);
    if (!done || slverr !== 1'b0 || data !== RESET_VALUES[0])
      error($sformatf("first read after presetn: done %0d, apb_pslverr %b, T_START 0x%08h", done, slverr, data));
    apb_expect(ID, id_value);
  endtask

  task automatic pick_reset_lead();
    if (seed == 1)
      reset_lead_ns = 0.1;
    else
      reset_lead_ns = 0.02 + (draw() % 1000) * (period_ns - 0.04) / 1000.0;
  endtask

  task automatic boot();
    rst_n = 1'b0;
    presetn = 1'b0;

    // judge the result link from the fourth clk edge of the power-up reset
    fork
      begin
        repeat (3) @(posedge clk);
        checks_on = 1'b1;
      end
    join_none
    repeat (12) @(posedge pclk);
    #1.3;
    presetn = 1'b1;
    #2.1;
    rst_n = 1'b1;
    repeat (3) @(posedge pclk);
    progress("out of reset");
  endtask

  // Runs
  task automatic run_workload();
    int          sweep_one;
    int          sweep_sixteen;
    int          turnaround;
    longint      previous_header;
    load_case("workload");
    commit_config(case_config);
    send_case();
    progress("three events sent back to back");
    wait_quiet(200_000);

    sweep_one = -1;
    sweep_sixteen = -1;
    turnaround = 0;
    previous_header = 0;
    for (int i = 0; i < scoreboard.event_count; i++) begin
      logic [63:0] h0;
      logic [63:0] h1;
      h0 = scoreboard.e_hdr0[i];
      h1 = scoreboard.e_hdr1[i];
      progress($sformatf("event 0x%06h: %0d vertices, %0d sweeps, sweep %0d, fill %0d, turnaround %0d, longest %0d, total %0d, header period %0d",
                         scoreboard.e_id[i], h0[43:39], h0[49:44], h1[11:0], h1[23:12], h1[29:24], h1[35:30], h1[53:36],
                         previous_header == 0 ? 0 : scoreboard.e_header[i] - previous_header));
      previous_header = scoreboard.e_header[i];
      if (h0[49:44] > 12)
        error($sformatf("event 0x%06h ran %0d sweeps with the cap at 12", scoreboard.e_id[i], h0[49:44]));
      if (h0[43:39] == 1 && sweep_one < 0)
        sweep_one = int'(h1[11:0]);
      if (h0[43:39] == 16 && sweep_sixteen < 0)
        sweep_sixteen = int'(h1[11:0]);
      if (int'(h1[35:30]) > turnaround)
        turnaround = int'(h1[35:30]);
    end
    if (scoreboard.event_count != 3)
      error($sformatf("workload case has %0d events, three expected", scoreboard.event_count));
    if (sweep_one < 0)
      error("no workload event stayed at one prototype");
    else
      $display("FIGURE sweep_cycles_1 %0d", sweep_one);
    if (sweep_sixteen < 0)
      error("no workload event reached 16 prototypes");
    else
      $display("FIGURE sweep_cycles_16 %0d", sweep_sixteen);
    $display("FIGURE turnaround_cycles %0d", turnaround);
    if (sweep_one >= 0 && sweep_one != 64)
      error($sformatf("sweep at one prototype took %0d cycles, (384 / 6) x 1 = 64", sweep_one));
    if (sweep_sixteen >= 0 && sweep_sixteen != 1024)
      error($sformatf("sweep at 16 prototypes took %0d cycles, (384 / 6) x 16 = 1,024", sweep_sixteen));
    if (turnaround > 32)
      error($sformatf("longest turnaround %0d cycles, limit 32", turnaround));
    check_status();
  endtask

  task automatic run_sweeps32();
    bit found;
    load_case("sweeps32");
    commit_config(case_config);
    send_case();
    wait_quiet(200_000);
    found = 1'b0;
    for (int i = 0; i < scoreboard.event_count; i++) begin
      logic [63:0] h0;
      logic [63:0] h1;
      h0 = scoreboard.e_hdr0[i];
      h1 = scoreboard.e_hdr1[i];
      if (h0[49:44] == 32 && !found) begin
        found = 1'b1;
        progress($sformatf("event 0x%06h: 32 sweeps, %0d vertices, %0d annealing cycles", scoreboard.e_id[i], h0[43:39], h1[53:36]));
        $display("FIGURE event_cycles_32 %0d", h1[53:36]);
        if (h1[53:36] > 33_800)
          error($sformatf("32-sweep event took %0d cycles, limit 33,800", h1[53:36]));
        if (h0[43:39] != 16)
          error($sformatf("32-sweep event ended with %0d vertices, not 16", h0[43:39]));
      end
    end
    if (!found)
      error("no event ran 32 sweeps");
    check_status();
  endtask

  bit stalls_running = 1'b0;

  task automatic run_backpressure();
    link0.seed(seed);
    link1.seed(seed + 7);
    result_link.seed(seed + 13);
    link0.gap_percent = 20 + int'(draw() % 50);
    link1.gap_percent = 20 + int'(draw() % 50);
    progress($sformatf("seed %0d: link gaps %0d%% and %0d%%", seed, link0.gap_percent, link1.gap_percent));
    load_case("backpressure");
    commit_config(case_config);
    send_case();

    // change the result link's stall rate every few hundred cycles
    stalls_running = 1'b1;
    fork
      while (stalls_running) begin
        result_link.stall_percent = int'(draw() % 4) == 0 ? 95 : int'(draw() % 80);
        wait_cycles(100 + int'(draw() % 400));
      end
    join_none
    wait_quiet(200_000);
    stalls_running = 1'b0;
    result_link.stall_percent = 0;
    progress($sformatf("result link stalled in %0d cycles", result_link.stall_cycles));
    check_status();
  endtask

  task automatic run_sizes();
    bit seen[5];
    bit seen_framing;
    load_case("sizes");
    commit_config(case_config);
    send_case();
    wait_quiet(200_000);

    // the case must hold the shapes asked for
    seen_framing = 1'b0;
    foreach (seen[i])
      seen[i] = 1'b0;
    for (int i = 0; i < scoreboard.event_count; i++) begin
      logic [63:0] h0;
      h0 = scoreboard.e_hdr0[i];
      case (int'(h0[38:30]))
        0: seen[0] = 1'b1;
        1: seen[1] = 1'b1;
        383: seen[2] = 1'b1;
        384: if (h0[50]) seen[4] = 1'b1; else seen[3] = 1'b1;
        default: ;
      endcase
      if (h0[51])
        seen_framing = 1'b1;
    end
    if (!(seen[0] && seen[1] && seen[2] && seen[3] && seen[4]))
      error($sformatf("results lack an event of 0, 1, 383, 384 or 385 tracks (%b)", {seen[4], seen[3], seen[2], seen[1], seen[0]}));
    if (!seen_framing)
      error("no result carries the framing flag");
    if (scoreboard.framing_drops == 0)
      error("no beat without tuser was dropped at a packet start");
    check_status();
  endtask

  // STATUS and EVENTS read back to back across a core reset alone. A read counts when the
  // value from before the reset no longer stands within its lag, so the run proves something.
  task automatic status_across_core_reset(input int cycles);
    logic [31:0] before_status;
    logic [31:0] before_events;
    int          counted_events;
    int          counted_configured;
    int          reads;
    bit          reading;
    realtime     done_at;

    repeat (2 * COPY_LAG_PCLK) @(posedge pclk);
    read_copies(STATUS, before_status, done_at);
    read_copies(EVENTS, before_events, done_at);
    if (before_events == 0 || before_status[15:8] == 0 || before_status[23:16] == 0 || before_status[1] !== 1'b1)
      error($sformatf("STATUS 0x%08h and EVENTS %0d before the core reset: a count or the configured bit is 0, so the run proves nothing",
                      before_status, before_events));
    progress($sformatf("core reset of %0d cycles, STATUS 0x%08h and EVENTS %0d before", cycles, before_status, before_events));

    counted_events = 0;
    counted_configured = 0;
    reads = 0;
    reading = 1'b1;
    fork
      begin
        core_reset(cycles);
        for (int count = 0; count < 2000 && trk0_tready !== 1'b1; count++)
          @(posedge clk);
        repeat (2 * COPY_LAG_PCLK) @(posedge pclk);
        reading = 1'b0;
      end
      while (reading) begin
        logic [31:0] status;
        logic [31:0] events;
        read_copies(STATUS, status, done_at);
        if (!core_held(done_at, 3, 32'h1))
          counted_configured++;
        read_copies(EVENTS, events, done_at);
        if (!core_held(done_at, 0, before_events))
          counted_events++;
        reads++;
      end
    join
    progress($sformatf("%0d reads of STATUS and EVENTS, %0d after the old count expired, %0d while the core held no set",
                       reads, counted_events, counted_configured));
    if (trk0_tready !== 1'b1)
      error("track links not ready after the core reset, so the core never took its set again");
    if (counted_events == 0)
      error("no read of EVENTS fell where the old count had expired, so the run proves nothing");
    if (cycles >= 200 && counted_configured == 0)
      error("no read of STATUS fell where the core held no set, so the run proves nothing");
  endtask

  // EVENTS read while the APB port is held by presetn, then STATUS and EVENTS, while six more
  // results complete during the APB reset
  task automatic status_across_apb_reset();
    logic [31:0] data;
    logic        slverr;
    bit          done;
    int          base;
    int          low_cycles;
    realtime     done_at;

    load_case("tiny_a");
    save_first_event(0);
    commit_config(saved_config[0]);
    repeat (6)
      void'(send_saved(0));
    wait_quiet();
    base = scoreboard.events_since_reset;
    progress($sformatf("APB reset while six results complete, EVENTS %0d before", base));

    @(posedge pclk);
    #(PCLK_PERIOD_NS - 1.0);
    presetn = 1'b0;
    repeat (6)
      void'(send_saved(0));
    low_cycles = 0;
    while (low_cycles < 60 || (low_cycles < 130 && scoreboard.events_since_reset < base + 6)) begin
      @(posedge pclk);
      low_cycles++;
    end
    repeat (2 * COPY_LAG_PCLK) @(posedge pclk);
    if (scoreboard.events_since_reset == base)
      error("no result completed during the APB reset, so the run proves nothing");

    // the read meets presetn and is carried out when the port opens
    fork
      begin
        repeat (3) @(posedge pclk);
        #(PCLK_PERIOD_NS - 1.0);
        presetn = 1'b1;
      end
      begin
        apb.access_held(1'b0, EVENTS, 32'h0, data, slverr, done);
      end
    join
    if (!done || slverr !== 1'b0)
      error($sformatf("EVENTS read held by presetn: done %0d, apb_pslverr %b", done, slverr));
    else
      check_copies(EVENTS, data, apb.done_at);
    progress($sformatf("EVENTS read held by presetn %0d, %0d results since the last core reset", data,
                       scoreboard.events_since_reset));
    read_copies(STATUS, data, done_at);
    read_copies(EVENTS, data, done_at);
    progress($sformatf("then EVENTS %0d", data));
    wait_quiet();
    check_status();
  endtask

  // The sizes case leaves both error counts above 0 for the reads across resets
  task automatic run_status_resets();
    status_across_core_reset(400);
    send_case();
    wait_quiet();
    status_across_core_reset(CORE_RESET_CYCLES);
    status_across_apb_reset();
  endtask

  task automatic run_dr4();
    load_case("dr4");
    commit_config(case_config);
    send_case();
    wait_quiet(200_000);
    if (scoreboard.event_count != 2) begin
      error($sformatf("dr4 case has %0d events, two expected", scoreboard.event_count));
    end else begin
      if (scoreboard.e_hdr0[0][43:39] != 16 || scoreboard.e_hdr0[1][43:39] != 1)
        error($sformatf("dr4 events ended with %0d and %0d vertices, 16 and 1 expected",
                        scoreboard.e_hdr0[0][43:39], scoreboard.e_hdr0[1][43:39]));
      progress($sformatf("second event loaded at %0d, first result sent %0d to %0d, second header at %0d",
                         scoreboard.e_loaded[1], scoreboard.e_header[0], scoreboard.e_end[0], scoreboard.e_header[1]));

      // the second event must have finished annealing while the first result was still being sent
      if (longint'(scoreboard.e_header[0]) + longint'(scoreboard.e_hdr1[1][53:36]) + 128 >= scoreboard.e_end[0])
        error("the one-prototype event could not finish before the first result ended, so the run proves nothing");
    end
    check_status();
  endtask

  task automatic run_review();
    string names[5] = '{"close_vertices", "one_vertex", "two_vertex", "weight1_15", "cool098"};
    int    vertices[5] = '{2, 1, 2, 2, 2};
    for (int c = 0; c < 5; c++) begin
      int first;
      first = scoreboard.event_count;
      load_case(names[c]);
      commit_config(case_config);
      send_case();
      wait_quiet(200_000);
      for (int i = first; i < scoreboard.event_count; i++) begin
        int count;
        count = int'(scoreboard.e_hdr0[i][43:39]);
        progress($sformatf("%s: event 0x%06h ended with %0d vertices after %0d sweeps", names[c], scoreboard.e_id[i],
                           count, scoreboard.e_hdr0[i][49:44]));
        if (count != vertices[c])
          error($sformatf("%s: %0d vertices, the design review requires %0d", names[c], count, vertices[c]));
      end
    end
    check_status();
  endtask

  // Read EVENTS back to back while results leave. A result sent in full ten
  // pclk cycles or more before the access phase of a read must show in it,
  // and none that is sent after the read ends.
  localparam int STATUS_LAG_PCLK = 10;

  bit  lag_running = 1'b0;
  bit  lag_idle = 1'b1;
  real lag_worst_ns = 0.0;
  int  lag_reads = 0;

  task automatic watch_event_lag();
    realtime done_at[$];
    int      base;
    base = scoreboard.events_since_reset;
    lag_idle = 1'b0;
    fork
      while (lag_running) begin
        @(posedge clk);
        while (base + done_at.size() < scoreboard.events_since_reset)
          done_at.push_back($realtime);
      end
      while (lag_running) begin
        logic [31:0] events;
        realtime     access_at;
        int          shown;
        int          due;
        int          sent;
        fork
          begin
            @(posedge pclk iff (apb_psel === 1'b1 && apb_penable === 1'b1));
            access_at = $realtime;
          end
        join_none
        apb_read(EVENTS, events);
        lag_reads++;
        shown = int'(events) - base;
        due = 0;
        sent = 0;
        foreach (done_at[i]) begin
          if (done_at[i] <= access_at - STATUS_LAG_PCLK * PCLK_PERIOD_NS)
            due++;
          if (done_at[i] <= $realtime)
            sent++;
        end
        if (shown < due || shown > sent)
          error($sformatf("EVENTS %0d, but %0d results were sent %0d pclk cycles before the read's access phase and %0d by its end",
                          events, base + due, STATUS_LAG_PCLK, base + sent));
        foreach (done_at[i])
          if (i >= shown && access_at - done_at[i] > lag_worst_ns)
            lag_worst_ns = access_at - done_at[i];
      end
    join
    lag_idle = 1'b1;
  endtask

  // Stress cases: many short events, each case under its own configuration
  task automatic run_stress();
    string names[5] = '{"stress_far", "stress_round", "stress_lanes", "stress_cold", "stress_split"};
    int    total;
    total = 0;
    foreach (names[c]) begin
      int first;
      first = scoreboard.results_done;
      load_case(names[c]);
      if (result_count == 0)
        error($sformatf("%s: case holds no result to check", names[c]));
      commit_config(case_config);
      lag_running = 1'b1;
      fork
        watch_event_lag();
      join_none
      send_case();
      wait_quiet(300_000);
      lag_running = 1'b0;
      wait (lag_idle);
      if (scoreboard.results_done - first != result_count)
        error($sformatf("%s: %0d results checked, the case holds %0d", names[c], scoreboard.results_done - first,
                        result_count));
      progress($sformatf("%s: %0d results checked", names[c], scoreboard.results_done - first));
      total += scoreboard.results_done - first;
    end
    progress($sformatf("%0d stress results checked", total));
    progress($sformatf("%0d reads of EVENTS, longest lag of a count %0.1f pclk cycles", lag_reads,
                       lag_worst_ns / PCLK_PERIOD_NS));
    if (lag_reads < 100)
      error($sformatf("only %0d reads of EVENTS during the stress cases", lag_reads));
    check_status();
  endtask

  task automatic run_waiting();
    load_case("waiting");
    commit_config(case_config);
    result_link.stall = 1'b1;
    send_case();
    progress("result link stalled, events offered on both links");
    for (int count = 0; count < 20_000; count++) begin
      @(posedge clk);
      if (scoreboard.state_of(0) >= 2 && scoreboard.state_of(1) >= 2)
        break;
    end
    wait_cycles(4000);
    if (scoreboard.results_done != 0)
      error("a result was taken while the result link was stalled");
    progress($sformatf("states with the result link stalled: %s %s %s", scoreboard.state_name(scoreboard.state_of(0)),
                       scoreboard.state_name(scoreboard.state_of(1)), scoreboard.state_name(scoreboard.state_of(2))));
    result_link.stall = 1'b0;
    wait_quiet(200_000);
    for (int i = 0; i < scoreboard.event_count; i++)
      progress($sformatf("event 0x%06h from link %0d: header at %0d", scoreboard.e_id[i], scoreboard.e_link[i],
                         scoreboard.e_header[i]));
    check_status();
  endtask

  task automatic run_apb();
    logic [31:0] data;
    logic [31:0] pending[5];
    logic [31:0] config_x[5];
    logic [31:0] config_y[5];
    int          event_x;
    int          y_first;

    // identifier, reset values and counts
    apb_expect(ID, id_value);
    apb_expect(EVENTS, 32'h0);
    apb_read(STATUS, data);
    progress($sformatf("STATUS after reset 0x%08h", data));
    if (data[0] !== 1'b0)
      error("commit busy after reset without a commit");
    for (int i = 0; i < 5; i++) begin
      pending[i] = RESET_VALUES[i];
      apb_expect(8'(4 * i), pending[i]);
    end

    // writes outside each range
    progress("illegal writes");
    apb_write(T_START, 32'h0, 1'b1);
    apb_write(T_STOP, 32'h0, 1'b1);
    apb_write(COOL, 32'h0, 1'b1);
    apb_write(COOL, 32'h0001_0000, 1'b1);
    apb_write(COOL, 32'hFFFF_FFFF, 1'b1);
    apb_write(CAP, 32'h0, 1'b1);
    apb_write(CAP, 32'd33, 1'b1);
    apb_write(CAP, 32'hFFFF_FFFF, 1'b1);
    apb_write(STATUS, 32'h0000_0003, 1'b1);
    apb_write(EVENTS, 32'h0000_0005, 1'b1);
    apb_write(ID, 32'h0, 1'b1);
    apb_write(8'h24, 32'h1, 1'b1);
    apb_write(8'h80, 32'h1, 1'b1);
    apb_write(8'hFC, 32'h1, 1'b1);
    apb_read(8'h24, data, 1'b1);
    apb_read(8'hFC, data, 1'b1);
    for (int i = 0; i < 5; i++)
      apb_expect(8'(4 * i), pending[i]);
    apb_expect(ID, id_value);
    apb_expect(EVENTS, 32'h0);

    // writes at the ends of each range
    progress("legal writes at the range limits");
    apb_write(T_START, 32'hFFFF_FFFF);
    apb_write(T_STOP, 32'h1);
    apb_write(COOL, 32'h1);
    apb_write(CAP, 32'h1);
    apb_write(CUTOFF, 32'h0);
    apb_expect(T_START, 32'hFFFF_FFFF);
    apb_expect(T_STOP, 32'h1);
    apb_expect(COOL, 32'h1);
    apb_expect(CAP, 32'h1);
    apb_expect(CUTOFF, 32'h0);
    apb_write(T_START, 32'h1);
    apb_write(T_STOP, 32'hFFFF_FFFF);
    apb_write(COOL, 32'hFFFF);
    apb_write(CAP, 32'd32);
    apb_write(CUTOFF, 32'hFFFF_FFFF);
    apb_expect(T_START, 32'h1);
    apb_expect(T_STOP, 32'hFFFF_FFFF);
    apb_expect(COOL, 32'hFFFF);
    apb_expect(CAP, 32'd32);
    apb_expect(CUTOFF, 32'hFFFF_FFFF);

    // the pending set now has T_STOP above T_START
    progress("commit with T_STOP above T_START");
    apb_write(COMMIT, 32'h1, 1'b1);
    apb_read(STATUS, data);
    if (data[0] !== 1'b0)
      error("refused commit left STATUS busy");

    // configuration committed while an event anneals
    load_case("apb_y");
    for (int i = 0; i < 5; i++)
      config_y[i] = case_config[i];
    y_first = 0;
    load_case("apb_x");
    for (int i = 0; i < 5; i++)
      config_x[i] = case_config[i];
    commit_config(config_x);
    apb_write(T_START, 32'd5);
    apb_write(T_STOP, 32'd10);
    apb_write(COMMIT, 32'h1, 1'b1);
    apb_expect(T_START, 32'd5);
    apb_expect(T_STOP, 32'd10);
    event_x = send_packet(0);
    for (int count = 0; count < 20_000 && scoreboard.state_of(event_x) == 0; count++)
      @(posedge clk);
    progress("event of set X loading, committing set Y");
    commit_config(config_y);
    if (scoreboard.state_of(event_x) >= 4)
      error("set Y reached the core only after the event of set X ended, so the test proves nothing");
    wait_quiet(200_000);

    // event after the commit takes set Y
    load_case("apb_y");
    void'(send_packet(0));
    wait_quiet(200_000);

    // a newer commit while an earlier one crosses
    progress("commit X then commit Y at once");
    write_config(config_x);
    apb_write(COMMIT, 32'h1);
    apb_read(STATUS, data);
    progress($sformatf("STATUS right after commit 0x%08h", data));
    write_config(config_y);
    apb_write(COMMIT, 32'h1);
    wait_commit();
    void'(send_packet(0));
    wait_quiet(200_000);

    // commits held busy by a core reset, the newest set wins
    progress("commits during a core reset");
    fork
      begin
        #(period_ns / 3);
        rst_n = 1'b0;
        #(70 * PCLK_PERIOD_NS);
        rst_n = 1'b1;
      end
      begin
        repeat (2) @(posedge pclk);
        write_config(config_x);
        apb_write(COMMIT, 32'h1);
        apb_read(STATUS, data);
        if (data[0] !== 1'b1)
          error($sformatf("STATUS 0x%08h: commit not busy while the core is in reset", data));
        write_config(config_y);
        apb_write(COMMIT, 32'h1);
        apb_write(COMMIT, 32'h1);
      end
    join
    wait_commit();
    void'(send_packet(0));
    wait_quiet(200_000);

    apb_expect(ID, id_value);
    check_status();
  endtask

  // Core reset after a count of beats, a time after loading, or inside a result
  task automatic reset_mid_packet(input int beats);
    longint start;
    start = scoreboard.accepted[0];
    for (int count = 0; count < 50_000 && scoreboard.accepted[0] < start + longint'(beats); count++)
      @(posedge clk);
    progress($sformatf("core reset after %0d beats of the packet", scoreboard.accepted[0] - start));
    core_reset();
  endtask

  task automatic run_resets();
    int index;
    int resets_before;
    int cuts_before;
    int core_offsets[10] = '{0, 1, 2, 3, 5, 8, 12, 18, 27, 40};
    int apb_offsets[8] = '{0, 7, 14, 21, 28, 42, 56, 84};
    int port_offsets[9] = '{-6, -1, 0, 1, 2, 3, 4, 6, 9};

    // draw other offsets for any seed but the first
    if (seed != 1) begin
      foreach (core_offsets[i])
        core_offsets[i] = int'(draw() % 90);
      foreach (apb_offsets[i])
        apb_offsets[i] = int'(draw() % 120);
      foreach (port_offsets[i])
        port_offsets[i] = int'(draw() % 20) - 6;
    end

    load_case("tiny_b");
    save_first_event(1);
    load_case("tiny_a");
    save_first_event(0);

    // first result after power-on
    commit_config(saved_config[0]);
    void'(send_saved(0));
    wait_quiet();

    // core reset inside a track packet, inside annealing and inside a result
    load_case("dr4");
    commit_config(case_config);
    pick_reset_lead();
    index = send_packet(0);
    reset_mid_packet(60);
    wait_quiet();
    if (scoreboard.state_of(index) != 5)
      error("event cut inside its packet was not discarded");
    void'(send_packet(1));
    wait_quiet();
    check_status();

    pick_reset_lead();
    index = send_packet(0);
    for (int count = 0; count < 50_000 && scoreboard.state_of(index) < 2; count++)
      @(posedge clk);
    wait_cycles(1500);
    if (scoreboard.state_of(index) != 2)
      error($sformatf("event is %s, not annealing, when the core reset comes", scoreboard.state_name(scoreboard.state_of(index))));
    progress("core reset while annealing");
    core_reset();
    wait_quiet();
    void'(send_packet(1));
    wait_quiet();

    for (int pass = 0; pass < 2; pass++) begin
      int cuts;
      bit stalled;
      stalled = pass == 0;
      cuts = scoreboard.cut_packets;
      pick_reset_lead();
      index = send_packet(0);
      for (int count = 0; count < 50_000 && scoreboard.packet_beats() < 20 + 3 * pass; count++)
        @(posedge clk);
      if (stalled) begin
        result_link.stall = 1'b1;
        wait_cycles(6);
      end
      progress($sformatf("core reset inside a result packet, link %s", stalled ? "stalled" : "flowing"));
      core_reset();
      result_link.stall = 1'b0;
      wait_quiet();
      if (scoreboard.cut_packets != cuts + 1)
        error("the result packet was not cut by the core reset");
      void'(send_packet(1));
      wait_quiet();
    end
    check_status();

    // APB reset alone during traffic: the core goes on with its set
    progress("APB resets inside a packet, annealing and a result");
    resets_before = scoreboard.core_resets;
    cuts_before = scoreboard.cut_packets;
    index = send_packet(0);
    void'(send_packet(1));
    for (int count = 0; count < 50_000 && scoreboard.state_of(index) == 0; count++)
      @(posedge clk);
    wait_cycles(60);
    apb_reset();
    for (int count = 0; count < 50_000 && scoreboard.state_of(index) < 2; count++)
      @(posedge clk);
    wait_cycles(600);
    apb_reset();
    for (int count = 0; count < 50_000 && scoreboard.packet_beats() < 10; count++)
      @(posedge clk);
    apb_reset();
    for (int i = 0; i < 5; i++)
      apb_expect(8'(4 * i), RESET_VALUES[i]);
    wait_quiet();
    if (scoreboard.core_resets != resets_before || scoreboard.cut_packets != cuts_before)
      error("an APB reset disturbed the core's traffic");

    // both resets together at their minimum length, then no commit
    load_case("reset_values");
    progress("both resets together at their minimum lengths, no commit after");
    @(posedge pclk);
    #3.3;
    rst_n = 1'b0;
    presetn = 1'b0;
    fork
      #(CORE_RESET_CYCLES * period_ns) rst_n = 1'b1;
      #(APB_RESET_CYCLES * PCLK_PERIOD_NS) presetn = 1'b1;
    join
    apb_first_access();
    for (int i = 0; i < 5; i++)
      apb_expect(8'(4 * i), RESET_VALUES[i]);
    index = send_packet(0);
    for (int count = 0; count < 4000 && scoreboard.state_of(index) == 0; count++)
      @(posedge clk);

    // commit the reset values so that the rest of the run can go on
    if (scoreboard.state_of(index) == 0) begin
      error("track links not ready 4,000 cycles after both resets without a commit");
      commit_config(RESET_VALUES);
    end
    wait_quiet();
    check_status();

    // core reset in each cycle of a track packet's first beats
    commit_config(saved_config[0]);
    foreach (port_offsets[i]) begin
      int offset;
      offset = port_offsets[i];
      pick_reset_lead();
      link0.hold = 1'b1;
      index = send_saved(0);
      @(posedge clk);

      // the first beat is offered from edge 1 + max(0, -offset), rst_n falls before edge 1 + max(0, offset)
      fork
        begin
          #(period_ns / 2 + (offset < 0 ? -offset : 0) * period_ns);
          link0.hold = 1'b0;
        end
        begin
          #(period_ns - reset_lead_ns + (offset > 0 ? offset : 0) * period_ns);
          rst_n = 1'b0;
          #(CORE_RESET_CYCLES * period_ns);
          rst_n = 1'b1;
        end
      join
      wait_quiet();
      progress($sformatf("core reset %0d cycles into the packet: first event %s", offset,
                         scoreboard.state_name(scoreboard.state_of(index))));
      check_status();
      void'(send_saved(0));
      wait_quiet();
    end

    // core reset in each cycle of the first result beats
    for (int offset = 0; offset < 3; offset++) begin
      pick_reset_lead();
      index = send_saved(0);
      for (int count = 0; count < 50_000 && !scoreboard.packet_open(); count++)
        @(posedge clk);
      #(offset * period_ns + period_ns - reset_lead_ns);
      rst_n = 1'b0;
      #(CORE_RESET_CYCLES * period_ns);
      rst_n = 1'b1;
      wait_quiet();
      void'(send_saved(0));
      wait_quiet();
    end

    // core reset in each cycle of the configuration crossing: the core gets the newest set
    foreach (core_offsets[i]) begin
      commit_config(saved_config[0]);
      write_config(saved_config[1]);
      apb_write(COMMIT, 32'h1);
      wait_cycles(core_offsets[i]);
      #(period_ns / 3);
      progress($sformatf("core reset %0d cycles after a commit", core_offsets[i]));
      rst_n = 1'b0;
      #(CORE_RESET_CYCLES * period_ns);
      rst_n = 1'b1;
      void'(send_saved(1));
      wait_quiet();
    end

    // APB reset in each cycle of the crossing: the core keeps one whole set
    foreach (apb_offsets[i]) begin
      commit_config(saved_config[0]);
      write_config(saved_config[1]);
      apb_write(COMMIT, 32'h1);
      wait_cycles(apb_offsets[i]);
      #(period_ns / 3);
      progress($sformatf("APB reset %0d core cycles after a commit", apb_offsets[i]));
      presetn = 1'b0;
      #(APB_RESET_CYCLES * PCLK_PERIOD_NS);
      presetn = 1'b1;
      apb_first_access();
      void'(send_saved(0, 1'b1));
      wait_quiet();
    end
    check_status();
  endtask

  // Capped flag runs
  localparam int FLAG_HOLD_CYCLES = 6000;

  int flag_ones = 0;
  int flag_zeros = 0;

  task automatic load_flag_case(input string name);
    load_case(name);
    for (int line = 0; line < case_result_lines; line++)
      if (case_results[line][65]) begin
        if (case_results[line][53])
          flag_ones++;
        else
          flag_zeros++;
      end
  endtask

  task automatic report_flags(input int first);
    for (int i = first; i < scoreboard.event_count; i++)
      if (scoreboard.state_of(i) == 4)
        progress($sformatf("%s: event 0x%06h capped %0d after %0d sweeps", scoreboard.e_name[i], scoreboard.e_id[i],
                           scoreboard.e_hdr0[i][53], scoreboard.e_hdr0[i][49:44]));
      else
        progress($sformatf("%s: event 0x%06h %s", scoreboard.e_name[i], scoreboard.e_id[i],
                           scoreboard.state_name(scoreboard.state_of(i))));
  endtask

  task automatic wait_header_offered(input string name);
    for (int count = 0; count < 50_000; count++) begin
      @(negedge clk);
      if (res_tvalid === 1'b1 && res_tuser === 1'b1)
        return;
    end
    error($sformatf("no result header offered for %s", name));
    finish_run();
  endtask

  // Stall the result link from the beat after the last beat of the packet being sent
  task automatic stall_after_packet();
    for (int count = 0; count < 50_000; count++) begin
      @(negedge clk);
      if (res_tvalid === 1'b1 && res_tready === 1'b1 && res_tlast === 1'b1) begin
        result_link.stall = 1'b1;
        return;
      end
    end
    error("no result packet ended");
    finish_run();
  endtask

  task automatic wait_loaded(input int index);
    for (int count = 0; count < 50_000 && scoreboard.state_of(index) < 2; count++)
      @(posedge clk);
  endtask

  // Two events under two configurations. The first header is held while the second
  // event loads and anneals, so its flag is decided while the first one is shown.
  task automatic flag_sequence(input string first, input string second);
    int first_index;
    int second_index;
    int start;

    start = scoreboard.event_count;
    load_flag_case(first);
    commit_config(case_config);
    result_link.stall = 1'b1;
    first_index = send_packet(0);
    wait_loaded(first_index);
    load_flag_case(second);
    commit_config(case_config);
    second_index = send_packet(0);

    // hold the first header
    wait_header_offered(first);
    progress($sformatf("header of %s held with capped %0d", first, res_tdata[53]));
    wait_cycles(FLAG_HOLD_CYCLES);
    if (scoreboard.state_of(first_index) != 2 || scoreboard.state_of(second_index) != 2)
      error($sformatf("%s is %s and %s is %s at the end of the hold, so the run proves nothing", first,
                      scoreboard.state_name(scoreboard.state_of(first_index)), second,
                      scoreboard.state_name(scoreboard.state_of(second_index))));
    result_link.stall = 1'b0;

    // hold the second header too
    stall_after_packet();
    wait_header_offered(second);
    progress($sformatf("header of %s held with capped %0d", second, res_tdata[53]));
    wait_cycles(100);
    result_link.stall = 1'b0;
    wait_quiet();
    report_flags(start);
  endtask

  // Core reset while the first event anneals, then the second event. The second runs
  // without a commit when it is the same case, on the set sent again after the reset.
  task automatic flag_reset_annealing(input string first, input string second, input int delay);
    int index;
    int start;

    start = scoreboard.event_count;
    load_flag_case(first);
    commit_config(case_config);
    index = send_packet(0);
    wait_loaded(index);
    wait_cycles(delay);
    if (scoreboard.state_of(index) != 2)
      error($sformatf("%s is %s, not annealing, when the core reset comes", first,
                      scoreboard.state_name(scoreboard.state_of(index))));
    progress($sformatf("core reset while %s anneals", first));
    core_reset();
    wait_quiet();
    if (scoreboard.state_of(index) != 5)
      error($sformatf("%s annealing at the core reset was not discarded", first));

    load_flag_case(second);
    if (second != first)
      commit_config(case_config);
    void'(send_packet(0));
    wait_quiet();
    report_flags(start);
  endtask

  // Core reset while the first header is offered and held, then the second event
  task automatic flag_reset_held(input string first, input string second);
    int index;
    int start;

    start = scoreboard.event_count;
    load_flag_case(first);
    commit_config(case_config);
    result_link.stall = 1'b1;
    index = send_packet(0);
    wait_header_offered(first);
    wait_cycles(20);
    progress($sformatf("core reset while the header of %s is held with capped %0d", first, res_tdata[53]));
    core_reset();
    result_link.stall = 1'b0;
    wait_quiet();
    if (scoreboard.state_of(index) != 5)
      error($sformatf("%s held at the core reset was not discarded", first));

    load_flag_case(second);
    commit_config(case_config);
    void'(send_packet(0));
    wait_quiet();
    report_flags(start);
  endtask

  task automatic run_capped();
    string names[12] = '{"capped_stop", "capped_cap", "capped_cap_early", "capped_both", "capped_one_above",
                         "capped_one_equal", "capped_max", "capped_max_stop", "capped_max_above", "capped_top",
                         "capped_top_far", "capped_top_stop"};
    apb_expect(ID, id_value);

    // each schedule under its own configuration
    foreach (names[c]) begin
      int first;
      int start;
      first = scoreboard.results_done;
      start = scoreboard.event_count;
      load_flag_case(names[c]);
      commit_config(case_config);
      send_case();
      wait_quiet();
      if (scoreboard.results_done - first != result_count)
        error($sformatf("%s: %0d results checked, the case holds %0d", names[c], scoreboard.results_done - first,
                        result_count));
      report_flags(start);
    end

    progress("capped event and stop-ended event in turn, headers held");
    flag_sequence("capped_seq_cap", "capped_seq_stop");
    flag_sequence("capped_seq_stop", "capped_seq_cap");

    progress("core resets in mid-event");
    flag_reset_annealing("capped_seq_cap", "capped_seq_stop", 1000);
    flag_reset_annealing("capped_seq_stop", "capped_seq_cap", 100);
    flag_reset_annealing("capped_seq_cap", "capped_seq_cap", 1000);
    flag_reset_held("capped_seq_cap", "capped_seq_stop");
    flag_reset_held("capped_seq_stop", "capped_seq_cap");

    apb_expect(ID, id_value);
    progress($sformatf("%0d headers expected with capped 1 and %0d with capped 0", flag_ones, flag_zeros));
    if (flag_ones == 0 || flag_zeros == 0)
      error("the cases do not expect both values of the capped flag, so the run proves nothing");
    check_status();
  endtask

  // Start-up and dispatch
  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("id=%h", id_value));
    random_state = random_state ^ (seed * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 1;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    $display("vtx_tb: test %s, seed %0d, clk %0.3f ns, pclk %0.1f ns, cases %s, ID 0x%08h", test, seed, period_ns,
             PCLK_PERIOD_NS, case_root, id_value);

    fork
      forever begin
        #(period_ns - high_ns);
        clk = 1'b1;
        #(high_ns);
        clk = 1'b0;
      end
      begin
        #3.217;
        forever begin
          pclk = 1'b1;
          #(PCLK_PERIOD_NS / 2);
          pclk = 1'b0;
          #(PCLK_PERIOD_NS / 2);
        end
      end
    join_none

    boot();
    case (test)
      "workload": begin
        watchdog.limit = 120_000;
        run_workload();
      end
      "sweeps32": begin
        watchdog.limit = 120_000;
        run_sweeps32();
      end
      "backpressure": begin
        watchdog.limit = 200_000;
        run_backpressure();
      end
      "sizes": begin
        watchdog.limit = 120_000;
        run_sizes();
        run_status_resets();
      end
      "dr4": begin
        watchdog.limit = 120_000;
        run_dr4();
      end
      "review": begin
        // release 1.3: the review run also takes the capped flag's cases and sequences
        watchdog.limit = 500_000;
        run_review();
        run_capped();
      end
      "stress": begin
        watchdog.limit = 800_000;
        run_stress();
      end
      "waiting": begin
        watchdog.limit = 120_000;
        run_waiting();
      end
      "apb": begin
        watchdog.limit = 200_000;
        run_apb();
      end
      "resets": begin
        watchdog.limit = 400_000;
        run_resets();
      end
      "capped": begin
        watchdog.limit = 300_000;
        run_capped();
      end
      default: error($sformatf("unknown test %s", test));
    endcase
    if (scoreboard.outstanding() != 0) begin
      error("events left without a result");
      scoreboard.report_open();
    end
    finish_run();
  end

endmodule
