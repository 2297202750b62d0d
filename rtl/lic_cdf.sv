// CDF store and adaptation

module lic_cdf #(
  parameter int STRIPE_SLOTS = 6
) (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        advance_next,

  input  logic        fc_s09_valid,
  input  logic        fc_s09_flush,
  input  logic        fc_s09_first,
  input  logic [2:0]  fc_s09_stripe,
  input  logic        fc_s09_binary,
  input  logic [2:0]  fc_s09_energy,
  input  logic [3:0]  fc_s09_bctx,
  input  logic [7:0]  fc_s09_tag,
  input  logic [4:0]  fc_s09_depth,

  input  logic        clr_active,
  input  logic [10:0] clr_index,

  input  logic [15:1] symbol_mask,

  output logic        s12_valid,
  output logic        s12_flush,
  output logic        s12_first,
  output logic        s12_binary,
  output logic [4:0]  s12_depth,

  output logic        s13_valid,
  output logic        s13_flush,
  output logic        s13_first,
  output logic [2:0]  s13_stripe,
  output logic [14:0] s13_low,
  output logic [15:0] s13_high
);

  localparam int QUARTER_WORDS = 8 * STRIPE_SLOTS;
  localparam int TERNARY_WORDS = 16 * STRIPE_SLOTS;

  logic        advance_q;

  // Token
  logic        s10_valid;
  logic        s10_flush;
  logic        s10_first;
  logic [2:0]  s10_stripe;
  logic        s10_binary;
  logic [3:0]  s10_context;
  logic [7:0]  s10_tag;
  logic [4:0]  s10_depth;
  logic        s11_valid;
  logic        s11_flush;
  logic        s11_first;
  logic [2:0]  s11_stripe;
  logic        s11_binary;
  logic [3:0]  s11_context;
  logic [7:0]  s11_tag;
  logic [4:0]  s11_depth;
  logic [2:0]  s12_stripe;
  logic [3:0]  s12_context;
  logic [7:0]  s12_tag;
  logic        s13_binary;
  logic [3:0]  s13_context;
  logic [7:0]  s13_tag;

  // Macro ports
  logic        quarter_read;
  logic        quarter_write;
  logic [5:0]  quarter_waddr;
  logic [63:0] quarter_wdata [4];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] quarter_rdata [4];
  logic [63:0] ternary_rdata;
  logic [59:0] quarter_hold [4];
  /* verilator lint_on UNUSEDSIGNAL */
  logic        ternary_read;
  logic        ternary_write;
  logic [6:0]  ternary_waddr;
  logic [63:0] ternary_wdata;

  // Read data and its hold copy
  logic        read_fresh_q;
  logic [42:0] ternary_hold;
  logic [59:0] quarter_word [4];
  logic [42:0] ternary_word;

  // CDF entries
  logic        quarter_current;
  logic        ternary_current;
  logic [14:0] cum [1:15];
  logic [4:0]  count;
  logic [14:0] s11_cum [1:15];
  logic [4:0]  s11_count;
  logic [14:0] s12_cum [1:15];
  logic [4:0]  s12_count;
  logic [2:0]  rate;
  logic [14:0] lowered [1:15];
  logic [14:0] raised [1:15];
  logic [14:0] s13_cum [1:15];
  logic [4:0]  s13_count;

  // Interval
  logic [15:0] symbol_select;
  logic        high_top;
  logic [14:0] low;
  logic [14:0] high;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      advance_q <= 1'b0;
    end else begin
      advance_q <= advance_next;
    end
  end

  // Read in cycle 10
  assign quarter_read = advance_q & fc_s09_valid & ~fc_s09_binary;
  assign ternary_read = advance_q & fc_s09_valid & fc_s09_binary;

  for (genvar q = 0; q < 4; q++) begin : g_quarter
    lic_rf_64x64 u_quarter (
      .rclk      (core_clk),
      .wclk      (core_clk),
      .ren_in    (quarter_read),
      .wen_in    (quarter_write),
      .raddr_in  ({fc_s09_stripe, fc_s09_energy}),
      .waddr_in  (quarter_waddr),
      .wdata_in  (quarter_wdata[q]),
      .wmask_in  ({64{1'b1}}),
      .rdata_out (quarter_rdata[q])
    );
  end

  lic_rf_128x64 u_ternary (
    .rclk      (core_clk),
    .wclk      (core_clk),
    .ren_in    (ternary_read),
    .wen_in    (ternary_write),
    .raddr_in  ({fc_s09_stripe, fc_s09_bctx}),
    .waddr_in  (ternary_waddr),
    .wdata_in  (ternary_wdata),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (ternary_rdata)
  );

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      s10_valid <= 1'b0;
      s10_flush <= 1'b0;
      s10_first <= 1'b0;
      s10_stripe <= '0;
    end else if (advance_q) begin
      s10_valid <= fc_s09_valid;
      s10_flush <= fc_s09_flush;
      s10_first <= fc_s09_first;
      s10_stripe <= fc_s09_stripe;
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance_q) begin
      s10_binary <= fc_s09_binary;
      s10_context <= fc_s09_binary ? fc_s09_bctx : {1'b0, fc_s09_energy};
      s10_tag <= fc_s09_tag;
      s10_depth <= fc_s09_depth;
    end
  end

  // Keep read data across a hold
  // The macros return data only in the cycle after a read edge, so the first copy is kept until the token moves.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      read_fresh_q <= 1'b0;
    end else begin
      read_fresh_q <= advance_q;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_fresh_q) begin
      for (int q = 0; q < 4; q++) begin
        quarter_hold[q] <= quarter_rdata[q][59:0];
      end
      ternary_hold <= ternary_rdata[42:0];
    end
  end

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      quarter_word[q] = read_fresh_q ? quarter_rdata[q][59:0] : quarter_hold[q];
    end
    ternary_word = read_fresh_q ? ternary_rdata[42:0] : ternary_hold;
  end

  // Check tags in cycle 11
  // A stale word, and every token that read nothing, takes the initial CDF.
  assign quarter_current = s10_valid & ~s10_binary & (quarter_word[3][57:50] == s10_tag);
  assign ternary_current = s10_valid & s10_binary & (ternary_word[42:35] == s10_tag);

  always_comb begin
    for (int i = 1; i < 16; i++) begin
      cum[i] = quarter_current ? quarter_word[(i - 1) / 4][15 * ((i - 1) % 4) +: 15] : 15'(2048 * i);
    end
    count = quarter_current ? quarter_word[3][49:45] : 5'd0;
    if (s10_binary) begin
      cum[1] = ternary_current ? ternary_word[14:0] : 15'd16384;
      cum[2] = ternary_current ? ternary_word[29:15] : 15'd30720;
      count = ternary_current ? ternary_word[34:30] : 5'd0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      s11_valid <= 1'b0;
      s11_flush <= 1'b0;
      s11_first <= 1'b0;
      s11_stripe <= '0;
    end else if (advance_q) begin
      s11_valid <= s10_valid;
      s11_flush <= s10_flush;
      s11_first <= s10_first;
      s11_stripe <= s10_stripe;
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance_q) begin
      s11_binary <= s10_binary;
      s11_context <= s10_context;
      s11_tag <= s10_tag;
      s11_depth <= s10_depth;
      for (int i = 1; i < 16; i++) begin
        s11_cum[i] <= cum[i];
      end
      s11_count <= count;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      s12_valid <= 1'b0;
      s12_flush <= 1'b0;
      s12_first <= 1'b0;
      s12_stripe <= '0;
    end else if (advance_q) begin
      s12_valid <= s11_valid;
      s12_flush <= s11_flush;
      s12_first <= s11_first;
      s12_stripe <= s11_stripe;
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance_q) begin
      s12_binary <= s11_binary;
      s12_context <= s11_context;
      s12_tag <= s11_tag;
      s12_depth <= s11_depth;
      for (int i = 1; i < 16; i++) begin
        s12_cum[i] <= s11_cum[i];
      end
      s12_count <= s11_count;
    end
  end

  // Select the interval in cycle 13
  always_comb begin
    symbol_select[0] = ~symbol_mask[1];
    for (int k = 1; k < 15; k++) begin
      symbol_select[k] = symbol_mask[k] & ~symbol_mask[k + 1];
    end
    symbol_select[15] = symbol_mask[15];
  end

  // Bubbles and flushes take the whole interval.
  assign high_top = ~s12_valid | (s12_binary ? symbol_select[2] : symbol_select[15]);

  always_comb begin
    low = '0;
    high = '0;
    for (int k = 1; k < 16; k++) begin
      low = low | (s12_cum[k] & {15{symbol_select[k]}});
    end
    for (int k = 0; k < 15; k++) begin
      if (!(s12_binary && k == 2)) begin
        high = high | (s12_cum[k + 1] & {15{symbol_select[k]}});
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      s13_valid <= 1'b0;
      s13_flush <= 1'b0;
      s13_first <= 1'b0;
      s13_stripe <= '0;
    end else if (advance_q) begin
      s13_valid <= s12_valid;
      s13_flush <= s12_flush;
      s13_first <= s12_first;
      s13_stripe <= s12_stripe;
    end
  end

  // Adapt every entry in cycle 13
  // Both moves are formed while the bucket is found, and the symbol mask picks one per entry.
  assign rate = 3'd4 + {2'b00, s12_count >= 5'd8} + {2'b00, s12_count >= 5'd24};

  always_comb begin
    for (int i = 1; i < 16; i++) begin
      lowered[i] = s12_cum[i] - ((s12_cum[i] - 15'(i)) >> rate);
      raised[i] = s12_cum[i] + (((s12_binary ? 15'(32765 + i) : 15'(32752 + i)) - s12_cum[i]) >> rate);
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance_q) begin
      s13_low <= low;
      s13_high <= high_top ? 16'h8000 : {1'b0, high};
      s13_binary <= s12_binary;
      s13_context <= s12_context;
      s13_tag <= s12_tag;
      for (int i = 1; i < 16; i++) begin
        s13_cum[i] <= symbol_mask[i] ? lowered[i] : raised[i];
      end
      s13_count <= (s12_count == 5'd31) ? 5'd31 : s12_count + 5'd1;
    end
  end

  // Write back in cycle 14, or clear
  always_comb begin
    quarter_write = advance_q & s13_valid & ~s13_binary;
    quarter_waddr = {s13_stripe, s13_context[2:0]};
    for (int q = 0; q < 4; q++) begin
      quarter_wdata[q] = '0;
      for (int j = 0; j < 4; j++) begin
        if (4 * q + j < 15) begin
          quarter_wdata[q][15 * j +: 15] = s13_cum[4 * q + j + 1];
        end
      end
    end
    quarter_wdata[3][49:45] = s13_count;
    quarter_wdata[3][57:50] = s13_tag;
    ternary_write = advance_q & s13_valid & s13_binary;
    ternary_waddr = {s13_stripe, s13_context};
    ternary_wdata = {21'd0, s13_tag, s13_count, s13_cum[2], s13_cum[1]};
    if (clr_active) begin
      quarter_write = clr_index < 11'(QUARTER_WORDS);
      quarter_waddr = clr_index[5:0];
      for (int q = 0; q < 4; q++) begin
        quarter_wdata[q] = '0;
        for (int j = 0; j < 4; j++) begin
          if (4 * q + j < 15) begin
            quarter_wdata[q][15 * j +: 15] = 15'(2048 * (4 * q + j + 1));
          end
        end
      end
      ternary_write = clr_index < 11'(TERNARY_WORDS);
      ternary_waddr = clr_index[6:0];
      ternary_wdata = {34'd0, 15'd30720, 15'd16384};
    end
  end

endmodule
