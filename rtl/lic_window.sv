// Neighbour window with the edge rules

module lic_window #(
  parameter int STRIPE_SLOTS = 6
) (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        advance_next,

  input  logic [4:0]  s00_depth,
  input  logic        s00_col0,
  input  logic        s00_col1,
  input  logic        s00_row0,
  input  logic        s00_row1,

  input  logic        s01_valid,
  input  logic        s01_flush,
  input  logic        s01_first,
  input  logic [2:0]  s01_stripe,
  input  logic [15:0] s01_pixel,
  input  logic [4:0]  s01_depth,
  input  logic [7:0]  s01_tag,
  input  logic        s01_lastcol,
  input  logic        s01_row0,
  input  logic        s01_row1,
  input  logic [15:0] above_right,
  input  logic [15:0] above2_right,
  input  logic [15:0] column0_above,
  input  logic [15:0] column0_above2,

  output logic [15:0] next_north,

  output logic        s02_valid,
  output logic        s02_flush,
  output logic        s02_first,
  output logic [2:0]  s02_stripe,
  output logic [15:0] s02_pixel,
  output logic [4:0]  s02_depth,
  output logic [7:0]  s02_tag,
  output logic [15:0] s02_west,
  output logic [15:0] s02_west2,
  output logic [15:0] s02_north,
  output logic [15:0] s02_northwest,
  output logic [15:0] s02_northeast,
  output logic [15:0] s02_north2,
  output logic [15:0] s02_northeast2,
  output logic [15:0] s02_horizontal_west,
  output logic [15:0] s02_horizontal_north,
  output logic [15:0] s02_vertical_west,
  output logic [15:0] s02_vertical_north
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

  // Stripe state from the stripe's previous pixel, circulating with its slot
  logic [STRIPE_SLOTS-1:0][15:0] s02_ring_west;
  logic [STRIPE_SLOTS-1:0][15:0] s02_ring_west2;
  logic [STRIPE_SLOTS-1:0][15:0] s02_ring_north;
  logic [STRIPE_SLOTS-1:0][15:0] s02_ring_northwest;
  logic [STRIPE_SLOTS-1:0][15:0] s02_ring_north2;

  function automatic logic [15:0] distance(input logic [15:0] a, input logic [15:0] b);
    distance = (a > b) ? a - b : b - a;
  endfunction

  // Apply the edge rules in cycle 1 to the neighbours that the line buffer does not return
  // The stripe's state is one place ahead of where cycle 2 finds it.
  logic [15:0] middle;
  logic [15:0] west;
  logic [15:0] west2;
  logic [15:0] north;
  logic [15:0] northwest;
  logic [15:0] north2;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      middle[k] = (5'(k + 1) == s00_depth);
    end
  end

  always_comb begin
    if (!s00_col0) begin
      west = s02_ring_west[1];
    end else if (!s00_row0) begin
      west = column0_above;
    end else begin
      west = middle;
    end

    west2 = (s00_col0 | s00_col1) ? west : s02_ring_west2[1];

    if (s00_row0) begin
      north = west;
    end else if (s00_col0) begin
      north = column0_above;
    end else begin
      north = s02_ring_north[1];
    end

    northwest = (s00_row0 | s00_col0) ? north : s02_ring_northwest[1];

    if (s00_row0 | s00_row1) begin
      north2 = north;
    end else if (s00_col0) begin
      north2 = column0_above2;
    end else begin
      north2 = s02_ring_north2[1];
    end
  end

  // Take the gradient terms of these neighbours in cycle 1 as well
  logic [15:0] s01_west;
  logic [15:0] s01_west2;
  logic [15:0] s01_north;
  logic [15:0] s01_northwest;
  logic [15:0] s01_north2;
  logic [15:0] s01_horizontal_west;
  logic [15:0] s01_horizontal_north;
  logic [15:0] s01_vertical_west;
  logic [15:0] s01_vertical_north;

  always_ff @(posedge core_clk) begin
    if (advance_q) begin
      s01_west <= west;
      s01_west2 <= west2;
      s01_north <= north;
      s01_northwest <= northwest;
      s01_north2 <= north2;
      s01_horizontal_west <= distance(west, west2);
      s01_horizontal_north <= distance(north, northwest);
      s01_vertical_west <= distance(west, northwest);
      s01_vertical_north <= distance(north, north2);
    end
  end

  // Add the neighbours from the line buffer in cycle 2
  logic [15:0] northeast;
  logic [15:0] northeast2;

  assign northeast = (s01_row0 | s01_lastcol) ? s01_north : above_right;
  assign northeast2 = (s01_row0 | s01_row1 | s01_lastcol) ? northeast : above2_right;

  // Rotate the stripe state and store the pixel's own
  always_ff @(posedge core_clk) begin
    if (advance_q) begin
      for (int k = 0; k < STRIPE_SLOTS - 1; k++) begin
        s02_ring_west[k] <= s02_ring_west[k + 1];
        s02_ring_west2[k] <= s02_ring_west2[k + 1];
        s02_ring_north[k] <= s02_ring_north[k + 1];
        s02_ring_northwest[k] <= s02_ring_northwest[k + 1];
        s02_ring_north2[k] <= s02_ring_north2[k + 1];
      end
      if (s01_valid) begin
        s02_ring_west[STRIPE_SLOTS - 1] <= s01_pixel;
        s02_ring_west2[STRIPE_SLOTS - 1] <= s01_west;
        s02_ring_north[STRIPE_SLOTS - 1] <= above_right;
        s02_ring_northwest[STRIPE_SLOTS - 1] <= s01_north;
        s02_ring_north2[STRIPE_SLOTS - 1] <= above2_right;
      end else begin
        s02_ring_west[STRIPE_SLOTS - 1] <= s02_ring_west[0];
        s02_ring_west2[STRIPE_SLOTS - 1] <= s02_ring_west2[0];
        s02_ring_north[STRIPE_SLOTS - 1] <= s02_ring_north[0];
        s02_ring_northwest[STRIPE_SLOTS - 1] <= s02_ring_northwest[0];
        s02_ring_north2[STRIPE_SLOTS - 1] <= s02_ring_north2[0];
      end
    end
  end

  // The line buffer writes the next pixel's north as its line i-2
  assign next_north = s02_ring_north[1];

  // Register the window
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      s02_valid <= 1'b0;
      s02_flush <= 1'b0;
    end else if (advance_q) begin
      s02_valid <= s01_valid;
      s02_flush <= s01_flush;
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance_q) begin
      s02_first <= s01_first;
      s02_stripe <= s01_stripe;
      s02_pixel <= s01_pixel;
      s02_depth <= s01_depth;
      s02_tag <= s01_tag;
      s02_west <= s01_west;
      s02_west2 <= s01_west2;
      s02_north <= s01_north;
      s02_northwest <= s01_northwest;
      s02_northeast <= northeast;
      s02_north2 <= s01_north2;
      s02_northeast2 <= northeast2;
      s02_horizontal_west <= s01_horizontal_west;
      s02_horizontal_north <= s01_horizontal_north;
      s02_vertical_west <= s01_vertical_west;
      s02_vertical_north <= s01_vertical_north;
    end
  end

endmodule
