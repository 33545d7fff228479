// Track bank

module vtx_bank
  import vtx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [1:0]  owner,
  input  logic        load_write,
  input  logic [5:0]  load_addr,
  input  logic [19:0] load_data,
  input  logic        lane_read,
  input  logic [5:0]  lane_addr,
  input  logic        out_read,
  input  logic [5:0]  out_addr,
  output logic [19:0] read_data
);

  logic        owner_load;
  logic        owner_lane;
  logic        owner_out;
  logic        select_load;
  logic        select_lane;
  logic        select_out;
  logic        ram_enable;
  logic        ram_write;
  logic [5:0]  ram_addr;
  logic [27:0] ram_read;
  logic        read_pending;
  logic        read_clk;

  // Decode the owner a cycle ahead, since it changes only between uses of the slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner_load <= 1'b0;
      owner_lane <= 1'b0;
      owner_out <= 1'b0;
    end else begin
      owner_load <= owner == OWNER_LOAD;
      owner_lane <= owner == OWNER_LANES;
      owner_out <= owner == OWNER_OUT;
    end
  end

  // Pick the port that owns the bank
  assign select_load = owner_load & load_write;
  assign select_lane = owner_lane & lane_read;
  assign select_out = owner_out & out_read;
  assign ram_enable = select_load | select_lane | select_out;
  assign ram_write = select_load;

  always_comb begin
    ram_addr = lane_addr;
    if (owner_load) begin
      ram_addr = load_addr;
    end else if (owner_out) begin
      ram_addr = out_addr;
    end
  end

  fakeram7_64x28 u_ram (
    .rd_out  (ram_read),
    .addr_in (ram_addr),
    .we_in   (ram_write),
    .wd_in   ({8'd0, load_data}),
    .clk     (clk),
    .ce_in   (ram_enable)
  );

  // Capture the macro output one cycle after each read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= ram_enable & !ram_write;
    end
  end

  // Clock the read data only in the cycle after a read
  vtx_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= ram_read[19:0];
  end

  // The upper byte is written as zero and never read
  logic unused_upper;
  assign unused_upper = ^ram_read[27:20];

endmodule
