// ---------------------------------------------------------------------------
// lyssa_binarizer.sv: binarizer and context selector
// ---------------------------------------------------------------------------

module lyssa_binarizer #(
  parameter int BYPASS_BINS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // elements from the input stage
  input  logic         elem_valid,
  output logic         elem_ready,
  input  logic [63:0]  elem_word,
  input  logic         elem_pcm,
  input  logic [63:0]  elem_map,
  input  logic [7:0]   elem_base,

  // coefficient buffer
  output logic         coef_rd_en,
  output logic [7:0]   coef_rd_addr,
  input  logic [31:0]  coef_rd_data,
  output logic         coef_release,

  // bundles to the context engine
  output logic         bun_valid,
  input  logic         bun_ready,
  output logic [2:0]   bun_kind,
  output logic [1:0]   bun_reg_count,
  output logic [9:0]   bun_reg_ctx0,
  output logic         bun_reg_bin0,
  output logic [9:0]   bun_reg_ctx1,
  output logic         bun_reg_bin1,
  output logic [3:0]   bun_byp_count,
  output logic [7:0]   bun_byp_bins,
  output logic         bun_term,
  output logic         bun_term_bin,
  output logic [1:0]   bun_slice_type,
  output logic [5:0]   bun_qp,
  output logic [6:0]   bun_raw_count,
  output logic [63:0]  bun_raw_bits,
  output logic         bun_fill
);

  // -------------------------------------------------------------------------
  // Top line
  // -------------------------------------------------------------------------

  logic        line_rd_en;
  logic [8:0]  line_rd_addr;
  logic [63:0] line_rd_data;
  logic        line_wr_en;
  logic [8:0]  line_wr_addr;
  logic [63:0] line_wr_data;

  // each 64-bit line word is split over the two macros
  lyssa_sram_32x512 u_top_line0 (
    .clk      (clk),
    .p0_en    (line_wr_en),
    .p0_we    (1'b1),
    .p0_mask  (4'hf),
    .p0_addr  (line_wr_addr),
    .p0_wdata (line_wr_data[31:0]),
    .p0_rdata (),
    .p1_en    (line_rd_en),
    .p1_addr  (line_rd_addr),
    .p1_rdata (line_rd_data[31:0])
  );

  lyssa_sram_32x512 u_top_line1 (
    .clk      (clk),
    .p0_en    (line_wr_en),
    .p0_we    (1'b1),
    .p0_mask  (4'hf),
    .p0_addr  (line_wr_addr),
    .p0_wdata (line_wr_data[63:32]),
    .p0_rdata (),
    .p1_en    (line_rd_en),
    .p1_addr  (line_rd_addr),
    .p1_rdata (line_rd_data[63:32])
  );

  // -------------------------------------------------------------------------
  // Element sequencing and neighbor context
  // -------------------------------------------------------------------------

  logic         op_valid;
  logic         op_ready;
  logic [3:0]   op_code;
  logic [1:0]   op_slice_type;
  logic [2:0]   op_ctrl_kind;
  logic [5:0]   op_qp;
  logic         op_fill;
  logic [6:0]   op_count;
  logic [63:0]  op_data;
  logic [7:0]   op_base;
  logic [2:0]   op_cat;
  logic         op_field;
  logic [15:0]  op_value;
  logic [15:0]  op_w;
  logic         op_sign;
  logic         op_comp;
  logic [1:0]   op_inc_a;
  logic [1:0]   op_inc_b;
  logic         op_eos;
  logic         op_skip_present;
  logic         op_field_present;
  logic         op_t8_present;
  logic         op_t8;
  logic         op_cbp_present;
  logic [7:0]   op_cbp_inc;
  logic [3:0]   op_cbc_inc;

  lyssa_binarizer_front u_front (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .elem_valid       (elem_valid),
    .elem_ready       (elem_ready),
    .elem_word        (elem_word),
    .elem_pcm         (elem_pcm),
    .elem_map         (elem_map),
    .elem_base        (elem_base),
    .line_rd_en       (line_rd_en),
    .line_rd_addr     (line_rd_addr),
    .line_rd_data     (line_rd_data),
    .line_wr_en       (line_wr_en),
    .line_wr_addr     (line_wr_addr),
    .line_wr_data     (line_wr_data),
    .op_valid         (op_valid),
    .op_ready         (op_ready),
    .op_code          (op_code),
    .op_slice_type    (op_slice_type),
    .op_ctrl_kind     (op_ctrl_kind),
    .op_qp            (op_qp),
    .op_fill          (op_fill),
    .op_count         (op_count),
    .op_data          (op_data),
    .op_base          (op_base),
    .op_cat           (op_cat),
    .op_field         (op_field),
    .op_value         (op_value),
    .op_w             (op_w),
    .op_sign          (op_sign),
    .op_comp          (op_comp),
    .op_inc_a         (op_inc_a),
    .op_inc_b         (op_inc_b),
    .op_eos           (op_eos),
    .op_skip_present  (op_skip_present),
    .op_field_present (op_field_present),
    .op_t8_present    (op_t8_present),
    .op_t8            (op_t8),
    .op_cbp_present   (op_cbp_present),
    .op_cbp_inc       (op_cbp_inc),
    .op_cbc_inc       (op_cbc_inc)
  );

  // -------------------------------------------------------------------------
  // Binarization
  // -------------------------------------------------------------------------

  logic         job_valid;
  logic         job_full;
  logic [1:0]   job_kind;
  logic [6:0]   job_count;
  logic [79:0]  job_ctx;
  logic [63:0]  job_data;
  logic [24:0]  job_aux;
  logic         range_push;
  logic         range_full;
  logic [7:0]   range_base;
  logic [5:0]   range_words;

  lyssa_binarizer_format u_format (
    .op_valid         (op_valid),
    .op_ready         (op_ready),
    .op_code          (op_code),
    .op_slice_type    (op_slice_type),
    .op_ctrl_kind     (op_ctrl_kind),
    .op_qp            (op_qp),
    .op_fill          (op_fill),
    .op_count         (op_count),
    .op_data          (op_data),
    .op_base          (op_base),
    .op_cat           (op_cat),
    .op_field         (op_field),
    .op_value         (op_value),
    .op_w             (op_w),
    .op_sign          (op_sign),
    .op_comp          (op_comp),
    .op_inc_a         (op_inc_a),
    .op_inc_b         (op_inc_b),
    .op_eos           (op_eos),
    .op_skip_present  (op_skip_present),
    .op_field_present (op_field_present),
    .op_t8_present    (op_t8_present),
    .op_t8            (op_t8),
    .op_cbp_present   (op_cbp_present),
    .op_cbp_inc       (op_cbp_inc),
    .op_cbc_inc       (op_cbc_inc),
    .job_valid        (job_valid),
    .job_full         (job_full),
    .job_kind         (job_kind),
    .job_count        (job_count),
    .job_ctx          (job_ctx),
    .job_data         (job_data),
    .job_aux          (job_aux),
    .range_push       (range_push),
    .range_full       (range_full),
    .range_base       (range_base),
    .range_words      (range_words)
  );

  // -------------------------------------------------------------------------
  // Levels
  // -------------------------------------------------------------------------

  logic         blk_active;
  logic [6:0]   blk_count;
  logic         blk_chroma_dc;
  logic [9:0]   blk_level_base;
  logic         blk_done;
  logic         slot_valid;
  logic         slot_take;
  logic [3:0]   slot_ones;
  logic         slot_zero;
  logic [9:0]   slot_ctx0;
  logic [9:0]   slot_ctx1;
  logic [15:0]  slot_w;
  logic [3:0]   slot_msb;
  logic         slot_eg;
  logic         slot_sign;

  lyssa_binarizer_levels u_levels (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .range_push     (range_push),
    .range_full     (range_full),
    .range_base     (range_base),
    .range_words    (range_words),
    .coef_rd_en     (coef_rd_en),
    .coef_rd_addr   (coef_rd_addr),
    .coef_rd_data   (coef_rd_data),
    .coef_release   (coef_release),
    .blk_active     (blk_active),
    .blk_count      (blk_count),
    .blk_chroma_dc  (blk_chroma_dc),
    .blk_level_base (blk_level_base),
    .blk_done       (blk_done),
    .slot_valid     (slot_valid),
    .slot_take      (slot_take),
    .slot_ones      (slot_ones),
    .slot_zero      (slot_zero),
    .slot_ctx0      (slot_ctx0),
    .slot_ctx1      (slot_ctx1),
    .slot_w         (slot_w),
    .slot_msb       (slot_msb),
    .slot_eg        (slot_eg),
    .slot_sign      (slot_sign)
  );

  // -------------------------------------------------------------------------
  // Bin generation
  // -------------------------------------------------------------------------

  logic         space_ok;
  logic [2:0]   lane_count;
  logic [7:0]   lane_type;
  logic [39:0]  lane_ctx;
  logic [3:0]   lane_bin;
  logic         ctrl_push;
  logic [6:0]   ctrl_count;
  logic [63:0]  ctrl_data;
  logic [11:0]  ctrl_aux;

  lyssa_binarizer_emit u_emit (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .job_valid      (job_valid),
    .job_full       (job_full),
    .job_kind       (job_kind),
    .job_count      (job_count),
    .job_ctx        (job_ctx),
    .job_data       (job_data),
    .job_aux        (job_aux),
    .blk_active     (blk_active),
    .blk_count      (blk_count),
    .blk_chroma_dc  (blk_chroma_dc),
    .blk_level_base (blk_level_base),
    .blk_done       (blk_done),
    .slot_valid     (slot_valid),
    .slot_take      (slot_take),
    .slot_ones      (slot_ones),
    .slot_zero      (slot_zero),
    .slot_ctx0      (slot_ctx0),
    .slot_ctx1      (slot_ctx1),
    .slot_w         (slot_w),
    .slot_msb       (slot_msb),
    .slot_eg        (slot_eg),
    .slot_sign      (slot_sign),
    .space_ok       (space_ok),
    .lane_count     (lane_count),
    .lane_type      (lane_type),
    .lane_ctx       (lane_ctx),
    .lane_bin       (lane_bin),
    .ctrl_push      (ctrl_push),
    .ctrl_count     (ctrl_count),
    .ctrl_data      (ctrl_data),
    .ctrl_aux       (ctrl_aux)
  );

  // -------------------------------------------------------------------------
  // Bundles
  // -------------------------------------------------------------------------

  lyssa_binarizer_pack #(
    .BYPASS_BINS (BYPASS_BINS)
  ) u_pack (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .space_ok       (space_ok),
    .lane_count     (lane_count),
    .lane_type      (lane_type),
    .lane_ctx       (lane_ctx),
    .lane_bin       (lane_bin),
    .ctrl_push      (ctrl_push),
    .ctrl_count     (ctrl_count),
    .ctrl_data      (ctrl_data),
    .ctrl_aux       (ctrl_aux),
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

endmodule
