// Reset synchronizer

module lic_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst,
  output logic port_rst
);

  logic asserted;
  logic rst_q;
  logic release_q;

  // Synchronize both edges of the reset pin
  lic_sync u_sync (
    .clk (clk),
    .d   (~rst_n),
    .q   (asserted)
  );

  always_ff @(posedge clk) begin
    rst_q <= asserted;
    release_q <= rst_q;
  end

  // Port reset
  // It rises with the synchronizer output, a cycle ahead of rst, and falls a cycle after rst, so a port register
  // never completes a transfer in a cycle in which the logic behind it is in reset.
  assign port_rst = scan_mode ? ~rst_n : (asserted | rst_q | release_q);

  // Core reset
  assign rst = scan_mode ? ~rst_n : rst_q;

endmodule
