// Latency and unknown-state harness

module engine_harness;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD_NS = 0.8888;
  localparam real APB_PERIOD_NS = 5.0;
  localparam real DRIVE_NS = 0.2;
  localparam int STIM_DEPTH = 1 << 17;
  localparam int LATENCY_LIMIT = 19;
  localparam int RESET_CYCLES = 16;
  localparam int APB_SETTLE = 20;
  localparam int IDLE_LIMIT = 100000;
  localparam int PROGRESS_PIXELS = 10000;
  localparam int UNKNOWN_LIMIT = 100;

  // Ports are cleared from the third edge of a reset on, so they are judged from this edge of the reset
  localparam int JUDGE_EDGE = 8;

  localparam logic [3:0] OP_END = 4'd0;
  localparam logic [3:0] OP_APB_WRITE = 4'd1;
  localparam logic [3:0] OP_PIXEL = 4'd2;

  // Registers read in the background of the unknown-state run, one of them unmapped
  localparam logic [11:0] READ_ADDRESSES [4] = '{12'h000, 12'h040, 12'h050, 12'h0F0};

  // Options
  string case_name = "workload";
  string check = "latency";
  int ready_pct = 100;
  int valid_pct = 100;
  int seed = 1;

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
  logic m_axis_tready = 1'b0;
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
    #1.713;
    forever begin
      #(APB_PERIOD_NS / 2.0) apb_clk = ~apb_clk;
    end
  end

  // Stimulus
  logic [63:0] stim [0:STIM_DEPTH-1];
  int stim_count;
  int words_expected;
  int words_received = 0;
  int pixels_offered = 0;
  int core_cycle = 0;
  int last_transfer_cycle = 0;
  bit apb_busy = 1'b0;
  bit run_done = 1'b0;

  // Read the word count at the head of a vector file
  function automatic int read_count(input string path);
    int file;
    string line;
    logic [63:0] count;

    file = $fopen(path, "r");
    if (file == 0) begin
      return -1;
    end
    while ($fgets(line, file) != 0) begin
      if (line.substr(0, 1) != "//" && $sscanf(line, "%h", count) == 1) begin
        $fclose(file);
        return int'(count);
      end
    end
    $fclose(file);
    return -1;
  endfunction

  function automatic bit chance(input int pct);
    return $urandom_range(99) < pct;
  endfunction

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    while (apb_busy) begin
      @(posedge apb_clk);
    end
    apb_busy = 1'b1;
    @(posedge apb_clk);
    #(DRIVE_NS);
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = data;
    apb_psel = 1'b1;
    @(posedge apb_clk);
    #(DRIVE_NS);
    apb_penable = 1'b1;
    do begin
      @(posedge apb_clk);
    end while (apb_pready !== 1'b1);
    #(DRIVE_NS);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_busy = 1'b0;
  endtask

  task automatic offer_pixel(input logic [1:0] user, input logic [15:0] data);
    int waited;

    while (!chance(valid_pct)) begin
      @(posedge core_clk);
      #(DRIVE_NS);
    end
    s_axis_tuser = user;
    s_axis_tdata = data;
    s_axis_tvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
      if (waited > IDLE_LIMIT) begin
        $fatal(1, "%s: pixel %0d not taken after %0d cycles (s_axis_tready %b)", case_name, pixels_offered,
               IDLE_LIMIT, s_axis_tready);
      end
    end while (s_axis_tready !== 1'b1);
    #(DRIVE_NS);
    s_axis_tvalid = 1'b0;
    pixels_offered++;
    if (pixels_offered % PROGRESS_PIXELS == 0) begin
      $display("%s: %0d pixels sent, %0d of %0d words received", case_name, pixels_offered, words_received,
               words_expected);
    end
  endtask

  task automatic run_stimulus();
    logic [3:0] op;
    bit after_write;

    after_write = 1'b0;
    for (int index = 1; index <= stim_count; index++) begin
      op = stim[index][63:60];
      if (op == OP_APB_WRITE) begin
        apb_access(1'b1, stim[index][43:32], stim[index][31:0]);
        after_write = 1'b1;
      end else if (op == OP_PIXEL) begin
        if (after_write) begin
          repeat (APB_SETTLE) @(posedge apb_clk);
          @(posedge core_clk);
          #(DRIVE_NS);
          after_write = 1'b0;
        end
        offer_pixel(stim[index][17:16], stim[index][15:0]);
      end else if (op == OP_END) begin
        break;
      end else begin
        $fatal(1, "%s: stimulus op %0d at entry %0d is not run by this harness", case_name, op, index);
      end
    end
  endtask

  // Output sink
  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
      words_received <= words_received + 1;
      last_transfer_cycle <= core_cycle;
    end
    #(DRIVE_NS);
    m_axis_tready = chance(ready_pct);
  end

  // Latency from the coded entry of a pixel to the range coder's registers of cycle 17
  // A pixel is timed from its transfer, or from its release if the ingest held it. Cycles are counted at every
  // core_clk edge and, separately, at every edge that advances the pipeline.
  typedef struct {
    int core;
    int advancing;
  } stamp_t;

  stamp_t entered [$];
  bit binary_mode [$];
  int advancing_edges = 0;
  int held_edges = 0;
  int timed = 0;
  int timed_first = 0;
  int timed_binary = 0;
  int not_coded = 0;
  int core_min = 1 << 30;
  int core_max = 0;
  int advancing_min = 1 << 30;
  int advancing_max = 0;

  always @(posedge core_clk) begin
    stamp_t now;
    stamp_t start;
    bit binary;
    int core_latency;
    int advancing_latency;

    if (dut.u_ingest.advance_q === 1'b1) begin
      advancing_edges++;
    end else if (core_rst_n) begin
      held_edges++;
    end
    now.core = core_cycle;
    now.advancing = advancing_edges;

    // Stamp each pixel as it enters
    if (s_axis_tvalid && s_axis_tready === 1'b1 && dut.u_ingest.after.coded !== 1'b1) begin
      not_coded++;
    end
    if (dut.u_ingest.advance_q === 1'b1 && dut.u_ingest.after.coded === 1'b1) begin
      entered.push_back(now);
    end

    // Carry the coding mode from the CDF store to the coder
    if (dut.u_range_coder.advance_q === 1'b1 && dut.u_range_coder.s12_valid === 1'b1) begin
      binary_mode.push_back(dut.u_cdf.s12_binary);
    end

    // Time each pixel that the interval registers of cycle 17 take
    if (dut.u_range_coder.advance_q === 1'b1 && dut.u_range_coder.s16_live === 1'b1 &&
        dut.u_range_coder.s16_flush !== 1'b1) begin
      if (entered.size() == 0 || binary_mode.size() == 0) begin
        $fatal(1, "%s: cycle 17 took a pixel that was never stamped (cycle %0d)", case_name, core_cycle);
      end
      start = entered.pop_front();
      binary = binary_mode.pop_front();
      core_latency = now.core - start.core;
      advancing_latency = now.advancing - start.advancing;
      core_min = core_latency < core_min ? core_latency : core_min;
      core_max = core_latency > core_max ? core_latency : core_max;
      advancing_min = advancing_latency < advancing_min ? advancing_latency : advancing_min;
      advancing_max = advancing_latency > advancing_max ? advancing_latency : advancing_max;
      timed++;
      timed_first += dut.u_range_coder.s16_first === 1'b1;
      timed_binary += binary;
    end
  end

  // Unknown control outputs, judged from an early edge of each reset on
  int core_edges = 0;
  int apb_edges = 0;
  int core_samples = 0;
  int apb_samples = 0;
  int unknown_samples = 0;

  always @(negedge core_clk) begin
    core_edges++;
    if (core_edges >= JUDGE_EDGE) begin
      core_samples++;
      if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tkeep, m_axis_tid})) begin
        unknown_samples++;
        if (unknown_samples <= 10) begin
          $display("unknown at %.1f ns: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b m_axis_tkeep %b m_axis_tid %b",
                   $realtime, s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tkeep, m_axis_tid);
        end
      end
    end
  end

  // Stop a run that has shown enough, because unknown control signals usually hang the ports
  always @(negedge core_clk) begin
    if (check == "xprop" && unknown_samples >= UNKNOWN_LIMIT) begin
      report_unknowns();
    end
  end

  always @(negedge apb_clk) begin
    apb_edges++;
    if (apb_edges >= JUDGE_EDGE) begin
      apb_samples++;
      if ($isunknown({apb_pready, apb_pslverr})) begin
        unknown_samples++;
        if (unknown_samples <= 10) begin
          $display("unknown at %.1f ns: apb_pready %b apb_pslverr %b", $realtime, apb_pready, apb_pslverr);
        end
      end
    end
  end

  // Read registers while images run
  task automatic read_in_background();
    int turn;

    turn = 0;
    while (!run_done) begin
      repeat (97) @(posedge apb_clk);
      apb_access(1'b0, READ_ADDRESSES[turn % 4], '0);
      turn++;
    end
  endtask

  // Judge the run
  task automatic report_latency();
    bit miss;

    $display("%s: %0d pixels timed (%0d first of a stripe, %0d in binary mode), %0d transfers not coded at once",
             case_name, timed, timed_first, timed_binary, not_coded);
    $display("%s: pipeline held in %0d of %0d cycles after the reset pin rose", case_name, held_edges, core_cycle);
    $display("%s: latency %0d to %0d core cycles, %0d to %0d advancing cycles (limit %0d, fixed)", case_name,
             core_min, core_max, advancing_min, advancing_max, LATENCY_LIMIT);
    miss = 1'b0;
    if (timed == 0 || timed != pixels_offered || entered.size() != 0) begin
      $display("%s: %0d pixels sent, %0d timed, %0d never reached cycle 17", case_name, pixels_offered, timed,
               entered.size());
      miss = 1'b1;
    end
    if (advancing_max > LATENCY_LIMIT || advancing_min != advancing_max) begin
      miss = 1'b1;
    end
    if (ready_pct == 100 && (core_min != advancing_min || core_max != advancing_max)) begin
      $display("%s: the pipeline held although the output was always ready", case_name);
      miss = 1'b1;
    end
    if (miss) begin
      $fatal(1, "latency %s: FAIL", case_name);
    end
    $display("latency %s: PASS", case_name);
  endtask

  task automatic report_unknowns();
    $display("%s: %0d core_clk and %0d apb_clk samples of the control outputs, %0d unknown, %0d of %0d words received",
             case_name, core_samples, apb_samples, unknown_samples, words_received, words_expected);
    if (unknown_samples != 0) begin
      $fatal(1, "xprop %s: FAIL", case_name);
    end
    $display("xprop %s: PASS", case_name);
  endtask

  initial begin
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("check=%s", check));
    void'($value$plusargs("ready_pct=%d", ready_pct));
    void'($value$plusargs("valid_pct=%d", valid_pct));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // Load the case
    stim[0] = 'x;
    $readmemh({"tests/cases/", case_name, "/stim.hex"}, stim);
    words_expected = read_count({"tests/cases/", case_name, "/expect.hex"});
    if ($isunknown(stim[0]) || stim[0] >= STIM_DEPTH || words_expected < 0) begin
      $fatal(1, "%s: cannot read tests/cases/%s", case_name, case_name);
    end
    stim_count = int'(stim[0]);
    $display("%s: %s check, %0d stimulus entries, %0d words expected, output ready %0d%%, input valid %0d%%",
             case_name, check, stim_count, words_expected, ready_pct, valid_pct);

    // Reset both domains
    repeat (RESET_CYCLES) @(posedge apb_clk);
    #(DRIVE_NS);
    apb_rst_n = 1'b1;
    @(posedge core_clk);
    #(DRIVE_NS);
    core_rst_n = 1'b1;

    // Run the case and wait for every word
    if (check == "xprop") begin
      fork
        read_in_background();
      join_none
    end
    run_stimulus();
    while (words_received < words_expected) begin
      @(posedge core_clk);
      if (core_cycle - last_transfer_cycle > IDLE_LIMIT) begin
        $fatal(1, "%s: no word for %0d cycles, %0d of %0d received", case_name, IDLE_LIMIT, words_received,
               words_expected);
      end
    end
    repeat (100) @(posedge core_clk);
    run_done = 1'b1;

    if (check == "xprop") begin
      report_unknowns();
    end else begin
      report_latency();
    end
    $finish;
  end

endmodule
