// Simulation watchdog
module vtx_tb_watchdog (
  input logic        clk,
  input logic [63:0] cycle
);

  longint limit = 400_000;
  bit     expired = 1'b0;

  always @(posedge clk) begin
    if (!expired && cycle >= limit) begin
      expired = 1'b1;
      $display("ERROR [%0d] watchdog: run exceeded %0d core cycles", cycle, limit);
    end
  end

endmodule
