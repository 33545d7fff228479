// Accumulator unit test

`timescale 1ps/1ps

module tb_accum;

  import vtx_pkg::*;

  localparam int PERIOD = 709;
  localparam int SWEEPS = 400;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(PERIOD / 2) clk = !clk;

  logic        sum_valid = 1'b0;
  logic [3:0]  sum_k = '0;
  logic        sum_first = 1'b0;
  logic        sum_last = 1'b0;
  logic [33:0] sum_m0 = '0;
  logic [33:0] sum_m1 = '0;
  logic [33:0] sum_m2 = '0;
  logic        acc_first;
  logic        fin_valid;
  logic [3:0]  fin_k;
  logic [39:0] fin_m0;
  logic [39:0] fin_m1;
  logic [39:0] fin_m2;
  logic [39:0] entry_m1 [16];
  logic [39:0] entry_m2 [16];

  vtx_accum dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .sum_valid   (sum_valid),
    .sum_k       (sum_k),
    .sum_first   (sum_first),
    .sum_last    (sum_last),
    .sum_m0      (sum_m0),
    .sum_m1      (sum_m1),
    .sum_m2      (sum_m2),
    .acc_first   (acc_first),
    .fin_valid   (fin_valid),
    .fin_k       (fin_k),
    .fin_m0      (fin_m0),
    .back_valid  (1'b0),
    .back_k      (4'd0),
    .back_m1     (),
    .back_m2     ()
  );

  // Read the first and second moments from the entries, which hold the final sums in the
  // cycle of the final word
  for (genvar j = 0; j < 16; j++) begin : g_entry
    assign entry_m1[j] = dut.g_entry[j].value[1];
    assign entry_m2[j] = dut.g_entry[j].value[2];
  end
  assign fin_m1 = entry_m1[fin_k];
  assign fin_m2 = entry_m2[fin_k];

  // Reference sums and the final-bus words expected, with their cycle
  longint      reference0 [16];
  longint      reference1 [16];
  longint      reference2 [16];
  longint      cycle = 0;
  logic [3:0]  expect_k [$];
  logic [39:0] expect_m0 [$];
  logic [39:0] expect_m1 [$];
  logic [39:0] expect_m2 [$];
  longint      expect_cycle [$];
  longint      first_cycle [$];
  int          errors = 0;
  int          finals = 0;
  int          corrupt = 0;

  // Drive and check on the falling edge, count on the rising one
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Check the final bus and the first-accumulate marker every cycle
  always @(negedge clk) begin
    if (rst_n) begin
      if (fin_valid) begin
        if (expect_k.size() == 0) begin
          $display("ERROR cycle %0d: unexpected final k=%0d", cycle, fin_k);
          errors++;
        end else begin
          logic [3:0]  k;
          logic [39:0] m0;
          logic [39:0] m1;
          logic [39:0] m2;
          longint      when;
          k = expect_k.pop_front();
          m0 = expect_m0.pop_front();
          m1 = expect_m1.pop_front();
          m2 = expect_m2.pop_front();
          when = expect_cycle.pop_front();
          if (corrupt == 1 && finals == 37) begin
            m1 = m1 ^ 40'h1;
          end
          if (fin_k !== k || fin_m0 !== m0 || fin_m1 !== m1 || fin_m2 !== m2 || cycle != when) begin
            $display("ERROR cycle %0d: final k=%0d m0=%h m1=%h m2=%h, expected k=%0d m0=%h m1=%h m2=%h at %0d",
                     cycle, fin_k, fin_m0, fin_m1, fin_m2, k, m0, m1, m2, when);
            errors++;
          end
          finals++;
        end
      end else if (expect_cycle.size() != 0 && expect_cycle[0] <= cycle) begin
        $display("ERROR cycle %0d: final k=%0d missing", cycle, expect_k[0]);
        errors++;
        void'(expect_k.pop_front());
        void'(expect_m0.pop_front());
        void'(expect_m1.pop_front());
        void'(expect_m2.pop_front());
        void'(expect_cycle.pop_front());
      end
      if (acc_first) begin
        if (first_cycle.size() == 0 || first_cycle[0] != cycle) begin
          $display("ERROR cycle %0d: unexpected first-accumulate marker", cycle);
          errors++;
        end
        if (first_cycle.size() != 0) begin
          void'(first_cycle.pop_front());
        end
      end else if (first_cycle.size() != 0 && first_cycle[0] <= cycle) begin
        $display("ERROR cycle %0d: first-accumulate marker missing", cycle);
        errors++;
        void'(first_cycle.pop_front());
      end
    end
  end

  // Drive one term and update the reference
  task automatic drive(input int k, input bit first, input bit last);
    longint term [3];
    term[0] = longint'($urandom_range(0, 32'hFFFF_FFFF)) & ((64'd1 << ($urandom_range(1, 33))) - 1);
    term[1] = longint'($urandom_range(0, 32'hFFFF_FFFF)) & ((64'd1 << ($urandom_range(1, 33))) - 1);
    if ($urandom_range(0, 1) == 1) begin
      term[1] = -term[1];
    end
    term[2] = (longint'($urandom_range(0, 3)) << 32) | longint'($urandom());
    if ($urandom_range(0, 9) == 0) begin
      term[0] = 64'h3_FFFF_FFFF;
      term[1] = -(64'd1 << 33);
      term[2] = 64'h3_FFFF_FFFF;
    end
    @(negedge clk);
    sum_valid = 1'b1;
    sum_k = 4'(k);
    sum_first = first;
    sum_last = last;
    sum_m0 = 34'(term[0]);
    sum_m1 = 34'(term[1]);
    sum_m2 = 34'(term[2]);
    reference0[k] = first ? term[0] : reference0[k] + term[0];
    reference1[k] = first ? term[1] : reference1[k] + term[1];
    reference2[k] = first ? term[2] : reference2[k] + term[2];
    if (last) begin
      expect_k.push_back(4'(k));
      expect_m0.push_back(40'(reference0[k]));
      expect_m1.push_back(40'(reference1[k]));
      expect_m2.push_back(40'(reference2[k]));
      expect_cycle.push_back(cycle + 2);
    end
    if (first && k == 0) begin
      first_cycle.push_back(cycle + 2);
    end
    @(posedge clk);
    #1;
    sum_valid = 1'b0;
  endtask

  // Run one sweep of the given prototypes and tracks
  task automatic sweep(input int protos, input int tracks, input bit shuffle, input bit gaps);
    int order [16];
    for (int t = 0; t < tracks; t++) begin
      for (int k = 0; k < 16; k++) begin
        order[k] = k;
      end
      if (shuffle) begin
        for (int k = protos - 1; k > 0; k--) begin
          int j;
          int swap;
          j = $urandom_range(0, k);
          swap = order[k];
          order[k] = order[j];
          order[j] = swap;
        end
      end
      for (int k = 0; k < protos; k++) begin
        drive(order[k], t == 0, t == tracks - 1);
        if (gaps && $urandom_range(0, 7) == 0) begin
          repeat ($urandom_range(1, 3)) @(posedge clk);
        end
      end
    end
  endtask

  initial begin
    if ($test$plusargs("corrupt")) begin
      corrupt = 1;
    end
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    // One prototype, a new sum every cycle
    $display("accum: one prototype, back to back");
    for (int s = 0; s < 20; s++) begin
      sweep(1, $urandom_range(1, 64), 1'b0, 1'b0);
    end

    // Many prototypes, in order and shuffled, with and without gaps
    $display("accum: random prototype counts and orders");
    for (int s = 0; s < SWEEPS; s++) begin
      sweep($urandom_range(1, 16), $urandom_range(1, 12), $urandom_range(0, 1) == 1, $urandom_range(0, 1) == 1);
      if ($urandom_range(0, 3) == 0) begin
        repeat ($urandom_range(1, 5)) @(posedge clk);
      end
    end

    // A reset in mid-sweep must leave no stale sum behind
    $display("accum: reset in mid-sweep");
    for (int t = 0; t < 5; t++) begin
      for (int k = 0; k < 16; k++) begin
        drive(k, t == 0, 1'b0);
      end
    end
    rst_n <= 1'b0;
    expect_k.delete();
    expect_cycle.delete();
    first_cycle.delete();
    expect_m0.delete();
    expect_m1.delete();
    expect_m2.delete();
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    for (int s = 0; s < 20; s++) begin
      sweep($urandom_range(1, 16), $urandom_range(1, 6), 1'b1, 1'b0);
    end

    repeat (8) @(posedge clk);
    if (expect_k.size() != 0) begin
      $display("ERROR: %0d final words never came", expect_k.size());
      errors++;
    end
    $display("accum: %0d final words checked", finals);
    if (errors == 0 && finals > 1000) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
