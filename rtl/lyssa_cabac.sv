// ---------------------------------------------------------------------------
// lyssa_cabac.sv: H.264 CABAC entropy encoder, top level
// ---------------------------------------------------------------------------

module lyssa_cabac #(
  parameter int BYPASS_BINS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axil_clk,
  input  logic         axil_rst_n,

  // syntax stream
  input  logic         syn_valid,
  output logic         syn_ready,
  input  logic [63:0]  syn_data,

  // slice data stream
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [31:0]  m_axis_tdata,
  output logic [3:0]   m_axis_tkeep,
  output logic         m_axis_tlast,

  // registers
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [12:0]  s_axil_awaddr,
  input  logic [2:0]   s_axil_awprot,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [12:0]  s_axil_araddr,
  input  logic [2:0]   s_axil_arprot,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,

  // test
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // -------------------------------------------------------------------------
  // Resets
  // -------------------------------------------------------------------------

  logic core_reset_n;
  logic axil_reset_n;

  lyssa_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (core_reset_n)
  );

  lyssa_reset_sync u_axil_reset_sync (
    .clk         (axil_clk),
    .reset_in_n  (axil_rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (axil_reset_n)
  );

  // chains are stitched after synthesis
  assign scan_out = 8'd0;

  // -------------------------------------------------------------------------
  // Input stage
  // -------------------------------------------------------------------------

  logic         elem_valid;
  logic         elem_ready;
  logic [63:0]  elem_word;
  logic         elem_pcm;
  logic [63:0]  elem_map;
  logic [7:0]   elem_base;
  logic         coef_rd_en;
  logic [7:0]   coef_rd_addr;
  logic [31:0]  coef_rd_data;
  logic         coef_release;
  logic         slice_accepted;

  lyssa_input u_input (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .syn_valid      (syn_valid),
    .syn_ready      (syn_ready),
    .syn_data       (syn_data),
    .elem_valid     (elem_valid),
    .elem_ready     (elem_ready),
    .elem_word      (elem_word),
    .elem_pcm       (elem_pcm),
    .elem_map       (elem_map),
    .elem_base      (elem_base),
    .coef_rd_en     (coef_rd_en),
    .coef_rd_addr   (coef_rd_addr),
    .coef_rd_data   (coef_rd_data),
    .coef_release   (coef_release),
    .slice_accepted (slice_accepted)
  );

  // -------------------------------------------------------------------------
  // Binarizer
  // -------------------------------------------------------------------------

  logic         bun_valid;
  logic         bun_ready;
  logic [2:0]   bun_kind;
  logic [1:0]   bun_reg_count;
  logic [9:0]   bun_reg_ctx0;
  logic         bun_reg_bin0;
  logic [9:0]   bun_reg_ctx1;
  logic         bun_reg_bin1;
  logic [3:0]   bun_byp_count;
  logic [7:0]   bun_byp_bins;
  logic         bun_term;
  logic         bun_term_bin;
  logic [1:0]   bun_slice_type;
  logic [5:0]   bun_qp;
  logic [6:0]   bun_raw_count;
  logic [63:0]  bun_raw_bits;
  logic         bun_fill;

  lyssa_binarizer #(
    .BYPASS_BINS (BYPASS_BINS)
  ) u_binarizer (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .elem_valid     (elem_valid),
    .elem_ready     (elem_ready),
    .elem_word      (elem_word),
    .elem_pcm       (elem_pcm),
    .elem_map       (elem_map),
    .elem_base      (elem_base),
    .coef_rd_en     (coef_rd_en),
    .coef_rd_addr   (coef_rd_addr),
    .coef_rd_data   (coef_rd_data),
    .coef_release   (coef_release),
    .bun_valid      (bun_valid),
    .bun_ready      (bun_ready),
    .bun_kind       (bun_kind),
    .bun_reg_count  (bun_reg_count),
    .bun_reg_ctx0   (bun_reg_ctx0),
    .bun_reg_bin0   (bun_reg_bin0),
    .bun_reg_ctx1   (bun_reg_ctx1),
    .bun_reg_bin1   (bun_reg_bin1),
    .bun_byp_count  (bun_byp_count),
    .bun_byp_bins   (bun_byp_bins),
    .bun_term       (bun_term),
    .bun_term_bin   (bun_term_bin),
    .bun_slice_type (bun_slice_type),
    .bun_qp         (bun_qp),
    .bun_raw_count  (bun_raw_count),
    .bun_raw_bits   (bun_raw_bits),
    .bun_fill       (bun_fill)
  );

  // -------------------------------------------------------------------------
  // Context engine
  // -------------------------------------------------------------------------

  logic         mn_req;
  logic         mn_write;
  logic         mn_table;
  logic [8:0]   mn_addr;
  logic [31:0]  mn_wdata;
  logic [3:0]   mn_wstrb;
  logic         mn_ack;
  logic [31:0]  mn_rdata;
  logic         status_prepared;
  logic         status_initializing;
  logic         status_active;
  logic [1:0]   count_regular_add;
  logic [3:0]   count_bypass_add;
  logic         count_terminate_add;
  logic         cx_valid;
  logic         cx_ready;
  logic [2:0]   cx_kind;
  logic [1:0]   cx_reg_count;
  logic         cx_lps0;
  logic         cx_lps1;
  logic [3:0]   cx_byp_count;
  logic [7:0]   cx_byp_bins;
  logic         cx_term;
  logic         cx_term_bin;
  logic [6:0]   cx_raw_count;
  logic [63:0]  cx_data;
  logic         cx_fill;

  lyssa_context #(
    .BYPASS_BINS (BYPASS_BINS)
  ) u_context (
    .clk                 (clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .bun_valid           (bun_valid),
    .bun_ready           (bun_ready),
    .bun_kind            (bun_kind),
    .bun_reg_count       (bun_reg_count),
    .bun_reg_ctx0        (bun_reg_ctx0),
    .bun_reg_bin0        (bun_reg_bin0),
    .bun_reg_ctx1        (bun_reg_ctx1),
    .bun_reg_bin1        (bun_reg_bin1),
    .bun_byp_count       (bun_byp_count),
    .bun_byp_bins        (bun_byp_bins),
    .bun_term            (bun_term),
    .bun_term_bin        (bun_term_bin),
    .bun_slice_type      (bun_slice_type),
    .bun_qp              (bun_qp),
    .bun_raw_count       (bun_raw_count),
    .bun_raw_bits        (bun_raw_bits),
    .bun_fill            (bun_fill),
    .mn_req              (mn_req),
    .mn_write            (mn_write),
    .mn_table            (mn_table),
    .mn_addr             (mn_addr),
    .mn_wdata            (mn_wdata),
    .mn_wstrb            (mn_wstrb),
    .mn_ack              (mn_ack),
    .mn_rdata            (mn_rdata),
    .status_prepared     (status_prepared),
    .status_initializing (status_initializing),
    .status_active       (status_active),
    .count_regular_add   (count_regular_add),
    .count_bypass_add    (count_bypass_add),
    .count_terminate_add (count_terminate_add),
    .cx_valid            (cx_valid),
    .cx_ready            (cx_ready),
    .cx_kind             (cx_kind),
    .cx_reg_count        (cx_reg_count),
    .cx_lps0             (cx_lps0),
    .cx_lps1             (cx_lps1),
    .cx_byp_count        (cx_byp_count),
    .cx_byp_bins         (cx_byp_bins),
    .cx_term             (cx_term),
    .cx_term_bin         (cx_term_bin),
    .cx_raw_count        (cx_raw_count),
    .cx_data             (cx_data),
    .cx_fill             (cx_fill)
  );

  // -------------------------------------------------------------------------
  // Arithmetic coder
  // -------------------------------------------------------------------------

  logic         pk_valid;
  logic         pk_ready;
  logic [1:0]   pk_kind;
  logic [6:0]   pk_count;
  logic [63:0]  pk_bits;
  logic         pk_fill;

  lyssa_coder #(
    .BYPASS_BINS (BYPASS_BINS)
  ) u_coder (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .cx_valid     (cx_valid),
    .cx_ready     (cx_ready),
    .cx_kind      (cx_kind),
    .cx_reg_count (cx_reg_count),
    .cx_lps0      (cx_lps0),
    .cx_lps1      (cx_lps1),
    .cx_byp_count (cx_byp_count),
    .cx_byp_bins  (cx_byp_bins),
    .cx_term      (cx_term),
    .cx_term_bin  (cx_term_bin),
    .cx_raw_count (cx_raw_count),
    .cx_data      (cx_data),
    .cx_fill      (cx_fill),
    .pk_valid     (pk_valid),
    .pk_ready     (pk_ready),
    .pk_kind      (pk_kind),
    .pk_count     (pk_count),
    .pk_bits      (pk_bits),
    .pk_fill      (pk_fill)
  );

  // -------------------------------------------------------------------------
  // Packer
  // -------------------------------------------------------------------------

  logic         status_fifo_empty;
  logic [2:0]   count_bytes_add;
  logic         count_slice_add;

  lyssa_packer u_packer (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .pk_valid          (pk_valid),
    .pk_ready          (pk_ready),
    .pk_kind           (pk_kind),
    .pk_count          (pk_count),
    .pk_bits           (pk_bits),
    .pk_fill           (pk_fill),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tready     (m_axis_tready),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tkeep      (m_axis_tkeep),
    .m_axis_tlast      (m_axis_tlast),
    .status_fifo_empty (status_fifo_empty),
    .count_bytes_add   (count_bytes_add),
    .count_slice_add   (count_slice_add)
  );

  // -------------------------------------------------------------------------
  // Register block
  // -------------------------------------------------------------------------

  lyssa_regs #(
    .BYPASS_BINS (BYPASS_BINS)
  ) u_regs (
    .clk                 (clk),
    .core_reset_n        (core_reset_n),
    .axil_clk            (axil_clk),
    .axil_reset_n        (axil_reset_n),
    .s_axil_awvalid      (s_axil_awvalid),
    .s_axil_awready      (s_axil_awready),
    .s_axil_awaddr       (s_axil_awaddr[12:2]),
    .s_axil_wvalid       (s_axil_wvalid),
    .s_axil_wready       (s_axil_wready),
    .s_axil_wdata        (s_axil_wdata),
    .s_axil_wstrb        (s_axil_wstrb),
    .s_axil_bvalid       (s_axil_bvalid),
    .s_axil_bready       (s_axil_bready),
    .s_axil_bresp        (s_axil_bresp),
    .s_axil_arvalid      (s_axil_arvalid),
    .s_axil_arready      (s_axil_arready),
    .s_axil_araddr       (s_axil_araddr[12:2]),
    .s_axil_rvalid       (s_axil_rvalid),
    .s_axil_rready       (s_axil_rready),
    .s_axil_rdata        (s_axil_rdata),
    .s_axil_rresp        (s_axil_rresp),
    .mn_req              (mn_req),
    .mn_write            (mn_write),
    .mn_table            (mn_table),
    .mn_addr             (mn_addr),
    .mn_wdata            (mn_wdata),
    .mn_wstrb            (mn_wstrb),
    .mn_ack              (mn_ack),
    .mn_rdata            (mn_rdata),
    .count_regular_add   (count_regular_add),
    .count_bypass_add    (count_bypass_add),
    .count_terminate_add (count_terminate_add),
    .count_bytes_add     (count_bytes_add),
    .count_slice_add     (count_slice_add),
    .slice_accepted      (slice_accepted),
    .status_prepared     (status_prepared),
    .status_initializing (status_initializing),
    .status_active       (status_active),
    .status_fifo_empty   (status_fifo_empty)
  );

endmodule
