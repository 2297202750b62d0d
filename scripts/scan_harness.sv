// Scan shift through every chain

module scan_harness;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 10.0;
  localparam real DRIVE_NS = 2.0;
  localparam int CHAINS = 8;
  localparam int PATTERN_BITS = 256;

  // Options
  string chain_file = "build/layout/scan_chains.txt";
  int seed = 1;

  // Ports
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic [3:0] m_axis_tkeep;
  logic [2:0] m_axis_tid;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  // Resets stay released: in scan mode they come from the pins, and the flops load scan_in alone.
  lic_engine dut (
    .core_clk      (core_clk),
    .apb_clk       (apb_clk),
    .core_rst_n    (1'b1),
    .apb_rst_n     (1'b1),
    .s_axis_tdata  (16'd0),
    .s_axis_tuser  (2'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tid    (m_axis_tid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b0),
    .apb_paddr     (12'd0),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Both clocks in phase at the shift period
  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      core_clk = ~core_clk;
      apb_clk = ~apb_clk;
    end
  end

  // Chains as the layout flow stitched them
  int length [CHAINS];
  string clock [CHAINS];

  task automatic read_chains();
    int file;
    int chain;
    int position;
    string line;
    string chain_clock;
    string flop;

    file = $fopen(chain_file, "r");
    if (file == 0) begin
      $fatal(1, "scan: cannot read %s", chain_file);
    end
    while ($fgets(line, file) != 0) begin
      if (line.len() == 0 || line[0] == "#") begin
        continue;
      end
      if ($sscanf(line, "%d %d %s %s", chain, position, chain_clock, flop) != 4 || chain < 0 || chain >= CHAINS) begin
        $fatal(1, "scan: cannot read the line '%s' of %s", line, chain_file);
      end
      if (position != length[chain]) begin
        $fatal(1, "scan: chain %0d lists position %0d after %0d flops", chain, position, length[chain]);
      end
      length[chain]++;
      clock[chain] = chain_clock;
    end
    $fclose(file);
  endtask

  // Shift a random pattern in and compare each bit at scan_out once it has passed the whole chain
  // Every scan flop shifts out on QN, so a bit arrives inverted when the chain length is odd.
  logic pattern [CHAINS][$];
  int longest;
  int compared [CHAINS];
  int wrong [CHAINS];

  initial begin
    logic expected;

    void'($value$plusargs("chains=%s", chain_file));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    read_chains();
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("scan: chain %0d on %s, %0d flops, %s", k, clock[k], length[k],
               length[k] % 2 ? "inverting" : "not inverting");
      if (length[k] == 0) begin
        $fatal(1, "scan: chain %0d is empty in %s", k, chain_file);
      end
      longest = length[k] > longest ? length[k] : longest;
    end

    for (int cycle = 1; cycle <= longest + PATTERN_BITS; cycle++) begin
      #(DRIVE_NS);
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = $urandom_range(1);
        pattern[k].push_back(scan_in[k]);
      end
      @(posedge core_clk);
      #(DRIVE_NS);
      for (int k = 0; k < CHAINS; k++) begin
        if (cycle >= length[k]) begin
          expected = pattern[k][cycle - length[k]] ^ length[k][0];
          compared[k]++;
          if (scan_out[k] !== expected) begin
            wrong[k]++;
            if (wrong[k] <= 3) begin
              $display("scan: chain %0d, shift %0d: scan_out %b, expected %b", k, cycle, scan_out[k], expected);
            end
          end
        end
      end
      if (cycle % 200 == 0) begin
        $display("scan: %0d of %0d shifts", cycle, longest + PATTERN_BITS);
      end
    end

    // Judge every chain
    for (int k = 0; k < CHAINS; k++) begin
      $display("scan: chain %0d, %0d bits compared, %0d wrong", k, compared[k], wrong[k]);
    end
    if (wrong.sum() != 0) begin
      $fatal(1, "scan shift: FAIL");
    end
    $display("scan shift: PASS");
    $finish;
  end

endmodule
