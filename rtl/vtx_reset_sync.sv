// Reset synchronizer

module vtx_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n,
  output logic closed
);

  logic sync_n;
  logic early_n;
  logic logic_n;
  logic closed_q;

  // Bring both edges of the pin onto the clock
  vtx_sync #(.WIDTH(1), .STAGES(2)) u_sync (
    .clk (clk),
    .d   (rst_in_n),
    .q   (sync_n)
  );

  // Delay the logic reset one cycle behind the port-closed flag
  always_ff @(posedge clk) begin
    early_n <= sync_n;
    logic_n <= early_n;
  end

  // Close the ports from one cycle before entry to one cycle after exit
  always_ff @(posedge clk) begin
    closed_q <= !sync_n | !early_n | !logic_n;
  end

  // Leave the ports open in test mode for capture
  // The logic reset stays on the synchronizer's last flop in test mode too. It is a scan
  // flop, so the tester controls it, and the pin then reaches nothing but the first stage.
  assign rst_out_n = logic_n;
  assign closed = closed_q & !test_mode;

endmodule
