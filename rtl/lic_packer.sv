// Byte packer and output stream

module lic_packer #(
  parameter int STRIPE_SLOTS = 6
) (
  input  logic                              core_clk,
  input  logic                              core_rst,
  input  logic                              core_port_rst,

  input  logic [1:0][7:0]                   s20_early_bytes,
  input  logic [1:0]                        s20_early_count,
  input  logic [2:0][7:0]                   s20_late_bytes,
  input  logic [1:0]                        s20_late_count,
  input  logic [2:0]                        s20_stripe,
  input  logic                              s20_flush,
  input  logic                              s20_first,

  output logic                              advance_next,

  output logic [31:0]                       m_axis_tdata,
  output logic [3:0]                        m_axis_tkeep,
  output logic [2:0]                        m_axis_tid,
  output logic                              m_axis_tlast,
  output logic                              m_axis_tvalid,
  input  logic                              m_axis_tready,

  output logic [STRIPE_SLOTS-1:0][31:0]     st_bytes
);

  localparam int FIFO_WORDS = 16;

  typedef struct packed {
    logic [31:0] data;
    logic [3:0]  keep;
    logic [2:0]  id;
    logic        last;
  } word_t;

  logic                          advance_q;

  // Waiting bytes of each stripe
  logic [2:0][7:0]               bank_bytes [STRIPE_SLOTS];
  logic [1:0]                    bank_count [STRIPE_SLOTS];
  logic [2:0][7:0]               waiting_bytes;
  logic [1:0]                    waiting_count;
  logic [2:0]                    pass_count;
  logic [3:0]                    total;
  logic [7:0][7:0]               combined;
  logic [1:0]                    word_count;
  logic [3:0]                    last_keep;
  logic [1:0]                    leftover_count;
  logic [2:0][7:0]               leftover_bytes;

  // Words of one pass
  word_t                         word0;
  word_t                         word1;
  logic [3:0]                    byte_total;
  logic                          live;

  // Output FIFO
  word_t                         fifo [FIFO_WORDS];
  logic [3:0]                    write_pointer;
  logic [3:0]                    read_pointer;
  logic [4:0]                    fill;
  logic                          pop;
  logic [1:0]                    pushed;
  logic [31:0]                   bytes_before;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      advance_q <= 1'b0;
    end else begin
      advance_q <= advance_next;
    end
  end

  // One pass writes at most two words, and advance reaches the pipeline one cycle late.
  assign advance_next = fill <= 5'(FIFO_WORDS - 4);

  // Join the waiting bytes and the pass's bytes in cycle 21
  assign waiting_bytes = bank_bytes[s20_stripe];
  assign waiting_count = bank_count[s20_stripe];
  assign pass_count = 3'(s20_early_count) + 3'(s20_late_count);
  assign total = 4'(waiting_count) + 4'(pass_count);

  // Only passes that move bytes touch the banks and the FIFO. This also keeps a stripe number that is still
  // unknown after reset away from the banks in four-state simulation.
  assign live = s20_flush | (pass_count != 3'd0);

  // Check the stripe of a pass that moves bytes, and the early byte count
  a_live_stripe: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0)
    !live || s20_stripe < 3'(STRIPE_SLOTS));
  a_early_count: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0)
    s20_early_count <= 2'd2);

  // Append the early and the late bytes of the pass to the waiting bytes
  // Bytes past the total read as 0, so a partial last word is padded with zeros.
  always_comb begin
    combined = '0;
    for (int j = 0; j < 8; j++) begin
      if (j < 32'(waiting_count)) begin
        combined[j] = waiting_bytes[j];
      end else if (j - 32'(waiting_count) < 32'(s20_early_count)) begin
        combined[j] = s20_early_bytes[j - 32'(waiting_count)];
      end else if (j - 32'(waiting_count) - 32'(s20_early_count) < 32'(s20_late_count)) begin
        combined[j] = s20_late_bytes[j - 32'(waiting_count) - 32'(s20_early_count)];
      end
    end
  end

  // A flush sends every byte, the last word partly filled.
  always_comb begin
    if (s20_flush) begin
      word_count = total > 4'd4 ? 2'd2 : 2'd1;
      leftover_count = 2'd0;
      case (total[1:0])
        2'd1:    last_keep = 4'b0001;
        2'd2:    last_keep = 4'b0011;
        2'd3:    last_keep = 4'b0111;
        default: last_keep = 4'b1111;
      endcase
    end else begin
      word_count = live ? total[3:2] : 2'd0;
      leftover_count = total[1:0];
      last_keep = 4'b1111;
    end
    leftover_bytes = word_count[0] ? combined[6:4] : combined[2:0];
  end

  always_ff @(posedge core_clk) begin
    if (advance_q & live) begin
      bank_bytes[s20_stripe] <= leftover_bytes;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      for (int s = 0; s < STRIPE_SLOTS; s++) begin
        bank_count[s] <= '0;
      end
    end else if (advance_q & live) begin
      bank_count[s20_stripe] <= leftover_count;
    end
  end

  // Form the words of the pass
  always_comb begin
    word0.data = combined[3:0];
    word0.keep = word_count == 2'd1 ? last_keep : 4'b1111;
    word0.id = s20_stripe;
    word0.last = s20_flush & (word_count == 2'd1);
    word1.data = combined[7:4];
    word1.keep = last_keep;
    word1.id = s20_stripe;
    word1.last = s20_flush;
  end

  // Write the words into the FIFO in the same cycle
  assign pushed = advance_q ? word_count : 2'd0;

  always_ff @(posedge core_clk) begin
    for (int e = 0; e < FIFO_WORDS; e++) begin
      if (pushed != 2'd0 && 4'(e) == write_pointer) begin
        fifo[e] <= word0;
      end
      if (pushed == 2'd2 && 4'(e) == write_pointer + 4'd1) begin
        fifo[e] <= word1;
      end
    end
  end

  // Count the bytes of each stream
  assign bytes_before = s20_first ? 32'd0 : st_bytes[s20_stripe];
  assign byte_total = s20_flush ? total : {total[3:2], 2'b00};

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      st_bytes <= '0;
    end else if (advance_q & (live | s20_first)) begin
      st_bytes[s20_stripe] <= bytes_before + 32'(byte_total);
    end
  end

  // Load the output register
  assign pop = (fill != 5'd0) & (~m_axis_tvalid | m_axis_tready);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else begin
      write_pointer <= write_pointer + 4'(pushed);
      read_pointer <= read_pointer + 4'(pop);
      fill <= fill + 5'(pushed) - 5'(pop);
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_port_rst) begin
      m_axis_tvalid <= 1'b0;
    end else if (~m_axis_tvalid | m_axis_tready) begin
      m_axis_tvalid <= fill != 5'd0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      {m_axis_tdata, m_axis_tkeep, m_axis_tid, m_axis_tlast} <= '0;
    end else if (pop) begin
      {m_axis_tdata, m_axis_tkeep, m_axis_tid, m_axis_tlast} <= fifo[read_pointer];
    end
  end

endmodule
