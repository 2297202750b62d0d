// Bias correction, error and remapping

module lic_bias (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        advance_next,

  input  logic        clr_active,
  input  logic [10:0] clr_index,

  input  logic        fc_s08_valid,
  input  logic        s08_bank,
  input  logic [7:0]  fc_s08_tag,
  input  logic [4:0]  fc_s08_depth,
  input  logic [10:0] s08_bias_address,
  input  logic [15:0] s08_prediction,
  input  logic [15:0] s08_pixel,
  input  logic [1:0]  s08_ternary,
  input  logic [15:0] s08_last_error,

  output logic [15:0] fc_s11_remap,
  output logic [1:0]  fc_s11_ternary,
  output logic [15:0] s12_last_error
);

  // Initial word: C = 0, A = 0, N = 1, tag 0
  localparam logic [38:0] INITIAL_WORD = 39'd1 << 18;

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

  function automatic logic [15:0] depth_mask(input logic [4:0] depth);
    for (int k = 0; k < 16; k++) begin
      depth_mask[k] = (5'(k) < depth);
    end
  endfunction

  // Reduce modulo 2**B into -M .. M-1 by extending bit B-1
  function automatic logic [15:0] reduce(input logic [15:0] value, input logic [4:0] depth);
    logic [15:0] mask;
    logic        sign;
    mask = depth_mask(depth);
    sign = 1'b0;
    for (int k = 0; k < 16; k++) begin
      if (5'(k + 1) == depth) begin
        sign = value[k];
      end
    end
    reduce = (value & mask) | ({16{sign}} & ~mask);
  endfunction

  // Stage 11 registers used by the write in stage 12
  logic        s11_valid;
  logic        s11_bank;
  logic [10:0] s11_address;
  logic [38:0] s11_word;

  // Accesses of this cycle: reads in stage 9, write-back in stage 12
  logic        read_even;
  logic        read_odd;
  logic        write_even;
  logic        write_odd;
  logic        even_ce;
  logic        even_we;
  logic [10:0] even_address;
  logic [38:0] even_write;
  logic        odd_ce;
  logic        odd_we;
  logic [10:0] odd_address;
  logic [38:0] odd_write;

  // Bits 38:33 are written as 0 and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [38:0] even_data;
  logic [38:0] odd_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign read_even = advance_q & fc_s08_valid & ~s08_bank;
  assign read_odd = advance_q & fc_s08_valid & s08_bank;
  assign write_even = advance_q & s11_valid & ~s11_bank;
  assign write_odd = advance_q & s11_valid & s11_bank;

  always_comb begin
    even_ce = read_even | write_even;
    even_we = write_even;
    even_address = write_even ? s11_address : s08_bias_address;
    even_write = s11_word;
    odd_ce = read_odd | write_odd;
    odd_we = write_odd;
    odd_address = write_odd ? s11_address : s08_bias_address;
    odd_write = s11_word;
    if (clr_active) begin
      even_ce = 1'b1;
      even_we = 1'b1;
      even_address = clr_index;
      even_write = INITIAL_WORD;
      odd_ce = 1'b1;
      odd_we = 1'b1;
      odd_address = clr_index;
      odd_write = INITIAL_WORD;
    end
  end

  lic_sram_2048x39 u_bank_even (
    .clk     (core_clk),
    .ce_in   (even_ce),
    .we_in   (even_we),
    .addr_in (even_address),
    .wd_in   (even_write),
    .rd_out  (even_data)
  );

  lic_sram_2048x39 u_bank_odd (
    .clk     (core_clk),
    .ce_in   (odd_ce),
    .we_in   (odd_we),
    .addr_in (odd_address),
    .wd_in   (odd_write),
    .rd_out  (odd_data)
  );

  // Check one access per macro and cycle
  a_even_one_access: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0) !(read_even && write_even));
  a_odd_one_access: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0) !(read_odd && write_odd));
  a_clear_alone: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0)
    !(clr_active && (read_even || read_odd || write_even || write_odd)));

  // Stage 9: read, with the errors of the clamped cases prepared
  logic        s09_valid;
  logic        s09_bank;
  logic [7:0]  s09_tag;
  logic [4:0]  s09_depth;
  logic [10:0] s09_address;
  logic [15:0] s09_prediction;
  logic [15:0] s09_difference;
  logic [15:0] s09_error_stale;
  logic [15:0] s09_error_low;
  logic [15:0] s09_error_high;
  logic [1:0]  s09_ternary;
  logic [15:0] s09_last_error;

  logic [15:0] difference;

  assign difference = s08_pixel - s08_prediction;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      s09_valid <= 1'b0;
    end else if (advance_q) begin
      s09_valid <= fc_s08_valid;
    end
  end

  // Pc = 0 gives e = x, and Pc = 2**B - 1 gives e = x + 1 modulo 2**B
  always_ff @(posedge core_clk) begin
    if (advance_q) begin
      s09_bank <= s08_bank;
      s09_tag <= fc_s08_tag;
      s09_depth <= fc_s08_depth;
      s09_address <= s08_bias_address;
      s09_prediction <= s08_prediction;
      s09_difference <= difference;
      s09_error_stale <= reduce(difference, fc_s08_depth);
      s09_error_low <= reduce(s08_pixel, fc_s08_depth);
      s09_error_high <= reduce(s08_pixel + 16'd1, fc_s08_depth);
      s09_ternary <= s08_ternary;
      s09_last_error <= s08_last_error;
    end
  end

  // Stage 10: keep the word read in a held cycle
  logic [32:0] bank_word;
  logic [32:0] read_word;
  logic [32:0] s10_held_word;

  assign bank_word = s09_bank ? odd_data[32:0] : even_data[32:0];
  assign read_word = fresh_q ? bank_word : s10_held_word;

  always_ff @(posedge core_clk) begin
    s10_held_word <= read_word;
  end

  // Read a stale word as the initial state
  logic               current;
  logic signed [10:0] stored_correction;
  logic signed [10:0] correction;
  logic signed [6:0]  accumulator;
  logic [6:0]         count;
  logic               halve;
  logic [6:0]         count_next;

  assign current = (read_word[32:25] == s09_tag);
  assign stored_correction = signed'(read_word[10:0]);
  assign correction = current ? stored_correction : 11'sd0;
  assign accumulator = current ? signed'(read_word[17:11]) : 7'sd0;
  assign count = current ? read_word[24:18] : 7'd1;
  assign halve = (count == 7'd64);
  assign count_next = (halve ? 7'd32 : count) + 7'd1;

  // Correct the prediction and reduce the error
  // The adders take the stored correction and the tag test picks the stale result after them, which keeps the
  // tag compare off the path from the macro.
  logic [15:0]        mask;
  logic signed [17:0] corrected;
  logic               below;
  logic               above;
  logic [15:0]        error_linear;
  logic [15:0]        error;

  assign mask = depth_mask(s09_depth);
  assign corrected = 18'(signed'({2'b0, s09_prediction})) + 18'(stored_correction);
  assign below = corrected[17];
  assign above = ~corrected[17] & (corrected[16] | ((corrected[15:0] & ~mask) != 16'd0));
  assign error_linear = reduce(s09_difference - 16'(stored_correction), s09_depth);

  always_comb begin
    if (!current) begin
      error = s09_error_stale;
    end else if (below) begin
      error = s09_error_low;
    end else if (above) begin
      error = s09_error_high;
    end else begin
      error = error_linear;
    end
  end

  logic               s10_valid;
  logic               s10_bank;
  logic [7:0]         s10_tag;
  logic [10:0]        s10_address;
  logic [15:0]        s10_error;
  logic signed [10:0] s10_correction;
  logic signed [6:0]  s10_accumulator;
  logic               s10_halve;
  logic [6:0]         s10_count;
  logic [1:0]         s10_ternary;
  logic [15:0]        s10_last_error;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      s10_valid <= 1'b0;
    end else if (advance_q) begin
      s10_valid <= s09_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance_q) begin
      s10_bank <= s09_bank;
      s10_tag <= s09_tag;
      s10_address <= s09_address;
      s10_error <= error;
      s10_correction <= correction;
      s10_accumulator <= accumulator;
      s10_halve <= halve;
      s10_count <= count_next;
      s10_ternary <= s09_ternary;
      s10_last_error <= s09_last_error;
    end
  end

  // Stage 11: update the bias state without division
  // The tests on the halved sum are taken on the sum itself against limits scaled by the halving, so the
  // adder of A + e is the only long carry chain before the choice.
  logic signed [17:0] error_wide;
  logic signed [17:0] count_wide;
  logic signed [17:0] sum;
  logic signed [17:0] lower_limit;
  logic signed [17:0] floor_limit;
  logic signed [17:0] upper_limit;
  logic signed [17:0] ceiling_limit;
  logic [6:0]         halved;
  logic [6:0]         raised;
  logic [6:0]         lowered;
  logic signed [10:0] correction_down;
  logic signed [10:0] correction_up;
  logic signed [6:0]  accumulator_next;
  logic signed [10:0] correction_next;

  assign error_wide = 18'(signed'(s10_error));
  assign count_wide = 18'(signed'({1'b0, s10_count}));
  assign sum = 18'(s10_accumulator) + error_wide;
  assign lower_limit = s10_halve ? 18'sd1 - (count_wide <<< 1) : -count_wide;
  assign floor_limit = s10_halve ? 18'sd1 - (count_wide <<< 2) : -(count_wide <<< 1);
  assign upper_limit = s10_halve ? 18'sd1 : 18'sd0;
  assign ceiling_limit = s10_halve ? (count_wide <<< 1) + 18'sd1 : count_wide;
  assign halved = s10_halve ? sum[7:1] : sum[6:0];
  assign raised = halved + s10_count;
  assign lowered = halved - s10_count;
  assign correction_down = (s10_correction == -11'sd1024) ? s10_correction : s10_correction - 11'sd1;
  assign correction_up = (s10_correction == 11'sd1023) ? s10_correction : s10_correction + 11'sd1;

  always_comb begin
    if (sum <= lower_limit) begin
      correction_next = correction_down;
      if (sum <= floor_limit) begin
        accumulator_next = 7'(18'sd1 - count_wide);
      end else begin
        accumulator_next = signed'(raised);
      end
    end else if (sum > upper_limit) begin
      correction_next = correction_up;
      if (sum > ceiling_limit) begin
        accumulator_next = 7'sd0;
      end else begin
        accumulator_next = signed'(lowered);
      end
    end else begin
      correction_next = s10_correction;
      accumulator_next = signed'(halved);
    end
  end

  // Remap the error and keep it for the stripe's next pixel
  logic [15:0] remap;

  assign remap = {s10_error[14:0], 1'b0} ^ {16{s10_error[15]}};

  logic [15:0] s11_last_error;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      s11_valid <= 1'b0;
    end else if (advance_q) begin
      s11_valid <= s10_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance_q) begin
      s11_bank <= s10_bank;
      s11_address <= s10_address;
      s11_word <= {6'd0, s10_tag, s10_count, accumulator_next, correction_next};
      fc_s11_remap <= remap;
      fc_s11_ternary <= s10_ternary;
      s11_last_error <= s10_valid ? s10_error : s10_last_error;
    end
  end

  // Stage 12: write-back, and the error returns to the stripe's next pixel
  always_ff @(posedge core_clk) begin
    if (advance_q) begin
      s12_last_error <= s11_last_error;
    end
  end

endmodule
