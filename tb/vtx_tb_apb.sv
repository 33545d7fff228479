// APB requester and checks
module vtx_tb_apb (
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [7:0]  paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  localparam int TIMEOUT = 64;
  localparam real DRIVE_DELAY_NS = 1.0;

  int     errors = 0;
  longint edge_count = 0;
  int     low_edges = 0;
  int     high_edges = 0;
  bit     seen_low = 1'b0;
  realtime done_at = 0;

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
  end

  function automatic void error(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR [pclk %0d] apb: %s", edge_count, text);
  endfunction

  // Run one transfer; done is 0 when a reset or a time-out ended it
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output logic slverr, output bit done);
    transfer(1'b0, 1'b0, write, address, wdata, rdata, slverr, done);
  endtask

  // Start the setup phase at once rather than at the next edge
  task automatic access_now(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic slverr, output bit done);
    transfer(1'b1, 1'b0, write, address, wdata, rdata, slverr, done);
  endtask

  // Keep the transfer going through presetn, so that the port holds it until it opens
  task automatic access_held(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                             output logic [31:0] rdata, output logic slverr, output bit done);
    transfer(1'b0, 1'b1, write, address, wdata, rdata, slverr, done);
  endtask

  task automatic transfer(input bit immediate, input bit held, input bit write, input logic [7:0] address,
                          input logic [31:0] wdata, output logic [31:0] rdata, output logic slverr, output bit done);
    int waits;
    done = 1'b0;
    rdata = 'x;
    slverr = 1'b0;

    // setup phase, driven 1 ns after an edge unless it starts at once
    if (!immediate) begin
      @(posedge pclk);
      #(DRIVE_DELAY_NS);
    end
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? wdata : 32'h0;

    // access phase
    @(posedge pclk);
    #(DRIVE_DELAY_NS);
    penable = 1'b1;

    // apb_pready is sampled at the falling edge before the edge that completes the transfer
    waits = 0;
    forever begin
      @(negedge pclk);
      if (!presetn && !held)
        break;
      if (pready === 1'b1) begin
        if (waits == 0)
          error($sformatf("transfer to 0x%02h completed with no wait state", address));
        rdata = prdata;
        slverr = pslverr;
        done = 1'b1;
        break;
      end
      waits++;
      if (waits > TIMEOUT) begin
        error($sformatf("transfer to 0x%02h got no apb_pready in %0d cycles", address, TIMEOUT));
        break;
      end
    end
    // note the edge that completes the transfer
    @(posedge pclk);
    if (done)
      done_at = $realtime;
    #(DRIVE_DELAY_NS);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    if (done && slverr === 1'bx)
      error("apb_pslverr unknown at completion");
    if (done && !write && !slverr && $isunknown(rdata))
      error($sformatf("apb_prdata unknown in read of 0x%02h", address));
  endtask

  // Print the port at every edge when asked
  bit trace = 1'b0;
  initial
    trace = $test$plusargs("apb_trace");

  always @(negedge pclk)
    if (trace && (psel || pready))
      $display("apb edge %0d: psel %b penable %b pwrite %b paddr 0x%02h pready %b pslverr %b prdata 0x%08h",
               edge_count, psel, penable, pwrite, paddr, pready, pslverr, prdata);

  // Count rising edges in and out of presetn
  always @(posedge pclk) begin
    edge_count++;
    if (!presetn) begin
      seen_low = 1'b1;
      low_edges++;
      high_edges = 0;
    end else begin
      low_edges = 0;
      high_edges++;
    end
  end

  // Check apb_pready from the fourth edge of the power-up reset: low from the fourth edge after presetn falls
  // through the fifth after it rises
  always @(negedge pclk) begin
    if (edge_count >= 3) begin
      if ($isunknown(pready))
        error("apb_pready unknown");
      if (!presetn && low_edges >= 3 && pready !== 1'b0)
        error($sformatf("apb_pready high at edge %0d after presetn fell", low_edges + 1));
      if (presetn && seen_low && high_edges < 5 && pready !== 1'b0)
        error($sformatf("apb_pready high at edge %0d after presetn rose", high_edges + 1));
    end
  end

endmodule
