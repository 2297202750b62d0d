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

  input  logic [15:0]        s13_magnitude,

  output logic               fc_s09_valid,
  output logic               fc_s09_flush,
  output logic               fc_s09_first,
  output logic [2:0]         fc_s09_stripe,
  output logic               fc_s09_binary,
  output logic [2:0]         fc_s09_energy,
  output logic [3:0]         fc_s09_bctx,
  output logic [7:0]         fc_s09_tag,
  output logic [4:0]         fc_s09_depth,
  output logic [10:0]        s09_bias_address,
  output logic [15:0]        s09_prediction,
  output logic [15:0]        s09_pixel,
  output logic [1:0]         s09_ternary,
  output logic [15:0]        s09_magnitude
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

  // Stage 6: compare the texture values with the prediction
  logic        s06_valid;
  logic        s06_flush;
  logic        s06_first;
  logic [2:0]  s06_stripe;
  logic [15:0] s06_pixel;
  logic [4:0]  s06_depth;
  logic [7:0]  s06_tag;
  logic [15:0] s06_prediction;
  logic [18:0] s06_gradient;
  logic [2:0]  s06_north_pattern;
  logic [2:0]  s06_west_pattern;
  logic [15:0] s06_northwest;
  logic [15:0] s06_northeast;

  logic signed [17:0] prediction_wide;

  assign prediction_wide = 18'(signed'({2'b0, s05_prediction}));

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
      s06_north_pattern <= {s05_north < s05_prediction, s05_north2 < s05_prediction, s05_north_line < prediction_wide};
      s06_west_pattern <= {s05_west < s05_prediction, s05_west2 < s05_prediction, s05_west_line < prediction_wide};
      s06_northwest <= s05_northwest;
      s06_northeast <= s05_northeast;
    end
  end

  // Stage 7: texture index and the bias row of the stripe
  logic        s07_valid;
  logic        s07_flush;
  logic        s07_first;
  logic [2:0]  s07_stripe;
  logic [15:0] s07_pixel;
  logic [4:0]  s07_depth;
  logic [7:0]  s07_tag;
  logic [15:0] s07_prediction;
  logic [18:0] s07_gradient;
  logic [8:0]  s07_bias_row;

  function automatic logic [2:0] triple_code(input logic [2:0] pattern);
    triple_code = (pattern < 3'd3) ? pattern : pattern - 3'd2;
  endfunction

  // Compare NW and NE here rather than in cycle 6
  // They form the two low bits of the texture index, which no sum carries into, so they balance the two stages.
  logic       northwest_below;
  logic       northeast_below;
  logic [7:0] texture;
  logic [8:0] stripe_row;

  assign northwest_below = s06_northwest < s06_prediction;
  assign northeast_below = s06_northeast < s06_prediction;
  assign texture = 8'(triple_code(s06_north_pattern)) * 8'd24 + 8'(triple_code(s06_west_pattern)) * 8'd4
                 + 8'({northwest_below, northeast_below});

  always_comb begin
    unique case (s06_stripe[2:1])
      2'd1: stripe_row = 9'd144;
      2'd2: stripe_row = 9'd288;
      default: stripe_row = 9'd0;
    endcase
  end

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
      s07_gradient <= s06_gradient;
      s07_bias_row <= stripe_row + 9'(texture);
    end
  end

  // Stage 8: activity with the stripe's previous error
  logic        s08_valid;
  logic        s08_flush;
  logic        s08_first;
  logic [2:0]  s08_stripe;
  logic [15:0] s08_pixel;
  logic [4:0]  s08_depth;
  logic [7:0]  s08_tag;
  logic [15:0] s08_prediction;
  logic [8:0]  s08_bias_row;
  logic [19:0] s08_activity;
  logic [15:0] s08_magnitude;
  logic        s08_binary;
  logic [1:0]  s08_ternary;
  logic [3:0]  s08_bctx;

  logic [15:0] magnitude;

  // A stripe's first pixel of an image starts from a zero error
  assign magnitude = (s07_valid & s07_first) ? 16'd0 : s13_magnitude;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      s08_valid <= 1'b0;
      s08_flush <= 1'b0;
    end else if (advance_q) begin
      s08_valid <= s07_valid;
      s08_flush <= s07_flush;
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance_q) begin
      s08_first <= s07_first;
      s08_stripe <= s07_stripe;
      s08_pixel <= s07_pixel;
      s08_depth <= s07_depth;
      s08_tag <= s07_tag;
      s08_prediction <= s07_prediction;
      s08_bias_row <= s07_bias_row;
      s08_activity <= 20'(s07_gradient) + 20'({magnitude, 1'b0});
      s08_magnitude <= magnitude;
      s08_binary <= s07_binary;
      s08_ternary <= s07_ternary;
      s08_bctx <= s07_context;
    end
  end

  // Stage 9: energy level and context addresses to the stores
  logic [19:0] activity_scaled;
  logic [2:0]  energy;

  // Compare D >> (B-8) with the unscaled thresholds, which is exact because T(q) = q << (B-8)
  assign activity_scaled = s08_activity >> (s08_depth - 5'd8);
  assign energy = 3'(activity_scaled >= 20'd5) + 3'(activity_scaled >= 20'd15) + 3'(activity_scaled >= 20'd25)
                + 3'(activity_scaled >= 20'd42) + 3'(activity_scaled >= 20'd60) + 3'(activity_scaled >= 20'd85)
                + 3'(activity_scaled >= 20'd140);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      fc_s09_valid <= 1'b0;
      fc_s09_flush <= 1'b0;
    end else if (advance_q) begin
      fc_s09_valid <= s08_valid;
      fc_s09_flush <= s08_flush;
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance_q) begin
      fc_s09_first <= s08_first;
      fc_s09_stripe <= s08_stripe;
      fc_s09_binary <= s08_binary;
      fc_s09_energy <= energy;
      fc_s09_bctx <= s08_bctx;
      fc_s09_tag <= s08_tag;
      fc_s09_depth <= s08_depth;
      s09_bias_address <= {s08_bias_row, energy[2:1]};
      s09_prediction <= s08_prediction;
      s09_pixel <= s08_pixel;
      s09_ternary <= s08_ternary;
      s09_magnitude <= s08_magnitude;
    end
  end

endmodule
