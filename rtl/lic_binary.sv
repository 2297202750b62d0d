// Binary mode test and ternary symbol

module lic_binary (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        advance_next,

  input  logic [15:0] s02_pixel,
  input  logic [15:0] s02_west,
  input  logic [15:0] s02_west2,
  input  logic [15:0] s02_north,
  input  logic [15:0] s02_northwest,
  input  logic [15:0] s02_northeast,
  input  logic [15:0] s02_north2,

  output logic        s07_binary,
  output logic [1:0]  s07_ternary,
  output logic [3:0]  s07_context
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

  // Candidates for the second value, in the order of the rule
  localparam int CANDIDATES = 5;

  logic [CANDIDATES-1:0][15:0] candidate;

  assign candidate[0] = s02_north;
  assign candidate[1] = s02_northwest;
  assign candidate[2] = s02_northeast;
  assign candidate[3] = s02_north2;
  assign candidate[4] = s02_west2;

  // Stage 3: compare the values pairwise
  localparam int PAIRS = CANDIDATES * (CANDIDATES - 1) / 2;

  logic [CANDIDATES-1:0] s03_same_west;
  logic [PAIRS-1:0]      s03_same_pair;
  logic                  s03_pixel_west;
  logic [CANDIDATES-1:0] s03_pixel_same;

  always_ff @(posedge core_clk) begin
    if (advance_q) begin
      s03_pixel_west <= (s02_pixel == s02_west);
      for (int a = 0; a < CANDIDATES; a++) begin
        s03_same_west[a] <= (candidate[a] == s02_west);
        s03_pixel_same[a] <= (s02_pixel == candidate[a]);
      end
      for (int a = 0, pair = 0; a < CANDIDATES; a++) begin
        for (int b = a + 1; b < CANDIDATES; b++, pair++) begin
          s03_same_pair[pair] <= (candidate[a] == candidate[b]);
        end
      end
    end
  end

  // Expand the pairs to a symmetric matrix
  logic [CANDIDATES-1:0][CANDIDATES-1:0] same;

  always_comb begin
    same = '0;
    for (int a = 0; a < CANDIDATES; a++) begin
      same[a][a] = 1'b1;
    end
    for (int a = 0, pair = 0; a < CANDIDATES; a++) begin
      for (int b = a + 1; b < CANDIDATES; b++, pair++) begin
        same[a][b] = s03_same_pair[pair];
        same[b][a] = s03_same_pair[pair];
      end
    end
  end

  // Stage 4: pick the second value, test the neighbourhood and form the symbol
  logic [CANDIDATES-1:0] second;
  logic                  differs;
  logic                  binary;
  logic                  pixel_second;
  logic [1:0]            ternary;

  always_comb begin
    second = '0;
    for (int a = CANDIDATES - 1; a >= 0; a--) begin
      if (!s03_same_west[a]) begin
        second = '0;
        second[a] = 1'b1;
      end
    end
  end

  assign differs = |second;

  logic [CANDIDATES-1:0] covered;

  always_comb begin
    binary = 1'b1;
    pixel_second = 1'b0;
    for (int a = 0; a < CANDIDATES; a++) begin
      covered[a] = s03_same_west[a];
      for (int b = 0; b < CANDIDATES; b++) begin
        covered[a] = covered[a] | (second[b] & same[a][b]);
      end
      binary = binary & covered[a];
      pixel_second = pixel_second | (second[a] & s03_pixel_same[a]);
    end
  end

  always_comb begin
    if (s03_pixel_west) begin
      ternary = 2'd0;
    end else if (differs & pixel_second) begin
      ternary = 2'd1;
    end else begin
      ternary = 2'd2;
    end
  end

  logic       s04_binary;
  logic [1:0] s04_ternary;
  logic [3:0] s04_context;
  logic       s05_binary;
  logic [1:0] s05_ternary;
  logic [3:0] s05_context;
  logic       s06_binary;
  logic [1:0] s06_ternary;
  logic [3:0] s06_context;

  always_ff @(posedge core_clk) begin
    if (advance_q) begin
      s04_binary <= binary;
      s04_ternary <= ternary;
      s04_context <= {s03_same_west[0], s03_same_west[1], s03_same_west[2], s03_same_west[3]};
      s05_binary <= s04_binary;
      s05_ternary <= s04_ternary;
      s05_context <= s04_context;
      s06_binary <= s05_binary;
      s06_ternary <= s05_ternary;
      s06_context <= s05_context;
      s07_binary <= s06_binary;
      s07_ternary <= s06_ternary;
      s07_context <= s06_context;
    end
  end

endmodule
