// Workload power harness

module workload_harness;
  timeunit 1ns;
  timeprecision 1ps;

  string vcd_file = "workload.vcd";

  lic_engine_tb bench ();

  // Dump the engine alone over the whole run, as the sign-off takes the workload's activity
  initial begin
    void'($value$plusargs("vcd=%s", vcd_file));
    $display("workload harness: dumping bench.dut to %s", vcd_file);
    $dumpfile(vcd_file);
    $dumpvars(0, bench.dut);
  end

endmodule
