// Root clock gate probe

module rsc_gate_probe (
  input logic gated_clk
);

  int slice = -1;

  // Find the root gate by its instance path, which reads alike in RTL and in a flattened netlist with kept names
  initial begin
    string path;
    path = $sformatf("%m");
    rsc_tb.gate_cells += 1;
    for (int i = 0; i + 11 <= path.len(); i++) begin
      if (path.substr(i, i + 10) == "u_root_gate") begin
        for (int j = 0; j + 7 < i; j++) begin
          if (path.substr(j, j + 6) == "u_slice" && path[j + 7] >= "0" && path[j + 7] <= "3") begin
            slice = path[j + 7] - "0";
          end
        end
      end
    end
    if (slice >= 0) rsc_tb.root_gates[slice] += 1;
  end

  always @(posedge gated_clk) begin
    if (slice >= 0) rsc_tb.root_edges[slice] += 1;
  end

endmodule

bind ICGx2_ASAP7_75t_R rsc_gate_probe u_gate_probe (.gated_clk(GCLK));
