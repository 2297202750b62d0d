// Gradient-adjusted prediction

module lic_gap (
  input  logic               core_clk,
  input  logic               core_rst,
  input  logic               advance_next,

  input  logic               s02_valid,
  input  logic               s02_flush,
  input  logic               s02_first,
  input  logic [2:0]         s02_stripe,
  input  logic [15:0]        s02_pixel,
  input  logic [4:0]         s02_depth,
  input  logic [7:0]         s02_tag,
  input  logic [15:0]        s02_west,
  input  logic [15:0]        s02_west2,
  input  logic [15:0]        s02_north,
  input  logic [15:0]        s02_northwest,
  input  logic [15:0]        s02_northeast,
  input  logic [15:0]        s02_north2,
  input  logic [15:0]        s02_northeast2,
  input  logic [15:0]        s02_horizontal_west,
  input  logic [15:0]        s02_horizontal_north,
  input  logic [15:0]        s02_vertical_west,
  input  logic [15:0]        s02_vertical_north,

  output logic               s05_valid,
  output logic               s05_flush,
  output logic               s05_first,
  output logic [2:0]         s05_stripe,
  output logic [15:0]        s05_pixel,
  output logic [4:0]         s05_depth,
  output logic [7:0]         s05_tag,
  output logic [15:0]        s05_prediction,
  output logic [18:0]        s05_gradient,
  output logic [15:0]        s05_west,
  output logic [15:0]        s05_west2,
  output logic signed [17:0] s05_west_line,
  output logic [15:0]        s05_north,
  output logic [15:0]        s05_north2,
  output logic signed [17:0] s05_north_line,
  output logic [15:0]        s05_northwest,
  output logic [15:0]        s05_northeast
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

  function automatic logic [15:0] distance(input logic [15:0] a, input logic [15:0] b);
    distance = (a > b) ? a - b : b - a;
  endfunction

  // Stage 3: gradient terms, t4 and the texture lines
  logic               s03_valid;
  logic               s03_flush;
  logic               s03_first;
  logic [2:0]         s03_stripe;
  logic [15:0]        s03_pixel;
  logic [4:0]         s03_depth;
  logic [7:0]         s03_tag;
  logic [15:0]        s03_west;
  logic [15:0]        s03_west2;
  logic [15:0]        s03_north;
  logic [15:0]        s03_north2;
  logic [15:0]        s03_northwest;
  logic [15:0]        s03_northeast;
  logic [15:0]        s03_horizontal_west;
  logic [15:0]        s03_horizontal_north;
  logic [15:0]        s03_horizontal_northeast;
  logic [15:0]        s03_vertical_west;
  logic [15:0]        s03_vertical_north;
  logic [15:0]        s03_vertical_northeast;
  logic signed [19:0] s03_t4;
  logic signed [17:0] s03_west_line;
  logic signed [17:0] s03_north_line;

  logic signed [19:0] t4;

  assign t4 = 20'(signed'({2'b0, s02_west, 1'b0})) + 20'(signed'({2'b0, s02_north, 1'b0}))
            + 20'(signed'({4'b0, s02_northeast})) - 20'(signed'({4'b0, s02_northwest}));

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      s03_valid <= 1'b0;
      s03_flush <= 1'b0;
    end else if (advance_q) begin
      s03_valid <= s02_valid;
      s03_flush <= s02_flush;
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance_q) begin
      s03_first <= s02_first;
      s03_stripe <= s02_stripe;
      s03_pixel <= s02_pixel;
      s03_depth <= s02_depth;
      s03_tag <= s02_tag;
      s03_west <= s02_west;
      s03_west2 <= s02_west2;
      s03_north <= s02_north;
      s03_north2 <= s02_north2;
      s03_northwest <= s02_northwest;
      s03_northeast <= s02_northeast;
      s03_horizontal_west <= s02_horizontal_west;
      s03_horizontal_north <= s02_horizontal_north;
      s03_horizontal_northeast <= distance(s02_north, s02_northeast);
      s03_vertical_west <= s02_vertical_west;
      s03_vertical_north <= s02_vertical_north;
      s03_vertical_northeast <= distance(s02_northeast, s02_northeast2);
      s03_t4 <= t4;
      s03_west_line <= 18'(signed'({1'b0, s02_west, 1'b0})) - 18'(signed'({2'b0, s02_west2}));
      s03_north_line <= 18'(signed'({1'b0, s02_north, 1'b0})) - 18'(signed'({2'b0, s02_north2}));
    end
  end

  // Stage 4: gradients, prediction candidates and scaled thresholds
  logic               s04_valid;
  logic               s04_flush;
  logic               s04_first;
  logic [2:0]         s04_stripe;
  logic [15:0]        s04_pixel;
  logic [4:0]         s04_depth;
  logic [7:0]         s04_tag;
  logic [15:0]        s04_west;
  logic [15:0]        s04_west2;
  logic [15:0]        s04_north;
  logic [15:0]        s04_north2;
  logic [15:0]        s04_northwest;
  logic [15:0]        s04_northeast;
  logic signed [17:0] s04_west_line;
  logic signed [17:0] s04_north_line;
  logic signed [18:0] s04_difference;
  logic [18:0]        s04_gradient;
  logic signed [17:0] s04_west_half;
  logic signed [17:0] s04_west_quarter;
  logic signed [17:0] s04_north_half;
  logic signed [17:0] s04_north_quarter;
  logic signed [17:0] s04_middle;
  logic [14:0]        s04_threshold80;
  logic [14:0]        s04_threshold32;
  logic [14:0]        s04_threshold8;

  logic [17:0]        horizontal;
  logic [17:0]        vertical;
  logic signed [21:0] t4_wide;
  logic signed [21:0] west_term;
  logic signed [21:0] north_term;
  logic signed [21:0] west_half_sum;
  logic signed [21:0] west_quarter_sum;
  logic signed [21:0] north_half_sum;
  logic signed [21:0] north_quarter_sum;
  logic signed [21:0] middle_sum;
  logic [3:0]         scale;

  assign horizontal = 18'(s03_horizontal_west) + 18'(s03_horizontal_north) + 18'(s03_horizontal_northeast);
  assign vertical = 18'(s03_vertical_west) + 18'(s03_vertical_north) + 18'(s03_vertical_northeast);

  // Round each candidate to P before the clamp: ((p4 + 2) >> 2) folds into one shift
  assign t4_wide = 22'(s03_t4);
  assign west_term = 22'(signed'({4'b0, s03_west, 2'b0}));
  assign north_term = 22'(signed'({4'b0, s03_north, 2'b0}));
  assign west_half_sum = t4_wide + west_term + 22'sd4;
  assign west_quarter_sum = t4_wide + (t4_wide <<< 1) + west_term + 22'sd8;
  assign north_half_sum = t4_wide + north_term + 22'sd4;
  assign north_quarter_sum = t4_wide + (t4_wide <<< 1) + north_term + 22'sd8;
  assign middle_sum = t4_wide + 22'sd2;
  assign scale = 4'(s03_depth - 5'd8);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      s04_valid <= 1'b0;
      s04_flush <= 1'b0;
    end else if (advance_q) begin
      s04_valid <= s03_valid;
      s04_flush <= s03_flush;
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance_q) begin
      s04_first <= s03_first;
      s04_stripe <= s03_stripe;
      s04_pixel <= s03_pixel;
      s04_depth <= s03_depth;
      s04_tag <= s03_tag;
      s04_west <= s03_west;
      s04_west2 <= s03_west2;
      s04_north <= s03_north;
      s04_north2 <= s03_north2;
      s04_northwest <= s03_northwest;
      s04_northeast <= s03_northeast;
      s04_west_line <= s03_west_line;
      s04_north_line <= s03_north_line;
      s04_difference <= signed'({1'b0, vertical}) - signed'({1'b0, horizontal});
      s04_gradient <= 19'(horizontal) + 19'(vertical);
      s04_west_half <= 18'(west_half_sum >>> 3);
      s04_west_quarter <= 18'(west_quarter_sum >>> 4);
      s04_north_half <= 18'(north_half_sum >>> 3);
      s04_north_quarter <= 18'(north_quarter_sum >>> 4);
      s04_middle <= 18'(middle_sum >>> 2);
      s04_threshold80 <= 15'(15'd80 << scale);
      s04_threshold32 <= 15'(15'd32 << scale);
      s04_threshold8 <= 15'(15'd8 << scale);
    end
  end

  // Stage 5: choose the candidate by the gradient difference and clamp it
  logic [15:0] depth_mask;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      depth_mask[k] = (5'(k) < s04_depth);
    end
  end

  function automatic logic [15:0] clamp(input logic signed [17:0] value, input logic [15:0] mask);
    if (value[17]) begin
      clamp = 16'd0;
    end else if ((value[16] == 1'b1) || ((value[15:0] & ~mask) != 16'd0)) begin
      clamp = mask;
    end else begin
      clamp = value[15:0];
    end
  endfunction

  logic signed [19:0] difference;
  logic signed [19:0] above80;
  logic signed [19:0] above32;
  logic signed [19:0] above8;
  logic               sharp_west;
  logic               sharp_north;
  logic               edge_west;
  logic               weak_west;
  logic               edge_north;
  logic               weak_north;
  logic [15:0]        prediction;

  assign difference = 20'(s04_difference);
  assign above80 = 20'(signed'({1'b0, s04_threshold80}));
  assign above32 = 20'(signed'({1'b0, s04_threshold32}));
  assign above8 = 20'(signed'({1'b0, s04_threshold8}));
  assign sharp_west = (difference > above80);
  assign sharp_north = (difference < -above80);
  assign edge_west = (difference > above32);
  assign weak_west = (difference > above8);
  assign edge_north = (difference < -above32);
  assign weak_north = (difference < -above8);

  always_comb begin
    if (sharp_west) begin
      prediction = s04_west;
    end else if (sharp_north) begin
      prediction = s04_north;
    end else if (edge_west) begin
      prediction = clamp(s04_west_half, depth_mask);
    end else if (weak_west) begin
      prediction = clamp(s04_west_quarter, depth_mask);
    end else if (edge_north) begin
      prediction = clamp(s04_north_half, depth_mask);
    end else if (weak_north) begin
      prediction = clamp(s04_north_quarter, depth_mask);
    end else begin
      prediction = clamp(s04_middle, depth_mask);
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      s05_valid <= 1'b0;
      s05_flush <= 1'b0;
    end else if (advance_q) begin
      s05_valid <= s04_valid;
      s05_flush <= s04_flush;
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance_q) begin
      s05_first <= s04_first;
      s05_stripe <= s04_stripe;
      s05_pixel <= s04_pixel;
      s05_depth <= s04_depth;
      s05_tag <= s04_tag;
      s05_prediction <= prediction;
      s05_gradient <= s04_gradient;
      s05_west <= s04_west;
      s05_west2 <= s04_west2;
      s05_west_line <= s04_west_line;
      s05_north <= s04_north;
      s05_north2 <= s04_north2;
      s05_north_line <= s04_north_line;
      s05_northwest <= s04_northwest;
      s05_northeast <= s04_northeast;
    end
  end

endmodule
