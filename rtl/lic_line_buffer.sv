// Line buffer of the two lines above

module lic_line_buffer #(
  parameter int STRIPE_SLOTS = 6
) (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        advance_next,

  input  logic        s00_valid,
  input  logic        s00_flush,
  input  logic        s00_first,
  input  logic [2:0]  s00_stripe,
  input  logic [15:0] s00_pixel,
  input  logic [4:0]  s00_depth,
  input  logic [7:0]  s00_tag,
  input  logic [11:0] s00_column,
  input  logic        s00_col0,
  input  logic        s00_lastcol,
  input  logic        s00_row0,
  input  logic        s00_row1,
  input  logic [15:0] next_north,

  output logic        s01_valid,
  output logic        s01_flush,
  output logic        s01_first,
  output logic [2:0]  s01_stripe,
  output logic [15:0] s01_pixel,
  output logic [4:0]  s01_depth,
  output logic [7:0]  s01_tag,
  output logic        s01_lastcol,
  output logic        s01_row0,
  output logic        s01_row1,

  output logic [15:0] above_right,
  output logic [15:0] above2_right,
  output logic [15:0] column0_above,
  output logic [15:0] column0_above2
);

  logic advance_q;
  logic fresh_q;

  // Register the stall
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      advance_q <= 1'b0;
      fresh_q <= 1'b0;
    end else begin
      advance_q <= advance_next;
      fresh_q <= advance_q;
    end
  end

  // Read column j+1 and write column j
  logic        write_enable;
  logic        read_enable;
  logic [11:0] read_column;
  logic        write_odd;
  logic        read_odd;
  logic [38:0] write_word;

  assign write_enable = advance_q & s00_valid & ~s00_col0;
  assign read_enable = advance_q & s00_valid & ~s00_lastcol;
  assign read_column = s00_column + 12'd1;
  assign write_odd = s00_column[0];
  assign read_odd = read_column[0];
  assign write_word = {7'd0, next_north, s00_pixel};

  // Route each access to its bank
  logic        even_ce;
  logic        even_we;
  logic [10:0] even_address;
  logic        odd_ce;
  logic        odd_we;
  logic [10:0] odd_address;

  // Bits 38:32 are written as 0 and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [38:0] even_data;
  logic [38:0] odd_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign even_we = write_enable & ~write_odd;
  assign even_ce = even_we | (read_enable & ~read_odd);
  assign even_address = even_we ? s00_column[11:1] : read_column[11:1];
  assign odd_we = write_enable & write_odd;
  assign odd_ce = odd_we | (read_enable & read_odd);
  assign odd_address = odd_we ? s00_column[11:1] : read_column[11:1];

  lic_sram_2048x39 u_bank_even (
    .clk     (core_clk),
    .ce_in   (even_ce),
    .we_in   (even_we),
    .addr_in (even_address),
    .wd_in   (write_word),
    .rd_out  (even_data)
  );

  lic_sram_2048x39 u_bank_odd (
    .clk     (core_clk),
    .ce_in   (odd_ce),
    .we_in   (odd_we),
    .addr_in (odd_address),
    .wd_in   (write_word),
    .rd_out  (odd_data)
  );

  // Check one access per macro and cycle
  a_one_access: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0)
    !(write_enable && read_enable && (write_odd == read_odd)));

  // Carry the token
  logic read_odd_q;
  logic s01_col0;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      s01_valid <= 1'b0;
      s01_flush <= 1'b0;
    end else if (advance_q) begin
      s01_valid <= s00_valid;
      s01_flush <= s00_flush;
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance_q) begin
      s01_first <= s00_first;
      s01_stripe <= s00_stripe;
      s01_pixel <= s00_pixel;
      s01_depth <= s00_depth;
      s01_tag <= s00_tag;
      s01_col0 <= s00_col0;
      s01_lastcol <= s00_lastcol;
      s01_row0 <= s00_row0;
      s01_row1 <= s00_row1;
      read_odd_q <= read_odd;
    end
  end

  // Hold the read word while the pipeline stands
  logic [31:0] read_word;
  logic [31:0] s02_held_word;
  logic [31:0] bank_word;

  assign bank_word = read_odd_q ? odd_data[31:0] : even_data[31:0];
  assign read_word = fresh_q ? bank_word : s02_held_word;

  always_ff @(posedge core_clk) begin
    s02_held_word <= read_word;
  end

  assign above_right = read_word[15:0];
  assign above2_right = read_word[31:16];

  // Column 0 of each stripe, circulating with its slot
  logic [STRIPE_SLOTS-1:0][15:0] s02_ring_column0_above;
  logic [STRIPE_SLOTS-1:0][15:0] s02_ring_column0_above2;

  always_ff @(posedge core_clk) begin
    if (advance_q) begin
      for (int k = 0; k < STRIPE_SLOTS - 1; k++) begin
        s02_ring_column0_above[k] <= s02_ring_column0_above[k + 1];
        s02_ring_column0_above2[k] <= s02_ring_column0_above2[k + 1];
      end
      if (s01_valid & s01_col0) begin
        s02_ring_column0_above[STRIPE_SLOTS - 1] <= s01_pixel;
        s02_ring_column0_above2[STRIPE_SLOTS - 1] <= s02_ring_column0_above[0];
      end else begin
        s02_ring_column0_above[STRIPE_SLOTS - 1] <= s02_ring_column0_above[0];
        s02_ring_column0_above2[STRIPE_SLOTS - 1] <= s02_ring_column0_above2[0];
      end
    end
  end

  // The window reads column 0 in cycle 1, one place ahead
  assign column0_above = s02_ring_column0_above[1];
  assign column0_above2 = s02_ring_column0_above2[1];

endmodule
