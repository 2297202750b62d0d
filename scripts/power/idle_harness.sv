// Idle power harness

module idle_harness;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD_NS = 0.8;
  localparam real APB_PERIOD_NS = 5.0;
  localparam real APB_PHASE_NS = 1.713;
  localparam real APB_DRIVE_NS = 0.5;
  localparam real CORE_DRIVE_NS = 0.16;
  localparam int STIM_DEPTH = 1 << 17;
  localparam int RESET_APB_CYCLES = 16;
  localparam int APB_CONFIG_SETTLE = 20;
  localparam int APB_WAIT_LIMIT = 100;
  localparam int PROGRESS_CYCLES = 1000;
  localparam int UNKNOWN_REPORTS = 10;

  // Between images the engine takes a start-of-image pixel in the slot-0 cycle of each round
  localparam int SLOT_COUNT = 6;

  // Ports are judged from this core_clk edge after the reset release on
  localparam int JUDGE_EDGE = 2;

  localparam logic [3:0] OP_APB_WRITE = 4'd1;
  localparam logic [11:0] ADDR_STATUS = 12'h040;
  localparam logic [11:0] ADDR_ERRORS = 12'h044;
  localparam logic [31:0] STATUS_VALID_IDLE = 32'h0000_0003;

  // Options
  string case_name = "workload";
  string cases = "tests/cases";
  string vcd_file = "idle.vcd";
  int settle_cycles = 3000;
  int window_cycles = 5000;
  bit offer_pixels = 1'b0;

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
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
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
  int released_edges = 0;
  int errors = 0;
  int unknown_samples = 0;
  int window_transfers = 0;
  int window_words = 0;
  int window_ready = 0;
  int window_gaps = 0;

  task automatic fail(input string message);
    errors++;
    $error("idle: %s", message);
  endtask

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
        $fatal(1, "idle: APB %s of 0x%03h got no pready in %0d cycles", write ? "write" : "read", address,
               APB_WAIT_LIMIT);
      end
    end while (apb_pready !== 1'b1);
    read_data = apb_prdata;
    if (apb_pslverr !== 1'b0) begin
      fail($sformatf("APB %s of 0x%03h ended with pslverr %b", write ? "write" : "read", address, apb_pslverr));
    end
    #(APB_DRIVE_NS);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Write the configuration that the case writes before its first pixel
  task automatic configure();
    logic [31:0] unused;
    int writes;

    writes = 0;
    for (int index = 1; index <= int'(stim[0]); index++) begin
      if (stim[index][63:60] != OP_APB_WRITE) begin
        break;
      end
      apb_access(1'b1, stim[index][43:32], stim[index][31:0], unused);
      $display("idle: wrote 0x%03h = 0x%08h", stim[index][43:32], stim[index][31:0]);
      writes++;
    end
    if (writes == 0) begin
      $fatal(1, "idle: case %s starts with no register write", case_name);
    end
    repeat (APB_CONFIG_SETTLE) @(posedge apb_clk);
    $display("idle: %0d registers written at %.1f ns", writes, $realtime);
  endtask

  // Check that the engine holds a valid configuration, is between images and saw no error
  task automatic check_ready();
    logic [31:0] status;
    logic [31:0] error_bits;

    apb_access(1'b0, ADDR_STATUS, '0, status);
    apb_access(1'b0, ADDR_ERRORS, '0, error_bits);
    $display("idle: STATUS 0x%08h, ERRORS 0x%08h", status, error_bits);
    if (status !== STATUS_VALID_IDLE) begin
      fail($sformatf("STATUS reads 0x%08h, expected VALID and IDLE (0x%08h)", status, STATUS_VALID_IDLE));
    end
    if (error_bits !== 32'd0) begin
      fail($sformatf("ERRORS reads 0x%08h, expected 0", error_bits));
    end
  endtask

  // Count the core_clk edges after the reset release
  always @(posedge core_clk) begin
    if (core_rst_n) begin
      released_edges <= released_edges + 1;
    end
  end

  // Unknown control outputs after the reset release
  always @(negedge core_clk) begin
    if (released_edges >= JUDGE_EDGE &&
        $isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tkeep, m_axis_tid})) begin
      unknown_samples++;
      if (unknown_samples <= UNKNOWN_REPORTS) begin
        $display("idle: unknown at %.1f ns: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b m_axis_tkeep %b m_axis_tid %b",
                 $realtime, s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tkeep, m_axis_tid);
      end
    end
  end

  always @(negedge apb_clk) begin
    if (released_edges >= JUDGE_EDGE && $isunknown({apb_pready, apb_pslverr})) begin
      unknown_samples++;
      if (unknown_samples <= UNKNOWN_REPORTS) begin
        $display("idle: unknown at %.1f ns: apb_pready %b apb_pslverr %b", $realtime, apb_pready, apb_pslverr);
      end
    end
  end

  initial begin
    realtime window_start;
    int waited;
    int last_ready;

    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases=%s", cases));
    void'($value$plusargs("vcd=%s", vcd_file));
    void'($value$plusargs("settle=%d", settle_cycles));
    void'($value$plusargs("window=%d", window_cycles));
    offer_pixels = $test$plusargs("offer_pixels");

    // Load the case
    stim[0] = 'x;
    $readmemh({cases, "/", case_name, "/stim.hex"}, stim);
    if ($isunknown(stim[0]) || stim[0] == 0 || stim[0] >= STIM_DEPTH) begin
      $fatal(1, "idle: cannot read %s/%s/stim.hex", cases, case_name);
    end
    $display("idle: case %s, settle %0d and window %0d core cycles of %.3f ns, dump to %s", case_name,
             settle_cycles, window_cycles, CORE_PERIOD_NS, vcd_file);

    // Reset both domains
    repeat (RESET_APB_CYCLES) @(posedge apb_clk);
    #(APB_DRIVE_NS);
    apb_rst_n = 1'b1;
    @(posedge core_clk);
    #(CORE_DRIVE_NS);
    core_rst_n = 1'b1;
    $display("idle: resets released at %.1f ns", $realtime);

    // Configure, settle and check
    configure();
    repeat (settle_cycles) @(posedge core_clk);
    check_ready();
    @(posedge core_clk);
    #(CORE_DRIVE_NS);
    if (m_axis_tvalid !== 1'b0) begin
      fail($sformatf("m_axis_tvalid is %b after the settle time", m_axis_tvalid));
    end

    // Find a slot-0 cycle, in which s_axis_tready is high
    waited = 0;
    while (s_axis_tready !== 1'b1 && waited < SLOT_COUNT) begin
      @(posedge core_clk);
      #(CORE_DRIVE_NS);
      waited++;
    end
    if (s_axis_tready !== 1'b1) begin
      fail($sformatf("s_axis_tready was not high in %0d cycles after the settle time", SLOT_COUNT));
    end
    if (errors != 0 || unknown_samples != 0) begin
      $fatal(1, "idle: FAIL, the engine is not idle-ready (%0d errors, %0d unknown samples)", errors,
             unknown_samples);
    end

    // Dump the idle window of the engine alone
    // +offer_pixels offers a start-of-image pixel through the window, which the checks below must reject.
    if (offer_pixels) begin
      s_axis_tuser = 2'b10;
      s_axis_tdata = 16'h0080;
      s_axis_tvalid = 1'b1;
      $display("idle: offering pixels in the window");
    end
    $dumpfile(vcd_file);
    $dumpvars(0, dut);
    window_start = $realtime;
    $display("idle: window starts at %.1f ns", window_start);
    last_ready = 0;
    for (int cycle = 1; cycle <= window_cycles; cycle++) begin
      if (s_axis_tvalid && s_axis_tready !== 1'b0) begin
        window_transfers++;
      end
      @(posedge core_clk);
      #(CORE_DRIVE_NS);
      if (s_axis_tready === 1'b1) begin
        window_ready++;
        window_gaps += (cycle - last_ready != SLOT_COUNT);
        last_ready = cycle;
      end
      if (m_axis_tvalid !== 1'b0) begin
        window_words++;
      end
      if (cycle % PROGRESS_CYCLES == 0) begin
        $display("idle: %0d of %0d window cycles, %0d ready, %0d transfers, %0d with m_axis_tvalid", cycle,
                 window_cycles, window_ready, window_transfers, window_words);
      end
    end
    $dumpflush;
    $display("idle: window ends at %.1f ns, %.1f ns long", $realtime, $realtime - window_start);

    // Judge the window
    if (window_transfers != 0) begin
      fail($sformatf("%0d pixels transferred in the window", window_transfers));
    end
    if (window_words != 0) begin
      fail($sformatf("m_axis_tvalid was not low in %0d window cycles", window_words));
    end
    if (window_gaps != 0 || window_ready != window_cycles / SLOT_COUNT) begin
      fail($sformatf("s_axis_tready was high in %0d window cycles, %0d of them off the slot-0 cycles, expected %0d",
                     window_ready, window_gaps, window_cycles / SLOT_COUNT));
    end
    if (unknown_samples != 0) begin
      fail($sformatf("%0d samples of unknown control outputs", unknown_samples));
    end
    if (errors != 0) begin
      $fatal(1, "idle: FAIL, %0d errors", errors);
    end
    $display("idle: PASS");
    $finish;
  end

endmodule
