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

  // Stall copy
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      advance_q <= 1'b0;
    end else begin
      advance_q <= advance_next;
    end
  end

  // Slot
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

  // State decode
  logic in_drain;
  logic in_clear;
  logic in_wait;
  logic in_run;
  logic in_flush;

  assign in_drain = (state_q == STATE_DRAIN);
  assign in_clear = (state_q == STATE_CLEAR);
  assign in_wait = (state_q == STATE_WAIT);
  assign in_run = (state_q == STATE_RUN);
  assign in_flush = (state_q == STATE_FLUSH);

  // Transfers and image events
  logic transfer;
  logic start_marker;
  logic take_run;
  logic take_wait;
  logic release_held;
  logic discard_held;
  logic start;
  logic early;
  logic coded;
  logic drop;

  assign transfer = s_axis_tvalid & tready_q;
  assign start_marker = s_axis_tuser[1];
  assign take_run = in_run & transfer;
  assign take_wait = in_wait & transfer;
  assign release_held = in_wait & hold_q & image_ok_q & advance_q & slot_first;
  assign discard_held = in_wait & hold_q & ~image_ok_q;
  assign start = (take_wait & start_marker) | release_held;
  assign early = take_run & start_marker;
  assign coded = (take_run & ~start_marker) | start;
  assign drop = take_wait & ~start_marker;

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

  // Sequencing
  logic flush_done;
  logic need_clear;
  logic clear_done;
  logic drain_done;
  logic reload_wait;
  logic reload;
  logic close_now;

  assign flush_done = in_flush & advance_q & slot_last;
  assign need_clear = (tag_q == 8'd255);
  assign clear_done = in_clear & (count_q == CLEAR_LAST);
  assign drain_done = in_drain & advance_q & (count_q == DRAIN_LAST);
  assign reload_wait = ~hold_q & ((in_wait & ~start) | (flush_done & ~need_clear) | clear_done);
  assign reload = reload_wait | early;
  assign close_now = early | (coded & image_end);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      state_q <= STATE_DRAIN;
    end else begin
      unique case (state_q)
        STATE_DRAIN: begin
          if (drain_done) begin
            state_q <= STATE_CLEAR;
          end
        end
        STATE_CLEAR: begin
          if (clear_done) begin
            state_q <= STATE_WAIT;
          end
        end
        STATE_WAIT, STATE_RUN: begin
          if (close_now) begin
            state_q <= slot_last ? STATE_FLUSH : STATE_CLOSE;
          end else if (start) begin
            state_q <= STATE_RUN;
          end
        end
        STATE_CLOSE: begin
          if (advance_q & slot_last) begin
            state_q <= STATE_FLUSH;
          end
        end
        STATE_FLUSH: begin
          if (flush_done) begin
            state_q <= need_clear ? STATE_DRAIN : STATE_WAIT;
          end
        end
        default: begin
          state_q <= STATE_DRAIN;
        end
      endcase
    end
  end

  // Drain and clear counter
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      count_q <= 11'd0;
    end else if (drain_done | clear_done) begin
      count_q <= 11'd0;
    end else if (in_clear | (in_drain & advance_q)) begin
      count_q <= count_q + 11'd1;
    end
  end

  // Held pixel and image tag
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      hold_q <= 1'b0;
      silent_q <= 1'b1;
      tag_q <= 8'd0;
      images_q <= 16'd0;
    end else begin
      if (early) begin
        hold_q <= 1'b1;
      end else if (release_held | discard_held) begin
        hold_q <= 1'b0;
      end
      if (start) begin
        silent_q <= 1'b0;
      end
      if (start) begin
        tag_q <= tag_q + 8'd1;
      end else if (clear_done) begin
        tag_q <= 8'd0;
      end
      if (flush_done) begin
        images_q <= images_q + 16'd1;
      end
    end
  end

  // Stripes that coded a pixel of the image
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      coded_q <= '0;
    end else if (advance_q) begin
      for (int k = 0; k < STRIPE_SLOTS; k++) begin
        if (slot_q == 3'(k)) begin
          if (coded) begin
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
    end else if (reload) begin
      image_ok_q <= cfg_ok;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reload) begin
      image_stripes_q <= cfg_stripes;
      image_depth_q <= cfg_depth;
      image_widths_q <= cfg_widths;
    end
  end

  // Sum the stripe bases
  logic [11:0] base_pair;

  assign base_pair = image_widths_q[0][11:0] + image_widths_q[1][11:0];

  always_ff @(posedge core_clk) begin
    base_q[2] <= base_pair;
    base_q[3] <= base_pair + image_widths_q[2][11:0];
    base_q[4] <= base_pair + image_widths_q[2][11:0] + image_widths_q[3][11:0];
    base_q[5] <= base_pair + image_widths_q[2][11:0] + image_widths_q[3][11:0] + image_widths_q[4][11:0];
  end

  // Line, column and next-stripe counters
  always_ff @(posedge core_clk) begin
    if (reload) begin
      next_stripe_q <= 3'd0;
      column_q <= 12'd0;
      row_q <= 2'd0;
      lines_left_q <= cfg_height - 16'd1;
      alive_q <= config_alive0;
      alive_next_q <= config_alive1;
    end else if (coded) begin
      if (has_later) begin
        next_stripe_q <= later_first;
      end else if (has_next_column) begin
        next_stripe_q <= next_column_first;
        column_q <= column_q + 12'd1;
        alive_q <= alive_next_q;
        alive_next_q <= image_alive_ahead;
      end else begin
        next_stripe_q <= 3'd0;
        column_q <= 12'd0;
        alive_q <= image_alive0;
        alive_next_q <= image_alive1;
        lines_left_q <= lines_left_q - 16'd1;
        if (row_q != 2'd2) begin
          row_q <= row_q + 2'd1;
        end
      end
    end
  end

  // Ready one cycle ahead
  logic run_ready;
  logic wait_ready;
  logic tready_next;

  assign run_ready = (in_run & ~take_run & (next_stripe_q == slot_next)) |
                     (coded & ~image_end & (after_stripe == slot_next));
  assign wait_ready = reload_wait & (slot_next == 3'd0) & cfg_ok;
  assign tready_next = advance_next & (run_ready | wait_ready);

  always_ff @(posedge core_clk) begin
    if (core_port_rst) begin
      tready_q <= 1'b0;
    end else begin
      tready_q <= tready_next;
    end
  end

  assign s_axis_tready = tready_q;

  // Input register
  always_ff @(posedge core_clk) begin
    if (transfer) begin
      s00_data <= s_axis_tdata;
      s00_line_marker <= s_axis_tuser[0];
    end
  end

  // Token of the slot
  logic [11:0] slot_base;
  logic        column_is0;
  logic        column_is1;

  always_comb begin
    slot_base = 12'd0;
    if (slot_q == 3'd1) begin
      slot_base = image_widths_q[0][11:0];
    end
    for (int k = 2; k < STRIPE_SLOTS; k++) begin
      if (slot_q == 3'(k)) begin
        slot_base = base_q[k];
      end
    end
  end
  assign column_is0 = (column_q == 12'd0);
  assign column_is1 = (column_q == 12'd1);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      s00_valid <= 1'b0;
      s00_flush <= 1'b0;
    end else if (advance_q) begin
      s00_valid <= coded;
      s00_flush <= in_flush & coded_q[slot_q];
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance_q) begin
      s00_first <= coded & (row_q == 2'd0) & column_is0;
      s00_stripe <= slot_q;
      s00_depth <= image_depth_q;
      s00_tag <= start ? tag_q + 8'd1 : tag_q;
      s00_column <= slot_base + column_q;
      s00_col0 <= column_is0;
      s00_col1 <= column_is1;
      s00_lastcol <= ~alive_next_q[slot_q];
      s00_row0 <= (row_q == 2'd0);
      s00_row1 <= (row_q == 2'd1);
    end
  end

  // Mask the pixel to the bit depth
  logic [15:0] depth_mask;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      depth_mask[k] = (5'(k) < s00_depth);
    end
  end

  assign s00_pixel = s00_data & depth_mask;

  // Events
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      ev_line_q <= 1'b0;
      ev_short_q <= 1'b0;
      ev_drop_q <= 1'b0;
    end else begin
      ev_line_q <= advance_q & s00_valid & (s00_line_marker != s00_lastcol);
      ev_short_q <= early;
      ev_drop_q <= drop & ~silent_q;
    end
  end

  assign ev_line = ev_line_q;
  assign ev_short = ev_short_q;
  assign ev_drop = ev_drop_q;

  // Status and clear
  assign st_idle = in_wait & ~hold_q;
  assign st_images = images_q;
  assign clr_active = in_clear;
  assign clr_index = count_q;

endmodule
