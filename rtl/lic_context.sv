// Texture, error energy and context addresses

module lic_context (
  input  logic               core_clk,
  input  logic               core_rst,
  input  logic               advance_next,

  input  logic               s05_valid,
  input  logic               s05_flush,
  input  logic               s05_first,
  input  logic [2:0]         s05_stripe,
  input  logic [15:0]        s05_pixel,
  input  logic [4:0]         s05_depth,
  input  logic [7:0]         s05_tag,
  input  logic [15:0]        s05_prediction,
  input  logic [18:0]        s05_gradient,
  input  logic [15:0]        s05_west,
  input  logic [15:0]        s05_west2,
  input  logic signed [17:0] s05_west_line,
  input  logic [15:0]        s05_north,
  input  logic [15:0]        s05_north2,
  input  logic signed [17:0] s05_north_line,
  input  logic [15:0]        s05_northwest,
  input  logic [15:0]        s05_northeast,

  input  logic               s07_binary,
  input  logic [1:0]         s07_ternary,
  input  logic [3:0]         s07_context,

  input  logic [15:0]        s12_last_error,

  output logic               fc_s08_valid,
  output logic               fc_s08_flush,
  output logic               fc_s08_first,
  output logic [2:0]         fc_s08_stripe,
  output logic               fc_s08_binary,
  output logic [2:0]         fc_s08_energy,
  output logic [3:0]         fc_s08_bctx,
  output logic [7:0]         fc_s08_tag,
  output logic [4:0]         fc_s08_depth,
  output logic [10:0]        s08_bias_address,
  output logic [15:0]        s08_prediction,
  output logic [15:0]        s08_pixel,
  output logic [1:0]         s08_ternary,
  output logic [15:0]        s08_last_error
);

  logic advance_q;

  // Register the stall
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      advance_q <= 1'b0;
    end else begin
      advance_q <= advance_next;
    end
  end

  // Stage 6: compare the texture values with the prediction and code each triple
  logic        s06_valid;
  logic        s06_flush;
  logic        s06_first;
  logic [2:0]  s06_stripe;
  logic [15:0] s06_pixel;
  logic [4:0]  s06_depth;
  logic [7:0]  s06_tag;
  logic [15:0] s06_prediction;
  logic [18:0] s06_gradient;
  logic [2:0]  s06_north_code;
  logic [2:0]  s06_west_code;
  logic [15:0] s06_northwest;
  logic [15:0] s06_northeast;

  function automatic logic [2:0] triple_code(input logic [2:0] pattern);
    triple_code = (pattern < 3'd3) ? pattern : pattern - 3'd2;
  endfunction

  logic signed [17:0] prediction_wide;
  logic [2:0]         north_pattern;
  logic [2:0]         west_pattern;

  assign prediction_wide = 18'(signed'({2'b0, s05_prediction}));
  assign north_pattern = {s05_north < s05_prediction, s05_north2 < s05_prediction, s05_north_line < prediction_wide};
  assign west_pattern = {s05_west < s05_prediction, s05_west2 < s05_prediction, s05_west_line < prediction_wide};

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      s06_valid <= 1'b0;
      s06_flush <= 1'b0;
    end else if (advance_q) begin
      s06_valid <= s05_valid;
      s06_flush <= s05_flush;
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance_q) begin
      s06_first <= s05_first;
      s06_stripe <= s05_stripe;
      s06_pixel <= s05_pixel;
      s06_depth <= s05_depth;
      s06_tag <= s05_tag;
      s06_prediction <= s05_prediction;
      s06_gradient <= s05_gradient;
      s06_north_code <= triple_code(north_pattern);
      s06_west_code <= triple_code(west_pattern);
      s06_northwest <= s05_northwest;
      s06_northeast <= s05_northeast;
    end
  end

  // Stage 7: texture index, bias row, and activity with the stripe's previous error
  logic        s07_valid;
  logic        s07_flush;
  logic        s07_first;
  logic [2:0]  s07_stripe;
  logic [15:0] s07_pixel;
  logic [4:0]  s07_depth;
  logic [7:0]  s07_tag;
  logic [15:0] s07_prediction;
  logic [8:0]  s07_bias_row;
  logic [19:0] s07_activity;
  logic [15:0] s07_last_error;

  // Compare NW and NE here rather than in cycle 6
  // They form the two low bits of the texture index, which no sum carries into.
  logic       northwest_below;
  logic       northeast_below;
  logic [7:0] texture;
  logic [8:0] stripe_row;

  assign northwest_below = s06_northwest < s06_prediction;
  assign northeast_below = s06_northeast < s06_prediction;
  assign texture = 8'(s06_north_code) * 8'd24 + 8'(s06_west_code) * 8'd4 + 8'({northwest_below, northeast_below});

  always_comb begin
    unique case (s06_stripe[2:1])
      2'd1: stripe_row = 9'd144;
      2'd2: stripe_row = 9'd288;
      default: stripe_row = 9'd0;
    endcase
  end

  // A stripe's first pixel of an image starts from a zero error
  logic [15:0] last_error;
  logic [15:0] magnitude;

  assign last_error = (s06_valid & s06_first) ? 16'd0 : s12_last_error;
  assign magnitude = last_error[15] ? 16'd0 - last_error : last_error;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      s07_valid <= 1'b0;
      s07_flush <= 1'b0;
    end else if (advance_q) begin
      s07_valid <= s06_valid;
      s07_flush <= s06_flush;
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance_q) begin
      s07_first <= s06_first;
      s07_stripe <= s06_stripe;
      s07_pixel <= s06_pixel;
      s07_depth <= s06_depth;
      s07_tag <= s06_tag;
      s07_prediction <= s06_prediction;
      s07_bias_row <= stripe_row + 9'(texture);
      s07_activity <= 20'(s06_gradient) + 20'({magnitude, 1'b0});
      s07_last_error <= last_error;
    end
  end

  // Stage 8: energy level and context addresses to the stores
  logic [19:0] activity_scaled;
  logic [2:0]  energy;

  // Compare D >> (B-8) with the unscaled thresholds, which is exact because T(q) = q << (B-8)
  assign activity_scaled = s07_activity >> (s07_depth - 5'd8);
  assign energy = 3'(activity_scaled >= 20'd5) + 3'(activity_scaled >= 20'd15) + 3'(activity_scaled >= 20'd25)
                + 3'(activity_scaled >= 20'd42) + 3'(activity_scaled >= 20'd60) + 3'(activity_scaled >= 20'd85)
                + 3'(activity_scaled >= 20'd140);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      fc_s08_valid <= 1'b0;
      fc_s08_flush <= 1'b0;
    end else if (advance_q) begin
      fc_s08_valid <= s07_valid;
      fc_s08_flush <= s07_flush;
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance_q) begin
      fc_s08_first <= s07_first;
      fc_s08_stripe <= s07_stripe;
      fc_s08_binary <= s07_binary;
      fc_s08_energy <= energy;
      fc_s08_bctx <= s07_context;
      fc_s08_tag <= s07_tag;
      fc_s08_depth <= s07_depth;
      s08_bias_address <= {s07_bias_row, energy[2:1]};
      s08_prediction <= s07_prediction;
      s08_pixel <= s07_pixel;
      s08_ternary <= s07_ternary;
      s08_last_error <= s07_last_error;
    end
  end

endmodule
