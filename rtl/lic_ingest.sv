// Pixel ingest and image sequencing

module lic_ingest #(
  parameter int STRIPE_SLOTS = 6
) (
  input  logic                          core_clk,
  input  logic                          core_rst,
  input  logic                          core_port_rst,
  input  logic                          advance_next,

  input  logic [15:0]                   s_axis_tdata,
  input  logic [1:0]                    s_axis_tuser,
  input  logic                          s_axis_tvalid,
  output logic                          s_axis_tready,

  input  logic                          cfg_ok,
  input  logic [2:0]                    cfg_stripes,
  input  logic [4:0]                    cfg_depth,
  input  logic [15:0]                   cfg_height,
  input  logic [STRIPE_SLOTS-1:0][12:0] cfg_widths,

  output logic                          st_idle,
  output logic [15:0]                   st_images,
  output logic                          ev_line,
  output logic                          ev_short,
  output logic                          ev_drop,

  output logic                          clr_active,
  output logic [10:0]                   clr_index,

  output logic                          s00_valid,
  output logic                          s00_flush,
  output logic                          s00_first,
  output logic [2:0]                    s00_stripe,
  output logic [15:0]                   s00_pixel,
  output logic [4:0]                    s00_depth,
  output logic [7:0]                    s00_tag,
  output logic [11:0]                   s00_column,
  output logic                          s00_col0,
  output logic                          s00_col1,
  output logic                          s00_lastcol,
  output logic                          s00_row0,
  output logic                          s00_row1
);

  localparam int LAST_SLOT = STRIPE_SLOTS - 1;
  localparam logic [10:0] DRAIN_LAST = 11'd15;
  localparam logic [10:0] CLEAR_LAST = 11'd1727;

  typedef enum logic [2:0] {
    STATE_DRAIN,
    STATE_CLEAR,
    STATE_WAIT,
    STATE_RUN,
    STATE_CLOSE,
    STATE_FLUSH
  } state_t;

  state_t                          state_q;
  logic                            advance_q;
  logic [2:0]                      slot_q;
  logic                            tready_q;
  logic                            hold_q;
  logic                            silent_q;
  logic [7:0]                      tag_q;
  logic [10:0]                     count_q;
  logic [15:0]                     images_q;
  logic [STRIPE_SLOTS-1:0]         coded_q;

  logic                            image_ok_q;
  logic [2:0]                      image_stripes_q;
  logic [4:0]                      image_depth_q;
  logic [STRIPE_SLOTS-1:0][12:0]   image_widths_q;
  logic [STRIPE_SLOTS-1:2][11:0]   base_q;

  logic [2:0]                      next_stripe_q;
  logic [11:0]                     column_q;
  logic [1:0]                      row_q;
  logic [15:0]                     lines_left_q;
  logic [STRIPE_SLOTS-1:0]         alive_q;
  logic [STRIPE_SLOTS-1:0]         alive_next_q;

  logic [15:0]                     s00_data;
  logic                            s00_line_marker;
  logic                            ev_line_q;
  logic                            ev_short_q;
  logic                            ev_drop_q;

  // Register the stall
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      advance_q <= 1'b0;
    end else begin
      advance_q <= advance_next;
    end
  end

  // Count the slots
  logic       slot_last;
  logic       slot_first;
  logic [2:0] slot_next;

  assign slot_last = (slot_q == 3'(LAST_SLOT));
  assign slot_first = (slot_q == 3'd0);

  always_comb begin
    slot_next = slot_q;
    if (advance_q) begin
      slot_next = slot_last ? 3'd0 : slot_q + 3'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      slot_q <= 3'd0;
    end else begin
      slot_q <= slot_next;
    end
  end

  // Decode the state
  logic in_drain;
  logic in_clear;
  logic in_wait;
  logic in_run;
  logic in_close;
  logic in_flush;

  assign in_drain = (state_q == STATE_DRAIN);
  assign in_clear = (state_q == STATE_CLEAR);
  assign in_wait = (state_q == STATE_WAIT);
  assign in_run = (state_q == STATE_RUN);
  assign in_close = (state_q == STATE_CLOSE);
  assign in_flush = (state_q == STATE_FLUSH);

  // Release or discard the held pixel
  logic release_held;
  logic discard_held;

  assign release_held = in_wait & hold_q & image_ok_q & advance_q & slot_first;
  assign discard_held = in_wait & hold_q & ~image_ok_q;

  // Find the next expected pixel
  logic [STRIPE_SLOTS-1:0] later;
  logic                    has_later;
  logic [2:0]              later_first;
  logic                    has_next_column;
  logic [2:0]              next_column_first;
  logic                    last_line;
  logic                    image_end;
  logic [2:0]              after_stripe;

  always_comb begin
    for (int k = 0; k < STRIPE_SLOTS; k++) begin
      later[k] = alive_q[k] & (3'(k) > next_stripe_q);
    end
  end

  always_comb begin
    later_first = 3'd0;
    for (int k = STRIPE_SLOTS - 1; k >= 0; k--) begin
      if (later[k]) begin
        later_first = 3'(k);
      end
    end
  end

  always_comb begin
    next_column_first = 3'd0;
    for (int k = STRIPE_SLOTS - 1; k >= 0; k--) begin
      if (alive_next_q[k]) begin
        next_column_first = 3'(k);
      end
    end
  end

  assign has_later = |later;
  assign has_next_column = |alive_next_q;
  assign last_line = (lines_left_q == 16'd0);
  assign image_end = ~has_later & ~has_next_column & last_line;

  always_comb begin
    if (has_later) begin
      after_stripe = later_first;
    end else if (has_next_column) begin
      after_stripe = next_column_first;
    end else begin
      after_stripe = 3'd0;
    end
  end

  // Stripes with a pixel in columns 0, 1 and column + 2
  logic [STRIPE_SLOTS-1:0] config_alive0;
  logic [STRIPE_SLOTS-1:0] config_alive1;
  logic [STRIPE_SLOTS-1:0] image_alive0;
  logic [STRIPE_SLOTS-1:0] image_alive1;
  logic [STRIPE_SLOTS-1:0] image_alive_ahead;
  logic [12:0]             column_ahead;

  assign column_ahead = {1'b0, column_q} + 13'd2;

  always_comb begin
    for (int k = 0; k < STRIPE_SLOTS; k++) begin
      config_alive0[k] = (3'(k) < cfg_stripes);
      config_alive1[k] = config_alive0[k] & (cfg_widths[k] > 13'd1);
      image_alive0[k] = (3'(k) < image_stripes_q);
      image_alive1[k] = image_alive0[k] & (image_widths_q[k] > 13'd1);
      image_alive_ahead[k] = image_alive0[k] & (image_widths_q[k] > column_ahead);
    end
  end

  // Sequencing conditions that do not depend on the port
  logic flush_done;
  logic need_clear;
  logic clear_done;
  logic drain_done;
  logic reload_wait;
  logic close_slot;

  assign flush_done = in_flush & advance_q & slot_last;
  assign need_clear = (tag_q == 8'd255);
  assign clear_done = in_clear & (count_q == CLEAR_LAST);
  assign drain_done = in_drain & advance_q & (count_q == DRAIN_LAST);
  assign reload_wait = ~hold_q & ((in_wait & ~tready_q) | (flush_done & ~need_clear) | clear_done);
  assign close_slot = slot_last;

  // Next state for one outcome of the cycle
  typedef struct packed {
    state_t                  state;
    logic                    hold;
    logic                    silent;
    logic [7:0]              tag;
    logic                    reload;
    logic [2:0]              next_stripe;
    logic [11:0]             column;
    logic [1:0]              row;
    logic [15:0]             lines_left;
    logic [STRIPE_SLOTS-1:0] alive;
    logic [STRIPE_SLOTS-1:0] alive_next;
    logic                    ready;
    logic                    coded;
    logic                    first;
    logic [7:0]              token_tag;
    logic                    drop_event;
    logic                    short_event;
  } sequence_t;

  function automatic sequence_t step(input logic coded, input logic start, input logic early, input logic drop);
    sequence_t next;
    logic      close;

    close = early | (coded & image_end);

    // Choose the state
    next.state = state_q;
    if (close) begin
      next.state = close_slot ? STATE_FLUSH : STATE_CLOSE;
    end else if (start) begin
      next.state = STATE_RUN;
    end else if (drain_done) begin
      next.state = STATE_CLEAR;
    end else if (clear_done) begin
      next.state = STATE_WAIT;
    end else if (in_close & advance_q & slot_last) begin
      next.state = STATE_FLUSH;
    end else if (flush_done) begin
      next.state = need_clear ? STATE_DRAIN : STATE_WAIT;
    end

    // Held pixel, drop reporting and image tag
    next.hold = early | (hold_q & ~start & ~discard_held);
    next.silent = silent_q & ~start;
    if (start) begin
      next.tag = tag_q + 8'd1;
    end else if (clear_done) begin
      next.tag = 8'd0;
    end else begin
      next.tag = tag_q;
    end

    // Step the counters
    next.reload = reload_wait | early;
    next.next_stripe = next_stripe_q;
    next.column = column_q;
    next.row = row_q;
    next.lines_left = lines_left_q;
    next.alive = alive_q;
    next.alive_next = alive_next_q;
    if (next.reload) begin
      next.next_stripe = 3'd0;
      next.column = 12'd0;
      next.row = 2'd0;
      next.lines_left = cfg_height - 16'd1;
      next.alive = config_alive0;
      next.alive_next = config_alive1;
    end else if (coded) begin
      if (has_later) begin
        next.next_stripe = later_first;
      end else if (has_next_column) begin
        next.next_stripe = next_column_first;
        next.column = column_q + 12'd1;
        next.alive = alive_next_q;
        next.alive_next = image_alive_ahead;
      end else begin
        next.next_stripe = 3'd0;
        next.column = 12'd0;
        next.alive = image_alive0;
        next.alive_next = image_alive1;
        next.lines_left = lines_left_q - 16'd1;
        next.row = (row_q == 2'd2) ? row_q : row_q + 2'd1;
      end
    end

    // Ready one cycle ahead
    next.ready = advance_next & ((coded & ~image_end & (after_stripe == slot_next)) |
                                 (in_run & ~coded & ~early & (next_stripe_q == slot_next)) |
                                 (reload_wait & (slot_next == 3'd0) & cfg_ok));

    // Mark the token and events
    next.coded = coded;
    next.first = coded & (row_q == 2'd0) & (column_q == 12'd0);
    next.token_tag = start ? tag_q + 8'd1 : tag_q;
    next.drop_event = drop & ~silent_q;
    next.short_event = early;
    return next;
  endfunction

  // Choose the outcome by the port last, because the port arrives late in the cycle
  // A transfer in RUN codes the pixel, or closes the image early when it carries a start marker. A transfer in
  // WAIT starts an image on a start marker and is dropped otherwise.
  logic      transfer;
  logic      start_marker;
  sequence_t after_idle;
  sequence_t after_pixel;
  sequence_t after_marker;
  sequence_t after;

  assign transfer = s_axis_tvalid & tready_q;
  assign start_marker = s_axis_tuser[1];

  always_comb begin
    after_idle = step(release_held, release_held, 1'b0, 1'b0);
    after_pixel = step(in_run, 1'b0, 1'b0, in_wait);
    after_marker = step(in_wait, in_wait, in_run, 1'b0);
    if (!transfer) begin
      after = after_idle;
    end else if (start_marker) begin
      after = after_marker;
    end else begin
      after = after_pixel;
    end
  end

  // Update the sequencing registers
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      state_q <= STATE_DRAIN;
      hold_q <= 1'b0;
      silent_q <= 1'b1;
      tag_q <= 8'd0;
    end else begin
      state_q <= after.state;
      hold_q <= after.hold;
      silent_q <= after.silent;
      tag_q <= after.tag;
    end
  end

  // Count the closed images
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      images_q <= 16'd0;
    end else if (flush_done) begin
      images_q <= images_q + 16'd1;
    end
  end

  // Count the drain and clear cycles
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      count_q <= 11'd0;
    end else if (drain_done | clear_done) begin
      count_q <= 11'd0;
    end else if (in_clear | (in_drain & advance_q)) begin
      count_q <= count_q + 11'd1;
    end
  end

  // Stripes that coded a pixel of the image
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      coded_q <= '0;
    end else if (advance_q) begin
      for (int k = 0; k < STRIPE_SLOTS; k++) begin
        if (slot_q == 3'(k)) begin
          if (after.coded) begin
            coded_q[k] <= 1'b1;
          end else if (in_flush) begin
            coded_q[k] <= 1'b0;
          end
        end
      end
    end
  end

  // Image configuration, frozen from the cycle that decides to accept the first pixel
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      image_ok_q <= 1'b0;
    end else if (after.reload) begin
      image_ok_q <= cfg_ok;
    end
  end

  always_ff @(posedge core_clk) begin
    if (after.reload) begin
      image_stripes_q <= cfg_stripes;
      image_depth_q <= cfg_depth;
      image_widths_q <= cfg_widths;
    end
  end

  // Sum the stripe bases, one adder per cycle
  // Base k settles k - 1 cycles after the configuration loads, just before slot k - 1 selects it for slot k.
  always_ff @(posedge core_clk) begin
    base_q[2] <= image_widths_q[0][11:0] + image_widths_q[1][11:0];
    for (int k = 3; k < STRIPE_SLOTS; k++) begin
      base_q[k] <= base_q[k - 1] + image_widths_q[k - 1][11:0];
    end
  end

  // Select the base of the next slot ahead
  logic [11:0] slot_base_q;

  always_ff @(posedge core_clk) begin
    slot_base_q <= 12'd0;
    if (slot_next == 3'd1) begin
      slot_base_q <= image_widths_q[0][11:0];
    end
    for (int k = 2; k < STRIPE_SLOTS; k++) begin
      if (slot_next == 3'(k)) begin
        slot_base_q <= base_q[k];
      end
    end
  end

  // Update the line, column and next-stripe counters
  always_ff @(posedge core_clk) begin
    next_stripe_q <= after.next_stripe;
    column_q <= after.column;
    row_q <= after.row;
    lines_left_q <= after.lines_left;
    alive_q <= after.alive;
    alive_next_q <= after.alive_next;
  end

  always_ff @(posedge core_clk) begin
    if (core_port_rst) begin
      tready_q <= 1'b0;
    end else begin
      tready_q <= after.ready;
    end
  end

  assign s_axis_tready = tready_q;

  // Capture the pixel
  always_ff @(posedge core_clk) begin
    if (transfer) begin
      s00_data <= s_axis_tdata;
      s00_line_marker <= s_axis_tuser[0];
    end
  end

  // Form the slot's token
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      s00_valid <= 1'b0;
      s00_flush <= 1'b0;
    end else if (advance_q) begin
      s00_valid <= after.coded;
      s00_flush <= in_flush & coded_q[slot_q];
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance_q) begin
      s00_first <= after.first;
      s00_stripe <= slot_q;
      s00_depth <= image_depth_q;
      s00_tag <= after.token_tag;
      s00_column <= slot_base_q + column_q;
      s00_col0 <= (column_q == 12'd0);
      s00_col1 <= (column_q == 12'd1);
      s00_lastcol <= ~alive_next_q[slot_q];
      s00_row0 <= (row_q == 2'd0);
      s00_row1 <= (row_q == 2'd1);
    end
  end

  // Check the slot number
  a_slot_in_range: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0)
    slot_q < 3'(STRIPE_SLOTS));

  // Mask the pixel to the bit depth
  logic [15:0] depth_mask;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      depth_mask[k] = (5'(k) < s00_depth);
    end
  end

  assign s00_pixel = s00_data & depth_mask;

  // Register the events
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      ev_line_q <= 1'b0;
      ev_short_q <= 1'b0;
      ev_drop_q <= 1'b0;
    end else begin
      ev_line_q <= advance_q & s00_valid & (s00_line_marker != s00_lastcol);
      ev_short_q <= after.short_event;
      ev_drop_q <= after.drop_event;
    end
  end

  assign ev_line = ev_line_q;
  assign ev_short = ev_short_q;
  assign ev_drop = ev_drop_q;

  // Drive the status and the clear
  assign st_idle = in_wait & ~hold_q;
  assign st_images = images_q;
  assign clr_active = in_clear;
  assign clr_index = count_q;

endmodule
