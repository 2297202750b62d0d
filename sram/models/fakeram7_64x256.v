// fakeram7_64x256 model

module fakeram7_64x256 (
  output reg  [255:0] rd_out,
  input  wire [5:0]   addr_in,
  input  wire         we_in,
  input  wire [255:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [255:0] mem [0:63];
  integer word;

  // Write the whole word, and read only when not writing
  // Read data is unknown after every edge without a read, so a design that uses it then fails in four states.
  always @(posedge clk) begin
    if (ce_in !== 1'b0 && (ce_in !== 1'b1 || ^we_in === 1'bx || ^addr_in === 1'bx)) begin
      for (word = 0; word < 64; word = word + 1) begin
        mem[word] <= {256{1'bx}};
      end
      rd_out <= {256{1'bx}};
    end else if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= {256{1'bx}};
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {256{1'bx}};
    end
  end

endmodule
