// Lane unit testbench

module tb_lane;

  localparam int MAX_CYCLES = 1 << 16;
  localparam int MAX_TERMS = 1 << 16;
  localparam int MAX_SWEEPS = 1 << 10;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic        bc_valid;
  logic [3:0]  bc_k;
  logic [11:0] bc_y;
  logic        bc_first;
  logic        bc_last;
  logic        bc_sweep_first;
  logic        bc_sweep_last;
  logic [15:0] bc_bm;
  logic [4:0]  bc_te;
  logic [4:0]  bc_sh2;
  logic [16:0] bc_z0;
  logic [11:0] track_z;
  logic [7:0]  track_w;
  logic        mo_valid;
  logic [3:0]  mo_k;
  logic        mo_first;
  logic        mo_last;
  logic [30:0] mo_t0;
  logic [30:0] mo_t1;
  logic [30:0] mo_t2;
  logic        gibbs_first;

  vtx_lane dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (1'b0),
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
    .track_z        (track_z),
    .track_w        (track_w),
    .mo_valid       (mo_valid),
    .mo_k           (mo_k),
    .mo_first       (mo_first),
    .mo_last        (mo_last),
    .mo_t0          (mo_t0),
    .mo_t1          (mo_t1),
    .mo_t2          (mo_t2),
    .gibbs_first    (gibbs_first)
  );

  always #5 clk = ~clk;

  logic [83:0]  stimulus [MAX_CYCLES];
  logic [131:0] expected [MAX_TERMS];
  logic [31:0]  gibbs_cycles [MAX_SWEEPS];
  logic [31:0]  meta [3];

  int cycles;
  int terms;
  int sweeps;
  int term_index = 0;
  int gibbs_index = 0;
  int errors = 0;
  int gated_edges = 0;
  string vectors;

  task automatic drive(input logic [83:0] line);
    {bc_valid, bc_k, bc_y, bc_first, bc_last, bc_sweep_first, bc_sweep_last, bc_bm, bc_te, bc_sh2,
     bc_z0, track_z, track_w} = line;
  endtask

  task automatic report(input string message);
    errors++;
    if (errors <= 20) begin
      $display("MISMATCH %s", message);
    end
  endtask

  // Compare one cycle of the moment bus and the Gibbs pulse
  task automatic check(input int cycle);
    logic [31:0] at;
    logic [3:0]  k;
    logic        first;
    logic        last;
    logic [30:0] t0;
    logic [30:0] t1;
    logic [30:0] t2;
    if ($isunknown({mo_valid, gibbs_first})) begin
      report($sformatf("cycle %0d: unknown valid or first-Gibbs pulse", cycle));
    end
    if (mo_valid) begin
      if (term_index >= terms) begin
        report($sformatf("cycle %0d: moment term past the last expected one", cycle));
      end else begin
        {at, k, first, last, t0, t1, t2} = expected[term_index][130:0];
        if (at != cycle || k !== mo_k || first !== mo_first || last !== mo_last
            || t0 !== mo_t0 || t1 !== mo_t1 || t2 !== mo_t2) begin
          report($sformatf("term %0d: got cycle %0d k %0d first %0d last %0d t0 %0d t1 %0d t2 %0d, want cycle %0d k %0d first %0d last %0d t0 %0d t1 %0d t2 %0d",
                           term_index, cycle, mo_k, mo_first, mo_last, mo_t0, $signed(mo_t1), mo_t2,
                           at, k, first, last, t0, $signed(t1), t2));
        end
        term_index++;
      end
    end
    if (gibbs_first) begin
      if (gibbs_index >= sweeps || gibbs_cycles[gibbs_index] != cycle) begin
        report($sformatf("cycle %0d: unexpected first-Gibbs pulse", cycle));
      end
      gibbs_index++;
    end
  endtask

  always @(posedge dut.gated_clk) begin
    gated_edges++;
  end

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "no +vectors=DIR given");
    end
    $readmemh({vectors, "/meta.hex"}, meta);
    cycles = int'(meta[0]);
    terms = int'(meta[1]);
    sweeps = int'(meta[2]);
    if (cycles == 0 || cycles > MAX_CYCLES || terms == 0 || terms > MAX_TERMS || sweeps > MAX_SWEEPS) begin
      $fatal(1, "bad vector counts %0d %0d %0d", cycles, terms, sweeps);
    end
    $readmemh({vectors, "/stimulus.hex"}, stimulus, 0, cycles - 1);
    $readmemh({vectors, "/expected.hex"}, expected, 0, terms - 1);
    if (sweeps > 0) begin
      $readmemh({vectors, "/gibbs.hex"}, gibbs_cycles, 0, sweeps - 1);
    end
    $display("lane bench: %0d cycles, %0d expected terms, %0d sweeps", cycles, terms, sweeps);

    // Hold reset with the bus idle; the gate must run meanwhile
    drive('0);
    repeat (6) @(negedge clk);
    if (gated_edges < 4) begin
      report($sformatf("clock gate closed in reset (%0d edges)", gated_edges));
    end
    rst_n = 1'b1;

    // Drive one line per cycle and check the outputs of the same cycle
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      check(cycle);
      drive(stimulus[cycle]);
      if (cycle % 20000 == 0) begin
        $display("cycle %0d, %0d terms checked", cycle, term_index);
      end
    end

    // Let the pipeline drain, then expect the gate closed
    repeat (40) @(negedge clk);
    gated_edges = 0;
    repeat (40) @(negedge clk);
    if (gated_edges != 0) begin
      report($sformatf("clock gate open while idle (%0d edges)", gated_edges));
    end
    if (term_index != terms) begin
      report($sformatf("%0d of %0d moment terms seen", term_index, terms));
    end
    if (gibbs_index != sweeps) begin
      report($sformatf("%0d of %0d first-Gibbs pulses seen", gibbs_index, sweeps));
    end

    if (errors == 0) begin
      $display("PASS: %0d moment terms and %0d first-Gibbs pulses compared", term_index, gibbs_index);
      $finish;
    end else begin
      $fatal(1, "FAIL: %0d errors, %0d moment terms seen", errors, term_index);
    end
  end

endmodule
