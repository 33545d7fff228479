// Scan shift testbench

`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = 16;
  localparam int HALF_PERIOD = 5;
  localparam int MARGIN = 1024;
  localparam int MIN_COMPARED = 256;

  logic        clk;
  logic        pclk;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;

  int expected_length [CHAINS];
  int max_length;
  int cycles;
  bit stimulus [CHAINS][$];
  bit response [CHAINS][$];
  logic [31:0] lfsr [CHAINS];
  int errors;

  // Hold every functional input still, the scan enable and test mode high
  inverurie_vtx dut (
    .clk         (clk),
    .rst_n       (1'b0),
    .pclk        (pclk),
    .presetn     (1'b0),
    .trk0_tdata  (64'd0),
    .trk0_tvalid (1'b0),
    .trk0_tlast  (1'b0),
    .trk0_tuser  (1'b0),
    .trk0_tready (),
    .trk1_tdata  (64'd0),
    .trk1_tvalid (1'b0),
    .trk1_tlast  (1'b0),
    .trk1_tuser  (1'b0),
    .trk1_tready (),
    .res_tdata   (),
    .res_tvalid  (),
    .res_tlast   (),
    .res_tuser   (),
    .res_tready  (1'b0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (8'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Run both clocks at the shift period, in phase
  initial begin
    clk = 1'b0;
    pclk = 1'b0;
    forever begin
      #HALF_PERIOD;
      clk = !clk;
      pclk = !pclk;
    end
  end

  // Step one chain's pattern generator
  function automatic bit next_bit(int chain);
    bit feedback;
    feedback = lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0];
    lfsr[chain] = {lfsr[chain][30:0], feedback};
    return feedback;
  endfunction

  // Find the shift delay at which a chain's output repeats its input, with one inversion a flop
  function automatic int measured_length(int chain);
    for (int delay = 1; delay <= cycles - MIN_COMPARED; delay++) begin
      bit invert;
      bit match;
      invert = delay[0];
      match = 1'b1;
      for (int cycle = delay; cycle < cycles; cycle++) begin
        if (response[chain][cycle] != (stimulus[chain][cycle - delay] ^ invert)) begin
          match = 1'b0;
          break;
        end
      end
      if (match) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    // Read the lengths that the stitching reported
    max_length = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, expected_length[chain])) begin
        $display("scan: FAIL no expected length for chain %0d", chain);
        $fatal(1);
      end
      if (expected_length[chain] > max_length) begin
        max_length = expected_length[chain];
      end
      lfsr[chain] = 32'h1234_5678 ^ (chain * 32'h0101_0107);
    end
    cycles = max_length + MARGIN;
    scan_in = '0;
    $display("scan: shifting %0d cycles through %0d chains, longest expected %0d", cycles, CHAINS, max_length);

    // Drive scan_in after each falling edge and sample scan_out before it changes
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit value;
        response[chain].push_back(scan_out[chain] === 1'b1);
        value = next_bit(chain);
        stimulus[chain].push_back(value);
        scan_in[chain] = value;
      end
      if (cycle % 1000 == 999) begin
        $display("scan: %0d cycles shifted", cycle + 1);
      end
    end

    // Check the length and content of every chain
    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      length = measured_length(chain);
      if (length < 0) begin
        $display("scan: chain %2d BROKEN, scan_out never repeats scan_in (expected length %0d)", chain,
                 expected_length[chain]);
        errors++;
      end else if (length != expected_length[chain]) begin
        $display("scan: chain %2d length %0d, expected %0d", chain, length, expected_length[chain]);
        errors++;
      end else begin
        $display("scan: chain %2d length %0d, %0d bits matched, %s", chain, length, cycles - length,
                 length[0] ? "inverted" : "not inverted");
      end
    end

    if (errors == 0) begin
      $display("scan: PASS all %0d chains shift with their expected lengths", CHAINS);
      $finish;
    end else begin
      $display("scan: FAIL %0d of %0d chains", errors, CHAINS);
      $fatal(1);
    end
  end

  // Cut one chain under +cut, for the check's own test
  `include "scan_cut.svh"

endmodule
