// APB registers

module lic_apb_regs #(
  parameter int STRIPE_SLOTS = 6
) (
  input  logic                          apb_clk,
  input  logic                          apb_rst,
  input  logic                          apb_port_rst,
  input  logic                          scan_en,

  input  logic [11:0]                   apb_paddr,
  input  logic                          apb_psel,
  input  logic                          apb_penable,
  input  logic                          apb_pwrite,
  // Bits 31:16 belong to no register field
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                   apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]                   apb_prdata,
  output logic                          apb_pready,
  output logic                          apb_pslverr,

  output logic                          reg_enable,
  output logic                          reg_valid,
  output logic [2:0]                    reg_stripes,
  output logic [4:0]                    reg_depth,
  output logic [15:0]                   reg_height,
  output logic [STRIPE_SLOTS-1:0][12:0] reg_widths,

  input  logic                          snap_idle,
  input  logic [15:0]                   snap_images,
  input  logic [STRIPE_SLOTS-1:0][31:0] snap_bytes,
  input  logic [2:0]                    snap_events
);

  // Word addresses
  localparam logic [9:0] WORD_CTRL    = 10'h000;
  localparam logic [9:0] WORD_STRIPES = 10'h001;
  localparam logic [9:0] WORD_DEPTH   = 10'h002;
  localparam logic [9:0] WORD_HEIGHT  = 10'h003;
  localparam logic [9:0] WORD_WIDTH0  = 10'h004;
  localparam logic [9:0] WORD_STATUS  = 10'h010;
  localparam logic [9:0] WORD_ERRORS  = 10'h011;
  localparam logic [9:0] WORD_IMAGES  = 10'h012;
  localparam logic [9:0] WORD_BYTES0  = 10'h014;

  // Write selects
  localparam int SELECT_CTRL    = 0;
  localparam int SELECT_STRIPES = 1;
  localparam int SELECT_DEPTH   = 2;
  localparam int SELECT_HEIGHT  = 3;
  localparam int SELECT_WIDTH0  = 4;
  localparam int SELECT_ERRORS  = SELECT_WIDTH0 + STRIPE_SLOTS;
  localparam int SELECTS        = SELECT_ERRORS + 1;

  logic [9:0]                 word;
  logic [31:0]                read_data;
  logic                       known;
  logic                       read_only;
  logic [SELECTS-1:0]         write_decode;
  logic [SELECTS-1:0]         write_select;
  logic                       write_done;
  logic                       config_write;
  logic                       config_clk;
  logic [2:0]                 errors;
  logic [2:0]                 errors_clear;
  logic [15:0]                width_sum;
  logic                       widths_present;

  // Validity of the configuration
  always_comb begin
    width_sum = '0;
    widths_present = 1'b1;
    for (int s = 0; s < STRIPE_SLOTS; s++) begin
      if (3'(s) < reg_stripes) begin
        width_sum = width_sum + 16'(reg_widths[s]);
        widths_present = widths_present & (reg_widths[s] != '0);
      end
    end
  end

  assign reg_valid = (reg_stripes != 3'd0)
                   & (reg_stripes <= 3'(STRIPE_SLOTS))
                   & (reg_depth >= 5'd8)
                   & (reg_depth <= 5'd16)
                   & (reg_height != 16'd0)
                   & widths_present
                   & (width_sum <= 16'd4096);

  // Decode the address
  assign word = apb_paddr[11:2];

  always_comb begin
    read_data = '0;
    known = 1'b0;
    read_only = 1'b0;
    write_decode = '0;
    if (apb_paddr[1:0] == 2'b00) begin
      case (word)
        WORD_CTRL: begin
          known = 1'b1;
          read_data[0] = reg_enable;
          write_decode[SELECT_CTRL] = 1'b1;
        end
        WORD_STRIPES: begin
          known = 1'b1;
          read_data[2:0] = reg_stripes;
          write_decode[SELECT_STRIPES] = 1'b1;
        end
        WORD_DEPTH: begin
          known = 1'b1;
          read_data[4:0] = reg_depth;
          write_decode[SELECT_DEPTH] = 1'b1;
        end
        WORD_HEIGHT: begin
          known = 1'b1;
          read_data[15:0] = reg_height;
          write_decode[SELECT_HEIGHT] = 1'b1;
        end
        WORD_STATUS: begin
          known = 1'b1;
          read_only = 1'b1;
          read_data[0] = reg_valid;
          read_data[1] = snap_idle;
        end
        WORD_ERRORS: begin
          known = 1'b1;
          read_data[2:0] = errors;
          write_decode[SELECT_ERRORS] = 1'b1;
        end
        WORD_IMAGES: begin
          known = 1'b1;
          read_only = 1'b1;
          read_data[15:0] = snap_images;
        end
        default: begin
        end
      endcase
      for (int s = 0; s < STRIPE_SLOTS; s++) begin
        if (word == WORD_WIDTH0 + 10'(s)) begin
          known = 1'b1;
          read_data[12:0] = reg_widths[s];
          write_decode[SELECT_WIDTH0 + s] = 1'b1;
        end
        if (word == WORD_BYTES0 + 10'(s)) begin
          known = 1'b1;
          read_only = 1'b1;
          read_data = snap_bytes[s];
        end
      end
    end
  end

  // Answer in the cycle after psel, from registers
  // The response is loaded whatever penable is, so that an access which began in reset completes once.
  always_ff @(posedge apb_clk) begin
    if (apb_port_rst) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      write_select <= '0;
    end else begin
      apb_pready <= apb_psel & ~apb_pready;
      if (apb_psel & ~apb_pready) begin
        apb_prdata <= read_data;
        apb_pslverr <= ~known | (apb_pwrite & read_only);
        write_select <= apb_pwrite ? write_decode : '0;
      end
    end
  end

  // Write at completion
  assign write_done = apb_psel & apb_penable & apb_pready;
  assign config_write = write_done & (|write_select[SELECT_ERRORS-1:0]);

  lic_clock_gate u_config_gate (
    .clk       (apb_clk),
    .enable    (config_write | apb_rst),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (apb_rst) begin
      reg_enable <= 1'b0;
      reg_stripes <= 3'd6;
      reg_depth <= 5'd8;
      reg_height <= 16'd1;
      reg_widths <= {STRIPE_SLOTS{13'd1}};
    end else begin
      if (write_select[SELECT_CTRL]) begin
        reg_enable <= apb_pwdata[0];
      end
      if (write_select[SELECT_STRIPES]) begin
        reg_stripes <= apb_pwdata[2:0];
      end
      if (write_select[SELECT_DEPTH]) begin
        reg_depth <= apb_pwdata[4:0];
      end
      if (write_select[SELECT_HEIGHT]) begin
        reg_height <= apb_pwdata[15:0];
      end
      for (int s = 0; s < STRIPE_SLOTS; s++) begin
        if (write_select[SELECT_WIDTH0 + s]) begin
          reg_widths[s] <= apb_pwdata[12:0];
        end
      end
    end
  end

  // Sticky error bits
  // A new event and a write of 1 in the same cycle leave the bit set.
  assign errors_clear = (write_done & write_select[SELECT_ERRORS]) ? apb_pwdata[2:0] : 3'b000;

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      errors <= '0;
    end else begin
      errors <= (errors & ~errors_clear) | snap_events;
    end
  end

endmodule
