// lic_engine top-level testbench

module lic_engine_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int STIM_DEPTH = 1 << 20;
  localparam int REFERENCE_DEPTH = 1 << 18;
  localparam int IMAGE_LIMIT = 4096;
  localparam int STRIPE_COUNT = 6;
  localparam int CLEAR_CYCLES = 1728;
  localparam int CLEAR_SLACK = 64;
  localparam int TAG_COUNT = 255;

  // Reset timing at the ports, counted in edges of the domain's clock after the pin changes. Ports are low from
  // the third edge after a fall, so they are sampled low from the fourth. After a release the APB port can first
  // raise apb_pready at the fifth edge, so an access whose setup phase is the first cycle after the release waits
  // three cycles. With scan_mode high the pins bypass the synchronizers, so the ports are low from the first edge.
  localparam int PORTS_QUIET_EDGE = 4;
  localparam int SCAN_PORTS_QUIET_EDGE = 2;
  localparam int REGISTERS_ACTIVE_EDGE = 5;
  localparam int FIRST_ACCESS_WAITS = REGISTERS_ACTIVE_EDGE - 2;

  // Run limits and pacing
  localparam int STALL_LIMIT = 20000;
  localparam int CYCLE_LIMIT = 4000000;
  localparam int ERROR_LIMIT = 10;
  localparam int HEARTBEAT_CYCLES = 50000;
  localparam int APB_CONFIG_SETTLE = 20;
  localparam int APB_STATUS_SETTLE = 40;
  localparam real APB_PERIOD_NS = 5.0;
  localparam real APB_PHASE_NS = 1.713;
  localparam real APB_DRIVE_NS = 0.5;

  // Stimulus ops
  localparam logic [3:0] OP_END = 4'd0;
  localparam logic [3:0] OP_APB_WRITE = 4'd1;
  localparam logic [3:0] OP_PIXEL = 4'd2;
  localparam logic [3:0] OP_WAIT_IMAGES = 4'd3;
  localparam logic [3:0] OP_CORE_RESET = 4'd4;
  localparam logic [3:0] OP_IGNORE = 4'd5;
  localparam logic [3:0] OP_APB_RESET = 4'd6;
  localparam logic [3:0] OP_APB_READ = 4'd7;
  localparam logic [3:0] OP_IDLE = 4'd8;

  // Register map
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STRIPES = 12'h004;
  localparam logic [11:0] ADDR_ERRORS = 12'h044;
  localparam logic [31:0] STRIPES_DEFAULT = 32'd6;

  // Clocks, resets and ports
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

  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  lic_engine dut (
    .core_clk(core_clk),
    .apb_clk(apb_clk),
    .core_rst_n(core_rst_n),
    .apb_rst_n(apb_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tid(m_axis_tid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run options
  string case_name = "";
  int valid_pct = 100;
  int ready_pct = 100;
  int ready_burst = 0;
  int seed = 1;
  real period_ns = 0.8888;
  real drive_ns = 0.18;
  bit workload = 1'b0;
  int ports_quiet_edge = PORTS_QUIET_EDGE;

  // Random streams
  int unsigned valid_random = 32'h1;
  int unsigned ready_random = 32'h1;
  int unsigned reset_random = 32'h1;

  // Vectors
  logic [63:0] stim [0:STIM_DEPTH-1];
  logic [63:0] reference [0:REFERENCE_DEPTH-1];
  int stim_count = 0;
  int reference_count = 0;
  int reference_next [0:REFERENCE_DEPTH-1];
  int tid_cursor [0:7];
  int tid_checked [0:7];
  int tid_total [0:7];
  int image_left [0:IMAGE_LIMIT-1];
  int image_words [0:IMAGE_LIMIT-1];
  int image_bound = 0;
  int image_prefix = 0;

  // Clock bookkeeping, updated by the generators ahead of each rising edge
  realtime core_edge_time = -1.0;
  realtime apb_edge_time = -1.0;
  longint core_cycle = 0;
  longint apb_cycle = 0;
  int core_low_edges = 0;
  int core_high_edges = 0;
  int apb_low_edges = 0;
  int apb_high_edges = 0;

  // Run state
  int errors = 0;
  bit finished = 1'b0;
  bit ignore_output = 1'b0;
  bit hold_offer = 1'b0;
  bit apb_busy = 1'b0;
  int op_index = 0;
  longint last_progress = 0;
  longint pixels_accepted = 0;
  longint first_pixel_cycle = -1;
  longint last_pixel_cycle = -1;
  longint words_checked = 0;
  longint words_ignored = 0;
  longint held_cycles = 0;
  int images_done = 0;
  int core_resets = 0;
  int apb_resets = 0;
  int first_cycle_pixels = 0;
  int apb_probes = 0;
  int apb_reads = 0;
  int apb_writes = 0;
  logic [31:0] shadow [0:9];

  // Clear monitor state
  int low_run = 0;
  int window_clears = 0;
  int window_longest = 0;
  bit window_after_reset = 1'b1;
  bit window_loose = 1'b1;
  int images_since_reset = 0;
  int clears_seen = 0;
  int clears_judged = 0;
  int longest_other_gap = 0;

  function automatic int unsigned draw(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int unsigned percent(inout int unsigned state);
    return draw(state) % 100;
  endfunction

  function automatic string now();
    return $sformatf("%0.3f ns, core cycle %0d", $realtime, core_cycle);
  endfunction

  function automatic void progress();
    last_progress = core_cycle;
  endfunction

  // Failure reporting
  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("summary: %0d pixels accepted, %0d words checked, %0d ignored, %0d of %0d images complete, %0d cycles with a word held",
             pixels_accepted, words_checked, words_ignored, images_done, count_images(), held_cycles);
    $display("summary: %0d core resets (%0d with a pixel offered in the first cycle after), %0d APB resets, %0d APB probes, %0d APB writes, %0d APB read checks",
             core_resets, first_cycle_pixels, apb_resets, apb_probes, apb_writes, apb_reads);
    $display("summary: %0d clears seen (%0d judged), longest other run of s_axis_tready low %0d cycles",
             clears_seen, clears_judged, longest_other_gap);
    $display("FIGURE cycles %0d", core_cycle);
    if (errors > 0) begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("lic_engine_tb: %0d errors", errors);
    end
    else
      $display("BENCH PASS");
    $finish;
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("ERROR (%s): %s", now(), message);
    if (errors >= ERROR_LIMIT && !finished) begin
      $display("stopping after %0d errors", errors);
      finish_run();
    end
  endfunction

  function automatic int count_images();
    int total = 0;
    for (int image = 0; image < image_bound; image++)
      if (image_words[image] > 0)
        total++;
    return total;
  endfunction

  // Plusargs and vectors
  task automatic read_options();
    if (!$value$plusargs("case=%s", case_name))
      fail("no +case=NAME given");
    void'($value$plusargs("valid_pct=%d", valid_pct));
    void'($value$plusargs("ready_pct=%d", ready_pct));
    void'($value$plusargs("ready_burst=%d", ready_burst));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    workload = $test$plusargs("workload");

    // Capture mode of the scan test: the reset pins act without their synchronizers
    if ($test$plusargs("scan_mode")) begin
      scan_mode = 1'b1;
      ports_quiet_edge = SCAN_PORTS_QUIET_EDGE;
    end
    if (period_ns < 0.1 || period_ns > 100.0) begin
      fail($sformatf("+period_ns=%0f is out of range", period_ns));
      period_ns = 0.8888;
    end
    drive_ns = period_ns / 5.0;
    valid_random = 32'h9e3779b9 ^ (32'(seed) * 32'd2654435761);
    ready_random = 32'h85ebca6b ^ (32'(seed) * 32'd2246822519);
    reset_random = 32'hc2b2ae35 ^ (32'(seed) * 32'd3266489917);
    if (valid_random == 0) valid_random = 1;
    if (ready_random == 0) ready_random = 1;
    if (reset_random == 0) reset_random = 1;
    $display("run: valid_pct %0d, ready_pct %0d, ready_burst %0d, seed %0d, core_clk %0.4f ns, workload %0d, scan_mode %0d",
             valid_pct, ready_pct, ready_burst, seed, period_ns, workload, scan_mode);
  endtask

  task automatic load_vectors();
    string folder;
    logic [2:0] tid;
    int image;
    int tail [0:7];

    folder = {"tests/cases/", case_name};
    stim[0] = '0;
    reference[0] = '0;
    for (int image_index = 0; image_index < IMAGE_LIMIT; image_index++) begin
      image_left[image_index] = 0;
      image_words[image_index] = 0;
    end
    $readmemh({folder, "/stim.hex"}, stim);
    $readmemh({folder, "/expect.hex"}, reference);

    // Check the counts
    if ($isunknown(stim[0]) || stim[0] == 0 || stim[0] >= STIM_DEPTH) begin
      fail($sformatf("%s/stim.hex is missing or has a bad count (%h)", folder, stim[0]));
      stim_count = 0;
    end
    else
      stim_count = int'(stim[0]);
    if ($isunknown(reference[0]) || reference[0] >= REFERENCE_DEPTH) begin
      fail($sformatf("%s/expect.hex is missing or has a bad count (%h)", folder, reference[0]));
      reference_count = 0;
    end
    else
      reference_count = int'(reference[0]);

    // Link the reference words of each tid
    for (int t = 0; t < 8; t++) begin
      tid_cursor[t] = -1;
      tid_checked[t] = 0;
      tid_total[t] = 0;
      tail[t] = -1;
    end
    for (int index = 1; index <= reference_count; index++) begin
      if ($isunknown(reference[index])) begin
        fail($sformatf("%s/expect.hex word %0d is unreadable", folder, index));
        continue;
      end
      tid = reference[index][42:40];
      image = int'(reference[index][63:48]);
      if (image >= IMAGE_LIMIT) begin
        fail($sformatf("%s/expect.hex word %0d has image %0d, beyond the bench's %0d", folder, index, image, IMAGE_LIMIT));
        continue;
      end
      if (tail[tid] < 0)
        tid_cursor[tid] = index;
      else
        reference_next[tail[tid]] = index;
      tail[tid] = index;
      reference_next[index] = -1;
      tid_total[tid]++;
      image_left[image]++;
      image_words[image]++;
      if (image + 1 > image_bound)
        image_bound = image + 1;
    end
    advance_prefix();
    $display("vectors: %0d stimulus entries, %0d reference words in %0d images (per tid %0d %0d %0d %0d %0d %0d)",
             stim_count, reference_count, count_images(),
             tid_total[0], tid_total[1], tid_total[2], tid_total[3], tid_total[4], tid_total[5]);
  endtask

  function automatic void advance_prefix();
    while (image_prefix < image_bound && image_left[image_prefix] == 0)
      image_prefix++;
  endfunction

  // Clock generators
  task automatic run_core_clock();
    realtime high_ns;
    realtime low_ns;

    high_ns = real'(int'(period_ns * 500.0)) / 1000.0;
    low_ns = period_ns - high_ns;
    #(period_ns * 0.37);
    forever begin
      core_cycle++;
      core_low_edges = core_rst_n ? 0 : core_low_edges + 1;
      core_high_edges = core_rst_n ? core_high_edges + 1 : 0;
      core_edge_time = $realtime;
      core_clk = 1'b1;
      #(high_ns);
      core_clk = 1'b0;
      #(low_ns);
    end
  endtask

  task automatic run_apb_clock();
    #(APB_PHASE_NS);
    forever begin
      apb_cycle++;
      apb_low_edges = apb_rst_n ? 0 : apb_low_edges + 1;
      apb_high_edges = apb_rst_n ? apb_high_edges + 1 : 0;
      apb_edge_time = $realtime;
      apb_clk = 1'b1;
      #(APB_PERIOD_NS / 2.0);
      apb_clk = 1'b0;
      #(APB_PERIOD_NS / 2.0);
    end
  endtask

  task automatic align_core();
    if ($realtime != core_edge_time)
      @(posedge core_clk);
  endtask

  task automatic align_apb();
    if ($realtime != apb_edge_time)
      @(posedge apb_clk);
  endtask

  // Offsets that place reset edges away from clock edges
  function automatic realtime core_offset();
    return period_ns * real'(15 + percent(reset_random) % 70) / 100.0;
  endfunction

  function automatic realtime apb_offset();
    return 0.5 + 4.0 * real'(percent(reset_random)) / 100.0;
  endfunction

  // Register map of the interface specification
  function automatic bit register_readable(input logic [11:0] address);
    if (address[1:0] != 2'b00)
      return 1'b0;
    return address <= 12'h024 || address == 12'h040 || address == 12'h044 || address == 12'h048 ||
           (address >= 12'h050 && address <= 12'h064);
  endfunction

  function automatic bit register_writable(input logic [11:0] address);
    if (address[1:0] != 2'b00)
      return 1'b0;
    return address <= 12'h024 || address == ADDR_ERRORS;
  endfunction

  function automatic logic [31:0] field_mask(input logic [11:0] address);
    case (address)
      12'h000: return 32'h0000_0001;
      12'h004: return 32'h0000_0007;
      12'h008: return 32'h0000_001f;
      12'h00c: return 32'h0000_ffff;
      default: return 32'h0000_1fff;
    endcase
  endfunction

  function automatic void reset_shadow();
    shadow[0] = 32'd0;
    shadow[1] = STRIPES_DEFAULT;
    shadow[2] = 32'd8;
    shadow[3] = 32'd1;
    for (int index = 4; index < 10; index++)
      shadow[index] = 32'd1;
  endfunction

  // Enabled and valid configuration by the register model
  function automatic bit shadow_config_on();
    int stripes;
    int total;

    stripes = int'(shadow[1]);
    if (!shadow[0][0] || stripes < 1 || stripes > STRIPE_COUNT || shadow[2] < 8 || shadow[2] > 16 || shadow[3] == 0)
      return 1'b0;
    total = 0;
    for (int stripe = 0; stripe < stripes; stripe++) begin
      if (shadow[4 + stripe] == 0)
        return 1'b0;
      total += int'(shadow[4 + stripe]);
    end
    return total <= 4096;
  endfunction

  // APB master
  task automatic apb_lock();
    while (apb_busy)
      @(posedge apb_clk);
    apb_busy = 1'b1;
  endtask

  task automatic apb_unlock();
    apb_busy = 1'b0;
  endtask

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output logic slave_error, output int waits);
    align_apb();
    #(APB_DRIVE_NS);
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = write ? write_data : draw(reset_random);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    @(posedge apb_clk);
    #(APB_DRIVE_NS);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge apb_clk);
      if (apb_pready === 1'b1)
        break;
      waits++;
    end
    read_data = apb_prdata;
    slave_error = apb_pslverr;
    #(APB_DRIVE_NS);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    progress();
    if ($isunknown(slave_error) || (!write && $isunknown(read_data)))
      fail($sformatf("APB %s of 0x%03h completed with unknown pslverr %b or prdata %h",
                     write ? "write" : "read", address, slave_error, read_data));
    else if (slave_error !== !(write ? register_writable(address) : register_readable(address)))
      fail($sformatf("APB %s of 0x%03h: pslverr %b, the register map gives %b",
                     write ? "write" : "read", address, slave_error, !(write ? register_writable(address) : register_readable(address))));
    else if (!write && slave_error && read_data != 0)
      fail($sformatf("APB read of unmapped 0x%03h returned 0x%08h instead of 0", address, read_data));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic slave_error;
    int waits;

    apb_lock();
    apb_transfer(1'b1, address, data, read_data, slave_error, waits);
    apb_unlock();
    apb_writes++;
    if (address <= 12'h024 && address[1:0] == 2'b00)
      shadow[address >> 2] = data & field_mask(address);
  endtask

  task automatic apb_read_check(input logic [11:0] address, input logic [31:0] data, input logic [3:0] mask);
    logic [31:0] read_data;
    logic slave_error;
    logic [31:0] bits;
    int waits;

    apb_lock();
    apb_transfer(1'b0, address, '0, read_data, slave_error, waits);
    apb_unlock();
    apb_reads++;
    bits = {{8{mask[3]}}, {8{mask[2]}}, {8{mask[1]}}, {8{mask[0]}}};
    if ((read_data & bits) !== (data & bits))
      fail($sformatf("APB read mismatch at 0x%03h: got 0x%08h, expected 0x%08h under byte mask 0x%0h (stimulus entry %0d)",
                     address, read_data, data, mask, op_index));
    else
      $display("apb read 0x%03h = 0x%08h, byte mask 0x%0h, matches (%s)", address, read_data, mask, now());
  endtask

  // Read STRIPES and compare it with the register model
  task automatic apb_probe(input string label, input int wait_limit);
    logic [31:0] read_data;
    logic slave_error;
    int waits;

    apb_transfer(1'b0, ADDR_STRIPES, '0, read_data, slave_error, waits);
    apb_probes++;
    if (waits > wait_limit)
      fail($sformatf("%s: the access took %0d wait states, at most %0d allowed", label, waits, wait_limit));
    if (read_data !== shadow[1])
      fail($sformatf("%s: STRIPES read 0x%08h, expected 0x%08h", label, read_data, shadow[1]));
    $display("%s: read 0x%03h = 0x%08h after %0d wait states (%s)", label, ADDR_STRIPES, read_data, waits, now());
  endtask

  // Pixel driver
  // Inputs change a fifth of a period after the edge to stay clear of the sampling edge
  task automatic offer_pixel(input logic [1:0] user, input logic [15:0] data, input bit last_in_run);
    align_core();
    #(drive_ns);
    while (!hold_offer && percent(valid_random) >= valid_pct) begin
      s_axis_tvalid = 1'b0;
      s_axis_tdata = 16'(draw(valid_random));
      s_axis_tuser = 2'(draw(valid_random));
      @(posedge core_clk);
      #(drive_ns);
    end
    s_axis_tdata = data;
    s_axis_tuser = user;
    s_axis_tvalid = 1'b1;
    do
      @(posedge core_clk);
    while (s_axis_tready !== 1'b1);
    if (last_in_run)
      stop_offer();
  endtask

  task automatic stop_offer();
    align_core();
    #(drive_ns);
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 16'(draw(valid_random));
    s_axis_tuser = 2'(draw(valid_random));
  endtask

  // Back-pressure on the compressed stream
  // A burst of up to +ready_burst cycles without tready starts in about one cycle of fifty, so that the output
  // FIFO fills even when the stream is slow and the pipeline holds for long stretches.
  task automatic run_ready_driver();
    int burst_left;

    burst_left = 0;
    forever begin
      @(posedge core_clk);
      #(drive_ns);
      if (burst_left > 0) begin
        burst_left--;
        m_axis_tready = 1'b0;
      end
      else if (ready_burst > 0 && percent(ready_random) < 2) begin
        burst_left = int'(draw(ready_random) % 32'(ready_burst));
        m_axis_tready = 1'b0;
      end
      else
        m_axis_tready = percent(ready_random) < ready_pct;
    end
  endtask

  task automatic idle_pixels(input int cycles);
    align_core();
    repeat (cycles) begin
      @(posedge core_clk);
      progress();
    end
  endtask

  // Resets in mid-traffic
  task automatic start_core_reset(input int cycles);
    apb_lock();
    align_core();
    #(core_offset());
    core_rst_n = 1'b0;
    hold_offer = 1'b1;
    core_resets++;
    $display("core reset asserted for %0d cycles (%s)", cycles, now());
    fork
      end_core_reset(cycles);
    join_none
  endtask

  task automatic end_core_reset(input int cycles);
    repeat (cycles) begin
      @(posedge core_clk);
      progress();
    end
    #(core_offset());
    core_rst_n = 1'b1;
    ignore_output = 1'b0;
    $display("core reset released (%s)", now());
    @(posedge apb_clk);
    apb_probe("APB access in the first cycle after the core reset", 0);
    apb_unlock();
  endtask

  task automatic start_apb_reset(input int cycles);
    apb_lock();
    align_apb();
    #(apb_offset());
    apb_rst_n = 1'b0;
    reset_shadow();
    apb_resets++;
    $display("APB reset asserted for %0d cycles (%s)", cycles, now());
    fork
      end_apb_reset(cycles);
    join_none
  endtask

  task automatic end_apb_reset(input int cycles);
    repeat (cycles) begin
      @(posedge apb_clk);
      progress();
    end
    #(apb_offset());
    apb_rst_n = 1'b1;
    $display("APB reset released (%s)", now());
    @(posedge apb_clk);
    apb_probe("APB access in the first cycle after the APB reset", FIRST_ACCESS_WAITS);
    apb_unlock();
  endtask

  // Both resets at the start, with an APB access that meets the reset
  realtime release_time = -1.0;
  bit core_released = 1'b0;
  bit probe_done = 1'b0;

  task automatic initial_resets();
    reset_shadow();
    release_time = -1.0;
    core_released = 1'b0;
    probe_done = 1'b0;
    fork
      begin
        repeat (8) @(posedge core_clk);
        #(core_offset());
        core_rst_n = 1'b1;
        core_released = 1'b1;
      end
      begin
        repeat (8) @(posedge apb_clk);
        #(apb_offset());
        apb_rst_n = 1'b1;
        release_time = $realtime;
      end
      begin
        apb_lock();
        repeat (3) @(posedge apb_clk);
        apb_probe("APB access that meets the reset", 1000);
        if (release_time < 0.0)
          fail("the APB access that met the reset completed before the reset ended");
        apb_unlock();
        probe_done = 1'b1;
      end
    join_none
    wait (core_released && probe_done);
    $display("resets released (%s)", now());
  endtask

  // Wait for the reference words of images 0 to count-1
  task automatic wait_images(input int count);
    int target;

    target = count < image_bound ? count : image_bound;
    while (image_prefix < target)
      @(posedge core_clk);
    repeat (APB_STATUS_SETTLE) @(posedge apb_clk);
    progress();
  endtask

  task automatic wait_all_words();
    while (image_prefix < image_bound)
      @(posedge core_clk);
  endtask

  // Stimulus sequencer
  task automatic run_stimulus();
    logic [63:0] entry;
    logic [3:0] op;
    logic [3:0] next_op;
    logic [3:0] next_flow_op;
    int writes_before;

    writes_before = 0;
    for (op_index = 1; op_index <= stim_count; op_index++) begin
      entry = stim[op_index];
      op = entry[63:60];
      next_op = op_index < stim_count ? stim[op_index + 1][63:60] : OP_END;

      // Keep offering pixels across a core reset, so that a pixel can transfer just before the reset acts
      next_flow_op = next_op;
      if (next_op == OP_CORE_RESET)
        next_flow_op = op_index + 1 < stim_count ? stim[op_index + 2][63:60] : OP_END;
      case (op)
        OP_END: break;
        OP_APB_WRITE: begin
          apb_write(entry[43:32], entry[31:0]);
          if (next_op != OP_APB_WRITE) begin
            $display("apb: %0d registers written, last 0x%03h = 0x%08h (%s)", apb_writes - writes_before,
                     entry[43:32], entry[31:0], now());
            writes_before = apb_writes;
            repeat (APB_CONFIG_SETTLE) @(posedge apb_clk);
          end
        end
        OP_PIXEL: offer_pixel(entry[17:16], entry[15:0], next_flow_op != OP_PIXEL);
        OP_WAIT_IMAGES: begin
          wait_images(int'(entry[31:0]));
          $display("images 0 to %0d complete, %0d words checked (%s)", int'(entry[31:0]) - 1, words_checked, now());
        end
        OP_CORE_RESET: begin
          automatic int reset_cycles = int'(entry[31:0]);
          fork
            start_core_reset(reset_cycles);
          join_none
        end
        OP_IGNORE: begin
          ignore_output = 1'b1;
          $display("output words are now ignored until the next core reset (%s)", now());
        end
        OP_APB_RESET: start_apb_reset(int'(entry[31:0]));
        OP_APB_READ: apb_read_check(entry[43:32], entry[31:0], entry[59:56]);
        OP_IDLE: idle_pixels(int'(entry[31:0]));
        default: fail($sformatf("stimulus entry %0d has unknown op %0d", op_index, op));
      endcase
      progress();
    end

    // Drain and look for stray words
    wait_all_words();
    while (apb_busy)
      @(posedge apb_clk);
    repeat (200) @(posedge core_clk);
  endtask

  // Compressed stream sink
  function automatic logic [31:0] keep_bits(input logic [3:0] keep);
    return {{8{keep[3]}}, {8{keep[2]}}, {8{keep[1]}}, {8{keep[0]}}};
  endfunction

  function automatic void take_word();
    logic [63:0] word;
    int index;
    int tid;

    // Protocol rules hold for every word
    if ($isunknown(m_axis_tid) || $isunknown(m_axis_tkeep) || $isunknown(m_axis_tlast) ||
        $isunknown(m_axis_tdata & keep_bits(m_axis_tkeep))) begin
      fail($sformatf("m_axis word with unknown bits: tid %b keep %b last %b data %h",
                     m_axis_tid, m_axis_tkeep, m_axis_tlast, m_axis_tdata));
      return;
    end
    tid = int'(m_axis_tid);
    if (tid >= STRIPE_COUNT)
      fail($sformatf("m_axis word with tid %0d", tid));
    if (!(m_axis_tkeep inside {4'b0001, 4'b0011, 4'b0111, 4'b1111}))
      fail($sformatf("m_axis tid %0d: tkeep 0x%0h is not contiguous from bit 0", tid, m_axis_tkeep));
    else if (!m_axis_tlast && m_axis_tkeep != 4'b1111)
      fail($sformatf("m_axis tid %0d: partial tkeep 0x%0h on a word without tlast", tid, m_axis_tkeep));

    if (ignore_output) begin
      words_ignored++;
      return;
    end

    // Compare with the next reference word of the tid
    index = tid_cursor[tid];
    if (index < 0) begin
      fail($sformatf("m_axis tid %0d word %0d is beyond the %0d expected: data 0x%08h keep 0x%0h last %0d",
                     tid, tid_checked[tid], tid_total[tid], m_axis_tdata, m_axis_tkeep, m_axis_tlast));
      return;
    end
    word = reference[index];
    if (m_axis_tlast !== word[39] || m_axis_tkeep !== word[35:32] ||
        (m_axis_tdata & keep_bits(word[35:32])) !== (word[31:0] & keep_bits(word[35:32])))
      fail($sformatf("m_axis mismatch tid %0d word %0d (image %0d, reference line %0d): got data 0x%08h keep 0x%0h last %0d, expected data 0x%08h keep 0x%0h last %0d",
                     tid, tid_checked[tid], int'(word[63:48]), index, m_axis_tdata, m_axis_tkeep, m_axis_tlast,
                     word[31:0], word[35:32], word[39]));
    tid_cursor[tid] = reference_next[index];
    tid_checked[tid]++;
    words_checked++;
    image_left[word[63:48]]--;
    if (image_left[word[63:48]] == 0) begin
      images_done++;
      $display("image %0d complete: %0d words, %0d words checked in all, %0d pixels accepted (%s)",
               int'(word[63:48]), image_words[word[63:48]], words_checked, pixels_accepted, now());
    end
    advance_prefix();
  endfunction

  // Store clears, seen as runs of at least 1,728 cycles with s_axis_tready low
  // A clear must come after each core reset and before every 255th image since it, and nowhere else. A window runs
  // from one pixel transfer to the next. Output back-pressure and a disabled configuration also hold
  // s_axis_tready low, so a window that meets either is judged only for the clear that it must contain.
  function automatic void watch_clears();
    if (core_rst_n !== 1'b1) begin
      low_run = 0;
      window_clears = 0;
      window_longest = 0;
      window_after_reset = 1'b1;
      window_loose = 1'b0;
      images_since_reset = 0;
      return;
    end
    if (m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1)
      window_loose = 1'b1;
    if (!shadow_config_on() || apb_rst_n !== 1'b1)
      window_loose = 1'b1;
    if (s_axis_tready !== 1'b1) begin
      low_run++;
      if (low_run == CLEAR_CYCLES) begin
        window_clears++;
        clears_seen++;
      end
      if (low_run > window_longest)
        window_longest = low_run;
    end
    else
      low_run = 0;
  endfunction

  function automatic void judge_clear_window(input bit start_marker);
    bit expected;
    string place;

    expected = window_after_reset ||
               (start_marker && images_since_reset > 0 && images_since_reset % TAG_COUNT == 0);
    place = window_after_reset ? "after the core reset" :
            $sformatf("before image %0d since the core reset", images_since_reset);
    if (expected) begin
      if (window_clears == 0)
        fail($sformatf("no clear %s: s_axis_tready was low for at most %0d cycles, the clear takes %0d",
                       place, window_longest, CLEAR_CYCLES));
      else if (!window_loose) begin
        clears_judged++;
        if (window_clears > 1)
          fail($sformatf("%0d runs of %0d or more cycles with s_axis_tready low %s, one clear expected",
                         window_clears, CLEAR_CYCLES, place));
        else if (window_longest > CLEAR_CYCLES + CLEAR_SLACK)
          fail($sformatf("s_axis_tready low for %0d cycles %s, the clear takes %0d",
                         window_longest, place, CLEAR_CYCLES));
        else
          $display("clear %s: s_axis_tready low for %0d cycles (%s)", place, window_longest, now());
      end
      else
        $display("clear %s: s_axis_tready low for %0d cycles, not bounded (%s)", place, window_longest, now());
    end
    else begin
      if (window_clears > 0 && !window_loose)
        fail($sformatf("s_axis_tready low for %0d cycles %s, where no clear is due", window_longest, place));
      if (window_longest > longest_other_gap)
        longest_other_gap = window_longest;
    end
    if (start_marker)
      images_since_reset++;
    window_clears = 0;
    window_longest = 0;
    window_after_reset = 1'b0;
    window_loose = 1'b0;
  endfunction

  // Core-side monitors
  bit axis_held = 1'b0;
  logic [31:0] held_tdata;
  logic [3:0] held_tkeep;
  logic [2:0] held_tid;
  logic held_tlast;
  bit reset_port_reported = 1'b0;
  bit unknown_reported = 1'b0;
  bit clear_reported = 1'b0;

  always @(posedge core_clk) begin
    if (!finished) begin
      // Ports known once reset has acted
      if (core_cycle >= PORTS_QUIET_EDGE && ($isunknown(s_axis_tready) || $isunknown(m_axis_tvalid)) && !unknown_reported) begin
        unknown_reported = 1'b1;
        fail($sformatf("s_axis_tready %b or m_axis_tvalid %b is unknown", s_axis_tready, m_axis_tvalid));
      end

      // No transfer from the third edge after core_rst_n falls
      if (core_rst_n === 1'b0 && core_low_edges >= ports_quiet_edge) begin
        if ((s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0) && !reset_port_reported) begin
          reset_port_reported = 1'b1;
          fail($sformatf("%0d edges into the core reset: s_axis_tready %b, m_axis_tvalid %b, both must be low",
                         core_low_edges, s_axis_tready, m_axis_tvalid));
        end
      end
      else
        reset_port_reported = 1'b0;

      // Pixel offered in the first cycle after a core reset
      if (hold_offer && core_rst_n === 1'b1 && core_high_edges == 1) begin
        if (s_axis_tvalid === 1'b1) begin
          first_cycle_pixels++;
          $display("pixel offered in the first cycle after the core reset (%s)", now());
        end
        hold_offer = 1'b0;
      end

      // Pixel transfers
      watch_clears();
      if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
        if (core_rst_n === 1'b1)
          judge_clear_window(s_axis_tuser[1] === 1'b1);
        pixels_accepted++;
        if (first_pixel_cycle < 0)
          first_pixel_cycle = core_cycle;
        last_pixel_cycle = core_cycle;
        progress();
        if (core_rst_n === 1'b1 && core_high_edges <= CLEAR_CYCLES && !clear_reported) begin
          clear_reported = 1'b1;
          fail($sformatf("pixel accepted %0d cycles after core_rst_n rose, inside the %0d-cycle store clear",
                         core_high_edges, CLEAR_CYCLES));
        end
      end

      // Output stable while held
      if (axis_held && core_rst_n === 1'b1) begin
        if (m_axis_tvalid !== 1'b1)
          fail($sformatf("m_axis_tvalid fell before tready took the word (tid %0d)", held_tid));
        else if (m_axis_tdata !== held_tdata || m_axis_tkeep !== held_tkeep || m_axis_tid !== held_tid ||
                 m_axis_tlast !== held_tlast)
          fail($sformatf("m_axis word changed while held: tid %0d data 0x%08h keep 0x%0h last %0d became tid %0d data 0x%08h keep 0x%0h last %0d",
                         held_tid, held_tdata, held_tkeep, held_tlast, m_axis_tid, m_axis_tdata, m_axis_tkeep,
                         m_axis_tlast));
      end
      axis_held = core_rst_n === 1'b1 && m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1;
      if (axis_held)
        held_cycles++;
      held_tdata = m_axis_tdata;
      held_tkeep = m_axis_tkeep;
      held_tid = m_axis_tid;
      held_tlast = m_axis_tlast;

      // Output transfers
      // The sink discards a word taken while core_rst_n is low, because the ports may still show the state before
      // the reset until it acts.
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
        if (core_rst_n === 1'b1)
          take_word();
        else
          words_ignored++;
        progress();
      end

      // Watchdog
      if (core_cycle - last_progress > STALL_LIMIT) begin
        fail($sformatf("timeout: nothing moved for %0d core_clk cycles at stimulus entry %0d of %0d", STALL_LIMIT,
                       op_index, stim_count));
        report_outstanding();
        finish_run();
      end
      else if (core_cycle > CYCLE_LIMIT) begin
        fail($sformatf("timeout: the run passed %0d core_clk cycles", CYCLE_LIMIT));
        report_outstanding();
        finish_run();
      end
      else if (core_cycle % HEARTBEAT_CYCLES == 0)
        $display("cycle %0d: entry %0d of %0d, %0d pixels accepted, %0d words checked", core_cycle, op_index,
                 stim_count, pixels_accepted, words_checked);
    end
  end

  function automatic void report_outstanding();
    int index;

    for (int t = 0; t < STRIPE_COUNT; t++) begin
      index = tid_cursor[t];
      if (index >= 0)
        $display("  tid %0d: %0d of %0d words received, next expected image %0d data 0x%08h keep 0x%0h last %0d",
                 t, tid_checked[t], tid_total[t], int'(reference[index][63:48]), reference[index][31:0],
                 reference[index][35:32], reference[index][39]);
    end
    $display("  s_axis_tvalid %b s_axis_tready %b, m_axis_tvalid %b m_axis_tready %b, apb_psel %b apb_pready %b",
             s_axis_tvalid, s_axis_tready, m_axis_tvalid, m_axis_tready, apb_psel, apb_pready);
  endfunction

  // APB monitor
  logic last_psel = 1'b0;
  logic last_pready = 1'b0;
  bit last_slave_active = 1'b0;
  bit apb_unknown_reported = 1'b0;
  bit apb_reset_reported = 1'b0;
  bit apb_wait_reported = 1'b0;

  always @(posedge apb_clk) begin
    if (!finished && apb_cycle >= PORTS_QUIET_EDGE) begin
      if ($isunknown(apb_pready) && !apb_unknown_reported) begin
        apb_unknown_reported = 1'b1;
        fail("apb_pready is unknown");
      end

      // Ready stays low while the registers are in reset
      if (apb_rst_n === 1'b0 && apb_low_edges >= ports_quiet_edge && apb_pready !== 1'b0 && !apb_reset_reported) begin
        apb_reset_reported = 1'b1;
        fail($sformatf("apb_pready is %b %0d edges into the APB reset", apb_pready, apb_low_edges));
      end
      if (apb_rst_n === 1'b1)
        apb_reset_reported = 1'b0;

      // Ready answers exactly one access cycle with psel high and pready low
      if (apb_pready === 1'b1 && !(last_psel === 1'b1 && last_pready === 1'b0))
        fail("apb_pready is high without a new access in the cycle before");
      if (last_slave_active && last_psel === 1'b1 && last_pready === 1'b0 && apb_pready !== 1'b1 && !apb_wait_reported) begin
        apb_wait_reported = 1'b1;
        fail($sformatf("apb_pready is %b in the first access-phase cycle of an access to 0x%03h, whose setup was sampled %0d edges after apb_rst_n rose (the registers must answer from edge %0d)",
                       apb_pready, apb_paddr, apb_high_edges - 1, REGISTERS_ACTIVE_EDGE));
      end
      if (apb_psel !== 1'b1)
        apb_wait_reported = 1'b0;
    end
    last_psel = apb_psel;
    last_pready = apb_pready;
    last_slave_active = apb_high_edges >= REGISTERS_ACTIVE_EDGE;
  end

  // Main sequence
  initial begin
    read_options();
    load_vectors();
    fork
      run_core_clock();
      run_apb_clock();
      run_ready_driver();
    join_none
    initial_resets();
    progress();
    if (stim_count > 0)
      run_stimulus();
    report_outstanding_at_end();

    // Throughput of the sustained workload
    if (workload) begin
      real rate;
      rate = last_pixel_cycle >= first_pixel_cycle && first_pixel_cycle >= 0 ?
             real'(pixels_accepted) / real'(last_pixel_cycle - first_pixel_cycle + 1) : 0.0;
      $display("FIGURE pixels_per_cycle %0.6f", rate);
      $display("workload: %0d pixels over cycles %0d to %0d", pixels_accepted, first_pixel_cycle, last_pixel_cycle);
      if (rate < 0.999)
        fail($sformatf("pixels_per_cycle %0.6f is under 0.999", rate));
    end
    finish_run();
  end

  function automatic void report_outstanding_at_end();
    for (int t = 0; t < 8; t++)
      if (tid_cursor[t] >= 0) begin
        fail($sformatf("tid %0d: only %0d of %0d words arrived", t, tid_checked[t], tid_total[t]));
        report_outstanding();
        break;
      end
  endfunction

endmodule
