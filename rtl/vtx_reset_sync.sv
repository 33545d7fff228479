// Reset synchronizer

module vtx_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_in_n,
  input  logic              test_mode,
  output logic [COPIES-1:0] rst_out_n,
  output logic              rst_ahead_n,
  output logic              closed,
  output logic              closed_next
);

  logic              sync_n;
  logic              early_n;
  logic [COPIES-1:0] logic_n;
  logic              closing;
  logic              closed_q;

  // Bring both edges of the pin onto the clock
  vtx_sync #(.WIDTH(1), .STAGES(2)) u_sync (
    .clk (clk),
    .d   (rst_in_n),
    .q   (sync_n)
  );

  // Delay the logic reset one cycle behind the port-closed flag
  // The last stage is built in several equal flops, each for its own group of units, to
  // keep every reset net within reach of one cycle.
  always_ff @(posedge clk) begin
    early_n <= sync_n;
    logic_n <= {COPIES{early_n}};
  end

  // Close the ports from one cycle before entry to one cycle after exit
  assign closing = !sync_n | !early_n | !logic_n[0];

  always_ff @(posedge clk) begin
    closed_q <= closing;
  end

  // Leave the ports open in test mode for capture
  // The logic reset stays on the synchronizer's last flop in test mode too. It is a scan
  // flop, so the tester controls it, and the pin then reaches nothing but the first stage.
  assign rst_out_n = logic_n;
  assign closed = closed_q & !test_mode;

  // Give the next cycle's reset and flag to units that register their own copy
  // A unit that copies rst_ahead_n into a local flop sees the same reset edges as
  // rst_out_n, and a port flop loaded from closed_next follows closed exactly.
  assign rst_ahead_n = early_n;
  assign closed_next = closing & !test_mode;

endmodule
