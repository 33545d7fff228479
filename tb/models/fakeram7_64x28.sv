// Track bank SRAM model

module fakeram7_64x28 (
  output reg [27:0] rd_out,
  input      [5:0]  addr_in,
  input             we_in,
  input      [27:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [27:0] memory [64];

  // Write, or read into the output latch
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        rd_out <= 28'bx;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
