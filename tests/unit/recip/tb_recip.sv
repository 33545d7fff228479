// Reciprocal unit testbench

module tb_recip;

  localparam int COUNT = 1 << 15;
  localparam int LATENCY = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic        in_valid;
  logic [15:0] in_mantissa;
  logic [15:0] in_tag;
  logic        out_valid;
  logic [15:0] out_recip;
  logic [15:0] out_tag;
  logic        busy;

  vtx_recip #(.TAG_WIDTH(16)) dut (
    .clk, .rst_n, .in_valid, .in_mantissa, .in_tag, .out_valid, .out_recip, .out_tag, .busy
  );

  logic [31:0] expected [COUNT];
  int sent_cycle [COUNT];
  int cycle = 0;
  int received = 0;
  int errors = 0;
  string vectors;

  // Check each result against the model, in order, with its tag and latency
  always @(negedge clk) begin
    if (rst_n) begin
      if (out_valid) begin
        if (received >= COUNT) begin
          errors++;
        end else if (out_recip !== expected[received][15:0] || out_tag !== 16'(received)
                     || cycle - sent_cycle[received] != LATENCY) begin
          errors++;
          if (errors < 20) begin
            $display("MISMATCH n %h: got %h tag %0d, want %h tag %0d", expected[received][31:16],
                     out_recip, out_tag, expected[received][15:0], received);
          end
        end
        received++;
      end
      cycle++;
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "no +vectors=DIR given");
    end
    $readmemh({vectors, "/expected.hex"}, expected);
    in_valid = 1'b0;
    in_mantissa = '0;
    in_tag = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Send every mantissa, back to back and then with gaps
    for (int i = 0; i < COUNT; i++) begin
      @(negedge clk);
      while (i >= COUNT / 2 && $urandom_range(0, 3) == 0) begin
        in_valid = 1'b0;
        in_mantissa = 16'($urandom);
        @(negedge clk);
      end
      in_valid = 1'b1;
      in_mantissa = expected[i][31:16];
      in_tag = 16'(i);
      sent_cycle[i] = cycle;
    end
    @(negedge clk);
    in_valid = 1'b0;
    repeat (LATENCY + 4) @(negedge clk);
    if (busy) begin
      errors++;
      $display("MISMATCH busy after the last result");
    end
    if (errors == 0 && received == COUNT) begin
      $display("PASS: %0d reciprocals compared", received);
      $finish;
    end else begin
      $fatal(1, "FAIL: %0d errors, %0d of %0d results", errors, received, COUNT);
    end
  end

endmodule
