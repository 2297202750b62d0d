// Symbol mapper

module lic_bucket (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        advance_next,

  input  logic [15:0] fc_s11_remap,
  input  logic [1:0]  fc_s11_ternary,
  input  logic        s11_valid,
  input  logic        s11_flush,
  input  logic        s11_binary,
  input  logic [4:0]  s11_depth,

  // Bit i is set when the symbol is i or above, for the CDF in the same cycle
  output logic [15:1] symbol_mask,
  output logic [4:0]  s12_raw_count,
  output logic [15:0] s12_raw_value
);

  logic        advance_q;
  logic [15:1] bucket_mask;
  logic [3:0]  top_bit;
  logic        wide;
  logic        escape;
  logic [4:0]  raw_count;
  logic [15:0] raw_value;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      advance_q <= 1'b0;
    end else begin
      advance_q <= advance_next;
    end
  end

  // Find the bucket of the remapped error
  always_comb begin
    for (int i = 1; i <= 15; i++) begin
      bucket_mask[i] = |(fc_s11_remap >> (i - 1));
    end
  end

  always_comb begin
    top_bit = 4'd0;
    for (int i = 1; i < 14; i++) begin
      if (fc_s11_remap[i]) begin
        top_bit = 4'(i);
      end
    end
  end

  assign wide = bucket_mask[15];
  assign escape = fc_s11_ternary == 2'd2;

  // Select symbol and raw bits
  // A flush shifts 16 zero bits through the coder, a bubble none.
  always_comb begin
    symbol_mask = '0;
    raw_count = s11_flush ? 5'd16 : 5'd0;
    raw_value = '0;
    if (s11_valid) begin
      if (s11_binary) begin
        symbol_mask[1] = fc_s11_ternary != 2'd0;
        symbol_mask[2] = escape;
        raw_count = escape ? s11_depth : 5'd0;
        raw_value = escape ? fc_s11_remap : 16'd0;
      end else begin
        symbol_mask = bucket_mask;
        raw_count = wide ? s11_depth : {1'b0, top_bit};
        raw_value = wide ? fc_s11_remap : fc_s11_remap & {2'b00, bucket_mask[15:2]};
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance_q) begin
      s12_raw_count <= raw_count;
      s12_raw_value <= raw_value;
    end
  end

endmodule
