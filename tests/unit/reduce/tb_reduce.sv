// Reduction tree unit testbench

module tb_reduce;

  localparam int TERMS = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // Sum six and three lanes, signed and unsigned, with the same inputs
  logic             in_valid;
  logic [3:0]       in_k;
  logic             in_first;
  logic             in_last;
  logic [5:0][30:0] in_terms;

  logic        out_valid [4];
  logic [3:0]  out_k [4];
  logic        out_first [4];
  logic        out_last [4];
  logic [33:0] out_sum [4];

  vtx_reduce #(.LANES(6), .SIGNED(1'b0)) u_six_unsigned (
    .clk, .rst_n, .test_enable (1'b0), .in_valid, .in_k, .in_first, .in_last, .in_terms (in_terms),
    .out_valid (out_valid[0]), .out_k (out_k[0]), .out_first (out_first[0]), .out_last (out_last[0]),
    .out_sum (out_sum[0])
  );

  vtx_reduce #(.LANES(6), .SIGNED(1'b1)) u_six_signed (
    .clk, .rst_n, .test_enable (1'b0), .in_valid, .in_k, .in_first, .in_last, .in_terms (in_terms),
    .out_valid (out_valid[1]), .out_k (out_k[1]), .out_first (out_first[1]), .out_last (out_last[1]),
    .out_sum (out_sum[1])
  );

  vtx_reduce #(.LANES(3), .SIGNED(1'b0)) u_three_unsigned (
    .clk, .rst_n, .test_enable (1'b0), .in_valid, .in_k, .in_first, .in_last, .in_terms (in_terms[2:0]),
    .out_valid (out_valid[2]), .out_k (out_k[2]), .out_first (out_first[2]), .out_last (out_last[2]),
    .out_sum (out_sum[2])
  );

  vtx_reduce #(.LANES(3), .SIGNED(1'b1)) u_three_signed (
    .clk, .rst_n, .test_enable (1'b0), .in_valid, .in_k, .in_first, .in_last, .in_terms (in_terms[2:0]),
    .out_valid (out_valid[3]), .out_k (out_k[3]), .out_first (out_first[3]), .out_last (out_last[3]),
    .out_sum (out_sum[3])
  );

  // Reference sums of the last two cycles
  logic [33:0] want_sum [4][2];
  logic [5:0]  want_tags [2];
  logic [1:0]  want_valid;
  int errors = 0;
  int compared = 0;

  function automatic logic [33:0] reference(input logic [5:0][30:0] terms, input int lanes, input bit signed_terms);
    longint total = 0;
    for (int i = 0; i < lanes; i++) begin
      total += signed_terms ? longint'($signed(terms[i])) : longint'(terms[i]);
    end
    return 34'(total);
  endfunction

  task automatic pick(output logic [30:0] term);
    case ($urandom_range(0, 5))
      0: term = '0;
      1: term = 31'h7fff_ffff;
      2: term = 31'h4000_0000;
      3: term = 31'h3fff_ffff;
      default: term = 31'($urandom);
    endcase
  endtask

  initial begin
    in_valid = 1'b0;
    in_k = '0;
    in_first = 1'b0;
    in_last = 1'b0;
    in_terms = '0;
    want_valid = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    for (int n = 0; n < TERMS + 3; n++) begin
      @(negedge clk);

      // Compare the outputs with the sums of two cycles ago
      for (int u = 0; u < 4; u++) begin
        if (out_valid[u] !== want_valid[1]) begin
          errors++;
          $display("MISMATCH tree %0d valid %b, want %b at %0d", u, out_valid[u], want_valid[1], n);
        end
        if (want_valid[1]) begin
          compared++;
          if (out_sum[u] !== want_sum[u][1] || {out_k[u], out_first[u], out_last[u]} !== want_tags[1]) begin
            errors++;
            if (errors < 20) begin
              $display("MISMATCH tree %0d at %0d: sum %h want %h", u, n, out_sum[u], want_sum[u][1]);
            end
          end
        end
      end

      // Drive new terms, with some bubbles
      in_valid = (n < TERMS) && ($urandom_range(0, 7) != 0);
      in_k = 4'($urandom);
      in_first = 1'($urandom);
      in_last = 1'($urandom);
      for (int i = 0; i < 6; i++) begin
        pick(in_terms[i]);
      end
      want_valid = {want_valid[0], in_valid};
      want_tags[1] = want_tags[0];
      want_tags[0] = {in_k, in_first, in_last};
      for (int u = 0; u < 4; u++) begin
        want_sum[u][1] = want_sum[u][0];
        want_sum[u][0] = reference(in_terms, u < 2 ? 6 : 3, u % 2 == 1);
      end
    end
    if (errors == 0 && compared > TERMS * 3) begin
      $display("PASS: %0d sums compared", compared);
      $finish;
    end else begin
      $fatal(1, "FAIL: %0d errors in %0d sums", errors, compared);
    end
  end

endmodule
