// Clock gate edge probe

package vtx_gate_count;

  localparam int MAX_LANES = 16;

  int     lanes_seen = 0;
  longint lane_edges[MAX_LANES];

endpackage

module vtx_gate_probe (
  input logic gated_clk
);

  int lane = -1;

  // Find the lane index in the gate's instance path
  function automatic int lane_of(input string path);
    int value;
    for (int i = 0; i + 7 <= path.len(); i++) begin
      if (path.substr(i, i + 6) == "g_lane[") begin
        value = 0;
        for (int k = i + 7; k < path.len() && path.getc(k) >= "0" && path.getc(k) <= "9"; k++)
          value = value * 10 + (path.getc(k) - "0");
        return value;
      end
    end
    return -1;
  endfunction

  function automatic bit names_lane_gate(input string path);
    for (int i = 0; i + 12 <= path.len(); i++)
      if (path.substr(i, i + 11) == "u_clock_gate")
        return 1'b1;
    return 1'b0;
  endfunction

  // Register a lane's gate by its path, which is flattened in the mutant runs
  initial begin
    string path;
    path = $sformatf("%m");
    if (names_lane_gate(path)) begin
      lane = lane_of(path);
      if (lane >= 0 && lane < vtx_gate_count::MAX_LANES)
        vtx_gate_count::lanes_seen++;
      else
        lane = -1;
    end
  end

  always @(posedge gated_clk)
    if (lane >= 0)
      vtx_gate_count::lane_edges[lane]++;

endmodule

// Watch every gate cell so that the lanes' gates are found in the RTL and in a flattened netlist alike
bind ICGx1_ASAP7_75t_R vtx_gate_probe u_gate_probe (.gated_clk(GCLK));
