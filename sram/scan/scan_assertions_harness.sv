// Scan shift harness with gate-closed assertions

module scan_assertions_harness;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD_NS = 0.8;
  localparam real APB_PERIOD_NS = 5.0;
  localparam real APB_PHASE_NS = 1.713;
  localparam real APB_DRIVE_NS = 0.5;
  localparam real CORE_DRIVE_NS = 0.16;
  localparam int STIM_DEPTH = 1 << 17;
  localparam int REFERENCE_DEPTH = 1 << 14;
  localparam int STRIPE_COUNT = 6;
  localparam int RESET_APB_CYCLES = 16;
  localparam int RESET_CYCLES = 8;
  localparam int APB_CONFIG_SETTLE = 20;
  localparam int APB_WAIT_LIMIT = 100;
  localparam int READY_WAIT_LIMIT = 4000;
  localparam int DRAIN_LIMIT = 4000;
  localparam int QUIET_CYCLES = 200;
  localparam int PROGRESS_PIXELS = 2000;
  localparam int ERROR_LIMIT = 10;

  localparam logic [3:0] OP_APB_WRITE = 4'd1;
  localparam logic [3:0] OP_PIXEL = 4'd2;

  // Options
  string case_name = "workload";
  string cases = "tests/cases";
  int settle_cycles = 200;
  int shift_cycles = 256;
  int data_cycles = 64;
  int expected_gates = 48;

  // Ports
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic [15:0] s_axis_tdata = '0;
  logic [1:0] s_axis_tuser = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic [3:0] m_axis_tkeep;
  logic [2:0] m_axis_tid;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b1;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  lic_engine dut (
    .core_clk      (core_clk),
    .apb_clk       (apb_clk),
    .core_rst_n    (core_rst_n),
    .apb_rst_n     (apb_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tid    (m_axis_tid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Count the edges of every clock gate during the shift
  bind lic_clock_gate gate_edge_counter u_edges (
    .clk       (clk),
    .enable    (enable),
    .gated_clk (gated_clk)
  );

  // Clocks
  initial begin
    forever begin
      #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
    end
  end

  initial begin
    #(APB_PHASE_NS);
    forever begin
      apb_clk = 1'b1;
      #(APB_PERIOD_NS / 2.0);
      apb_clk = 1'b0;
      #(APB_PERIOD_NS / 2.0);
    end
  end

  // Run state
  logic [63:0] stim [0:STIM_DEPTH-1];
  logic [63:0] reference [0:REFERENCE_DEPTH-1];
  logic [63:0] expected [STRIPE_COUNT][$];
  bit shifting = 1'b0;
  bit scan_data = 1'b0;
  bit checking = 1'b0;
  event shift_done;
  int errors = 0;
  int gates = 0;
  int gates_open = 0;
  int gates_by_scan = 0;
  int words_checked = 0;
  int words_expected = 0;
  int pixels_sent = 0;

  function automatic void fail(input string message);
    errors++;
    $display("scan: ERROR at %.1f ns: %s", $realtime, message);
    if (errors >= ERROR_LIMIT) begin
      $fatal(1, "scan: FAIL, stopped after %0d errors", errors);
    end
  endfunction

  // Judge one gate after the shift
  // A gate is open when it passed every clock edge. Some enables are high in every cycle of the shift (the
  // configuration handshake answers in every apb_clk cycle), so an edge with the enable low is counted, not required.
  function automatic void judge_gate(input string path, input int clock_edges, input int gated_edges,
                                     input int scan_edges);
    gates++;
    if (clock_edges > 0 && gated_edges == clock_edges) begin
      gates_open++;
    end else begin
      errors++;
      $display("scan: ERROR, %s passed %0d of %0d clock edges in the shift", path.substr(0, path.len() - 9),
               gated_edges, clock_edges);
    end
    if (scan_edges > 0) begin
      gates_by_scan++;
    end else begin
      $display("scan: %s had its enable high through the shift", path.substr(0, path.len() - 9));
    end
  endfunction

  // APB master
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data);
    int waits;

    @(posedge apb_clk);
    #(APB_DRIVE_NS);
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = write ? write_data : '0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    @(posedge apb_clk);
    #(APB_DRIVE_NS);
    apb_penable = 1'b1;
    waits = 0;
    do begin
      @(posedge apb_clk);
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        $fatal(1, "scan: FAIL, APB access of 0x%03h got no pready in %0d cycles", address, APB_WAIT_LIMIT);
      end
    end while (apb_pready !== 1'b1);
    read_data = apb_prdata;
    if (apb_pslverr !== 1'b0) begin
      fail($sformatf("APB access of 0x%03h ended with pslverr %b", address, apb_pslverr));
    end
    #(APB_DRIVE_NS);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Check every word on the compressed stream against the first image's reference
  // The output is always ready, so a word seen valid after one edge is taken at the next.
  always @(posedge core_clk) begin
    #(CORE_DRIVE_NS);
    if (checking && m_axis_tvalid !== 1'b0) begin
      take_word();
    end
  end

  function automatic void take_word();
    logic [63:0] word;
    logic [31:0] mask;
    int tid;

    if ($isunknown({m_axis_tvalid, m_axis_tid, m_axis_tkeep, m_axis_tlast})) begin
      fail($sformatf("m_axis word with unknown control: valid %b tid %b keep %b last %b", m_axis_tvalid, m_axis_tid,
                     m_axis_tkeep, m_axis_tlast));
      return;
    end
    tid = int'(m_axis_tid);
    if (tid >= STRIPE_COUNT || expected[tid].size() == 0) begin
      fail($sformatf("m_axis word of tid %0d beyond the reference: data 0x%08h", tid, m_axis_tdata));
      return;
    end
    word = expected[tid].pop_front();
    mask = {{8{word[35]}}, {8{word[34]}}, {8{word[33]}}, {8{word[32]}}};
    if (m_axis_tlast !== word[39] || m_axis_tkeep !== word[35:32] ||
        (m_axis_tdata & mask) !== (word[31:0] & mask)) begin
      fail($sformatf("m_axis mismatch tid %0d: got data 0x%08h keep 0x%0h last %0d, expected data 0x%08h keep 0x%0h last %0d",
                     tid, m_axis_tdata, m_axis_tkeep, m_axis_tlast, word[31:0], word[35:32], word[39]));
    end
    words_checked++;
  endfunction

  initial begin
    int first_pixel;
    int last_pixel;
    int waited;
    logic [31:0] unused;
    bit taken;

    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases=%s", cases));
    void'($value$plusargs("settle=%d", settle_cycles));
    void'($value$plusargs("shift=%d", shift_cycles));
    void'($value$plusargs("data=%d", data_cycles));
    void'($value$plusargs("gates=%d", expected_gates));

    // Load the case and the reference words of its first image
    stim[0] = 'x;
    reference[0] = 'x;
    $readmemh({cases, "/", case_name, "/stim.hex"}, stim);
    $readmemh({cases, "/", case_name, "/expect.hex"}, reference);
    if ($isunknown(stim[0]) || stim[0] == 0 || stim[0] >= STIM_DEPTH) begin
      $fatal(1, "scan: FAIL, cannot read %s/%s/stim.hex", cases, case_name);
    end
    if ($isunknown(reference[0]) || reference[0] == 0) begin
      $fatal(1, "scan: FAIL, cannot read %s/%s/expect.hex", cases, case_name);
    end
    for (int index = 1; index <= int'(reference[0]) && index < REFERENCE_DEPTH; index++) begin
      if (reference[index][63:48] == 16'd0) begin
        expected[reference[index][42:40]].push_back(reference[index]);
        words_expected++;
      end
    end
    first_pixel = 1;
    while (first_pixel <= int'(stim[0]) && stim[first_pixel][63:60] == OP_APB_WRITE) begin
      first_pixel++;
    end
    last_pixel = first_pixel;
    while (last_pixel + 1 <= int'(stim[0]) && stim[last_pixel + 1][63:60] == OP_PIXEL &&
           !stim[last_pixel + 1][17]) begin
      last_pixel++;
    end
    if (first_pixel == 1 || stim[first_pixel][63:60] != OP_PIXEL || !stim[first_pixel][17] || words_expected == 0) begin
      $fatal(1, "scan: FAIL, case %s does not start with register writes and an image", case_name);
    end
    $display("scan: case %s, first image of %0d pixels and %0d words, settle %0d, shift %0d and %0d core cycles of %.3f ns",
             case_name, last_pixel - first_pixel + 1, words_expected, settle_cycles, shift_cycles, data_cycles,
             CORE_PERIOD_NS);

    // Reset both domains through the scan_mode bypass, then the core again once the configuration has crossed
    // A shift from the unknown power-up state fires the design's other assertions. The base checks also fire when
    // the open gates load image registers that differ from the crossing's copy, so the second reset fills them
    // from that copy. The shift then falls into the store clear, in which the store and pipeline enables are low.
    repeat (RESET_CYCLES) @(posedge core_clk);
    #(CORE_DRIVE_NS);
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    repeat (settle_cycles) @(posedge core_clk);
    #(CORE_DRIVE_NS);
    core_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    #(CORE_DRIVE_NS);
    core_rst_n = 1'b1;
    repeat (settle_cycles) @(posedge core_clk);
    #(CORE_DRIVE_NS);

    // Shift with scan_en high and both clocks running
    // The resets stay released, so that only scan_en keeps the gate-closed assertions off.
    scan_en = 1'b1;
    shifting = 1'b1;
    $display("scan: shift starts at %.1f ns, scan_mode %b scan_en %b", $realtime, scan_mode, scan_en);
    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      scan_in = 8'(cycle * 8'h9d);
      @(posedge core_clk);
      #(CORE_DRIVE_NS);
    end
    shifting = 1'b0;
    -> shift_done;
    #(CORE_DRIVE_NS);
    $display("scan: %0d of %0d clock gates open through the shift, %0d of them with their enable low", gates_open,
             gates, gates_by_scan);
    if (gates != expected_gates) begin
      fail($sformatf("%0d clock gates counted, expected %0d", gates, expected_gates));
    end

    // Go on shifting with every gate's enable pin high
    scan_data = 1'b1;
    $display("scan: every enable pin high from %.1f ns for %0d cycles", $realtime, data_cycles);
    for (int cycle = 0; cycle < data_cycles; cycle++) begin
      scan_in = 8'(cycle * 8'h3b);
      @(posedge core_clk);
      #(CORE_DRIVE_NS);
    end
    scan_data = 1'b0;
    $display("scan: shift ends at %.1f ns", $realtime);

    // Leave scan and reset both domains as at power-up
    scan_en = 1'b0;
    scan_in = '0;
    @(posedge core_clk);
    #(CORE_DRIVE_NS);
    scan_mode = 1'b0;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    repeat (RESET_APB_CYCLES) @(posedge apb_clk);
    #(APB_DRIVE_NS);
    apb_rst_n = 1'b1;
    @(posedge core_clk);
    #(CORE_DRIVE_NS);
    core_rst_n = 1'b1;
    checking = 1'b1;
    $display("scan: scan_en low, resets released at %.1f ns", $realtime);

    // Configure as the case does
    for (int index = 1; index < first_pixel; index++) begin
      apb_access(1'b1, stim[index][43:32], stim[index][31:0], unused);
    end
    repeat (APB_CONFIG_SETTLE) @(posedge apb_clk);
    $display("scan: %0d registers written at %.1f ns", first_pixel - 1, $realtime);

    // Send the first image
    @(posedge core_clk);
    #(CORE_DRIVE_NS);
    for (int index = first_pixel; index <= last_pixel; index++) begin
      s_axis_tdata = stim[index][15:0];
      s_axis_tuser = stim[index][17:16];
      s_axis_tvalid = 1'b1;
      waited = 0;
      do begin
        taken = s_axis_tready === 1'b1;
        @(posedge core_clk);
        #(CORE_DRIVE_NS);
        waited++;
        if (waited > READY_WAIT_LIMIT) begin
          $fatal(1, "scan: FAIL, pixel %0d not taken in %0d cycles", index - first_pixel, READY_WAIT_LIMIT);
        end
      end while (!taken);
      pixels_sent++;
      if (pixels_sent % PROGRESS_PIXELS == 0) begin
        $display("scan: %0d pixels sent, %0d words checked at %.1f ns", pixels_sent, words_checked, $realtime);
      end
    end
    s_axis_tvalid = 1'b0;

    // Drain the output and check that nothing more comes
    waited = 0;
    while (words_checked < words_expected && waited < DRAIN_LIMIT) begin
      @(posedge core_clk);
      waited++;
    end
    repeat (QUIET_CYCLES) @(posedge core_clk);
    #(CORE_DRIVE_NS);
    $display("scan: %0d pixels sent, %0d of %0d words checked at %.1f ns", pixels_sent, words_checked, words_expected,
             $realtime);
    if (words_checked != words_expected) begin
      fail($sformatf("%0d of %0d words of the first image came out", words_checked, words_expected));
    end
    if (errors != 0) begin
      $fatal(1, "scan: FAIL, %0d errors", errors);
    end
    $display("scan: PASS, %0d clock gates open through the shift, first image of %s matches", gates_open, case_name);
    $finish;
  end

endmodule
