// Lane clock gate testbench

module vtx_gate_tb;

  localparam real PCLK_PERIOD_NS = 10.0;
  localparam int SETTLE_CYCLES = 64;
  localparam int IDLE_CYCLES = 1000;
  localparam int EVENT_LIMIT = 50_000;
  localparam int WATCHDOG_CYCLES = 100_000;
  localparam int MAX_LINES = 256;

  // register offsets
  localparam logic [7:0] T_START = 8'h00;
  localparam logic [7:0] T_STOP = 8'h04;
  localparam logic [7:0] COOL = 8'h08;
  localparam logic [7:0] CUTOFF = 8'h0C;
  localparam logic [7:0] CAP = 8'h10;
  localparam logic [7:0] COMMIT = 8'h14;
  localparam logic [7:0] STATUS = 8'h18;
  localparam logic [7:0] ID = 8'h20;

  // The header's event number and reset flag, and the second beat's cycle counts, depend on the
  // run and not on the case, so only the rest of those beats is compared.
  localparam logic [65:0] HEADER_MASK = ~((66'h1 << 52) | (66'hFF << 22));
  localparam logic [65:0] COUNTS_MASK = 66'h3 << 64;

  real   period_ns = 0.709;
  string case_name = "tiny_a";
  string case_root = "tests/cases";
  int    errors = 0;
  int    lanes = 0;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic [15:0] scan_out;
  longint      cycle = 0;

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
    .res_tready  (1'b1),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (16'h0),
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

  function automatic void error(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR [%0d] %s", cycle, text);
  endfunction

  // Give the verdict and hold the caller, because the simulator ends only at the end of the time step
  task automatic finish_run();
    errors += apb.errors;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
    forever
      @(posedge clk);
  endtask

  always @(posedge clk)
    cycle <= cycle + 1;

  // Stop a run that hangs
  always @(posedge clk)
    if (cycle == WATCHDOG_CYCLES) begin
      error($sformatf("watchdog: run exceeded %0d core cycles", WATCHDOG_CYCLES));
      finish_run();
    end

  // Collect the result beats
  logic [65:0] received[$];
  bit          result_done = 1'b0;

  always @(posedge clk)
    if (res_tvalid === 1'b1) begin
      received.push_back({res_tuser, res_tlast, res_tdata});
      if (res_tlast)
        result_done = 1'b1;
    end

  // APB transfers
  task automatic apb_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic        slverr;
    bit          done;
    apb.access(1'b1, address, data, rdata, slverr, done);
    if (!done || slverr !== 1'b0)
      error($sformatf("write of 0x%08h to 0x%02h failed", data, address));
  endtask

  task automatic apb_read(input logic [7:0] address, output logic [31:0] data);
    logic slverr;
    bit   done;
    apb.access(1'b0, address, 32'h0, data, slverr, done);
    if (!done || slverr !== 1'b0)
      error($sformatf("read of 0x%02h failed", address));
  endtask

  // Case files
  logic [31:0] case_config[5];
  logic [31:0] case_meta[2];
  logic [71:0] case_tracks[MAX_LINES];
  logic [71:0] case_results[MAX_LINES];

  task automatic load_case();
    string folder;
    folder = {case_root, "/", case_name};
    $readmemh({folder, "/config.hex"}, case_config);
    $readmemh({folder, "/meta.hex"}, case_meta);
    $readmemh({folder, "/tracks.hex"}, case_tracks);
    $readmemh({folder, "/expected.hex"}, case_results);
    if ($isunknown({case_meta[0], case_meta[1]}) || case_meta[0] > MAX_LINES || case_meta[1] > MAX_LINES) begin
      error($sformatf("case %s unreadable", case_name));
      finish_run();
    end
  endtask

  task automatic commit_case_config();
    logic [31:0] status;
    apb_write(T_START, case_config[0]);
    apb_write(T_STOP, case_config[1]);
    apb_write(COOL, case_config[2]);
    apb_write(CUTOFF, case_config[3]);
    apb_write(CAP, case_config[4]);
    apb_write(COMMIT, 32'h1);
    for (int poll = 0; poll < 200; poll++) begin
      apb_read(STATUS, status);
      if (status[1:0] === 2'b10)
        return;
    end
    error($sformatf("configuration not committed (STATUS 0x%08h)", status));
    finish_run();
  endtask

  // Lane edge counts
  longint mark[vtx_gate_count::MAX_LANES];

  function automatic void take_mark();
    for (int j = 0; j < lanes; j++)
      mark[j] = vtx_gate_count::lane_edges[j];
  endfunction

  function automatic longint edges_since_mark(input int j);
    return vtx_gate_count::lane_edges[j] - mark[j];
  endfunction

  // Count each lane's gated clock edges over an idle window and require none
  task automatic check_idle(input string phase);
    take_mark();
    repeat (IDLE_CYCLES) @(posedge clk);
    for (int j = 0; j < lanes; j++) begin
      if (edges_since_mark(j) != 0)
        error($sformatf("%s: lane %0d gated clock made %0d edges in %0d idle cycles", phase, j,
                        edges_since_mark(j), IDLE_CYCLES));
    end
    $display("%s: %0d idle cycles, lane 0 gated clock made %0d edges", phase, IDLE_CYCLES, edges_since_mark(0));
  endtask

  // Send the case's event, compare its result and require every lane to have clocked
  task automatic run_event();
    int lines;
    int result_lines;
    int waited;
    lines = int'(case_meta[0]);
    result_lines = int'(case_meta[1]);
    for (int line = 0; line < lines; line++) begin
      if (case_tracks[line][71:68] == 0)
        link0.push(case_tracks[line][65:0]);
      else
        link1.push(case_tracks[line][65:0]);
    end
    take_mark();
    waited = 0;
    while (!result_done && waited < EVENT_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (!result_done)
      error($sformatf("no result in %0d cycles", EVENT_LIMIT));
    $display("event %s: result after %0d cycles, lane 0 gated clock made %0d edges", case_name, waited,
             edges_since_mark(0));

    for (int j = 0; j < lanes; j++)
      if (edges_since_mark(j) == 0)
        error($sformatf("lane %0d gated clock made no edge while the event ran", j));

    if (received.size() != result_lines)
      error($sformatf("result of %0d beats, expected %0d", received.size(), result_lines));
    for (int beat = 0; beat < received.size() && beat < result_lines; beat++) begin
      logic [65:0] expected;
      logic [65:0] difference;
      expected = case_results[beat][65:0];
      difference = received[beat] ^ expected;
      if (beat == 0)
        difference &= HEADER_MASK;
      if (beat == 1)
        difference &= COUNTS_MASK;
      if (difference != 0)
        error($sformatf("result beat %0d: got %h, expected %h", beat, received[beat], expected));
    end
  endtask

  initial begin
    real         high_ns;
    logic [31:0] id;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases=%s", case_root));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    $display("vtx_gate_tb: case %s, clk %0.3f ns", case_name, period_ns);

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

    // Release both resets
    repeat (12) @(posedge pclk);
    #1.3;
    presetn = 1'b1;
    #2.1;
    rst_n = 1'b1;
    repeat (3) @(posedge pclk);

    // Take the lane count from the identifier and check that every lane's gate is watched
    apb_read(ID, id);
    lanes = int'(id[7:0]);
    $display("%0d lanes, %0d lane clock gates watched", lanes, vtx_gate_count::lanes_seen);
    if (lanes < 1 || lanes > vtx_gate_count::MAX_LANES || vtx_gate_count::lanes_seen != lanes) begin
      error($sformatf("ID gives %0d lanes, but %0d lane clock gates were found", lanes, vtx_gate_count::lanes_seen));
      finish_run();
    end

    load_case();
    commit_case_config();
    repeat (SETTLE_CYCLES) @(posedge clk);
    check_idle("before the event");

    run_event();
    repeat (SETTLE_CYCLES) @(posedge clk);
    check_idle("after the event");

    finish_run();
  end

endmodule
