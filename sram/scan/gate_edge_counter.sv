// Clock gate edge counter

module gate_edge_counter (
  input logic clk,
  input logic enable,
  input logic gated_clk
);

  int clock_edges = 0;
  int gated_edges = 0;
  int scan_edges = 0;

  always @(posedge clk) begin
    if (scan_assertions_harness.shifting) begin
      clock_edges++;
    end
  end

  // Count the edges that the enable alone would have held back
  always @(posedge gated_clk) begin
    if (scan_assertions_harness.shifting) begin
      gated_edges++;
      if (enable === 1'b0) begin
        scan_edges++;
      end
    end
  end

  // Drive the cell's enable pin high while the shift carries scan data
  // In the RTL the enables still follow the functional state during a shift, and only scan data in the enable
  // logic's flops can open a gate that the gate-closed assertions expect closed.
  always @(scan_assertions_harness.scan_data) begin
    if (scan_assertions_harness.scan_data) begin
      force lic_clock_gate.u_icg.ENA = 1'b1;
    end else begin
      release lic_clock_gate.u_icg.ENA;
    end
  end

  // Report to the harness once the shift ends
  always @(scan_assertions_harness.shift_done) begin
    scan_assertions_harness.judge_gate($sformatf("%m"), clock_edges, gated_edges, scan_edges);
  end

endmodule
