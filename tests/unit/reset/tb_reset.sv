// Reset synchronizer unit test

`timescale 1ps/1ps

module tb_reset;

  localparam int PERIOD = 709;

  logic clk = 1'b0;
  logic rst_pin_n = 1'b0;
  logic test_mode = 1'b0;
  logic rst_n;
  logic rst_ahead_n;
  logic closed;
  logic closed_next;

  always #(PERIOD / 2) clk = !clk;

  vtx_reset_sync u_dut (
    .clk         (clk),
    .rst_in_n    (rst_pin_n),
    .test_mode   (test_mode),
    .rst_out_n   (rst_n),
    .rst_ahead_n (rst_ahead_n),
    .closed      (closed),
    .closed_next (closed_next)
  );

  int errors = 0;
  int checks = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("  MISS %s", what);
    end
  endtask

  // Record both outputs in every cycle
  logic history_reset [$];
  logic history_closed [$];
  logic history_ahead [$];
  logic history_next [$];

  always @(posedge clk) begin
    history_reset.push_back(rst_n);
    history_closed.push_back(closed);
    history_ahead.push_back(rst_ahead_n);
    history_next.push_back(closed_next);
  end

  // Closed covers the reset with one cycle on each side, and nothing more
  task automatic check_window(input int pulse);
    int first_reset = -1;
    int last_reset = -1;
    int first_closed = -1;
    int last_closed = -1;
    for (int i = 0; i < history_reset.size(); i++) begin
      if (!history_reset[i]) begin
        if (first_reset < 0) first_reset = i;
        last_reset = i;
      end
      if (history_closed[i]) begin
        if (first_closed < 0) first_closed = i;
        last_closed = i;
      end
    end
    check(first_reset >= 0, $sformatf("pulse of %0d cycles: no logic reset", pulse));
    check(first_closed == first_reset - 1, $sformatf("pulse of %0d cycles: closed at %0d, reset at %0d", pulse,
                                                      first_closed, first_reset));
    check(last_closed == last_reset + 1, $sformatf("pulse of %0d cycles: closed until %0d, reset until %0d", pulse,
                                                    last_closed, last_reset));
    check(last_reset - first_reset + 1 == pulse, $sformatf("pulse of %0d cycles: reset held %0d cycles", pulse,
                                                           last_reset - first_reset + 1));
    for (int i = first_closed; i <= last_closed; i++) begin
      check(history_closed[i], $sformatf("pulse of %0d cycles: closed dropped in cycle %0d", pulse, i));
    end

    // Each early output shows in one cycle what its registered twin shows in the next
    for (int i = 0; i + 1 < history_reset.size(); i++) begin
      check(history_ahead[i] == history_reset[i + 1],
            $sformatf("pulse of %0d cycles: rst_ahead_n %b in cycle %0d, reset %b in the next", pulse,
                      history_ahead[i], i, history_reset[i + 1]));
      check(history_next[i] == history_closed[i + 1],
            $sformatf("pulse of %0d cycles: closed_next %b in cycle %0d, closed %b in the next", pulse,
                      history_next[i], i, history_closed[i + 1]));
    end
  endtask

  initial begin
    repeat (10) @(posedge clk);
    rst_pin_n <= 1'b1;
    repeat (10) @(posedge clk);

    $display("reset: pulses of 2 to 20 cycles at random phase");
    for (int pulse = 2; pulse <= 20; pulse++) begin
      history_reset.delete();
      history_closed.delete();
      history_ahead.delete();
      history_next.delete();
      #($urandom % PERIOD);
      rst_pin_n = 1'b0;
      #(pulse * PERIOD);
      rst_pin_n = 1'b1;
      repeat (10) @(posedge clk);
      check_window(pulse);
    end

    $display("reset: test mode opens the ports and keeps the logic reset on the synchronizer");
    test_mode = 1'b1;
    rst_pin_n = 1'b0;
    #1;
    check(rst_n == 1'b1, "test mode: reset follows the pin at once");
    check(closed == 1'b0, "test mode: port closed at once");
    check(closed_next == 1'b0, "test mode: port closing at once");
    repeat (5) @(posedge clk);
    #1;
    check(rst_n == 1'b0, "test mode: synchronized reset not asserted after five cycles");
    check(closed == 1'b0, "test mode: port closed during reset");
    check(closed_next == 1'b0, "test mode: port closing during reset");
    rst_pin_n = 1'b1;
    #1;
    check(rst_n == 1'b0, "test mode: reset follows the pin on release");
    repeat (5) @(posedge clk);
    #1;
    check(rst_n == 1'b1, "test mode: synchronized reset not released after five cycles");

    $display("reset: %0d checks, %0d misses", checks, errors);
    if (errors == 0) $display("TEST PASS");
    else $display("TEST FAIL");
    $finish;
  end

endmodule
