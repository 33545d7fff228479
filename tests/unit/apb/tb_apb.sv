// APB registers unit test

`timescale 1ps/1ps

module tb_apb;

  import vtx_pkg::*;

  localparam int CORE_PERIOD = 709;
  localparam int APB_PERIOD = 10000;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_pin_n = 1'b0;
  logic presetn = 1'b0;

  always #(CORE_PERIOD / 2) clk = !clk;

  initial begin
    #3217;
    forever #(APB_PERIOD / 2) pclk = !pclk;
  end

  // DUT: both reset synchronizers, registers and crossing
  logic        rst_n;
  logic        closed;
  logic        prst_n;
  logic        pclosed;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [7:0]  paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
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
  logic        cfg_valid;
  logic [31:0] cfg_t_start;
  logic [31:0] cfg_t_stop;
  logic [15:0] cfg_cool;
  logic [31:0] cfg_cutoff;
  logic [5:0]  cfg_cap;
  logic [7:0]  framing_count = 8'd0;
  logic [7:0]  over_count = 8'd0;
  logic [31:0] events_sent = 32'd0;

  vtx_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_pin_n),
    .test_mode (1'b0),
    .rst_out_n (rst_n),
    .closed    (closed)
  );

  vtx_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (1'b0),
    .rst_out_n (prst_n),
    .closed    (pclosed)
  );

  vtx_apb #(.LANES(6)) u_apb (
    .clk             (pclk),
    .rst_n           (prst_n),
    .test_enable     (1'b0),
    .closed          (pclosed),
    .psel            (psel),
    .penable         (penable),
    .pwrite          (pwrite),
    .paddr           (paddr),
    .pwdata          (pwdata),
    .prdata          (prdata),
    .pready          (pready),
    .pslverr         (pslverr),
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

  vtx_cfg_cdc u_cdc (
    .pclk              (pclk),
    .prst_n            (prst_n),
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
    .rst_n             (rst_n),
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

  // Scoreboard
  int errors = 0;
  int checks = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("  MISS %s", what);
    end
  endtask

  // APB master: requests in, results out; a static block samples pready before the edge
  typedef struct {
    bit          write;
    logic [7:0]  addr;
    logic [31:0] data;
  } request_t;

  typedef struct {
    logic [31:0] data;
    bit          error;
    int          waits;
  } result_t;

  request_t requests [$];
  bit       relaxed = 0;
  result_t  results [$];
  int       phase = 0;
  int       waits = 0;
  bit       armed = 0;

  always @(posedge pclk) begin
    if (armed && pready && pclosed) check(0, "pready while the APB port is closed");
    case (phase)
      1: begin
        penable <= 1'b1;
        waits = 0;
        phase = 2;
      end
      2: begin
        if (pready) begin
          result_t r;
          r.data = prdata;
          r.error = pslverr;
          r.waits = waits;
          results.push_back(r);
          phase = 0;
        end else begin
          waits++;
        end
      end
      default: ;
    endcase
    if (phase == 0) begin
      if (requests.size() > 0) begin
        request_t q;
        q = requests.pop_front();
        psel <= 1'b1;
        penable <= 1'b0;
        pwrite <= q.write;
        paddr <= q.addr;
        pwdata <= q.write ? q.data : 32'($urandom);
        phase = 1;
      end else begin
        psel <= 1'b0;
        penable <= 1'b0;
      end
    end
  end

  task automatic access(input bit write, input logic [7:0] addr, input logic [31:0] data,
                        output logic [31:0] rdata, output bit error);
    request_t q;
    result_t r;
    int limit = 0;
    q.write = write;
    q.addr = addr;
    q.data = data;
    requests.push_back(q);
    while (results.size() == 0 && limit < 1000) begin
      @(posedge pclk);
      limit++;
    end
    if (results.size() == 0) begin
      check(0, $sformatf("no response at %02h", addr));
      rdata = 'x;
      error = 1;
      return;
    end
    r = results.pop_front();
    // An access that meets the end of a reset waits for the port to open
    if (relaxed) check(r.waits >= 1, $sformatf("access at %02h took %0d wait states", addr, r.waits));
    else check(r.waits == 1, $sformatf("access at %02h took %0d wait states", addr, r.waits));
    rdata = r.data;
    error = r.error;
  endtask

  task automatic write_expect(input logic [7:0] addr, input logic [31:0] data, input bit error_expected);
    logic [31:0] rdata;
    bit error;
    access(1, addr, data, rdata, error);
    check(error == error_expected, $sformatf("write %08h to %02h: pslverr %0d, expected %0d", data, addr, error,
                                             error_expected));
  endtask

  task automatic read_expect(input logic [7:0] addr, input logic [31:0] value, input bit error_expected);
    logic [31:0] rdata;
    bit error;
    access(0, addr, 32'd0, rdata, error);
    check(error == error_expected, $sformatf("read of %02h: pslverr %0d, expected %0d", addr, error, error_expected));
    if (!error_expected) check(rdata == value, $sformatf("read of %02h: %08h, expected %08h", addr, rdata, value));
  endtask

  // The core's copy is always one whole set: the reset values or a committed one
  logic [117:0] known_sets [$];
  logic [117:0] core_set;

  assign core_set = {cfg_t_start, cfg_t_stop, cfg_cool, cfg_cutoff, cfg_cap};

  always @(posedge clk) begin
    if (armed && rst_n) begin
      bit found;
      found = 0;
      foreach (known_sets[i]) if (known_sets[i] == core_set) found = 1;
      if (!found) check(0, $sformatf("core holds a mixed configuration %030h", core_set));
    end
  end

  task automatic wait_core(input logic [117:0] set, input int limit);
    int cycles = 0;
    while (!(cfg_valid && core_set == set) && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    check(cycles < limit, $sformatf("core did not receive set %030h", set));
  endtask

  task automatic wait_not_busy();
    logic [31:0] status;
    bit error;
    int limit = 0;
    do begin
      access(0, 8'h18, 0, status, error);
      limit++;
    end while (status[0] && limit < 50);
    check(!status[0], "commit busy never cleared");
  endtask

  localparam logic [117:0] RESET_SET = {T_START_RESET, T_STOP_RESET, COOL_RESET, CUTOFF_RESET, CAP_RESET};

  initial begin
    logic [31:0] rdata;
    logic [117:0] set_a;
    logic [117:0] set_b;
    bit error;
    known_sets.push_back(RESET_SET);

    $display("apb: both resets");
    repeat (20) @(posedge pclk);
    rst_pin_n <= 1'b1;
    presetn <= 1'b1;
    repeat (4) @(posedge pclk);
    armed = 1;

    $display("apb: reset values and identifier");
    read_expect(8'h00, T_START_RESET, 0);
    read_expect(8'h04, T_STOP_RESET, 0);
    read_expect(8'h08, {16'd0, COOL_RESET}, 0);
    read_expect(8'h0C, CUTOFF_RESET, 0);
    read_expect(8'h10, {26'd0, CAP_RESET}, 0);
    read_expect(8'h1C, 32'd0, 0);
    read_expect(8'h20, 32'h5654_0206, 0);
    read_expect(8'h14, 32'd0, 0);
    wait_core(RESET_SET, 2000);
    wait_not_busy();
    read_expect(8'h18, 32'h0000_0002, 0);

    $display("apb: ranges");
    write_expect(8'h00, 32'd0, 1);
    write_expect(8'h04, 32'd0, 1);
    write_expect(8'h08, 32'd0, 1);
    write_expect(8'h08, 32'h0001_0000, 1);
    write_expect(8'h08, 32'h8000_0001, 1);
    write_expect(8'h10, 32'd0, 1);
    write_expect(8'h10, 32'd33, 1);
    write_expect(8'h10, 32'h8000_0020, 1);
    read_expect(8'h00, T_START_RESET, 0);
    read_expect(8'h04, T_STOP_RESET, 0);
    read_expect(8'h08, {16'd0, COOL_RESET}, 0);
    read_expect(8'h10, {26'd0, CAP_RESET}, 0);
    write_expect(8'h10, 32'd1, 0);
    read_expect(8'h10, 32'd1, 0);
    write_expect(8'h10, 32'd32, 0);
    read_expect(8'h10, 32'd32, 0);
    write_expect(8'h08, 32'h0000_FFFF, 0);
    read_expect(8'h08, 32'h0000_FFFF, 0);
    write_expect(8'h08, 32'h0000_0001, 0);
    read_expect(8'h08, 32'h0000_0001, 0);
    write_expect(8'h0C, 32'd0, 0);
    read_expect(8'h0C, 32'd0, 0);
    write_expect(8'h00, 32'hFFFF_FFFF, 0);
    read_expect(8'h00, 32'hFFFF_FFFF, 0);

    $display("apb: read-only, unused and unaligned addresses");
    write_expect(8'h18, 32'd1, 1);
    write_expect(8'h1C, 32'd1, 1);
    write_expect(8'h20, 32'd1, 1);
    write_expect(8'h24, 32'd1, 1);
    write_expect(8'hFC, 32'd1, 1);
    write_expect(8'h01, 32'd5, 1);
    read_expect(8'h24, 32'd0, 1);
    read_expect(8'hFC, 32'd0, 1);
    read_expect(8'h02, 32'd0, 1);
    read_expect(8'h00, 32'hFFFF_FFFF, 0);

    $display("apb: commit checks the whole set");
    write_expect(8'h00, 32'd1000, 0);
    write_expect(8'h04, 32'd2000, 0);
    write_expect(8'h14, 32'd1, 1);
    write_expect(8'h14, 32'd0, 0);
    repeat (10) @(posedge pclk);
    check(core_set == RESET_SET, "a failed commit reached the core");
    read_expect(8'h18, 32'h0000_0002, 0);
    write_expect(8'h04, 32'd1000, 0);
    write_expect(8'h08, 32'h0000_F000, 0);
    write_expect(8'h0C, 32'h0000_2000, 0);
    write_expect(8'h10, 32'd6, 0);
    set_a = {32'd1000, 32'd1000, 16'hF000, 32'h2000, 6'd6};
    known_sets.push_back(set_a);
    write_expect(8'h14, 32'd1, 0);
    read_expect(8'h18, 32'h0000_0003, 0);
    wait_core(set_a, 2000);
    wait_not_busy();

    $display("apb: commit while an earlier commit is crossing");
    write_expect(8'h00, 32'd5000, 0);
    set_b = {32'd5000, 32'd1000, 16'hF000, 32'h2000, 6'd6};
    known_sets.push_back(set_b);
    write_expect(8'h14, 32'd1, 0);
    write_expect(8'h0C, 32'h7777, 0);
    known_sets.push_back({32'd5000, 32'd1000, 16'hF000, 32'h7777, 6'd6});
    write_expect(8'h14, 32'd1, 0);
    wait_core({32'd5000, 32'd1000, 16'hF000, 32'h7777, 6'd6}, 4000);
    wait_not_busy();
    read_expect(8'h00, 32'd5000, 0);

    $display("apb: status and counts from the core");
    @(posedge clk);
    framing_count <= 8'd3;
    over_count <= 8'd7;
    events_sent <= 32'h0001_0203;
    repeat (10) @(posedge pclk);
    read_expect(8'h18, 32'h0007_0302, 0);
    read_expect(8'h1C, 32'h0001_0203, 0);

    $display("apb: APB reset alone");
    set_a = core_set;
    write_expect(8'h00, 32'd4000, 0);
    presetn <= 1'b0;
    repeat (8) @(posedge pclk);
    presetn <= 1'b1;
    // An access whose setup phase is in the first cycle after the reset pin rises
    relaxed = 1;
    read_expect(8'h00, T_START_RESET, 0);
    relaxed = 0;
    read_expect(8'h0C, CUTOFF_RESET, 0);
    repeat (40) @(posedge pclk);
    check(core_set == set_a && cfg_valid, "core configuration changed by an APB reset");
    read_expect(8'h18, 32'h0007_0302, 0);
    write_expect(8'h14, 32'd1, 0);
    wait_core(RESET_SET, 2000);

    $display("apb: core reset alone");
    write_expect(8'h0C, 32'h1234, 0);
    known_sets.push_back({T_START_RESET, T_STOP_RESET, COOL_RESET, 32'h1234, CAP_RESET});
    write_expect(8'h14, 32'd1, 0);
    wait_core({T_START_RESET, T_STOP_RESET, COOL_RESET, 32'h1234, CAP_RESET}, 2000);
    @(posedge clk);
    rst_pin_n <= 1'b0;
    framing_count <= 8'd0;
    over_count <= 8'd0;
    events_sent <= 32'd0;
    repeat (16) @(posedge clk);
    rst_pin_n <= 1'b1;
    wait_core({T_START_RESET, T_STOP_RESET, COOL_RESET, 32'h1234, CAP_RESET}, 4000);
    repeat (10) @(posedge pclk);
    read_expect(8'h18, 32'h0000_0002, 0);
    read_expect(8'h1C, 32'd0, 0);

    $display("apb: pready low through an APB reset in mid-access");
    begin
      request_t q;
      q.write = 0;
      q.addr = 8'h00;
      q.data = 0;
      requests.push_back(q);
      @(posedge pclk);
      presetn <= 1'b0;
      repeat (8) @(posedge pclk);
      presetn <= 1'b1;
      repeat (10) @(posedge pclk);
      check(results.size() == 1, "the access across the reset did not finish");
      results.delete();
    end

    $display("apb: %0d checks, %0d misses, %0t ps", checks, errors, $time);
    if (errors == 0) $display("TEST PASS");
    else $display("TEST FAIL");
    $finish;
  end

  initial begin
    #(APB_PERIOD * 20000);
    $display("TEST FAIL: watchdog");
    $finish;
  end

endmodule
