// Lossless image compression engine

module lic_engine #(
  parameter int STRIPE_SLOTS = 6
) (
  input  logic        core_clk,
  input  logic        apb_clk,
  input  logic        core_rst_n,
  input  logic        apb_rst_n,

  input  logic [15:0] s_axis_tdata,
  input  logic [1:0]  s_axis_tuser,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic [31:0] m_axis_tdata,
  output logic [3:0]  m_axis_tkeep,
  output logic [2:0]  m_axis_tid,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // Resets and stall
  logic core_rst;
  logic core_port_rst;
  logic apb_rst;
  logic advance_next;

  // Configuration and status
  logic                          cfg_ok;
  logic [2:0]                    cfg_stripes;
  logic [4:0]                    cfg_depth;
  logic [15:0]                   cfg_height;
  logic [STRIPE_SLOTS-1:0][12:0] cfg_widths;
  logic                          st_idle;
  logic [15:0]                   st_images;
  logic                          ev_line;
  logic                          ev_short;
  logic                          ev_drop;
  logic [STRIPE_SLOTS-1:0][31:0] st_bytes;

  // Store clear
  logic        clr_active;
  logic [10:0] clr_index;

  // Ingest to line buffer
  logic        s00_valid;
  logic        s00_flush;
  logic        s00_first;
  logic [2:0]  s00_stripe;
  logic [15:0] s00_pixel;
  logic [4:0]  s00_depth;
  logic [7:0]  s00_tag;
  logic [11:0] s00_column;
  logic        s00_col0;
  logic        s00_col1;
  logic        s00_lastcol;
  logic        s00_row0;
  logic        s00_row1;

  // Line buffer to window
  logic        s01_valid;
  logic        s01_flush;
  logic        s01_first;
  logic [2:0]  s01_stripe;
  logic [15:0] s01_pixel;
  logic [4:0]  s01_depth;
  logic [7:0]  s01_tag;
  logic        s01_lastcol;
  logic        s01_row0;
  logic        s01_row1;
  logic [15:0] above_right;
  logic [15:0] above2_right;
  logic [15:0] column0_above;
  logic [15:0] column0_above2;
  logic [15:0] next_north;

  // Window to predictor and binary test
  logic        s02_valid;
  logic        s02_flush;
  logic        s02_first;
  logic [2:0]  s02_stripe;
  logic [15:0] s02_pixel;
  logic [4:0]  s02_depth;
  logic [7:0]  s02_tag;
  logic [15:0] s02_west;
  logic [15:0] s02_west2;
  logic [15:0] s02_north;
  logic [15:0] s02_northwest;
  logic [15:0] s02_northeast;
  logic [15:0] s02_north2;
  logic [15:0] s02_northeast2;
  logic [15:0] s02_horizontal_west;
  logic [15:0] s02_horizontal_north;
  logic [15:0] s02_vertical_west;
  logic [15:0] s02_vertical_north;

  // Predictor to context former
  logic               s05_valid;
  logic               s05_flush;
  logic               s05_first;
  logic [2:0]         s05_stripe;
  logic [15:0]        s05_pixel;
  logic [4:0]         s05_depth;
  logic [7:0]         s05_tag;
  logic [15:0]        s05_prediction;
  logic [18:0]        s05_gradient;
  logic [15:0]        s05_west;
  logic [15:0]        s05_west2;
  logic signed [17:0] s05_west_line;
  logic [15:0]        s05_north;
  logic [15:0]        s05_north2;
  logic signed [17:0] s05_north_line;
  logic [15:0]        s05_northwest;
  logic [15:0]        s05_northeast;

  // Binary test to context former
  logic       s07_binary;
  logic [1:0] s07_ternary;
  logic [3:0] s07_context;

  // Front to coder and bias loop
  logic        fc_s08_valid;
  logic        fc_s08_flush;
  logic        fc_s08_first;
  logic [2:0]  fc_s08_stripe;
  logic        fc_s08_binary;
  logic [2:0]  fc_s08_energy;
  logic [3:0]  fc_s08_bctx;
  logic [7:0]  fc_s08_tag;
  logic [4:0]  fc_s08_depth;
  logic [10:0] s08_bias_address;
  logic [15:0] s08_prediction;
  logic [15:0] s08_pixel;
  logic [1:0]  s08_ternary;
  logic [15:0] s08_last_error;
  logic [15:0] s12_last_error;
  logic [15:0] fc_s11_remap;
  logic [1:0]  fc_s11_ternary;

  // Ingest
  lic_ingest #(
    .STRIPE_SLOTS (STRIPE_SLOTS)
  ) u_ingest (
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .core_port_rst (core_port_rst),
    .advance_next  (advance_next),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .cfg_ok        (cfg_ok),
    .cfg_stripes   (cfg_stripes),
    .cfg_depth     (cfg_depth),
    .cfg_height    (cfg_height),
    .cfg_widths    (cfg_widths),
    .st_idle       (st_idle),
    .st_images     (st_images),
    .ev_line       (ev_line),
    .ev_short      (ev_short),
    .ev_drop       (ev_drop),
    .clr_active    (clr_active),
    .clr_index     (clr_index),
    .s00_valid     (s00_valid),
    .s00_flush     (s00_flush),
    .s00_first     (s00_first),
    .s00_stripe    (s00_stripe),
    .s00_pixel     (s00_pixel),
    .s00_depth     (s00_depth),
    .s00_tag       (s00_tag),
    .s00_column    (s00_column),
    .s00_col0      (s00_col0),
    .s00_col1      (s00_col1),
    .s00_lastcol   (s00_lastcol),
    .s00_row0      (s00_row0),
    .s00_row1      (s00_row1)
  );

  // Line buffer
  lic_line_buffer #(
    .STRIPE_SLOTS (STRIPE_SLOTS)
  ) u_line_buffer (
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .advance_next   (advance_next),
    .s00_valid      (s00_valid),
    .s00_flush      (s00_flush),
    .s00_first      (s00_first),
    .s00_stripe     (s00_stripe),
    .s00_pixel      (s00_pixel),
    .s00_depth      (s00_depth),
    .s00_tag        (s00_tag),
    .s00_column     (s00_column),
    .s00_col0       (s00_col0),
    .s00_lastcol    (s00_lastcol),
    .s00_row0       (s00_row0),
    .s00_row1       (s00_row1),
    .next_north     (next_north),
    .s01_valid      (s01_valid),
    .s01_flush      (s01_flush),
    .s01_first      (s01_first),
    .s01_stripe     (s01_stripe),
    .s01_pixel      (s01_pixel),
    .s01_depth      (s01_depth),
    .s01_tag        (s01_tag),
    .s01_lastcol    (s01_lastcol),
    .s01_row0       (s01_row0),
    .s01_row1       (s01_row1),
    .above_right    (above_right),
    .above2_right   (above2_right),
    .column0_above  (column0_above),
    .column0_above2 (column0_above2)
  );

  // Neighbour window
  lic_window #(
    .STRIPE_SLOTS (STRIPE_SLOTS)
  ) u_window (
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .advance_next   (advance_next),
    .s00_depth      (s00_depth),
    .s00_col0       (s00_col0),
    .s00_col1       (s00_col1),
    .s00_row0       (s00_row0),
    .s00_row1       (s00_row1),
    .s01_valid      (s01_valid),
    .s01_flush      (s01_flush),
    .s01_first      (s01_first),
    .s01_stripe     (s01_stripe),
    .s01_pixel      (s01_pixel),
    .s01_depth      (s01_depth),
    .s01_tag        (s01_tag),
    .s01_lastcol    (s01_lastcol),
    .s01_row0       (s01_row0),
    .s01_row1       (s01_row1),
    .above_right    (above_right),
    .above2_right   (above2_right),
    .column0_above  (column0_above),
    .column0_above2 (column0_above2),
    .next_north     (next_north),
    .s02_valid      (s02_valid),
    .s02_flush      (s02_flush),
    .s02_first      (s02_first),
    .s02_stripe     (s02_stripe),
    .s02_pixel      (s02_pixel),
    .s02_depth      (s02_depth),
    .s02_tag        (s02_tag),
    .s02_west       (s02_west),
    .s02_west2      (s02_west2),
    .s02_north      (s02_north),
    .s02_northwest  (s02_northwest),
    .s02_northeast  (s02_northeast),
    .s02_north2     (s02_north2),
    .s02_northeast2 (s02_northeast2),
    .s02_horizontal_west  (s02_horizontal_west),
    .s02_horizontal_north (s02_horizontal_north),
    .s02_vertical_west    (s02_vertical_west),
    .s02_vertical_north   (s02_vertical_north)
  );

  // Prediction
  lic_gap u_gap (
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .advance_next   (advance_next),
    .s02_valid      (s02_valid),
    .s02_flush      (s02_flush),
    .s02_first      (s02_first),
    .s02_stripe     (s02_stripe),
    .s02_pixel      (s02_pixel),
    .s02_depth      (s02_depth),
    .s02_tag        (s02_tag),
    .s02_west       (s02_west),
    .s02_west2      (s02_west2),
    .s02_north      (s02_north),
    .s02_northwest  (s02_northwest),
    .s02_northeast  (s02_northeast),
    .s02_north2     (s02_north2),
    .s02_northeast2 (s02_northeast2),
    .s02_horizontal_west  (s02_horizontal_west),
    .s02_horizontal_north (s02_horizontal_north),
    .s02_vertical_west    (s02_vertical_west),
    .s02_vertical_north   (s02_vertical_north),
    .s05_valid      (s05_valid),
    .s05_flush      (s05_flush),
    .s05_first      (s05_first),
    .s05_stripe     (s05_stripe),
    .s05_pixel      (s05_pixel),
    .s05_depth      (s05_depth),
    .s05_tag        (s05_tag),
    .s05_prediction (s05_prediction),
    .s05_gradient   (s05_gradient),
    .s05_west       (s05_west),
    .s05_west2      (s05_west2),
    .s05_west_line  (s05_west_line),
    .s05_north      (s05_north),
    .s05_north2     (s05_north2),
    .s05_north_line (s05_north_line),
    .s05_northwest  (s05_northwest),
    .s05_northeast  (s05_northeast)
  );

  // Binary mode
  lic_binary u_binary (
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .advance_next  (advance_next),
    .s02_pixel     (s02_pixel),
    .s02_west      (s02_west),
    .s02_west2     (s02_west2),
    .s02_north     (s02_north),
    .s02_northwest (s02_northwest),
    .s02_northeast (s02_northeast),
    .s02_north2    (s02_north2),
    .s07_binary    (s07_binary),
    .s07_ternary   (s07_ternary),
    .s07_context   (s07_context)
  );

  // Contexts
  lic_context u_context (
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .advance_next     (advance_next),
    .s05_valid        (s05_valid),
    .s05_flush        (s05_flush),
    .s05_first        (s05_first),
    .s05_stripe       (s05_stripe),
    .s05_pixel        (s05_pixel),
    .s05_depth        (s05_depth),
    .s05_tag          (s05_tag),
    .s05_prediction   (s05_prediction),
    .s05_gradient     (s05_gradient),
    .s05_west         (s05_west),
    .s05_west2        (s05_west2),
    .s05_west_line    (s05_west_line),
    .s05_north        (s05_north),
    .s05_north2       (s05_north2),
    .s05_north_line   (s05_north_line),
    .s05_northwest    (s05_northwest),
    .s05_northeast    (s05_northeast),
    .s07_binary       (s07_binary),
    .s07_ternary      (s07_ternary),
    .s07_context      (s07_context),
    .s12_last_error   (s12_last_error),
    .fc_s08_valid     (fc_s08_valid),
    .fc_s08_flush     (fc_s08_flush),
    .fc_s08_first     (fc_s08_first),
    .fc_s08_stripe    (fc_s08_stripe),
    .fc_s08_binary    (fc_s08_binary),
    .fc_s08_energy    (fc_s08_energy),
    .fc_s08_bctx      (fc_s08_bctx),
    .fc_s08_tag       (fc_s08_tag),
    .fc_s08_depth     (fc_s08_depth),
    .s08_bias_address (s08_bias_address),
    .s08_prediction   (s08_prediction),
    .s08_pixel        (s08_pixel),
    .s08_ternary      (s08_ternary),
    .s08_last_error   (s08_last_error)
  );

  // Bias correction
  lic_bias u_bias (
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .advance_next     (advance_next),
    .clr_active       (clr_active),
    .clr_index        (clr_index),
    .fc_s08_valid     (fc_s08_valid),
    .s08_bank         (fc_s08_stripe[0]),
    .fc_s08_tag       (fc_s08_tag),
    .fc_s08_depth     (fc_s08_depth),
    .s08_bias_address (s08_bias_address),
    .s08_prediction   (s08_prediction),
    .s08_pixel        (s08_pixel),
    .s08_ternary      (s08_ternary),
    .s08_last_error   (s08_last_error),
    .fc_s11_remap     (fc_s11_remap),
    .fc_s11_ternary   (fc_s11_ternary),
    .s12_last_error   (s12_last_error)
  );

  // Coder
  logic [15:1]      symbol_mask;
  logic             cdf_s11_valid;
  logic             cdf_s11_flush;
  logic             cdf_s11_first;
  logic             cdf_s11_binary;
  logic [4:0]       cdf_s11_depth;
  logic             cdf_s12_valid;
  logic             cdf_s12_flush;
  logic             cdf_s12_first;
  logic [2:0]       cdf_s12_stripe;
  logic [14:0]      cdf_s12_low;
  logic [15:0]      cdf_s12_high;
  logic [4:0]       bucket_s12_raw_count;
  logic [15:0]      bucket_s12_raw_value;
  logic [1:0][7:0]  coder_s20_early_bytes;
  logic [1:0]       coder_s20_early_count;
  logic [2:0][7:0]  coder_s20_late_bytes;
  logic [1:0]       coder_s20_late_count;
  logic [2:0]       coder_s20_stripe;
  logic             coder_s20_flush;
  logic             coder_s20_first;

  lic_bucket u_bucket (
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .advance_next   (advance_next),
    .fc_s11_remap   (fc_s11_remap),
    .fc_s11_ternary (fc_s11_ternary),
    .s11_valid      (cdf_s11_valid),
    .s11_flush      (cdf_s11_flush),
    .s11_binary     (cdf_s11_binary),
    .s11_depth      (cdf_s11_depth),
    .symbol_mask    (symbol_mask),
    .s12_raw_count  (bucket_s12_raw_count),
    .s12_raw_value  (bucket_s12_raw_value)
  );

  lic_cdf #(
    .STRIPE_SLOTS (STRIPE_SLOTS)
  ) u_cdf (
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .advance_next  (advance_next),
    .fc_s08_valid  (fc_s08_valid),
    .fc_s08_flush  (fc_s08_flush),
    .fc_s08_first  (fc_s08_first),
    .fc_s08_stripe (fc_s08_stripe),
    .fc_s08_binary (fc_s08_binary),
    .fc_s08_energy (fc_s08_energy),
    .fc_s08_bctx   (fc_s08_bctx),
    .fc_s08_tag    (fc_s08_tag),
    .fc_s08_depth  (fc_s08_depth),
    .clr_active    (clr_active),
    .clr_index     (clr_index),
    .symbol_mask   (symbol_mask),
    .s11_valid     (cdf_s11_valid),
    .s11_flush     (cdf_s11_flush),
    .s11_first     (cdf_s11_first),
    .s11_binary    (cdf_s11_binary),
    .s11_depth     (cdf_s11_depth),
    .s12_valid     (cdf_s12_valid),
    .s12_flush     (cdf_s12_flush),
    .s12_first     (cdf_s12_first),
    .s12_stripe    (cdf_s12_stripe),
    .s12_low       (cdf_s12_low),
    .s12_high      (cdf_s12_high)
  );

  lic_range_coder #(
    .STRIPE_SLOTS (STRIPE_SLOTS)
  ) u_range_coder (
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .advance_next    (advance_next),
    .s11_first       (cdf_s11_first),
    .s12_valid       (cdf_s12_valid),
    .s12_flush       (cdf_s12_flush),
    .s12_first       (cdf_s12_first),
    .s12_stripe      (cdf_s12_stripe),
    .s12_low         (cdf_s12_low),
    .s12_high        (cdf_s12_high),
    .s12_raw_count   (bucket_s12_raw_count),
    .s12_raw_value   (bucket_s12_raw_value),
    .s20_early_bytes (coder_s20_early_bytes),
    .s20_early_count (coder_s20_early_count),
    .s20_late_bytes  (coder_s20_late_bytes),
    .s20_late_count  (coder_s20_late_count),
    .s20_stripe      (coder_s20_stripe),
    .s20_flush       (coder_s20_flush),
    .s20_first       (coder_s20_first)
  );

  lic_packer #(
    .STRIPE_SLOTS (STRIPE_SLOTS)
  ) u_packer (
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .core_port_rst   (core_port_rst),
    .s20_early_bytes (coder_s20_early_bytes),
    .s20_early_count (coder_s20_early_count),
    .s20_late_bytes  (coder_s20_late_bytes),
    .s20_late_count  (coder_s20_late_count),
    .s20_stripe      (coder_s20_stripe),
    .s20_flush       (coder_s20_flush),
    .s20_first       (coder_s20_first),
    .advance_next    (advance_next),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tkeep    (m_axis_tkeep),
    .m_axis_tid      (m_axis_tid),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .st_bytes        (st_bytes)
  );

  // Control wires
  logic                          apb_port_rst;
  logic                          reg_enable;
  logic                          reg_valid;
  logic [2:0]                    reg_stripes;
  logic [4:0]                    reg_depth;
  logic [15:0]                   reg_height;
  logic [STRIPE_SLOTS-1:0][12:0] reg_widths;
  logic                          snap_idle;
  logic [15:0]                   snap_images;
  logic [STRIPE_SLOTS-1:0][31:0] snap_bytes;
  logic [2:0]                    snap_events;

  // Reset synchronizers
  lic_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .rst       (core_rst),
    .port_rst  (core_port_rst)
  );

  lic_reset_sync u_apb_reset_sync (
    .clk       (apb_clk),
    .rst_n     (apb_rst_n),
    .scan_mode (scan_mode),
    .rst       (apb_rst),
    .port_rst  (apb_port_rst)
  );

  // Registers
  lic_apb_regs #(
    .STRIPE_SLOTS (STRIPE_SLOTS)
  ) u_apb_regs (
    .apb_clk      (apb_clk),
    .apb_rst      (apb_rst),
    .apb_port_rst (apb_port_rst),
    .scan_en      (scan_en),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .reg_enable   (reg_enable),
    .reg_valid    (reg_valid),
    .reg_stripes  (reg_stripes),
    .reg_depth    (reg_depth),
    .reg_height   (reg_height),
    .reg_widths   (reg_widths),
    .snap_idle    (snap_idle),
    .snap_images  (snap_images),
    .snap_bytes   (snap_bytes),
    .snap_events  (snap_events)
  );

  // Configuration and status crossing
  lic_cdc #(
    .STRIPE_SLOTS (STRIPE_SLOTS)
  ) u_cdc (
    .core_clk    (core_clk),
    .core_rst    (core_rst),
    .apb_clk     (apb_clk),
    .apb_rst     (apb_rst),
    .scan_en     (scan_en),
    .reg_enable  (reg_enable),
    .reg_valid   (reg_valid),
    .reg_stripes (reg_stripes),
    .reg_depth   (reg_depth),
    .reg_height  (reg_height),
    .reg_widths  (reg_widths),
    .snap_idle   (snap_idle),
    .snap_images (snap_images),
    .snap_bytes  (snap_bytes),
    .snap_events (snap_events),
    .cfg_ok      (cfg_ok),
    .cfg_stripes (cfg_stripes),
    .cfg_depth   (cfg_depth),
    .cfg_height  (cfg_height),
    .cfg_widths  (cfg_widths),
    .st_idle     (st_idle),
    .st_images   (st_images),
    .ev_line     (ev_line),
    .ev_short    (ev_short),
    .ev_drop     (ev_drop),
    .st_bytes    (st_bytes)
  );

  // The layout flow stitches the scan chains to these pins
  assign scan_out = 8'd0;

endmodule
