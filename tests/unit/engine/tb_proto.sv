// Prototype unit test

`timescale 1ps/1ps

module tb_proto;

  import vtx_pkg::*;

  localparam int PERIOD = 709;
  localparam int LANES = 6;
  localparam int TRACK_SLOTS = TRACKS / LANES;
  localparam int MAX_EVENT_SWEEPS = 32;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(PERIOD / 2) clk = !clk;

  // DUT
  logic              ev_start = 1'b0;
  logic              nx_valid = 1'b0;
  logic [15:0]       nx_bm = '0;
  logic [4:0]        nx_te = '0;
  logic [4:0]        nx_sh2 = '0;
  logic [16:0]       nx_z0 = '0;
  logic [31:0]       nx_ts = '0;
  logic              nx_last = 1'b0;
  logic              nx_take;
  logic              fin_valid = 1'b0;
  logic [3:0]        fin_k = '0;
  logic [39:0]       fin_m0 = '0;
  logic              back_valid;
  logic [3:0]        back_k;
  logic [39:0]       back_m1;
  logic [39:0]       back_m2;
  logic [4:0]        sweep_protos;
  logic              upd_done;
  logic              upd_final;
  logic              bc_valid;
  logic [3:0]        bc_k;
  logic [11:0]       bc_y;
  logic              bc_first;
  logic              bc_last;
  logic              bc_sweep_first;
  logic              bc_sweep_last;
  logic [15:0]       bc_bm;
  logic [4:0]        bc_te;
  logic [4:0]        bc_sh2;
  logic [16:0]       bc_z0;
  logic [6:0]        bc_track;
  logic [4:0]        list_count;
  logic [15:0][11:0] list_y;
  logic [15:0][16:0] list_m0;

  vtx_proto #(.LANES(LANES)) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (1'b0),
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
    .bc_valid       (bc_valid),
    .bc_k           (bc_k),
    .bc_y           (bc_y),
    .bc_first       (bc_first),
    .bc_last        (bc_last),
    .bc_sweep_first (bc_sweep_first),
    .bc_sweep_last  (bc_sweep_last),
    .bc_bm          (bc_bm),
    .bc_te          (bc_te),
    .bc_sh2         (bc_sh2),
    .bc_z0          (bc_z0),
    .bc_track       (bc_track),
    .list_count     (list_count),
    .list_y         (list_y),
    .list_m0        (list_m0)
  );

  // One event's vectors
  int          sweeps;
  logic [63:0] constant [MAX_EVENT_SWEEPS][7];
  int          protos [MAX_EVENT_SWEEPS];
  logic [39:0] moment [MAX_EVENT_SWEEPS][16][3];
  int          result_count [MAX_EVENT_SWEEPS];
  logic [11:0] result_y [MAX_EVENT_SWEEPS][16];
  logic [16:0] result_m0 [MAX_EVENT_SWEEPS][16];

  int          file;
  longint      cycle = 0;
  int          errors = 0;
  int          passes = 0;
  int          emissions = 0;
  int          streamed = 0;
  int          waited = 0;
  longint      latency_min = 1000;
  longint      latency_max = 0;
  bit          corrupt = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic logic [63:0] next_word();
    logic [63:0] word;
    if ($fscanf(file, "%h\n", word) != 1) begin
      $display("ERROR: vector file ends early");
      $finish;
    end
    return word;
  endfunction

  // Read one event
  task automatic read_event();
    sweeps = int'(next_word());
    for (int n = 0; n < sweeps; n++) begin
      for (int c = 0; c < 7; c++) begin
        constant[n][c] = next_word();
      end
      protos[n] = int'(constant[n][6]);
      for (int k = 0; k < protos[n]; k++) begin
        for (int m = 0; m < 3; m++) begin
          moment[n][k][m] = 40'(next_word());
        end
      end
      result_count[n] = int'(next_word());
      for (int j = 0; j < 16; j++) begin
        result_y[n][j] = 12'(next_word());
      end
      for (int j = 0; j < 16; j++) begin
        result_m0[n][j] = 17'(next_word());
      end
    end
  endtask

  // Positions that sweep n broadcasts
  function automatic logic [11:0] sweep_y(input int n, input int k);
    return (n == 0) ? 12'd0 : result_y[n-1][k];
  endfunction

  function automatic int sweep_count(input int n);
    return (n == 0) ? 1 : result_count[n-1];
  endfunction

  // Offer each sweep's constants, sometimes too late to stream
  int     offered = 0;
  bit     event_live = 0;
  longint pass_start [MAX_EVENT_SWEEPS];

  always @(negedge clk) begin
    if (nx_valid && nx_take) begin
      nx_valid = 1'b0;
      offered++;
    end
  end

  initial begin
    forever begin
      @(negedge clk);
      if (event_live && !nx_valid && offered < sweeps) begin
        int delay;
        delay = ($urandom_range(0, 3) == 0) ? $urandom_range(150, 400) : $urandom_range(0, 30);
        repeat (delay) @(negedge clk);
        if (event_live && !nx_valid && offered < sweeps) begin
          nx_bm = 16'(constant[offered][0]);
          nx_te = 5'(constant[offered][1]);
          nx_sh2 = 5'(constant[offered][2]);
          nx_z0 = 17'(constant[offered][3]);
          nx_ts = 32'(constant[offered][4]);
          nx_last = constant[offered][5][0];
          nx_valid = 1'b1;
        end
      end
    end
  end

  // Check every broadcast word against the sweep's positions
  int monitor_sweep = 0;
  int monitor_track = 0;
  int monitor_k = 0;
  bit broadcast_done [MAX_EVENT_SWEEPS];

  always @(negedge clk) begin
    if (rst_n && bc_valid) begin
      int n;
      n = monitor_sweep;
      emissions++;
      if (!event_live || n >= sweeps) begin
        $display("ERROR cycle %0d: broadcast outside a sweep", cycle);
        errors++;
      end else begin
        int count;
        logic [11:0] y;
        count = sweep_count(n);
        y = sweep_y(n, monitor_k);
        if (corrupt && n == 3 && monitor_track == 5 && monitor_k == 0) begin
          y = y ^ 12'h1;
        end
        if (bc_k !== 4'(monitor_k) || bc_y !== y || bc_first !== (monitor_k == 0)
            || bc_last !== (monitor_k == count - 1) || bc_sweep_first !== (monitor_track == 0)
            || bc_sweep_last !== (monitor_track == TRACK_SLOTS - 1) || bc_track !== 7'(monitor_track)) begin
          $display("ERROR cycle %0d: sweep %0d track %0d: k=%0d y=%0d first=%b last=%b sf=%b sl=%b track=%0d, expected k=%0d y=%0d of %0d",
                   cycle, n, monitor_track, bc_k, $signed(bc_y), bc_first, bc_last, bc_sweep_first, bc_sweep_last,
                   bc_track, monitor_k, $signed(y), count);
          errors++;
        end
        if (bc_bm !== 16'(constant[n][0]) || bc_te !== 5'(constant[n][1]) || bc_sh2 !== 5'(constant[n][2])
            || bc_z0 !== 17'(constant[n][3])) begin
          $display("ERROR cycle %0d: sweep %0d fields bm=%h te=%0d sh2=%0d z0=%h", cycle, n, bc_bm, bc_te, bc_sh2, bc_z0);
          errors++;
        end
        if ((monitor_track == 0 && monitor_k == 0) != nx_take) begin
          $display("ERROR cycle %0d: nx_take=%b at track %0d k %0d", cycle, nx_take, monitor_track, monitor_k);
          errors++;
        end
        if (monitor_track == 0 && monitor_k == 0 && n > 0) begin
          longint latency;
          latency = cycle - pass_start[n-1];
          if (latency <= 14) begin
            streamed++;
            if (latency < latency_min) latency_min = latency;
            if (latency > latency_max) latency_max = latency;
          end else begin
            waited++;
          end
        end
        if (monitor_k == count - 1) begin
          monitor_k = 0;
          monitor_track++;
          if (monitor_track == TRACK_SLOTS) begin
            monitor_track = 0;
            broadcast_done[n] = 1'b1;
            monitor_sweep++;
          end
        end else begin
          monitor_k++;
        end
      end
    end else if (rst_n && nx_take) begin
      $display("ERROR cycle %0d: nx_take without a broadcast", cycle);
      errors++;
    end
  end

  // Accumulator read port: the entries hold the sums of the last pass until the next one, and
  // an entry is read two cycles after its index. Entries past the count hold no valid sum.
  int          entry_pass = 0;
  logic        back_selected = 1'b0;
  logic [3:0]  back_index = '0;

  always @(posedge clk) begin
    back_selected <= back_valid;
    back_index <= back_k;
    if (back_selected && int'(back_index) < protos[entry_pass]) begin
      back_m1 <= moment[entry_pass][back_index][1];
      back_m2 <= moment[entry_pass][back_index][2];
    end else begin
      back_m1 <= 'x;
      back_m2 <= 'x;
    end
  end

  // Drive one pass of final sums and check the file after it
  task automatic run_pass(input int n);
    int timeout;
    repeat ($urandom_range(20, 60)) @(negedge clk);
    pass_start[n] = cycle;
    entry_pass = n;
    for (int k = 0; k < protos[n]; k++) begin
      fin_valid = 1'b1;
      fin_k = 4'(k);
      fin_m0 = moment[n][k][0];
      @(negedge clk);
    end
    fin_valid = 1'b0;
    timeout = 0;
    while (!upd_done && timeout < 100) begin
      @(negedge clk);
      timeout++;
    end
    if (!upd_done) begin
      $display("ERROR: sweep %0d: no update done", n);
      errors++;
      return;
    end
    passes++;
    if (upd_final !== (n == sweeps - 1) || sweep_protos !== 5'(protos[n])) begin
      $display("ERROR cycle %0d: sweep %0d: final=%b protos=%0d", cycle, n, upd_final, sweep_protos);
      errors++;
    end
    @(negedge clk);
    if (list_count !== 5'(result_count[n])) begin
      $display("ERROR cycle %0d: sweep %0d: count %0d, expected %0d", cycle, n, list_count, result_count[n]);
      errors++;
    end
    for (int j = 0; j < result_count[n]; j++) begin
      if (list_y[j] !== result_y[n][j]) begin
        $display("ERROR cycle %0d: sweep %0d: y[%0d]=%0d, expected %0d", cycle, n, j, $signed(list_y[j]),
                 $signed(result_y[n][j]));
        errors++;
      end
    end
    for (int j = 0; j < protos[n]; j++) begin
      if (list_m0[j] !== result_m0[n][j]) begin
        $display("ERROR cycle %0d: sweep %0d: m0[%0d]=%h, expected %h", cycle, n, j, list_m0[j], result_m0[n][j]);
        errors++;
      end
    end
  endtask

  initial begin
    int events;
    if ($test$plusargs("corrupt")) begin
      corrupt = 1;
    end
    file = $fopen("proto.hex", "r");
    if (file == 0) begin
      $display("ERROR: proto.hex missing");
      $display("TEST FAIL");
      $finish;
    end
    events = int'(next_word());
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int e = 0; e < events; e++) begin
      read_event();
      for (int n = 0; n < MAX_EVENT_SWEEPS; n++) begin
        broadcast_done[n] = 1'b0;
      end
      monitor_sweep = 0;
      monitor_track = 0;
      monitor_k = 0;
      offered = 0;
      ev_start = 1'b1;
      @(negedge clk);
      ev_start = 1'b0;
      event_live = 1;
      for (int n = 0; n < sweeps; n++) begin
        int timeout;
        timeout = 0;
        while (!broadcast_done[n] && timeout < 5000) begin
          @(negedge clk);
          timeout++;
        end
        if (!broadcast_done[n]) begin
          $display("ERROR: event %0d sweep %0d: broadcast never ended", e, n);
          errors++;
          break;
        end
        run_pass(n);
      end
      repeat (40) @(negedge clk);
      event_live = 0;
      if (monitor_sweep != sweeps) begin
        $display("ERROR: event %0d: %0d sweeps broadcast, expected %0d", e, monitor_sweep, sweeps);
        errors++;
      end
      if (e % 10 == 9) begin
        $display("proto: %0d events, %0d passes, %0d errors", e + 1, passes, errors);
      end
      repeat ($urandom_range(1, 20)) @(negedge clk);
    end

    $display("proto: %0d passes, %0d broadcast words, %0d sweeps streamed (final bus to broadcast %0d to %0d cycles), %0d from the file",
             passes, emissions, streamed, latency_min, latency_max, waited);
    if (errors == 0 && passes > 100 && streamed > 10 && waited > 10) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
