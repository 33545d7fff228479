// Track link driver
module vtx_tb_track_link #(
  parameter int LINK = 0
) (
  input  logic        clk,
  output logic [63:0] tdata,
  output logic        tvalid,
  output logic        tlast,
  output logic        tuser,
  input  logic        tready
);

  // beat: {tuser, tlast, tdata}
  logic [65:0] beats[$];
  int          gap_percent = 0;
  bit          hold = 1'b0;
  int unsigned random_state = 32'h1234_5678 ^ LINK;
  longint      sent = 0;

  initial begin
    tdata = '0;
    tvalid = 1'b0;
    tlast = 1'b0;
    tuser = 1'b0;
  end

  function automatic void seed(input int unsigned value);
    random_state = value ^ (32'h9E37_79B9 * (LINK + 1));
    if (random_state == 0)
      random_state = 32'h1;
  endfunction

  function automatic int unsigned draw();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic void push(input logic [65:0] beat);
    beats.push_back(beat);
  endfunction

  function automatic int pending();
    return beats.size() + (tvalid ? 1 : 0);
  endfunction

  // Drop beats not yet presented; a presented beat stays until it is taken
  function automatic void flush();
    beats.delete();
  endfunction

  // Sample at the falling edge whether the coming rising edge takes the beat
  bit taken = 1'b0;
  real drive_delay_ns = 0.1;

  always @(negedge clk)
    taken = tvalid === 1'b1 && tready === 1'b1;

  // Present the next beat shortly after the edge that took the current one
  always @(posedge clk) begin
    #(drive_delay_ns);
    if (!tvalid || taken) begin
      if (tvalid)
        sent++;
      taken = 1'b0;
      if (beats.size() != 0 && !hold && (gap_percent == 0 || (draw() % 100) >= gap_percent)) begin
        logic [65:0] beat;
        beat = beats.pop_front();
        tuser = beat[65];
        tlast = beat[64];
        tdata = beat[63:0];
        tvalid = 1'b1;
      end else begin
        tvalid = 1'b0;
        tuser = 1'b0;
        tlast = 1'b0;
        tdata = '0;
      end
    end
  end

endmodule
