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
  localparam logic [3:0] OP_STALL_OUTPUT = 4'd9;

  // The packer writes a pass into its FIFO in cycle 21 after the pixel's acceptance, and a flush enters in its
  // stripe's slot of the round after the image's last pixel.
  localparam int PACK_CYCLE = 21;
  localparam int SLOT_COUNT = 6;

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
  string cases_folder = "tests/cases";
  int valid_pct = 100;
  int ready_pct = 100;
  int ready_burst = 0;
  int seed = 1;
  real period_ns = 0.8888;
  real drive_ns = 0.18;
  bit workload = 1'b0;
  bit error_window = 1'b0;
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
  // The error window trials change the APB period, and delay one low phase to move apb_clk against core_clk.
  real apb_period_ns = APB_PERIOD_NS;
  real apb_delay_ns = 0.0;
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
  int start_markers_taken = 0;
  logic [31:0] shadow [0:9];

  // Output stall around a pass of eight bytes
  int stall_left = 0;
  bit stall_active = 1'b0;
  bit stall_was_active = 1'b0;
  int limit_ops = 0;
  int limit_driven = 0;
  bit limit_armed = 1'b0;
  bit limit_follower = 1'b0;
  bit limit_held = 1'b0;
  int limit_image = 0;
  int limit_stripe = 0;
  int limit_waiting = 0;
  int limit_new = 0;
  int limit_taken = 0;
  int limit_waited = 0;
  longint limit_stall_from = 0;
  longint limit_held_from = 0;
  longint limit_held_to = 0;
  longint limit_resumed = -1;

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
    $display("summary: %0d of %0d output stalls drove their pass of eight bytes", limit_driven, limit_ops);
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
    void'($value$plusargs("cases=%s", cases_folder));
    void'($value$plusargs("valid_pct=%d", valid_pct));
    void'($value$plusargs("ready_pct=%d", ready_pct));
    void'($value$plusargs("ready_burst=%d", ready_burst));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    workload = $test$plusargs("workload");
    error_window = $test$plusargs("error_window");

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

    folder = {cases_folder, "/", case_name};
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
    for (int index = 1; index <= stim_count; index++)
      if (stim[index][63:60] == OP_STALL_OUTPUT)
        limit_ops++;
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
      #(apb_period_ns / 2.0);
      apb_clk = 1'b0;
      #(apb_period_ns / 2.0 + apb_delay_ns);
      apb_delay_ns = 0.0;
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
    return apb_period_ns * (0.1 + 0.8 * real'(percent(reset_random)) / 100.0);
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
    apb_lock();
    apb_write_held(address, data);
    apb_unlock();
  endtask

  // Write while the caller holds the port
  task automatic apb_write_held(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic slave_error;
    int waits;

    apb_transfer(1'b1, address, data, read_data, slave_error, waits);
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
      stall_active = stall_left > 0;
      if (stall_active) begin
        stall_left--;
        m_axis_tready = 1'b0;
      end
      else if (burst_left > 0) begin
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

  // Stall the output for a pass of eight bytes (op 9)
  task automatic stall_output(input logic [63:0] entry);
    if (limit_armed)
      fail("an output stall starts before the last one was judged");
    limit_armed = 1'b1;
    limit_follower = 1'b0;
    limit_held = 1'b0;
    limit_image = int'(entry[47:32]);
    limit_stripe = int'(entry[18:16]);
    limit_waiting = int'(entry[23:20]);
    limit_new = int'(entry[27:24]);
    limit_taken = 0;
    limit_waited = 0;
    limit_resumed = -1;
    limit_stall_from = core_cycle + 1;
    stall_left = int'(entry[15:0]);
    $display("output stalled for %0d cycles for the flush of stripe %0d of image %0d, %0d bytes waiting and %0d new (%s)",
             stall_left, limit_stripe, limit_image, limit_waiting, limit_new, now());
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
  // At power-up the core must stay in reset until the APB reset has been low for four apb_clk edges, or the
  // core can answer status requests that the APB side makes before its reset synchronizer has filled.
  localparam int POWER_UP_APB_EDGES = 4;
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
        wait (apb_low_edges >= POWER_UP_APB_EDGES);
        align_core();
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
        OP_STALL_OUTPUT: stall_output(entry);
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
    bit match;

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

    if (ignore_output || trials_running) begin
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
    match = m_axis_tlast === word[39] && m_axis_tkeep === word[35:32] &&
            (m_axis_tdata & keep_bits(word[35:32])) === (word[31:0] & keep_bits(word[35:32]));
    if (!match)
      fail($sformatf("m_axis mismatch tid %0d word %0d (image %0d, reference line %0d): got data 0x%08h keep 0x%0h last %0d, expected data 0x%08h keep 0x%0h last %0d",
                     tid, tid_checked[tid], int'(word[63:48]), index, m_axis_tdata, m_axis_tkeep, m_axis_tlast,
                     word[31:0], word[35:32], word[39]));
    tid_cursor[tid] = reference_next[index];
    tid_checked[tid]++;
    words_checked++;
    if (limit_armed && int'(word[63:48]) == limit_image && tid == limit_stripe && word[39])
      limit_words_out(match);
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

    // Skip the error window trials, whose discarded held pixels leave the image count unknown
    if (trials_running) begin
      window_clears = 0;
      window_longest = 0;
      window_loose = 1'b0;
      return;
    end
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

  // Pass of eight bytes at the packer
  // The image after the stalled one follows without a gap, so the pixels of it that the engine takes before the
  // pipeline holds tell which pass waits at the packer. The flush of stripe s enters s cycles after the flush round
  // begins and reaches the packer PACK_CYCLE advancing cycles later, when the next image has sent
  // s + PACK_CYCLE - SLOT_COUNT pixels. A pixel that waits longer than one round of slots shows the hold.
  function automatic void watch_limit_pass();
    bit transfer;

    transfer = s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1;
    if (transfer && s_axis_tuser[1] === 1'b1 && start_markers_taken == limit_image + 1)
      limit_follower = 1'b1;
    if (stall_active) begin
      if (!limit_follower)
        limit_waited = 0;
      else if (transfer) begin
        limit_taken++;
        limit_waited = 0;
      end
      else if (s_axis_tvalid === 1'b1)
        limit_waited++;
      else
        limit_waited = 0;
    end
    else if (stall_was_active)
      judge_limit_hold();
    else if (limit_held && transfer && limit_resumed < 0)
      limit_resumed = core_cycle;
  endfunction

  function automatic void judge_limit_hold();
    int expected;

    expected = limit_stripe + PACK_CYCLE - SLOT_COUNT;
    limit_held_to = core_cycle - 1;
    if (!limit_follower)
      fail($sformatf("the output stall ended before image %0d started, so no pass waited at the packer", limit_image + 1));
    else if (limit_waited <= SLOT_COUNT)
      fail($sformatf("the pipeline did not hold in the output stall: %0d pixels of image %0d taken, the last pixel waited %0d cycles",
                     limit_taken, limit_image + 1, limit_waited));
    else if (limit_taken != expected)
      fail($sformatf("the pipeline held after %0d pixels of image %0d, not with the flush of stripe %0d at the packer (after %0d)",
                     limit_taken, limit_image + 1, limit_stripe, expected));
    else begin
      limit_held = 1'b1;
      limit_held_from = core_cycle - limit_waited;
    end
    if (!limit_held)
      limit_armed = 1'b0;
  endfunction

  function automatic void limit_words_out(input bit match);
    limit_armed = 1'b0;
    if (!match)
      return;
    if (!limit_held || limit_resumed < 0) begin
      fail($sformatf("the last word of stripe %0d of image %0d left before the held pipeline resumed", limit_stripe,
                     limit_image));
      return;
    end
    limit_driven++;
    $display("eight-byte pass driven: stripe %0d of image %0d, %0d bytes waiting and %0d new, held at the packer in core cycles %0d to %0d with m_axis_tready low from cycle %0d, taken in core cycle %0d, last word out in core cycle %0d",
             limit_stripe, limit_image, limit_waiting, limit_new, limit_held_from, limit_held_to, limit_stall_from,
             limit_resumed, core_cycle);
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
      if (limit_armed)
        watch_limit_pass();
      stall_was_active = stall_active;
      if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
        if (core_rst_n === 1'b1)
          judge_clear_window(s_axis_tuser[1] === 1'b1);
        pixels_accepted++;
        if (s_axis_tuser[1] === 1'b1)
          start_markers_taken++;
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

  // Error window trials
  // Each trial raises one error event and puts an APB reset, a write of 1 to its bit or a core reset at a chosen
  // distance from it, then reads ERRORS once the snapshot has settled. The trials send images of six stripes of
  // one column, so that the engine takes a pixel in every cycle and every pixel ends its stripe's line.
  localparam int KIND_LINE = 0;
  localparam int KIND_SHORT = 1;
  localparam int KIND_DROP = 2;
  localparam int KIND_COUNT = 3;
  localparam int TRIAL_RESET = 0;
  localparam int TRIAL_WRITE = 1;
  localparam int TRIAL_DELAYED = 2;
  localparam int TRIAL_CORE = 3;
  localparam int TRIAL_RESTART = 4;
  localparam int TRIAL_FRESH = 5;
  localparam int TRIAL_TYPES = 6;
  localparam int OUTCOME_CLEAR = 0;
  localparam int OUTCOME_SET = 1;
  localparam int OUTCOME_EITHER = 2;
  localparam logic [11:0] ADDR_HEIGHT = 12'h00c;
  localparam int TRIAL_LINES = 2000;
  localparam int IMAGE_MARGIN = 3000;
  localparam int TRIAL_SETTLE = 14;
  localparam real JUDGE_MARGIN = 2.0;
  localparam int FAULT_WAIT_LIMIT = 4000;
  localparam int POLL_LIMIT = 16;
  localparam int PHASE_STEPS = 2;
  localparam int PERIOD_COUNT = 4;
  localparam real TRIAL_PERIODS_NS [0:PERIOD_COUNT-1] = '{5.0, 4.1, 6.3, 3.7};

  // Core reset trials: event edge ahead of core_rst_n, and apb_rst_n falling apart from core_rst_n, in APB periods
  localparam int CORE_PAIRS = 12;
  localparam real CORE_AHEAD [0:CORE_PAIRS-1] = '{8.0, 2.0, 20.0, 8.0, 3.0, 6.0, 2.0, 10.0, 2.0, 5.0, 1.0, 12.0};
  localparam real CORE_APART [0:CORE_PAIRS-1] = '{0.0, 0.0, -12.0, -12.0, -12.0, -4.0, -2.0, 0.0, 0.0, 1.0, 3.0,
                                                  -6.0};
  localparam bit CORE_WITH_APB [0:CORE_PAIRS-1] = '{0, 0, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1};

  // Bounds of the interface specification, in apb_clk (APB) and core_clk (CORE) cycles
  localparam real FRESH_APB = 3.0;
  localparam real LATE_APB = 9.0;
  localparam real LATE_CORE = 4.0;
  localparam real FALL_EITHER_APB = 6.0;
  localparam real FALL_EITHER_CORE = 4.0;
  localparam real FALL_SET_APB = 1.0;
  localparam int REPORT_FIRST_EDGE = 8;
  localparam int REPORT_LAST_EDGE = 10;
  localparam real WRITE_SET_APB = 3.0;
  localparam real WRITE_CLEAR_APB = 9.0;
  localparam real WRITE_CLEAR_CORE = 4.0;
  localparam int DELAYED_SET_EDGE = 8;
  localparam int DELAYED_CLEAR_EDGE = 10;
  localparam real CORE_EITHER_APB = 4.0;
  localparam real CORE_EITHER_CORE = 2.0;
  localparam real APART_APB = 5.0;
  localparam real APART_CORE = 2.0;
  localparam int RESTART_EDGE = 9;
  localparam real RESTART_CORE = 4.0;

  bit trials_running = 1'b0;
  bit stream_image = 1'b0;
  bit stream_start = 1'b0;
  bit stream_pause = 1'b0;
  bit stream_unsure = 1'b0;
  int stream_index = 0;
  int stream_lines = 1;
  int fault_kind = -1;
  bit fault_pause = 1'b0;
  realtime fault_from = 0.0;
  realtime fault_time = -1.0;
  realtime enabled_at = 0.0;
  realtime poll_edge [0:POLL_LIMIT-1];
  logic [2:0] poll_bits [0:POLL_LIMIT-1];
  int poll_waits = 0;

  // Trial counts by kind, trial type, the outcome that the specification gives and the bit that was read
  int trial_seen [0:KIND_COUNT-1][0:TRIAL_TYPES-1][0:2][0:1];
  real fresh_soonest [0:KIND_COUNT-1];
  int reset_rows [0:KIND_COUNT-1][0:3];
  int core_rows [0:KIND_COUNT-1][0:3];
  string kind_names [0:KIND_COUNT-1] = '{"LINE", "SHORT", "DROP"};
  string trial_names [0:TRIAL_TYPES-1] = '{"APB reset", "write of 1", "write of 1 after an APB reset",
                                           "core reset", "image after both resets", "snapshot age"};

  function automatic real in_periods(input realtime span);
    return span / apb_period_ns;
  endfunction

  // First apb_clk edge at or after a time, while the period stays the same
  function automatic realtime next_apb_edge(input realtime when);
    return apb_edge_time + $ceil((when - apb_edge_time) / apb_period_ns) * apb_period_ns;
  endfunction

  // Edge k after a pin change, where edge 1 is the first edge after it
  function automatic realtime edge_after(input realtime change, input int k);
    return next_apb_edge(change) + real'(k - 1) * apb_period_ns;
  endfunction

  // Place a pin change at least a tenth of a period away from the apb_clk edges
  function automatic realtime clear_of_edges(input realtime when);
    realtime last_edge;

    last_edge = next_apb_edge(when) - apb_period_ns;
    if (when - last_edge < 0.1 * apb_period_ns)
      return last_edge + 0.1 * apb_period_ns;
    if (when - last_edge > 0.9 * apb_period_ns)
      return last_edge + 0.9 * apb_period_ns;
    return when;
  endfunction

  // The core_clk edge at which an event enters the crossing
  function automatic realtime event_edge(input int kind, input realtime transfer);
    return transfer + (kind == KIND_LINE ? 2.0 : 1.0) * period_ns;
  endfunction

  // Edge by which an event sets its bit outside the reset rows
  function automatic realtime latest_set(input realtime edge_time);
    return edge_time + LATE_APB * apb_period_ns + LATE_CORE * period_ns;
  endfunction

  function automatic realtime later(input realtime first, input realtime second);
    return first > second ? first : second;
  endfunction

  task automatic wait_until(input realtime when);
    if (when > $realtime)
      #(when - $realtime);
  endtask

  // Trial pixel stream
  // A fault goes on the first new pixel offered at or after fault_from, so an offered pixel never changes. LINE
  // clears the end-of-line marker and SHORT sets a start marker inside an image, and DROP offers a pixel without a
  // start marker between images.
  task automatic run_trial_stream();
    logic [1:0] user;
    int kind;
    bit offer;

    forever begin
      align_core();
      #(drive_ns);
      kind = -1;
      offer = 1'b1;
      if (fault_kind >= 0 && $realtime >= fault_from &&
          (fault_kind == KIND_DROP ? !stream_image : stream_image && stream_index > 0)) begin
        kind = fault_kind;
        user = kind == KIND_LINE ? 2'b00 : kind == KIND_SHORT ? 2'b11 : 2'b01;
      end
      else if (stream_pause)
        offer = 1'b0;
      else if (stream_image)
        user = 2'b01;
      else if (stream_start)
        user = 2'b11;
      else
        offer = 1'b0;
      if (!offer) begin
        s_axis_tvalid = 1'b0;
        @(posedge core_clk);
        continue;
      end

      // Offer until taken
      s_axis_tdata = 16'(draw(valid_random));
      s_axis_tuser = user;
      s_axis_tvalid = 1'b1;
      do
        @(posedge core_clk);
      while (s_axis_tready !== 1'b1);

      // Follow the image as the engine counts it
      // An image closed early while the core's copy is disabled discards its held pixel, so the stream pauses
      // after a SHORT fault, and the next trial starts an image again.
      if (kind == KIND_SHORT) begin
        stream_image = 1'b0;
        stream_pause = 1'b1;
        stream_unsure = 1'b1;
      end
      else if (user[1]) begin
        stream_image = 1'b1;
        stream_index = 1;
        stream_start = 1'b0;
      end
      else if (kind != KIND_DROP)
        stream_index++;
      if (stream_image && stream_index == STRIPE_COUNT * stream_lines)
        stream_image = 1'b0;
      if (kind >= 0) begin
        fault_time = core_edge_time;
        fault_kind = -1;
        if (fault_pause)
          stream_pause = 1'b1;
      end
    end
  endtask

  // Raise a fault pixel at or after a time and wait until it is taken
  task automatic raise_fault(input int kind, input realtime from);
    longint waited;

    fault_time = -1.0;
    fault_from = from;
    fault_kind = kind;
    waited = 0;
    while (fault_time < 0.0 && waited < FAULT_WAIT_LIMIT + longint'((from - $realtime) / period_ns)) begin
      @(posedge core_clk);
      waited++;
    end
    if (fault_time < 0.0) begin
      fault_kind = -1;
      fail($sformatf("the %s fault pixel was not taken within %0d core cycles", kind_names[kind], FAULT_WAIT_LIMIT));
    end
  endtask

  task automatic wait_fault();
    wait (fault_time >= 0.0 || fault_kind < 0);
  endtask

  // Configure the trial images and wait until the core has the copy
  task automatic trial_configure(input int kind);
    stream_lines = kind == KIND_DROP ? 1 : TRIAL_LINES;
    apb_lock();
    apb_write_held(ADDR_STRIPES, 32'd6);
    apb_write_held(12'h008, 32'd8);
    apb_write_held(ADDR_HEIGHT, 32'(stream_lines));
    for (int stripe = 0; stripe < STRIPE_COUNT; stripe++)
      apb_write_held(12'h010 + 12'(4 * stripe), 32'd1);
    apb_write_held(ADDR_CTRL, 32'd1);
    repeat (APB_CONFIG_SETTLE) @(posedge apb_clk);
    apb_unlock();
  endtask

  // Enable again after an APB reset, whose defaults are six stripes of one column at 8 bits and one line
  task automatic trial_enable_held(input int kind);
    if (kind != KIND_DROP)
      apb_write_held(ADDR_HEIGHT, 32'(TRIAL_LINES));
    apb_write_held(ADDR_CTRL, 32'd1);
    enabled_at = apb_edge_time;
  endtask

  // Bring the engine to the trial's start and clear ERRORS
  // LINE and SHORT need an image in progress, DROP an image that has ended normally.
  task automatic trial_prepare(input int kind);
    logic [31:0] read_data;
    logic slave_error;
    int waits;

    stream_pause = 1'b0;
    if (kind != KIND_DROP && stream_image && STRIPE_COUNT * stream_lines - stream_index < IMAGE_MARGIN)
      wait (!stream_image);

    // Start an image only once the core has the copy of the last enable. A start marker that closes an image
    // while the copy is disabled is discarded.
    wait_until(enabled_at + real'(APB_CONFIG_SETTLE) * apb_period_ns);
    if (kind == KIND_DROP || !stream_image) begin
      stream_start = 1'b1;
      wait (!stream_start);
    end
    if (kind == KIND_DROP)
      wait (!stream_image);
    apb_lock();

    // Let a SHORT event of the start marker settle, when the last image may still have been open
    if (stream_unsure) begin
      repeat (TRIAL_SETTLE) @(posedge apb_clk);
      stream_unsure = 1'b0;
    end
    apb_write_held(ADDR_ERRORS, 32'd7);
    apb_transfer(1'b0, ADDR_ERRORS, '0, read_data, slave_error, waits);
    apb_reads++;
    if (read_data[2:0] != 3'b000)
      fail($sformatf("ERRORS reads 0x%0h before a trial, after a write of 1 with no event pending", read_data[2:0]));
    apb_unlock();
  endtask

  // Read ERRORS back to back
  // A read returns the register as the edge that ends its setup phase found it, so a bit set at edge e shows in
  // every read whose setup phase ends after e.
  task automatic poll_errors(input int count);
    int waits;

    align_apb();
    #(APB_DRIVE_NS);
    apb_paddr = ADDR_ERRORS;
    apb_pwrite = 1'b0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    for (int index = 0; index < count; index++) begin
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
      poll_edge[index] = apb_edge_time - apb_period_ns;
      poll_bits[index] = apb_prdata[2:0];
      if (index == 0)
        poll_waits = waits;
      apb_reads++;
      if (apb_pslverr !== 1'b0 || $isunknown(apb_prdata[2:0]))
        fail($sformatf("ERRORS read with pslverr %b and data %h", apb_pslverr, apb_prdata));
      #(APB_DRIVE_NS);
      apb_penable = 1'b0;
      if (index == count - 1)
        apb_psel = 1'b0;
    end
    progress();
  endtask

  // Read ERRORS once the snapshot has settled, and count the trial
  task automatic trial_judge(input int kind, input int trial, input int expected, input realtime settled,
                             input string place, output bit seen);
    logic [31:0] read_data;
    logic slave_error;
    int waits;

    wait_until(settled);
    apb_transfer(1'b0, ADDR_ERRORS, '0, read_data, slave_error, waits);
    apb_reads++;
    seen = read_data[kind];
    trial_seen[kind][trial][expected][seen]++;
    if (expected != OUTCOME_EITHER && seen != expected)
      fail($sformatf("%s trial, %s: ERRORS.%s reads %0d, the specification gives %0d", trial_names[trial], place,
                     kind_names[kind], seen, expected));
    for (int other = 0; other < KIND_COUNT; other++)
      if (other != kind && read_data[other])
        fail($sformatf("%s trial, %s: ERRORS.%s is set without an event of its kind", trial_names[trial], place,
                       kind_names[other]));
  endtask

  // Outcome of an event against an APB reset alone
  function automatic int reset_outcome(input realtime edge_time, input realtime fall);
    if (edge_time < fall - FALL_EITHER_APB * apb_period_ns - FALL_EITHER_CORE * period_ns)
      return OUTCOME_CLEAR;
    if (edge_time <= fall + FALL_SET_APB * apb_period_ns)
      return OUTCOME_EITHER;
    return OUTCOME_SET;
  endfunction

  // Outcome of an event against a write of 1 to its bit that completes at edge done
  function automatic int write_outcome(input realtime edge_time, input realtime done);
    if (edge_time >= done - WRITE_SET_APB * apb_period_ns)
      return OUTCOME_SET;
    if (edge_time < done - WRITE_CLEAR_APB * apb_period_ns - WRITE_CLEAR_CORE * period_ns)
      return OUTCOME_CLEAR;
    return OUTCOME_EITHER;
  endfunction

  // Outcome of an event before a core reset, alone or meeting an APB reset
  function automatic int core_outcome(input realtime edge_time, input realtime core_fall, input bit apb_reset,
                                      input realtime apb_fall, input realtime apb_rise);
    bit core_either;
    int apb_alone;

    core_either = edge_time >= core_fall - CORE_EITHER_APB * apb_period_ns - CORE_EITHER_CORE * period_ns;
    if (!apb_reset)
      return core_either ? OUTCOME_EITHER : OUTCOME_SET;
    if (core_fall < apb_rise)
      return OUTCOME_CLEAR;
    if (core_fall < apb_rise + APART_APB * apb_period_ns + APART_CORE * period_ns)
      return OUTCOME_EITHER;
    apb_alone = reset_outcome(edge_time, apb_fall);
    return core_either ? OUTCOME_EITHER : apb_alone;
  endfunction

  // Snapshot age of one read of a bit, against the event edge
  function automatic void check_age(input int kind, input realtime edge_time, input realtime setup_end, input bit shown,
                                    input string place);
    real age;

    age = in_periods(setup_end - apb_period_ns - edge_time);
    if (shown && age <= FRESH_APB)
      fail($sformatf("%s: ERRORS.%s shows its event at a read whose setup phase ends %0.2f periods after the event edge, so it was set within %0.2f periods, and the specification allows only more than %0.0f",
                     place, kind_names[kind], age + 1.0, age, FRESH_APB));
    if (!shown && setup_end > edge_time + LATE_APB * apb_period_ns + LATE_CORE * period_ns)
      fail($sformatf("%s: ERRORS.%s is clear at a read whose setup phase ends %0.2f periods after the event edge, past the specification's %0.0f periods and %0.0f core cycles",
                     place, kind_names[kind], age + 1.0, LATE_APB, LATE_CORE));
    if (shown && age < fresh_soonest[kind])
      fresh_soonest[kind] = age;
  endfunction

  // APB reset trial
  // The event edge comes offset APB periods after apb_rst_n falls. An event before the fall is raised first and
  // the reset is timed from it; otherwise the reset comes first and the event is timed from the fall. ERRORS is
  // read back to back from the first cycle after the reset ends, or from edge 5 after it when late_polls is set.
  task automatic trial_apb_reset(input int kind, input real offset, input int cycles, input bit late_polls);
    realtime fall;
    realtime rise;
    realtime edge_time;
    realtime report_first;
    realtime report_last;
    realtime due;
    bit seen;
    int expected;
    string place;

    trial_prepare(kind);
    apb_lock();
    align_apb();
    if (offset < 0.0) begin
      raise_fault(kind, $realtime);
      if (fault_time < 0.0) begin
        apb_unlock();
        return;
      end
      fall = clear_of_edges(event_edge(kind, fault_time) - offset * apb_period_ns);
    end
    else
      fall = clear_of_edges($realtime + 2.0 * apb_period_ns);
    wait_until(fall);
    apb_rst_n = 1'b0;
    reset_shadow();
    apb_resets++;
    if (offset >= 0.0)
      fork
        raise_fault(kind, fall + offset * apb_period_ns - (kind == KIND_LINE ? 2.0 : 1.0) * period_ns);
      join_none

    // Release, then read back to back
    repeat (cycles) @(posedge apb_clk);
    #(apb_offset());
    apb_rst_n = 1'b1;
    rise = $realtime;
    @(posedge apb_clk);
    if (late_polls)
      repeat (4) @(posedge apb_clk);
    poll_errors(6);
    if (!late_polls) begin
      apb_probes++;
      if (poll_waits > FIRST_ACCESS_WAITS)
        fail($sformatf("APB access in the first cycle after the APB reset: %0d wait states, at most %0d allowed",
                       poll_waits, FIRST_ACCESS_WAITS));
    end
    trial_enable_held(kind);
    wait_fault();
    if (fault_time < 0.0) begin
      apb_unlock();
      return;
    end

    // Judge the final value, then each read against the edges of the report
    // Edge times are compared with a margin, because they are sums of real periods.
    edge_time = event_edge(kind, fault_time);
    expected = reset_outcome(edge_time, fall);
    reset_rows[kind][expected == OUTCOME_CLEAR ? 0 : expected == OUTCOME_EITHER ? 1 : edge_time <= rise ? 2 : 3]++;
    report_first = edge_after(rise, REPORT_FIRST_EDGE);
    report_last = edge_after(rise, REPORT_LAST_EDGE);
    due = edge_time > rise ? later(latest_set(edge_time), report_last) : report_last;
    place = $sformatf("%s event edge %0.2f periods of %0.2f ns from the fall of apb_rst_n, held low %0.2f periods",
                      kind_names[kind], in_periods(edge_time - fall), apb_period_ns, in_periods(rise - fall));
    trial_judge(kind, TRIAL_RESET, expected, due + JUDGE_MARGIN * apb_period_ns, place, seen);
    for (int index = 0; index < 6; index++) begin
      bit shown;

      shown = poll_bits[index][kind];
      if (shown && poll_edge[index] < report_first + 0.5 * apb_period_ns)
        fail($sformatf("APB reset trial, %s: ERRORS.%s shows at a read whose setup phase ends %0.2f periods after apb_rst_n rises, before edge %0d",
                       place, kind_names[kind], in_periods(poll_edge[index] - rise), REPORT_FIRST_EDGE + 1));
      else if (poll_edge[index] > due + 0.01 * apb_period_ns && shown != seen)
        fail($sformatf("APB reset trial, %s: ERRORS.%s reads %0d at a read whose setup phase ends %0.2f periods after apb_rst_n rises, and %0d later",
                       place, kind_names[kind], shown, in_periods(poll_edge[index] - rise), seen));
      else if (shown && edge_time > rise)
        check_age(kind, edge_time, poll_edge[index], shown, {"APB reset trial, ", place});
    end
    apb_unlock();
  endtask

  // Write of 1 trial
  // The event edge comes offset APB periods after the edge that completes a write of 1 to its bit.
  task automatic trial_write(input int kind, input real offset);
    logic [31:0] read_data;
    logic slave_error;
    int waits;
    realtime done;
    realtime edge_time;
    bit seen;

    trial_prepare(kind);
    apb_lock();
    align_apb();
    if (offset < 0.0) begin
      raise_fault(kind, $realtime);
      if (fault_time < 0.0) begin
        apb_unlock();
        return;
      end
      while ($realtime + 2.0 * apb_period_ns < event_edge(kind, fault_time) - offset * apb_period_ns)
        @(posedge apb_clk);
    end
    else
      fork
        raise_fault(kind, $realtime + (2.0 + offset) * apb_period_ns - (kind == KIND_LINE ? 2.0 : 1.0) * period_ns);
      join_none
    apb_transfer(1'b1, ADDR_ERRORS, 32'd1 << kind, read_data, slave_error, waits);
    apb_writes++;
    done = apb_edge_time;
    wait_fault();
    if (fault_time >= 0.0) begin
      edge_time = event_edge(kind, fault_time);
      trial_judge(kind, TRIAL_WRITE, write_outcome(edge_time, done),
                  later(latest_set(edge_time), done) + JUDGE_MARGIN * apb_period_ns,
                  $sformatf("%s event edge %0.2f periods of %0.2f ns from the edge that completes the write of 1",
                            kind_names[kind], in_periods(edge_time - done), apb_period_ns), seen);
    end
    apb_unlock();
  endtask

  // Write of 1 after an APB reset
  // The event comes while the APB port is held in reset, and a write of 1 to its bit completes at edge done_edge
  // after apb_rst_n rises. The earliest is edge 6, for a write whose setup phase is the first cycle after the reset.
  task automatic trial_delayed(input int kind, input int done_edge);
    logic [31:0] read_data;
    logic slave_error;
    int waits;
    realtime fall;
    realtime rise;
    realtime done;
    realtime edge_time;
    real slip;
    int expected;
    bit seen;

    trial_prepare(kind);
    apb_lock();
    align_apb();
    fall = clear_of_edges($realtime + 2.0 * apb_period_ns);
    wait_until(fall);
    apb_rst_n = 1'b0;
    reset_shadow();
    apb_resets++;
    fork
      raise_fault(kind, fall + 2.5 * apb_period_ns);
    join_none
    repeat (6) @(posedge apb_clk);
    #(apb_offset());
    apb_rst_n = 1'b1;
    rise = $realtime;
    @(posedge apb_clk);
    if (done_edge > 6) begin
      wait_until(edge_after(rise, done_edge - 2) - 0.1 * apb_period_ns);
      @(posedge apb_clk);
    end
    apb_transfer(1'b1, ADDR_ERRORS, 32'd1 << kind, read_data, slave_error, waits);
    apb_writes++;
    done = apb_edge_time;
    trial_enable_held(kind);
    wait_fault();
    if (fault_time >= 0.0) begin
      edge_time = event_edge(kind, fault_time);
      slip = in_periods(done - edge_after(rise, done_edge));
      if (slip < -0.01 || slip > 0.01)
        fail($sformatf("the write of 1 completed %0.2f periods after apb_rst_n rose, not at edge %0d",
                       in_periods(done - rise), done_edge));
      if (edge_time > fall + FALL_SET_APB * apb_period_ns && edge_time <= rise)
        expected = done_edge <= DELAYED_SET_EDGE ? OUTCOME_SET :
                   done_edge > DELAYED_CLEAR_EDGE ? OUTCOME_CLEAR : OUTCOME_EITHER;
      else
        expected = write_outcome(edge_time, done);
      trial_judge(kind, TRIAL_DELAYED, expected,
                  later(later(latest_set(edge_time), edge_after(rise, REPORT_LAST_EDGE)), done) +
                  JUDGE_MARGIN * apb_period_ns,
                  $sformatf("%s event edge %0.2f periods of %0.2f ns after the fall of apb_rst_n, write of 1 done at edge %0d after the rise",
                            kind_names[kind], in_periods(edge_time - fall), apb_period_ns, done_edge), seen);
    end
    apb_unlock();
  endtask

  // Core reset trial
  // The event edge comes ahead APB periods before core_rst_n falls, and apb_rst_n falls apart APB periods after
  // core_rst_n, or before it when apart is negative, unless apb_reset is clear. The stream pauses after the event,
  // so that no pixel meets the core reset and the engine starts again from a start marker. DROP needs the engine
  // enabled, so its APB reset never comes before the event.
  task automatic trial_core_reset(input int kind, input real ahead, input bit apb_reset, input real apart,
                                  input int cycles);
    realtime apb_first;
    realtime core_fall;
    realtime core_rise;
    realtime apb_fall;
    realtime apb_rise;
    realtime edge_time;
    realtime settled;
    bit seen;

    if (kind == KIND_DROP && apart < -ahead)
      apart = -ahead;
    trial_prepare(kind);
    apb_lock();
    align_apb();
    apb_first = apb_reset && apart < -ahead ? clear_of_edges($realtime + 2.0 * apb_period_ns) : -1.0;
    apb_fall = -1.0;
    apb_rise = -1.0;
    core_rise = -1.0;
    fault_pause = 1'b1;

    // Mark the event as pending before the branches start, which run in any order
    fault_time = -1.0;
    fault_from = $realtime + 1.0e6;
    fault_kind = kind;
    fork
      begin
        if (apb_first >= 0.0)
          raise_fault(kind, apb_first + (-apart - ahead) * apb_period_ns - (kind == KIND_LINE ? 2.0 : 1.0) * period_ns);
        else
          raise_fault(kind, $realtime);
      end
      begin
        wait_fault();
        if (fault_time >= 0.0) begin
          wait_until(event_edge(kind, fault_time) + ahead * apb_period_ns);
          align_core();
          #(core_offset());
          core_rst_n = 1'b0;
          core_fall = $realtime;
          stream_image = 1'b0;
          core_resets++;
          repeat (cycles) @(posedge core_clk);
          #(core_offset());
          core_rst_n = 1'b1;
          core_rise = $realtime;
        end
      end
      if (apb_reset) begin
        if (apb_first >= 0.0)
          wait_until(apb_first);
        else begin
          wait_fault();
          if (fault_time >= 0.0)
            wait_until(clear_of_edges(event_edge(kind, fault_time) + (ahead + apart) * apb_period_ns));
        end
        if (fault_time >= 0.0 || apb_first >= 0.0) begin
          apb_rst_n = 1'b0;
          apb_fall = $realtime;
          reset_shadow();
          apb_resets++;
          repeat (cycles) @(posedge apb_clk);
          #(apb_offset());
          apb_rst_n = 1'b1;
          apb_rise = $realtime;
          @(posedge apb_clk);
          apb_probe("APB access in the first cycle after the APB reset", FIRST_ACCESS_WAITS);
          trial_enable_held(kind);
        end
      end
    join
    fault_pause = 1'b0;
    if (fault_time < 0.0 || core_rise < 0.0) begin
      apb_unlock();
      return;
    end

    edge_time = event_edge(kind, fault_time);
    settled = later(latest_set(edge_time), core_rise);
    if (!apb_reset)
      core_rows[kind][0]++;
    else if (core_fall < apb_rise)
      core_rows[kind][1]++;
    else if (core_fall < apb_rise + APART_APB * apb_period_ns + APART_CORE * period_ns)
      core_rows[kind][2]++;
    else
      core_rows[kind][3]++;
    if (apb_reset)
      settled = later(settled, edge_after(apb_rise, REPORT_LAST_EDGE));
    trial_judge(kind, TRIAL_CORE, core_outcome(edge_time, core_fall, apb_reset, apb_fall, apb_rise),
                settled + JUDGE_MARGIN * apb_period_ns,
                apb_reset ?
                  $sformatf("%s event edge %0.2f periods of %0.2f ns before the fall of core_rst_n, apb_rst_n falling %0.2f periods after it, core_rst_n low %0.2f and apb_rst_n low %0.2f periods",
                            kind_names[kind], in_periods(core_fall - edge_time), apb_period_ns,
                            in_periods(apb_fall - core_fall), in_periods(core_rise - core_fall),
                            in_periods(apb_rise - apb_fall)) :
                  $sformatf("%s event edge %0.2f periods of %0.2f ns before the fall of core_rst_n, without an APB reset",
                            kind_names[kind], in_periods(core_fall - edge_time), apb_period_ns), seen);
    apb_unlock();
  endtask

  // Image after both resets
  // A core reset ends first, and an APB reset falls a few cycles before the store clear ends, so that the next
  // image may start while the APB port is held in reset. The event edge comes offset APB periods after apb_rst_n
  // rises.
  task automatic trial_restart(input int kind, input real offset, input int cycles);
    realtime core_rise;
    realtime fall;
    realtime rise;
    realtime edge_time;
    int expected;
    bit seen;

    trial_prepare(kind);
    apb_lock();
    align_core();
    stream_pause = 1'b1;
    #(core_offset());
    core_rst_n = 1'b0;
    stream_image = 1'b0;
    core_resets++;
    repeat (6) @(posedge core_clk);
    #(core_offset());
    core_rst_n = 1'b1;
    core_rise = $realtime;
    stream_pause = 1'b0;
    stream_start = 1'b1;

    // Time the APB reset against the end of the clear
    fall = clear_of_edges(core_rise + real'(CLEAR_CYCLES) * period_ns - 1.5 * apb_period_ns);
    rise = clear_of_edges(fall + real'(cycles) * apb_period_ns);
    wait_until(fall);
    apb_rst_n = 1'b0;
    reset_shadow();
    apb_resets++;
    fork
      raise_fault(kind, rise + offset * apb_period_ns - (kind == KIND_LINE ? 2.0 : 1.0) * period_ns);
    join_none
    wait_until(rise);
    apb_rst_n = 1'b1;
    @(posedge apb_clk);
    apb_probe("APB access in the first cycle after the APB reset", FIRST_ACCESS_WAITS);
    trial_enable_held(kind);
    wait_fault();
    if (fault_time >= 0.0) begin
      edge_time = event_edge(kind, fault_time);
      expected = edge_time > edge_after(rise, RESTART_EDGE) + RESTART_CORE * period_ns ? OUTCOME_SET : OUTCOME_EITHER;
      trial_judge(kind, TRIAL_RESTART, expected,
                  later(latest_set(edge_time), edge_after(rise, REPORT_LAST_EDGE)) + JUDGE_MARGIN * apb_period_ns,
                  $sformatf("%s event edge %0.2f periods of %0.2f ns after the rise of apb_rst_n, after a core reset that ended first",
                            kind_names[kind], in_periods(edge_time - rise), apb_period_ns), seen);
    end
    apb_unlock();
  endtask

  // Snapshot age trial
  // ERRORS is read back to back from before the event until its bit has shown for some reads.
  task automatic trial_fresh(input int kind, input real offset);
    realtime edge_time;
    bit shown;

    trial_prepare(kind);
    apb_lock();
    align_apb();
    fork
      raise_fault(kind, $realtime + (2.0 + offset) * apb_period_ns);
    join_none
    poll_errors(POLL_LIMIT);
    if (fault_time >= 0.0) begin
      edge_time = event_edge(kind, fault_time);
      shown = 1'b0;
      for (int index = 0; index < POLL_LIMIT; index++) begin
        if (poll_bits[index][kind] && poll_edge[index] - apb_period_ns < edge_time)
          fail($sformatf("snapshot age trial: ERRORS.%s is set before its event edge", kind_names[kind]));
        else
          check_age(kind, edge_time, poll_edge[index], poll_bits[index][kind],
                    $sformatf("snapshot age trial at %0.2f ns", apb_period_ns));
        shown |= poll_bits[index][kind];
      end
      trial_seen[kind][TRIAL_FRESH][OUTCOME_SET][shown]++;
      if (!shown)
        fail($sformatf("snapshot age trial: ERRORS.%s did not show its event within %0d reads", kind_names[kind],
                       POLL_LIMIT));
    end
    apb_unlock();
  endtask

  // Trials at one period and phase
  task automatic run_trial_group(input int group, input real fraction);
    for (int kind = 0; kind < KIND_COUNT; kind++) begin
      trial_configure(kind);
      for (int step = -9; step <= 9; step++)
        trial_apb_reset(kind, real'(step) + fraction, 3 + (step + 16) % 4, step % 2 != 0);
      for (int step = -12; step <= 2; step++)
        trial_write(kind, real'(step) + fraction);
      for (int step = 0; step < 4; step++)
        trial_delayed(kind, 6 + (group + 2 * step) % 8);
      for (int step = 0; step < 2; step++)
        trial_fresh(kind, (real'(step) + fraction) / 2.0);
      for (int step = 0; step < 2; step++) begin
        automatic int pair = (2 * group + step + 5 * kind) % CORE_PAIRS;

        trial_core_reset(kind, CORE_AHEAD[pair] + fraction, CORE_WITH_APB[pair], CORE_APART[pair] + fraction,
                         3 + (group + step) % 4);
      end
      if (kind != KIND_DROP)
        trial_restart(kind, real'((group * 3 + kind * 5) % 14) - 2.0 + fraction, 3 + group % 4);
    end
  endtask

  // Sweep of the trials over the APB periods and phases
  task automatic run_error_window();
    // Keep the output always ready, because a hold of the pipeline would delay the event edge of LINE
    if (ready_pct != 100 || ready_burst != 0) begin
      fail("+error_window needs the output always ready (+ready_pct=100, no +ready_burst)");
      return;
    end
    trials_running = 1'b1;
    for (int kind = 0; kind < KIND_COUNT; kind++) begin
      fresh_soonest[kind] = 1.0e6;
      reset_rows[kind] = '{0, 0, 0, 0};
      core_rows[kind] = '{0, 0, 0, 0};
      for (int trial = 0; trial < TRIAL_TYPES; trial++)
        for (int expected = 0; expected < 3; expected++)
          trial_seen[kind][trial][expected] = '{0, 0};
    end
    $display("error window trials start (%s)", now());
    fork
      run_trial_stream();
    join_none
    for (int phase = 0; phase < PHASE_STEPS; phase++)
      for (int period = 0; period < PERIOD_COUNT; period++) begin
        automatic int group = phase * PERIOD_COUNT + period;

        // Move apb_clk to the next period and phase
        apb_lock();
        align_apb();
        apb_period_ns = TRIAL_PERIODS_NS[period];
        apb_delay_ns = apb_period_ns * 0.29;
        repeat (4) @(posedge apb_clk);
        apb_unlock();
        run_trial_group(group, real'(group) / real'(PHASE_STEPS * PERIOD_COUNT));
        $display("error window trials at %0.1f ns, phase step %0d done, %0d errors so far (%s)", apb_period_ns, phase,
                 errors, now());
      end
    stream_pause = 1'b1;
    stream_start = 1'b0;
    print_trial_summary();
  endtask

  task automatic print_trial_summary();
    int exact [0:1];
    int window [0:1];
    int open [0:1];
    string outcomes;

    for (int kind = 0; kind < KIND_COUNT; kind++) begin
      open = '{0, 0};
      for (int trial = 0; trial < TRIAL_TYPES; trial++) begin
        exact[0] = trial_seen[kind][trial][OUTCOME_CLEAR][0] + trial_seen[kind][trial][OUTCOME_CLEAR][1];
        exact[1] = trial_seen[kind][trial][OUTCOME_SET][0] + trial_seen[kind][trial][OUTCOME_SET][1];
        window[0] = trial_seen[kind][trial][OUTCOME_EITHER][0];
        window[1] = trial_seen[kind][trial][OUTCOME_EITHER][1];
        open[0] += window[0];
        open[1] += window[1];
        $display("summary: %s, %s: %0d trials, %0d expected clear, %0d expected set, %0d inside a window (%0d read clear, %0d set)",
                 kind_names[kind], trial_names[trial], exact[0] + exact[1] + window[0] + window[1], exact[0], exact[1],
                 window[0] + window[1], window[0], window[1]);
      end
      $display("summary: %s, APB reset: event edges %0d before the window, %0d inside it, %0d while the port is held in reset, %0d after the release",
               kind_names[kind], reset_rows[kind][0], reset_rows[kind][1], reset_rows[kind][2], reset_rows[kind][3]);
      $display("summary: %s, core reset: %0d alone, %0d falling before apb_rst_n rises, %0d falling less than 5 periods after, %0d falling later",
               kind_names[kind], core_rows[kind][0], core_rows[kind][1], core_rows[kind][2], core_rows[kind][3]);
      if (open[0] > 0 && open[1] > 0)
        outcomes = "both outcomes";
      else if (open[1] > 0)
        outcomes = "only set";
      else if (open[0] > 0)
        outcomes = "only clear";
      else
        outcomes = "nothing";
      $display("summary: %s trials inside a window read %s (%0d clear, %0d set); the bit was set %0.2f periods after its event edge at the soonest",
               kind_names[kind], outcomes, open[0], open[1], fresh_soonest[kind]);
    end
  endtask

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
    if (error_window)
      run_error_window();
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
    if (limit_driven != limit_ops)
      fail($sformatf("%0d of %0d output stalls drove their pass of eight bytes", limit_driven, limit_ops));
    for (int t = 0; t < 8; t++)
      if (tid_cursor[t] >= 0) begin
        fail($sformatf("tid %0d: only %0d of %0d words arrived", t, tid_checked[t], tid_total[t]));
        report_outstanding();
        break;
      end
  endfunction

endmodule
