// Range coder

module lic_range_coder #(
  parameter int STRIPE_SLOTS = 6
) (
  input  logic            core_clk,
  input  logic            core_rst,
  input  logic            advance_next,

  input  logic            s11_first,
  input  logic            s12_valid,
  input  logic            s12_flush,
  input  logic            s12_first,
  input  logic [2:0]      s12_stripe,
  input  logic [14:0]     s12_low,
  input  logic [15:0]     s12_high,
  input  logic [4:0]      s12_raw_count,
  input  logic [15:0]     s12_raw_value,

  output logic [1:0][7:0] s20_early_bytes,
  output logic [1:0]      s20_early_count,
  output logic [2:0][7:0] s20_late_bytes,
  output logic [1:0]      s20_late_count,
  output logic [2:0]      s20_stripe,
  output logic            s20_flush,
  output logic            s20_first
);

  // Pending bits are kept left-aligned: the carry bit is bit 38 and the code bits follow below it, so every cut
  // takes a fixed slice and shifts by 7 or 8.
  typedef struct packed {
    logic [38:0] pending;
    logic [5:0]  count;
    logic [7:0]  held_byte;
    logic        held;
    logic        emit;
    logic [7:0]  byte_out;
  } cut_t;

  function automatic cut_t cut_step(logic [38:0] pending, logic [5:0] count, logic [7:0] held_byte,
                                    logic held, logic live, logic flush);
    cut_t result;
    logic after_ff;
    logic carry_to_ff;
    logic full;
    logic pad;
    after_ff = held & (held_byte == 8'hFF);
    carry_to_ff = held & (held_byte == 8'hFE) & pending[38];
    full = after_ff ? count >= 6'd7 : count >= 6'd8;
    pad = flush & (count != 6'd0);
    result.pending = pending;
    result.count = count;
    result.held_byte = held_byte;
    result.held = held;
    result.emit = 1'b0;
    result.byte_out = held_byte;
    if (live & (full | pad)) begin
      // A padded cut ends the flush, so it leaves no bits behind.
      if (after_ff | carry_to_ff) begin
        result.emit = 1'b1;
        result.byte_out = 8'hFF;
        result.held_byte = after_ff ? pending[38:31] : {1'b0, pending[37:31]};
        result.pending = {1'b0, pending[30:0], 7'd0};
        result.count = full ? count - 6'd7 : 6'd0;
      end else begin
        result.emit = held;
        result.byte_out = held_byte + {7'd0, pending[38]};
        result.held_byte = pending[37:30];
        result.pending = {1'b0, pending[29:0], 8'd0};
        result.count = full ? count - 6'd8 : 6'd0;
      end
      result.held = 1'b1;
    end else if (flush & held) begin
      result.emit = 1'b1;
      result.held = 1'b0;
    end
    return result;
  endfunction

  // Every cut clears the carry bit, and a step that does not cut leaves the next one nothing to cut, so the steps
  // after the first see no carry where they cut. They drop the carry cases, and pass the carry bit through untouched.
  function automatic cut_t cut_step_clear(logic [38:0] pending, logic [5:0] count, logic [7:0] held_byte,
                                          logic held, logic live, logic flush);
    cut_t result;
    logic after_ff;
    logic full;
    logic pad;
    after_ff = held & (held_byte == 8'hFF);
    full = after_ff ? count >= 6'd7 : count >= 6'd8;
    pad = flush & (count != 6'd0);
    result.pending = pending;
    result.count = count;
    result.held_byte = held_byte;
    result.held = held;
    result.emit = 1'b0;
    result.byte_out = held_byte;
    if (live & (full | pad)) begin
      result.emit = held;
      if (after_ff) begin
        result.held_byte = {1'b0, pending[37:31]};
        result.pending = {1'b0, pending[30:0], 7'd0};
        result.count = full ? count - 6'd7 : 6'd0;
      end else begin
        result.held_byte = pending[37:30];
        result.pending = {1'b0, pending[29:0], 8'd0};
        result.count = full ? count - 6'd8 : 6'd0;
      end
      result.held = 1'b1;
    end else if (flush & held) begin
      result.emit = 1'b1;
      result.held = 1'b0;
    end
    return result;
  endfunction

  logic        advance_q;

  // Token
  logic        s13_live;
  logic        s13_flush;
  logic        s13_first;
  logic [2:0]  s13_stripe;
  logic        s14_live;
  logic        s14_flush;
  logic        s14_first;
  logic [2:0]  s14_stripe;
  logic        s15_live;
  logic        s15_flush;
  logic        s15_first;
  logic [2:0]  s15_stripe;
  logic        s16_live;
  logic        s16_flush;
  logic        s16_first;
  logic [2:0]  s16_stripe;
  logic        s17_live;
  logic        s17_flush;
  logic [2:0]  s17_stripe;
  logic        s18_live;
  logic        s18_flush;
  logic        s18_first;
  logic [2:0]  s18_stripe;
  logic        s19_live;
  logic        s19_flush;
  logic        s19_first;
  logic [2:0]  s19_stripe;
  logic        s17_first;

  // Interval loop
  logic [23:0] s13_low_product_lsb;
  logic [22:0] s13_low_product_msb;
  logic [23:0] s13_high_product_lsb;
  logic [22:0] s13_high_product_msb;
  logic [15:0] s13_window;
  logic [4:0]  s13_raw_count;
  logic [15:0] s13_raw_value;
  logic [15:0] low_offset;
  logic [15:0] high_offset;
  logic [15:0] s14_low_offset;
  logic [15:0] s14_high_offset;
  logic [15:0] s14_window;
  logic [4:0]  s14_raw_count;
  logic [15:0] s14_raw_value;
  logic [15:0] range1;
  logic [3:0]  zeros;
  logic [15:0] s15_range1;
  logic [3:0]  s15_zeros;
  logic [16:0] s15_low_sum;
  logic [4:0]  s15_raw_count;
  logic [15:0] s15_raw_value;
  logic [15:0] s16_range;
  logic [23:0] s16_product_lsb;
  logic [23:0] s16_product_msb;
  logic [32:0] s16_low_shifted;
  logic [3:0]  s16_zeros;
  logic [4:0]  s16_shift;
  logic [33:0] extended;
  logic [47:0] scaled;
  logic [15:0] s17_range;
  logic [15:0] s17_window;
  logic [31:0] s17_chunk;
  logic [15:0] s18_range;
  logic [15:0] s18_window;

  // Emission loop
  logic [7:0]  bank_pending [STRIPE_SLOTS];
  logic [2:0]  bank_count [STRIPE_SLOTS];
  logic [7:0]  bank_held_byte [STRIPE_SLOTS];
  logic        bank_held [STRIPE_SLOTS];
  logic [7:0]  pending_in;
  logic [2:0]  count_in;
  logic [7:0]  held_byte_in;
  logic        held_in;
  logic [5:0]  total;
  logic [7:0]  s17_pending;
  logic [5:0]  s17_count;
  logic [5:0]  s17_align;
  logic [7:0]  s17_held_byte;
  logic        s17_held;
  logic [38:0] chunk_aligned;
  logic [38:0] s18_pending;
  logic [5:0]  s18_count;
  logic [7:0]  s18_held_byte;
  logic        s18_held;
  cut_t        cut1;
  cut_t        cut2;
  cut_t        cut3;
  cut_t        cut4;
  cut_t        cut5;
  logic [38:14] s19_pending;
  logic [4:0]  s19_count;
  logic [7:0]  s19_held_byte;
  logic        s19_held;
  logic [1:0][7:0] s19_bytes;
  logic [1:0]  s19_byte_count;
  logic [2:0][7:0] late_bytes;
  logic [1:0]  late_count;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      advance_q <= 1'b0;
    end else begin
      advance_q <= advance_next;
    end
  end

  // Carry the token
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      s13_live <= 1'b0;
      s13_flush <= 1'b0;
      s13_first <= 1'b0;
      s13_stripe <= '0;
      s14_live <= 1'b0;
      s14_flush <= 1'b0;
      s14_first <= 1'b0;
      s14_stripe <= '0;
      s15_live <= 1'b0;
      s15_flush <= 1'b0;
      s15_first <= 1'b0;
      s15_stripe <= '0;
      s16_live <= 1'b0;
      s16_flush <= 1'b0;
      s16_first <= 1'b0;
      s16_stripe <= '0;
      s17_live <= 1'b0;
      s17_flush <= 1'b0;
      s17_first <= 1'b0;
      s17_stripe <= '0;
      s18_live <= 1'b0;
      s18_flush <= 1'b0;
      s18_first <= 1'b0;
      s18_stripe <= '0;
      s19_live <= 1'b0;
      s19_flush <= 1'b0;
      s19_first <= 1'b0;
      s19_stripe <= '0;
      s20_flush <= 1'b0;
      s20_first <= 1'b0;
      s20_stripe <= '0;
    end else if (advance_q) begin
      s13_live <= s12_valid | s12_flush;
      s13_flush <= s12_flush;
      s13_first <= s12_first;
      s13_stripe <= s12_stripe;
      s14_live <= s13_live;
      s14_flush <= s13_flush;
      s14_first <= s13_first;
      s14_stripe <= s13_stripe;
      s15_live <= s14_live;
      s15_flush <= s14_flush;
      s15_first <= s14_first;
      s15_stripe <= s14_stripe;
      s16_live <= s15_live;
      s16_flush <= s15_flush;
      s16_first <= s15_first;
      s16_stripe <= s15_stripe;
      s17_live <= s16_live;
      s17_flush <= s16_flush;
      s17_first <= s16_first;
      s17_stripe <= s16_stripe;
      s18_live <= s17_live;
      s18_flush <= s17_flush;
      s18_first <= s17_first;
      s18_stripe <= s17_stripe;
      s19_live <= s18_live;
      s19_flush <= s18_flush;
      s19_first <= s18_first;
      s19_stripe <= s18_stripe;
      s20_flush <= s19_flush;
      s20_first <= s19_first;
      s20_stripe <= s19_stripe;
    end
  end

  // Scale the range by both bounds in cycle 13
  // Bubbles and flushes come with the whole interval, so the range passes through them unchanged.
  always_ff @(posedge core_clk) begin
    if (advance_q) begin
      s13_low_product_lsb <= 24'(s18_range) * 24'(s12_low[7:0]);
      s13_low_product_msb <= 23'(s18_range) * 23'(s12_low[14:8]);
      s13_high_product_lsb <= 24'(s18_range) * 24'(s12_high[7:0]);
      s13_high_product_msb <= 23'(s18_range) * 23'(s12_high[15:8]);
      s13_window <= s18_window;
      s13_raw_count <= s12_raw_count;
      s13_raw_value <= s12_raw_value;
    end
  end

  // Form both offsets in cycle 14
  assign low_offset = 16'((31'(s13_low_product_lsb) + {s13_low_product_msb, 8'd0}) >> 15);
  assign high_offset = 16'((31'(s13_high_product_lsb) + {s13_high_product_msb, 8'd0}) >> 15);

  always_ff @(posedge core_clk) begin
    if (advance_q) begin
      s14_low_offset <= low_offset;
      s14_high_offset <= high_offset;
      s14_window <= s13_window;
      s14_raw_count <= s13_raw_count;
      s14_raw_value <= s13_raw_value;
    end
  end

  // Narrow the range in cycle 15
  assign range1 = s14_high_offset - s14_low_offset;

  always_comb begin
    zeros = 4'd15;
    for (int i = 0; i < 16; i++) begin
      if (range1[i]) begin
        zeros = 4'(15 - i);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance_q) begin
      s15_range1 <= range1;
      s15_zeros <= zeros;
      s15_low_sum <= 17'(s14_window) + 17'(s14_low_offset);
      s15_raw_count <= s14_raw_count;
      s15_raw_value <= s14_raw_value;
    end
  end

  // Normalize and scale the raw bits in cycle 16
  always_ff @(posedge core_clk) begin
    if (advance_q) begin
      s16_range <= s15_range1 << s15_zeros;
      s16_product_lsb <= 24'(s15_raw_value[7:0]) * 24'(s15_range1);
      s16_product_msb <= 24'(s15_raw_value[15:8]) * 24'(s15_range1);
      s16_low_shifted <= 33'(s15_low_sum) << s15_raw_count;
      s16_zeros <= s15_zeros;
      s16_shift <= 5'(s15_zeros) + s15_raw_count;
    end
  end

  // Form the new low in cycle 17
  // The window is the low 16 bits, and the chunk holds the bits that move above it, carry included.
  assign extended = 34'(s16_low_shifted) + {2'b00, s16_product_msb, 8'd0} + 34'(s16_product_lsb);
  assign scaled = 48'(extended) << s16_zeros;

  always_ff @(posedge core_clk) begin
    if (advance_q) begin
      s17_range <= s16_range;
      s17_window <= scaled[15:0];
      s17_chunk <= scaled[47:16];
    end
  end

  // Read the stripe's emission state in cycle 17
  // The state of the stripe's last pass was written in its cycle 20, three cycles before this read.
  always_comb begin
    pending_in = bank_pending[s16_stripe];
    count_in = bank_count[s16_stripe];
    held_byte_in = bank_held_byte[s16_stripe];
    held_in = bank_held[s16_stripe];
    if (s16_first) begin
      pending_in = '0;
      count_in = '0;
      held_byte_in = '0;
      held_in = 1'b0;
    end
  end

  // Check the stripe of a live token at the read
  // A bubble may carry any stripe number out of reset, but nothing that it reads is used.
  a_live_stripe: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0)
    !s16_live || s16_stripe < 3'(STRIPE_SLOTS));

  // Sum the pending and the new bits, and place the chunk's carry bit at bit 38 less that sum
  assign total = 6'(count_in) + 6'(s16_shift);

  always_ff @(posedge core_clk) begin
    if (advance_q) begin
      s17_pending <= pending_in;
      s17_count <= total;
      s17_align <= 6'd38 - total;
      s17_held_byte <= held_byte_in;
      s17_held <= held_in;
    end
  end

  // Add the chunk below the pending bits in cycle 18
  // The stripe's next pixel is in cycle 12 now, so it takes the initial range and window here if it starts a
  // stream, which keeps that choice off the products of cycle 13.
  assign chunk_aligned = 39'(s17_chunk) << s17_align;

  always_ff @(posedge core_clk) begin
    if (advance_q) begin
      s18_range <= s11_first ? 16'hFFFF : s17_range;
      s18_window <= s11_first ? 16'd0 : s17_window;
      s18_pending <= {s17_pending, 31'd0} + chunk_aligned;
      s18_count <= s17_count;
      s18_held_byte <= s17_held_byte;
      s18_held <= s17_held;
    end
  end

  // Cut bytes in cycles 19 and 20, two steps and then three
  assign cut1 = cut_step(s18_pending, s18_count, s18_held_byte, s18_held, s18_live, s18_flush);
  assign cut2 = cut_step_clear(cut1.pending, cut1.count, cut1.held_byte, cut1.held, s18_live, s18_flush);
  assign cut3 = cut_step_clear({s19_pending, 14'd0}, 6'(s19_count), s19_held_byte, s19_held, s19_live, s19_flush);
  assign cut4 = cut_step_clear(cut3.pending, cut3.count, cut3.held_byte, cut3.held, s19_live, s19_flush);
  assign cut5 = cut_step_clear(cut4.pending, cut4.count, cut4.held_byte, cut4.held, s19_live, s19_flush);

  always_ff @(posedge core_clk) begin
    if (advance_q) begin
      s19_pending <= cut2.pending[38:14];
      s19_count <= cut2.count[4:0];
      s19_held_byte <= cut2.held_byte;
      s19_held <= cut2.held;
      s19_bytes[0] <= cut1.emit ? cut1.byte_out : cut2.byte_out;
      s19_bytes[1] <= cut2.byte_out;
    end
  end

  // Gather the bytes of the last three steps
  // The packer appends them to the bytes of the first two steps.
  always_comb begin
    late_bytes = '0;
    late_count = 2'd0;
    if (cut3.emit) begin
      late_bytes[late_count] = cut3.byte_out;
    end
    late_count = late_count + 2'(cut3.emit);
    if (cut4.emit) begin
      late_bytes[late_count] = cut4.byte_out;
    end
    late_count = late_count + 2'(cut4.emit);
    if (cut5.emit) begin
      late_bytes[late_count] = cut5.byte_out;
    end
    late_count = late_count + 2'(cut5.emit);
  end

  always_ff @(posedge core_clk) begin
    if (advance_q) begin
      s20_early_bytes <= s19_bytes;
      s20_late_bytes <= late_bytes;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      s19_byte_count <= '0;
      s20_early_count <= '0;
      s20_late_count <= '0;
    end else if (advance_q) begin
      s19_byte_count <= 2'(cut1.emit) + 2'(cut2.emit);
      s20_early_count <= s19_byte_count;
      s20_late_count <= late_count;
    end
  end

  // Keep the stripe's emission state for its next pass
  // Only passes that code or flush write, so a bubble never writes under a stripe number it does not own.
  always_ff @(posedge core_clk) begin
    if (advance_q & s19_live) begin
      bank_pending[s19_stripe] <= cut5.pending[38:31];
      bank_count[s19_stripe] <= cut5.count[2:0];
      bank_held_byte[s19_stripe] <= cut5.held_byte;
      bank_held[s19_stripe] <= cut5.held;
    end
  end

endmodule
