// Range coder

module lic_range_coder (
  input  logic            core_clk,
  input  logic            core_rst,
  input  logic            advance_next,

  input  logic            s13_valid,
  input  logic            s13_flush,
  input  logic            s13_first,
  input  logic [2:0]      s13_stripe,
  input  logic [14:0]     s13_low,
  input  logic [15:0]     s13_high,
  input  logic [4:0]      s13_raw_count,
  input  logic [15:0]     s13_raw_value,

  output logic [4:0][7:0] s24_bytes,
  output logic [2:0]      s24_byte_count,
  output logic [2:0]      s24_stripe,
  output logic            s24_flush,
  output logic            s24_first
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

  logic        advance_q;

  // Token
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
  logic        s17_first;
  logic [2:0]  s17_stripe;
  logic        s18_live;
  logic        s18_flush;
  logic        s18_first;
  logic [2:0]  s18_stripe;
  logic        s19_live;
  logic        s19_flush;
  logic        s19_first;
  logic [2:0]  s19_stripe;
  logic        s20_live;
  logic        s20_flush;
  logic        s20_first;
  logic [2:0]  s20_stripe;
  logic        s21_live;
  logic        s21_flush;
  logic        s21_first;
  logic [2:0]  s21_stripe;
  logic        s22_live;
  logic        s22_flush;
  logic        s22_first;
  logic [2:0]  s22_stripe;
  logic        s23_live;
  logic        s23_flush;
  logic        s23_first;
  logic [2:0]  s23_stripe;

  // Interval loop
  logic [15:0] range_in;
  logic [23:0] s14_low_product_lsb;
  logic [22:0] s14_low_product_msb;
  logic [23:0] s14_high_product_lsb;
  logic [22:0] s14_high_product_msb;
  logic [15:0] s14_window;
  logic [4:0]  s14_raw_count;
  logic [15:0] s14_raw_value;
  logic [15:0] low_offset;
  logic [15:0] high_offset;
  logic [15:0] s15_low_offset;
  logic [15:0] s15_high_offset;
  logic [15:0] s15_window;
  logic [4:0]  s15_raw_count;
  logic [15:0] s15_raw_value;
  logic [15:0] range1;
  logic [3:0]  zeros;
  logic [15:0] s16_range1;
  logic [3:0]  s16_zeros;
  logic [16:0] s16_low_sum;
  logic [4:0]  s16_raw_count;
  logic [15:0] s16_raw_value;
  logic [15:0] s17_range;
  logic [23:0] s17_product_lsb;
  logic [23:0] s17_product_msb;
  logic [32:0] s17_low_shifted;
  logic [3:0]  s17_zeros;
  logic [4:0]  s17_shift;
  logic [33:0] extended;
  logic [47:0] scaled;
  logic [15:0] s18_range;
  logic [15:0] s18_window;
  logic [31:0] s18_chunk;
  logic [4:0]  s18_shift;
  logic [15:0] s19_range;
  logic [15:0] s19_window;

  // Emission loop
  logic [7:0]  pending_in;
  logic [2:0]  count_in;
  logic [7:0]  held_byte_in;
  logic        held_in;
  logic [31:0] chunk_top;
  logic [38:0] chunk_aligned;
  logic [38:0] s19_pending;
  logic [5:0]  s19_count;
  logic [7:0]  s19_held_byte;
  logic        s19_held;
  cut_t        cut1;
  cut_t        cut2;
  cut_t        cut3;
  cut_t        cut4;
  cut_t        cut5;
  logic [38:7] s20_pending;
  logic [4:0]  s20_count;
  logic [7:0]  s20_held_byte;
  logic        s20_held;
  logic [0:0][7:0] s20_bytes;
  logic        s20_byte_count;
  logic [38:14] s21_pending;
  logic [4:0]  s21_count;
  logic [7:0]  s21_held_byte;
  logic        s21_held;
  logic [1:0][7:0] s21_bytes;
  logic [1:0]  s21_byte_count;
  logic [38:21] s22_pending;
  logic [4:0]  s22_count;
  logic [7:0]  s22_held_byte;
  logic        s22_held;
  logic [2:0][7:0] s22_bytes;
  logic [1:0]  s22_byte_count;
  logic [38:28] s23_pending;
  logic [3:0]  s23_count;
  logic [7:0]  s23_held_byte;
  logic        s23_held;
  logic [3:0][7:0] s23_bytes;
  logic [2:0]  s23_byte_count;
  logic [38:31] s24_pending;
  logic [2:0]  s24_count;
  logic [7:0]  s24_held_byte;
  logic        s24_held;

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
      s20_live <= 1'b0;
      s20_flush <= 1'b0;
      s20_first <= 1'b0;
      s20_stripe <= '0;
      s21_live <= 1'b0;
      s21_flush <= 1'b0;
      s21_first <= 1'b0;
      s21_stripe <= '0;
      s22_live <= 1'b0;
      s22_flush <= 1'b0;
      s22_first <= 1'b0;
      s22_stripe <= '0;
      s23_live <= 1'b0;
      s23_flush <= 1'b0;
      s23_first <= 1'b0;
      s23_stripe <= '0;
      s24_flush <= 1'b0;
      s24_first <= 1'b0;
      s24_stripe <= '0;
    end else if (advance_q) begin
      s14_live <= s13_valid | s13_flush;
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
      s20_live <= s19_live;
      s20_flush <= s19_flush;
      s20_first <= s19_first;
      s20_stripe <= s19_stripe;
      s21_live <= s20_live;
      s21_flush <= s20_flush;
      s21_first <= s20_first;
      s21_stripe <= s20_stripe;
      s22_live <= s21_live;
      s22_flush <= s21_flush;
      s22_first <= s21_first;
      s22_stripe <= s21_stripe;
      s23_live <= s22_live;
      s23_flush <= s22_flush;
      s23_first <= s22_first;
      s23_stripe <= s22_stripe;
      s24_flush <= s23_flush;
      s24_first <= s23_first;
      s24_stripe <= s23_stripe;
    end
  end

  // Scale the range by both bounds in cycle 14
  // Bubbles and flushes come with the whole interval, so the range passes through them unchanged.
  assign range_in = s13_first ? 16'hFFFF : s19_range;

  always_ff @(posedge core_clk) begin
    if (advance_q) begin
      s14_low_product_lsb <= 24'(range_in) * 24'(s13_low[7:0]);
      s14_low_product_msb <= 23'(range_in) * 23'(s13_low[14:8]);
      s14_high_product_lsb <= 24'(range_in) * 24'(s13_high[7:0]);
      s14_high_product_msb <= 23'(range_in) * 23'(s13_high[15:8]);
      s14_window <= s13_first ? 16'd0 : s19_window;
      s14_raw_count <= s13_raw_count;
      s14_raw_value <= s13_raw_value;
    end
  end

  // Form both offsets in cycle 15
  assign low_offset = 16'((31'(s14_low_product_lsb) + {s14_low_product_msb, 8'd0}) >> 15);
  assign high_offset = 16'((31'(s14_high_product_lsb) + {s14_high_product_msb, 8'd0}) >> 15);

  always_ff @(posedge core_clk) begin
    if (advance_q) begin
      s15_low_offset <= low_offset;
      s15_high_offset <= high_offset;
      s15_window <= s14_window;
      s15_raw_count <= s14_raw_count;
      s15_raw_value <= s14_raw_value;
    end
  end

  // Narrow the range in cycle 16
  assign range1 = s15_high_offset - s15_low_offset;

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
      s16_range1 <= range1;
      s16_zeros <= zeros;
      s16_low_sum <= 17'(s15_window) + 17'(s15_low_offset);
      s16_raw_count <= s15_raw_count;
      s16_raw_value <= s15_raw_value;
    end
  end

  // Normalize and scale the raw bits in cycle 17
  always_ff @(posedge core_clk) begin
    if (advance_q) begin
      s17_range <= s16_range1 << s16_zeros;
      s17_product_lsb <= 24'(s16_raw_value[7:0]) * 24'(s16_range1);
      s17_product_msb <= 24'(s16_raw_value[15:8]) * 24'(s16_range1);
      s17_low_shifted <= 33'(s16_low_sum) << s16_raw_count;
      s17_zeros <= s16_zeros;
      s17_shift <= 5'(s16_zeros) + s16_raw_count;
    end
  end

  // Form the new low in cycle 18
  // The window is the low 16 bits, and the chunk holds the bits that move above it, carry included.
  assign extended = 34'(s17_low_shifted) + {2'b00, s17_product_msb, 8'd0} + 34'(s17_product_lsb);
  assign scaled = 48'(extended) << s17_zeros;

  always_ff @(posedge core_clk) begin
    if (advance_q) begin
      s18_range <= s17_range;
      s18_window <= scaled[15:0];
      s18_chunk <= scaled[47:16];
      s18_shift <= s17_shift;
    end
  end

  // Add the chunk below the pending bits in cycle 19
  always_comb begin
    pending_in = s24_pending;
    count_in = s24_count;
    held_byte_in = s24_held_byte;
    held_in = s24_held;
    if (s18_first) begin
      pending_in = '0;
      count_in = '0;
      held_byte_in = '0;
      held_in = 1'b0;
    end
  end

  assign chunk_top = s18_chunk << (5'd31 - s18_shift);
  assign chunk_aligned = 39'(chunk_top) << (3'd7 - count_in);

  always_ff @(posedge core_clk) begin
    if (advance_q) begin
      s19_range <= s18_range;
      s19_window <= s18_window;
      s19_pending <= {pending_in, 31'd0} + chunk_aligned;
      s19_count <= 6'(count_in) + 6'(s18_shift);
      s19_held_byte <= held_byte_in;
      s19_held <= held_in;
    end
  end

  // Cut bytes in cycles 20 to 24, one step each
  assign cut1 = cut_step(s19_pending, s19_count, s19_held_byte, s19_held, s19_live, s19_flush);
  assign cut2 = cut_step({s20_pending, 7'd0}, 6'(s20_count), s20_held_byte, s20_held, s20_live, s20_flush);
  assign cut3 = cut_step({s21_pending, 14'd0}, 6'(s21_count), s21_held_byte, s21_held, s21_live, s21_flush);
  assign cut4 = cut_step({s22_pending, 21'd0}, 6'(s22_count), s22_held_byte, s22_held, s22_live, s22_flush);
  assign cut5 = cut_step({s23_pending, 28'd0}, 6'(s23_count), s23_held_byte, s23_held, s23_live, s23_flush);

  always_ff @(posedge core_clk) begin
    if (advance_q) begin
      s20_pending <= cut1.pending[38:7];
      s20_count <= cut1.count[4:0];
      s20_held_byte <= cut1.held_byte;
      s20_held <= cut1.held;
      s20_bytes[0] <= cut1.byte_out;
      s21_pending <= cut2.pending[38:14];
      s21_count <= cut2.count[4:0];
      s21_held_byte <= cut2.held_byte;
      s21_held <= cut2.held;
      s21_bytes <= {cut2.byte_out, s20_bytes[0]};
      if (!s20_byte_count) begin
        s21_bytes[0] <= cut2.byte_out;
      end
      s22_pending <= cut3.pending[38:21];
      s22_count <= cut3.count[4:0];
      s22_held_byte <= cut3.held_byte;
      s22_held <= cut3.held;
      s22_bytes <= {8'd0, s21_bytes};
      s22_bytes[s21_byte_count] <= cut3.byte_out;
      s23_pending <= cut4.pending[38:28];
      s23_count <= cut4.count[3:0];
      s23_held_byte <= cut4.held_byte;
      s23_held <= cut4.held;
      s23_bytes <= {8'd0, s22_bytes};
      s23_bytes[s22_byte_count] <= cut4.byte_out;
      s24_pending <= cut5.pending[38:31];
      s24_count <= cut5.count[2:0];
      s24_held_byte <= cut5.held_byte;
      s24_held <= cut5.held;
      s24_bytes <= {8'd0, s23_bytes};
      s24_bytes[s23_byte_count] <= cut5.byte_out;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      s20_byte_count <= 1'b0;
      s21_byte_count <= '0;
      s22_byte_count <= '0;
      s23_byte_count <= '0;
      s24_byte_count <= '0;
    end else if (advance_q) begin
      s20_byte_count <= cut1.emit;
      s21_byte_count <= 2'(s20_byte_count) + 2'(cut2.emit);
      s22_byte_count <= s21_byte_count + 2'(cut3.emit);
      s23_byte_count <= 3'(s22_byte_count) + 3'(cut4.emit);
      s24_byte_count <= s23_byte_count + 3'(cut5.emit);
    end
  end

endmodule
