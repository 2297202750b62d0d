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
  localparam int STOP_QUIET = 5000;
  localparam int PROGRESS_PIXELS = 10000;
  localparam int UNKNOWN_LIMIT = 100;

  // Ports are cleared from the third edge of a reset on, so they are judged from this edge of the reset
  localparam int JUDGE_EDGE = 8;

  localparam logic [3:0] OP_END = 4'd0;
  localparam logic [3:0] OP_APB_WRITE = 4'd1;
  localparam logic [3:0] OP_PIXEL = 4'd2;
  localparam logic [3:0] OP_WAIT_IMAGES = 4'd3;
  localparam logic [3:0] OP_APB_READ = 4'd7;
  localparam logic [3:0] OP_IDLE = 4'd8;
  localparam logic [3:0] OP_STALL_OUTPUT = 4'd9;
  localparam logic [3:0] OP_CORE_RESET = 4'd4;
  localparam logic [3:0] OP_APB_RESET = 4'd6;
  localparam logic [3:0] OP_HOLD_OUTPUT = 4'd10;
  localparam logic [3:0] OP_APB_PHASE = 4'd11;
  localparam logic [3:0] OP_APB_RESET_AFTER = 4'd12;
  localparam int IMAGE_SETTLE = 40;

  // Registers read in the background of the unknown-state run, one of them unmapped
  localparam logic [11:0] READ_ADDRESSES [4] = '{12'h000, 12'h040, 12'h050, 12'h0F0};

  // Options
  string case_name = "workload";
  string check = "latency";
  string cases = "tests/cases";
  int ready_pct = 100;
  int stall_left = 0;
  int stopped_at = 0;
  int held_at_stop = 0;
  int valid_pct = 100;
  int seed = 1;
  bit scan_mode = 1'b0;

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
    .scan_mode     (scan_mode),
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
  logic [63:0] expected [0:STIM_DEPTH-1];
  int stim_count;
  int words_expected;
  int words_received = 0;
  int pixels_offered = 0;
  int core_cycle = 0;
  int last_transfer_cycle = 0;
  bit apb_busy = 1'b0;
  bit run_done = 1'b0;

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

  // Wait for every expected word of the first images, counted in file order
  task automatic wait_images(input int images);
    int words;

    words = 0;
    for (int index = 1; index <= words_expected; index++) begin
      words += (int'(expected[index][63:48]) < images);
    end
    while (words_received < words) begin
      @(posedge core_clk);
      if (core_cycle - last_transfer_cycle > IDLE_LIMIT) begin
        $fatal(1, "%s: no word for %0d cycles while waiting for %0d images", case_name, IDLE_LIMIT, images);
      end
    end
    repeat (IMAGE_SETTLE) @(posedge apb_clk);
    @(posedge core_clk);
    #(DRIVE_NS);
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
      end else if (op == OP_WAIT_IMAGES) begin
        wait_images(int'(stim[index][31:0]));
      end else if (op == OP_APB_READ) begin
        // Read without comparing, because this harness times pixels only
        apb_access(1'b0, stim[index][43:32], '0);
      end else if (op == OP_STALL_OUTPUT) begin
        // Hold the output for the stall's cycles, while the pixels go on
        stall_left = int'(stim[index][15:0]);
      end else if (op == OP_HOLD_OUTPUT) begin
        stall_left = int'(stim[index][31:0]);
      end else if (op == OP_IDLE) begin
        repeat (int'(stim[index][31:0])) @(posedge core_clk);
        #(DRIVE_NS);
      end else if (op == OP_CORE_RESET || op == OP_APB_RESET || op == OP_APB_RESET_AFTER || op == OP_APB_PHASE) begin
        // Stop at the first reset, since pixels are timed in one run of the core from its reset. The case's
        // generator puts its resets after the parts that this check is meant to time.
        stopped_at = index;
        $display("%s: stimulus stops at entry %0d of %0d, op %0d, the first reset; the rest is not timed", case_name,
                 index, stim_count, op);
        break;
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
    if (stall_left > 0) begin
      m_axis_tready = 1'b0;
      stall_left--;
    end else begin
      m_axis_tready = chance(ready_pct);
    end
  end

  // Latency from the transfer of a pixel to the range coder's registers of cycle 17
  // A pixel that closes an image early is held and coded at its release, yet it is timed from its transfer like
  // every other pixel. Cycles are counted at every core_clk edge and, separately, at every edge that advances the
  // pipeline.
  localparam int KINDS = 8;
  localparam int MODES = 4;
  localparam string KIND_NAMES [KINDS] = '{"stream-start", "first-line", "second-line", "first-column",
                                           "second-column", "last-column", "released", "regular"};
  localparam string MODE_NAMES [MODES] = '{"8-bit", "9-to-15-bit", "16-bit", "binary"};
  localparam int KIND_STREAM_START = 0;
  localparam int KIND_FIRST_LINE = 1;
  localparam int KIND_SECOND_LINE = 2;
  localparam int KIND_FIRST_COLUMN = 3;
  localparam int KIND_SECOND_COLUMN = 4;
  localparam int KIND_LAST_COLUMN = 5;
  localparam int KIND_RELEASED = 6;
  localparam int KIND_REGULAR = 7;
  localparam int MODE_8_BIT = 0;
  localparam int MODE_MIDDLE_DEPTH = 1;
  localparam int MODE_16_BIT = 2;
  localparam int MODE_BINARY = 3;

  typedef struct {
    int core;
    int advancing;
    bit [KINDS-1:0] kinds;
    int depth;
  } stamp_t;

  typedef struct {
    int count;
    int core_min;
    int core_max;
    int advancing_min;
    int advancing_max;
  } tally_t;

  stamp_t entered [$];
  stamp_t held_transfer;
  bit held_stamped = 1'b0;
  bit binary_mode [$];
  tally_t tallies [KINDS][MODES];
  tally_t held_tally = '{0, 1 << 30, 0, 1 << 30, 0};
  tally_t other_tally = '{0, 1 << 30, 0, 1 << 30, 0};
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

  initial begin
    foreach (tallies[kind, mode]) begin
      tallies[kind][mode] = '{0, 1 << 30, 0, 1 << 30, 0};
    end
  end

  // Name the pixel's position in its stripe from the ingest counters, before the edge that codes it
  function automatic bit [KINDS-1:0] pixel_kinds();
    bit [KINDS-1:0] kinds;
    bit first_line;
    bit first_column;

    first_line = (dut.u_ingest.row_q == 2'd0);
    first_column = (dut.u_ingest.column_q == 12'd0);
    kinds = '0;
    kinds[KIND_STREAM_START] = first_line && first_column;
    kinds[KIND_FIRST_LINE] = first_line;
    kinds[KIND_SECOND_LINE] = (dut.u_ingest.row_q == 2'd1);
    kinds[KIND_FIRST_COLUMN] = first_column;
    kinds[KIND_SECOND_COLUMN] = (dut.u_ingest.column_q == 12'd1);
    kinds[KIND_LAST_COLUMN] = (dut.u_ingest.alive_next_q[dut.u_ingest.slot_q] === 1'b0);
    kinds[KIND_RELEASED] = (dut.u_ingest.release_held === 1'b1);
    kinds[KIND_REGULAR] = (kinds[KIND_RELEASED:KIND_STREAM_START] == '0);
    return kinds;
  endfunction

  function automatic int pixel_mode(input int depth, input bit binary);
    if (binary) begin
      return MODE_BINARY;
    end
    if (depth == 8) begin
      return MODE_8_BIT;
    end
    if (depth == 16) begin
      return MODE_16_BIT;
    end
    return MODE_MIDDLE_DEPTH;
  endfunction

  function automatic tally_t add_latency(input tally_t tally, input int core_latency,
                                         input int advancing_latency);
    tally.count++;
    tally.core_min = core_latency < tally.core_min ? core_latency : tally.core_min;
    tally.core_max = core_latency > tally.core_max ? core_latency : tally.core_max;
    tally.advancing_min = advancing_latency < tally.advancing_min ? advancing_latency : tally.advancing_min;
    tally.advancing_max = advancing_latency > tally.advancing_max ? advancing_latency : tally.advancing_max;
    return tally;
  endfunction

  always @(posedge core_clk) begin
    stamp_t now;
    stamp_t start;
    bit binary;
    int mode;
    int core_latency;
    int advancing_latency;

    if (dut.u_ingest.advance_q === 1'b1) begin
      advancing_edges++;
    end else if (core_rst_n) begin
      held_edges++;
    end
    now.core = core_cycle;
    now.advancing = advancing_edges;
    now.kinds = '0;
    now.depth = 0;

    // Keep the stamp of a transfer that is not coded at once, which the ingest may hold and release later
    if (s_axis_tvalid && s_axis_tready === 1'b1 && dut.u_ingest.after.coded !== 1'b1) begin
      not_coded++;
      held_transfer = now;
      held_stamped = 1'b1;
    end

    // Stamp each pixel as it enters, a released one with its transfer's edge
    if (dut.u_ingest.advance_q === 1'b1 && dut.u_ingest.after.coded === 1'b1) begin
      start = now;
      start.kinds = pixel_kinds();
      start.depth = int'(dut.u_ingest.image_depth_q);
      if (start.kinds[KIND_RELEASED]) begin
        if (!held_stamped) begin
          $fatal(1, "%s: a pixel was released that was never transferred (cycle %0d)", case_name, core_cycle);
        end
        start.core = held_transfer.core;
        start.advancing = held_transfer.advancing;
        held_stamped = 1'b0;
      end
      entered.push_back(start);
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
      if (start.kinds[KIND_RELEASED]) begin
        held_tally = add_latency(held_tally, core_latency, advancing_latency);
      end else begin
        other_tally = add_latency(other_tally, core_latency, advancing_latency);
      end
      timed_first += dut.u_range_coder.s16_first === 1'b1;
      timed_binary += binary;

      // Count the pixel under each of its kinds
      mode = pixel_mode(start.depth, binary);
      for (int kind = 0; kind < KINDS; kind++) begin
        if (start.kinds[kind]) begin
          tallies[kind][mode] = add_latency(tallies[kind][mode], core_latency, advancing_latency);
        end
      end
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
    tally_t tally;

    $display("%s: %0d pixels timed (%0d first of a stripe, %0d in binary mode), %0d transfers not coded at once",
             case_name, timed, timed_first, timed_binary, not_coded);
    $display("%s: pipeline held in %0d of %0d cycles after the reset pin rose", case_name, held_edges, core_cycle);
    $display("%s: latency %0d to %0d core cycles, %0d to %0d advancing cycles from acceptance (limit %0d, fixed)",
             case_name, core_min, core_max, advancing_min, advancing_max, LATENCY_LIMIT);
    if (held_tally.count > 0) begin
      $display("%s: held pixels %0d, latency %0d to %0d core cycles, %0d to %0d advancing cycles from acceptance",
               case_name, held_tally.count, held_tally.core_min, held_tally.core_max, held_tally.advancing_min,
               held_tally.advancing_max);
    end else begin
      $display("%s: held pixels 0", case_name);
    end
    $display("%s: other pixels %0d, latency %0d to %0d core cycles, %0d to %0d advancing cycles from acceptance",
             case_name, other_tally.count, other_tally.core_min, other_tally.core_max, other_tally.advancing_min,
             other_tally.advancing_max);
    $display("%s: scan_mode %0d", case_name, scan_mode);
    for (int kind = 0; kind < KINDS; kind++) begin
      for (int mode = 0; mode < MODES; mode++) begin
        tally = tallies[kind][mode];
        if (tally.count > 0) begin
          $display("%s: kind %s mode %s pixels %0d core %0d %0d advancing %0d %0d", case_name, KIND_NAMES[kind],
                   MODE_NAMES[mode], tally.count, tally.core_min, tally.core_max, tally.advancing_min,
                   tally.advancing_max);
        end
      end
    end
    // Judge every pixel together, and name the held pixels when they alone miss the limit or the fixed figure
    miss = 1'b0;
    if (timed == 0 || timed != pixels_offered - held_at_stop || entered.size() != 0) begin
      $display("%s: miss: %0d pixels sent, %0d held at the stop, %0d timed, %0d never reached cycle 17", case_name,
               pixels_offered, held_at_stop, timed, entered.size());
      miss = 1'b1;
    end
    if (other_tally.advancing_max > LATENCY_LIMIT || other_tally.advancing_min != other_tally.advancing_max) begin
      $display("%s: miss: pixels not held take %0d to %0d advancing cycles", case_name, other_tally.advancing_min,
               other_tally.advancing_max);
      miss = 1'b1;
    end else if (advancing_max > LATENCY_LIMIT || advancing_min != advancing_max) begin
      $display("%s: miss held: %0d held pixels take %0d to %0d advancing cycles from acceptance, the others %0d",
               case_name, held_tally.count, held_tally.advancing_min, held_tally.advancing_max,
               other_tally.advancing_max);
      miss = 1'b1;
    end
    if (ready_pct == 100 && (other_tally.core_min != other_tally.advancing_min ||
                             other_tally.core_max != other_tally.advancing_max)) begin
      $display("%s: miss: the pipeline held although the output was always ready", case_name);
      miss = 1'b1;
    end
    if (miss) begin
      $display("latency %s: FAIL", case_name);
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
    void'($value$plusargs("cases=%s", cases));
    void'($value$plusargs("ready_pct=%d", ready_pct));
    void'($value$plusargs("valid_pct=%d", valid_pct));
    void'($value$plusargs("seed=%d", seed));
    scan_mode = $test$plusargs("scan_mode");
    void'($urandom(seed));

    // Load the case
    stim[0] = 'x;
    expected[0] = 'x;
    $readmemh({cases, "/", case_name, "/stim.hex"}, stim);
    $readmemh({cases, "/", case_name, "/expect.hex"}, expected);
    if ($isunknown(stim[0]) || stim[0] >= STIM_DEPTH || $isunknown(expected[0]) || expected[0] >= STIM_DEPTH) begin
      $fatal(1, "%s: cannot read %s/%s", case_name, cases, case_name);
    end
    stim_count = int'(stim[0]);
    words_expected = int'(expected[0]);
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
    if (stopped_at > 0) begin
      // Let every coded pixel reach cycle 17; a pixel that the ingest still holds is never coded
      while (entered.size() != 0 || core_cycle - last_transfer_cycle < STOP_QUIET) begin
        @(posedge core_clk);
        if (core_cycle - last_transfer_cycle > IDLE_LIMIT) begin
          $fatal(1, "%s: no word for %0d cycles after the stop, %0d pixels not timed", case_name, IDLE_LIMIT,
                 entered.size());
        end
      end
      held_at_stop = int'(dut.u_ingest.hold_q === 1'b1);
      $display("%s: %0d of %0d words received by the stop, %0d pixel held", case_name, words_received,
               words_expected, held_at_stop);
    end
    while (stopped_at == 0 && words_received < words_expected) begin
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
