// CDF store and adaptation

module lic_cdf #(
  parameter int STRIPE_SLOTS = 6
) (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        advance_next,

  input  logic        fc_s08_valid,
  input  logic        fc_s08_flush,
  input  logic        fc_s08_first,
  input  logic [2:0]  fc_s08_stripe,
  input  logic        fc_s08_binary,
  input  logic [2:0]  fc_s08_energy,
  input  logic [3:0]  fc_s08_bctx,
  input  logic [7:0]  fc_s08_tag,
  input  logic [4:0]  fc_s08_depth,

  input  logic        clr_active,
  input  logic [10:0] clr_index,

  input  logic [15:1] symbol_mask,

  output logic        s11_valid,
  output logic        s11_flush,
  output logic        s11_first,
  output logic        s11_binary,
  output logic [4:0]  s11_depth,

  output logic        s12_valid,
  output logic        s12_flush,
  output logic        s12_first,
  output logic [2:0]  s12_stripe,
  output logic [14:0] s12_low,
  output logic [15:0] s12_high
);

  localparam int QUARTER_WORDS = 8 * STRIPE_SLOTS;
  localparam int TERNARY_WORDS = 16 * STRIPE_SLOTS;

  logic        advance_q;

  // Token
  logic        s09_valid;
  logic        s09_flush;
  logic        s09_first;
  logic [2:0]  s09_stripe;
  logic        s09_binary;
  logic [3:0]  s09_context;
  logic [7:0]  s09_tag;
  logic [4:0]  s09_depth;
  logic        s10_valid;
  logic        s10_flush;
  logic        s10_first;
  logic [2:0]  s10_stripe;
  logic        s10_binary;
  logic [3:0]  s10_context;
  logic [7:0]  s10_tag;
  logic [4:0]  s10_depth;
  logic [2:0]  s11_stripe;
  logic [3:0]  s11_context;
  logic [7:0]  s11_tag;
  logic        s12_binary;
  logic [3:0]  s12_context;
  logic [7:0]  s12_tag;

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
  logic [14:0] s10_cum [1:15];
  logic [4:0]  s10_count;
  logic [14:0] s11_cum [1:15];
  logic [4:0]  s11_count;
  logic [2:0]  rate;
  logic [14:0] lowered [1:15];
  logic [14:0] raised [1:15];
  logic [14:0] s12_cum [1:15];
  logic [4:0]  s12_count;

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

  // Read in cycle 9
  assign quarter_read = advance_q & fc_s08_valid & ~fc_s08_binary;
  assign ternary_read = advance_q & fc_s08_valid & fc_s08_binary;

  for (genvar q = 0; q < 4; q++) begin : g_quarter
    lic_rf_64x64 u_quarter (
      .rclk      (core_clk),
      .wclk      (core_clk),
      .ren_in    (quarter_read),
      .wen_in    (quarter_write),
      .raddr_in  ({fc_s08_stripe, fc_s08_energy}),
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
    .raddr_in  ({fc_s08_stripe, fc_s08_bctx}),
    .waddr_in  (ternary_waddr),
    .wdata_in  (ternary_wdata),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (ternary_rdata)
  );

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      s09_valid <= 1'b0;
      s09_flush <= 1'b0;
      s09_first <= 1'b0;
      s09_stripe <= '0;
    end else if (advance_q) begin
      s09_valid <= fc_s08_valid;
      s09_flush <= fc_s08_flush;
      s09_first <= fc_s08_first;
      s09_stripe <= fc_s08_stripe;
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance_q) begin
      s09_binary <= fc_s08_binary;
      s09_context <= fc_s08_binary ? fc_s08_bctx : {1'b0, fc_s08_energy};
      s09_tag <= fc_s08_tag;
      s09_depth <= fc_s08_depth;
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

  // Check tags in cycle 10
  // A stale word, and every token that read nothing, takes the initial CDF.
  assign quarter_current = s09_valid & ~s09_binary & (quarter_word[3][57:50] == s09_tag);
  assign ternary_current = s09_valid & s09_binary & (ternary_word[42:35] == s09_tag);

  always_comb begin
    for (int i = 1; i < 16; i++) begin
      cum[i] = quarter_current ? quarter_word[(i - 1) / 4][15 * ((i - 1) % 4) +: 15] : 15'(2048 * i);
    end
    count = quarter_current ? quarter_word[3][49:45] : 5'd0;
    if (s09_binary) begin
      cum[1] = ternary_current ? ternary_word[14:0] : 15'd16384;
      cum[2] = ternary_current ? ternary_word[29:15] : 15'd30720;
      count = ternary_current ? ternary_word[34:30] : 5'd0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      s10_valid <= 1'b0;
      s10_flush <= 1'b0;
      s10_first <= 1'b0;
      s10_stripe <= '0;
    end else if (advance_q) begin
      s10_valid <= s09_valid;
      s10_flush <= s09_flush;
      s10_first <= s09_first;
      s10_stripe <= s09_stripe;
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance_q) begin
      s10_binary <= s09_binary;
      s10_context <= s09_context;
      s10_tag <= s09_tag;
      s10_depth <= s09_depth;
      for (int i = 1; i < 16; i++) begin
        s10_cum[i] <= cum[i];
      end
      s10_count <= count;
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
        s11_cum[i] <= s10_cum[i];
      end
      s11_count <= s10_count;
    end
  end

  // Select the interval in cycle 12
  always_comb begin
    symbol_select[0] = ~symbol_mask[1];
    for (int k = 1; k < 15; k++) begin
      symbol_select[k] = symbol_mask[k] & ~symbol_mask[k + 1];
    end
    symbol_select[15] = symbol_mask[15];
  end

  // Bubbles and flushes take the whole interval.
  assign high_top = ~s11_valid | (s11_binary ? symbol_select[2] : symbol_select[15]);

  always_comb begin
    low = '0;
    high = '0;
    for (int k = 1; k < 16; k++) begin
      low = low | (s11_cum[k] & {15{symbol_select[k]}});
    end
    for (int k = 0; k < 15; k++) begin
      if (!(s11_binary && k == 2)) begin
        high = high | (s11_cum[k + 1] & {15{symbol_select[k]}});
      end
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

  // Adapt every entry in cycle 12
  // Both moves are formed while the bucket is found, and the symbol mask picks one per entry.
  assign rate = 3'd4 + {2'b00, s11_count >= 5'd8} + {2'b00, s11_count >= 5'd24};

  always_comb begin
    for (int i = 1; i < 16; i++) begin
      lowered[i] = s11_cum[i] - ((s11_cum[i] - 15'(i)) >> rate);
      raised[i] = s11_cum[i] + (((s11_binary ? 15'(32765 + i) : 15'(32752 + i)) - s11_cum[i]) >> rate);
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance_q) begin
      s12_low <= low;
      s12_high <= high_top ? 16'h8000 : {1'b0, high};
      s12_binary <= s11_binary;
      s12_context <= s11_context;
      s12_tag <= s11_tag;
      for (int i = 1; i < 16; i++) begin
        s12_cum[i] <= symbol_mask[i] ? lowered[i] : raised[i];
      end
      s12_count <= (s11_count == 5'd31) ? 5'd31 : s11_count + 5'd1;
    end
  end

  // Write back in cycle 13, or clear
  always_comb begin
    quarter_write = advance_q & s12_valid & ~s12_binary;
    quarter_waddr = {s12_stripe, s12_context[2:0]};
    for (int q = 0; q < 4; q++) begin
      quarter_wdata[q] = '0;
      for (int j = 0; j < 4; j++) begin
        if (4 * q + j < 15) begin
          quarter_wdata[q][15 * j +: 15] = s12_cum[4 * q + j + 1];
        end
      end
    end
    quarter_wdata[3][49:45] = s12_count;
    quarter_wdata[3][57:50] = s12_tag;
    ternary_write = advance_q & s12_valid & s12_binary;
    ternary_waddr = {s12_stripe, s12_context};
    ternary_wdata = {21'd0, s12_tag, s12_count, s12_cum[2], s12_cum[1]};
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
