// Result link sink and stream checks
module vtx_tb_result_link (
  input  logic        clk,
  input  logic [63:0] cycle,
  input  logic        checks_on,
  input  logic        core_reset_window,
  input  logic [63:0] tdata,
  input  logic        tvalid,
  input  logic        tlast,
  input  logic        tuser,
  output logic        tready
);

  int          stall_percent = 0;
  bit          stall = 1'b0;
  int unsigned random_state = 32'h0BAD_CAFE;
  int          errors = 0;
  longint      stall_cycles = 0;
  logic        held = 1'b0;
  logic [65:0] held_beat;

  initial
    tready = 1'b0;


  function automatic void seed(input int unsigned value);
    random_state = value ^ 32'h7F4A_7C15;
    if (random_state == 0)
      random_state = 32'h1;
  endfunction

  function automatic int unsigned draw();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic void error(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR [%0d] result link: %s", cycle, text);
  endfunction

  real drive_delay_ns = 0.1;

  // Draw ready for the next cycle, shortly after the edge
  always @(posedge clk) begin
    #(drive_delay_ns);
    if (stall)
      tready = 1'b0;
    else if (stall_percent == 0)
      tready = 1'b1;
    else
      tready = (draw() % 100) >= stall_percent;
  end

  // Check at the falling edge that an offered beat is held until it is taken; a core reset may withdraw it
  always @(negedge clk) begin
    if (!tready)
      stall_cycles++;
    if (checks_on) begin
      if ($isunknown(tvalid))
        error("res_tvalid is unknown");
      else if (tvalid && $isunknown({tdata, tlast, tuser}))
        error("res_tdata, res_tlast or res_tuser unknown while res_tvalid is high");
      if (held && !core_reset_window) begin
        if (tvalid !== 1'b1)
          error("res_tvalid fell before the beat was taken");
        else if ({tuser, tlast, tdata} !== held_beat)
          error($sformatf("beat changed while not ready: %h to %h", held_beat, {tuser, tlast, tdata}));
      end
    end
    held = (tvalid === 1'b1) && !tready;
    held_beat = {tuser, tlast, tdata};
  end

endmodule
