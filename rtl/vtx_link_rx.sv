// Track link receiver

module vtx_link_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        closed_next,
  input  logic        enable,
  input  logic        granted,
  input  logic [63:0] s_tdata,
  input  logic        s_tvalid,
  input  logic        s_tlast,
  input  logic        s_tuser,
  output logic        s_tready,
  output logic [63:0] out_data,
  output logic        out_last,
  output logic        out_user,
  output logic        out_valid,
  input  logic        out_ready
);

  localparam int DEPTH = 4;

  logic        ready_q;
  logic        port_ready;
  logic        pin_valid;
  logic [65:0] pin_beat;
  logic [65:0] entry [DEPTH];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;
  logic [2:0]  count_next;
  logic [2:0]  fill;
  logic        ready_next;
  logic        pop;

  // Drive ready at the pin straight from a flop
  assign s_tready = port_ready;

  // Register the beat at the pin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= s_tvalid & s_tready;
    end
  end

  // Keep the beat on the free clock. The only exact enable would be the port's own valid,
  // which arrives too late for a clock gate, and ready alone is high in most idle cycles.
  always_ff @(posedge clk) begin
    pin_beat <= {s_tuser, s_tlast, s_tdata};
  end

  // Queue the beats in a ring
  assign pop = out_valid & out_ready;

  // Clock each entry only on its own write
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [65:0] value;

    vtx_clock_gate u_gate (
      .clk         (clk),
      .enable      (pin_valid & (write_pointer == 2'(i))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= pin_beat;
    end

    assign entry[i] = value;
  end

  // Keep the head's valid in its own flop, which the merger's grant logic reads first
  assign count_next = count + {2'b0, pin_valid} - {2'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
      out_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {1'b0, pin_valid};
      read_pointer <= read_pointer + {1'b0, pop};
      count <= count_next;
      out_valid <= count_next != 3'd0;
    end
  end

  // Offer ready only if the queue has room without counting on pops, which keeps the
  // merger off this path. A link whose packet is not open holds at most two beats.
  assign fill = count + {2'b0, pin_valid} + {2'b0, ready_q};

  assign ready_next = enable & (fill <= (granted ? 3'd3 : 3'd1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  // Hide ready at the port while the logic behind it resets
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_ready <= 1'b0;
    end else begin
      port_ready <= ready_next & !closed_next;
    end
  end

  assign out_data = entry[read_pointer][63:0];
  assign out_last = entry[read_pointer][64];
  assign out_user = entry[read_pointer][65];

endmodule
