// Four-state reset testbench

`timescale 1ps / 100fs

module xprop_tb;

  localparam int CLK_PERIOD = 709;
  localparam int PCLK_PERIOD = 10000;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES = 8;
  localparam int WATCH_PCLK_CYCLES = 40;

  logic        clk;
  logic        pclk;
  logic        rst_n;
  logic        presetn;
  logic        trk0_tready;
  logic        trk1_tready;
  logic [63:0] res_tdata;
  logic        res_tvalid;
  logic        res_tlast;
  logic        res_tuser;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [15:0] scan_out;
  int          errors;
  int          samples;
  bit          checking;
  bit          together;
  int          lag_ns;

  // Keep every other input idle and known
  inverurie_vtx dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .trk0_tdata  (64'd0),
    .trk0_tvalid (1'b0),
    .trk0_tlast  (1'b0),
    .trk0_tuser  (1'b0),
    .trk0_tready (trk0_tready),
    .trk1_tdata  (64'd0),
    .trk1_tvalid (1'b0),
    .trk1_tlast  (1'b0),
    .trk1_tuser  (1'b0),
    .trk1_tready (trk1_tready),
    .res_tdata   (res_tdata),
    .res_tvalid  (res_tvalid),
    .res_tlast   (res_tlast),
    .res_tuser   (res_tuser),
    .res_tready  (1'b1),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (8'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = !clk;
  end

  initial begin
    pclk = 1'b0;
    forever #(PCLK_PERIOD / 2.0) pclk = !pclk;
  end

  // Report every control output that is unknown
  function automatic int unknown_controls(string when);
    int count;
    count = 0;
    if ($isunknown(trk0_tready)) begin $display("xprop: trk0_tready is %b %s", trk0_tready, when); count++; end
    if ($isunknown(trk1_tready)) begin $display("xprop: trk1_tready is %b %s", trk1_tready, when); count++; end
    if ($isunknown(res_tvalid)) begin $display("xprop: res_tvalid is %b %s", res_tvalid, when); count++; end
    if ($isunknown(res_tlast)) begin $display("xprop: res_tlast is %b %s", res_tlast, when); count++; end
    if ($isunknown(res_tuser)) begin $display("xprop: res_tuser is %b %s", res_tuser, when); count++; end
    if ($isunknown(apb_pready)) begin $display("xprop: apb_pready is %b %s", apb_pready, when); count++; end
    if ($isunknown(apb_pslverr)) begin $display("xprop: apb_pslverr is %b %s", apb_pslverr, when); count++; end
    return count;
  endfunction

  // Sample the control outputs just before every edge of their own clock
  always @(negedge clk) begin
    if (checking) begin
      samples++;
      if (unknown_controls($sformatf("at %0.3f ns (clk)", $realtime / 1000.0)) != 0) begin
        errors++;
      end
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      samples++;
      if (unknown_controls($sformatf("at %0.3f ns (pclk)", $realtime / 1000.0)) != 0) begin
        errors++;
      end
    end
  end

  initial begin
    errors = 0;
    samples = 0;
    checking = 1'b0;

    // Assert both resets from power-up, with every register unknown
    // With +lag_ns=N, presetn follows rst_n by N ns, which the interface allows up to about 20.
    rst_n = 1'b0;
    lag_ns = 0;
    void'($value$plusargs("lag_ns=%d", lag_ns));
    if (lag_ns == 0) begin
      presetn = 1'b0;
    end else begin
      presetn = 1'b1;
      fork
        #(lag_ns * 1000) presetn = 1'b0;
      join_none
      $display("xprop: presetn asserted %0d ns after rst_n", lag_ns);
    end
    $display("xprop: both resets asserted, rst_n for %0d clk and presetn for %0d pclk cycles",
             CORE_RESET_CYCLES, APB_RESET_CYCLES);
    // Release each reset after its own minimum, or both together after the longer one
    together = $test$plusargs("together");
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        if (together) begin
          wait (presetn);
        end
        #1 rst_n = 1'b1;
        $display("xprop: rst_n released at %0.3f ns", $realtime / 1000.0);
      end
      begin
        if (lag_ns != 0) begin
          #(lag_ns * 1000 + 1);
        end
        repeat (APB_RESET_CYCLES) @(posedge pclk);
        #1 presetn = 1'b1;
        $display("xprop: presetn released at %0.3f ns", $realtime / 1000.0);
      end
    join

    // Check from the end of both minimum lengths on
    checking = 1'b1;
    if (unknown_controls("as both resets end") != 0) begin
      errors++;
    end
    repeat (WATCH_PCLK_CYCLES) @(posedge pclk);
    checking = 1'b0;

    $display("xprop: %0d samples over %0d pclk cycles after reset, trk_tready %b%b res_tvalid %b apb_pready %b",
             samples, WATCH_PCLK_CYCLES, trk1_tready, trk0_tready, res_tvalid, apb_pready);
    if (errors == 0) begin
      $display("xprop: PASS no control output is unknown after both resets");
    end else begin
      $display("xprop: FAIL %0d samples hold an unknown control output", errors);
      $error("unknown control outputs after reset");
    end
    $finish;
  end

endmodule
