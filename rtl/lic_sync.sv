// Two-flop synchronizer

module lic_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic capture_q;
  logic stable_q;

  always_ff @(posedge clk) begin
    capture_q <= d;
    stable_q <= capture_q;
  end

  assign q = stable_q;

endmodule
