// ---------------------------------------------------------------------------
// lyssa_binarizer_front.sv: element sequencing and neighbor context
// ---------------------------------------------------------------------------

module lyssa_binarizer_front (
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

  // top line, read port
  output logic         line_rd_en,
  output logic [8:0]   line_rd_addr,
  input  logic [63:0]  line_rd_data,

  // top line, write port
  output logic         line_wr_en,
  output logic [8:0]   line_wr_addr,
  output logic [63:0]  line_wr_data,

  // operations to the formatter
  output logic         op_valid,
  input  logic         op_ready,
  output logic [3:0]   op_code,
  output logic [1:0]   op_slice_type,
  output logic [2:0]   op_ctrl_kind,
  output logic [5:0]   op_qp,
  output logic         op_fill,
  output logic [6:0]   op_count,
  output logic [63:0]  op_data,
  output logic [7:0]   op_base,
  output logic [2:0]   op_cat,
  output logic         op_field,
  output logic [15:0]  op_value,
  output logic [15:0]  op_w,
  output logic         op_sign,
  output logic         op_comp,
  output logic [1:0]   op_inc_a,
  output logic [1:0]   op_inc_b,
  output logic         op_eos,
  output logic         op_skip_present,
  output logic         op_field_present,
  output logic         op_t8_present,
  output logic         op_t8,
  output logic         op_cbp_present,
  output logic [7:0]   op_cbp_inc,
  output logic [3:0]   op_cbc_inc
);

  // -------------------------------------------------------------------------
  // Codes
  // -------------------------------------------------------------------------

  localparam logic [3:0] KIND_PREPARE = 4'h1;
  localparam logic [3:0] KIND_SLICE   = 4'h2;
  localparam logic [3:0] KIND_HEADER  = 4'h3;
  localparam logic [3:0] KIND_MB      = 4'h4;
  localparam logic [3:0] KIND_PRED    = 4'h5;
  localparam logic [3:0] KIND_TAIL    = 4'h6;
  localparam logic [3:0] KIND_BLOCK   = 4'h7;
  localparam logic [3:0] KIND_END     = 4'h8;

  localparam logic [3:0] OP_CTRL   = 4'd0;
  localparam logic [3:0] OP_HEAD   = 4'd1;
  localparam logic [3:0] OP_MBTYPE = 4'd2;
  localparam logic [3:0] OP_SUFFIX = 4'd3;
  localparam logic [3:0] OP_SUB    = 4'd4;
  localparam logic [3:0] OP_IPRED  = 4'd5;
  localparam logic [3:0] OP_CHROMA = 4'd6;
  localparam logic [3:0] OP_REF    = 4'd7;
  localparam logic [3:0] OP_MVD    = 4'd8;
  localparam logic [3:0] OP_CBP    = 4'd9;
  localparam logic [3:0] OP_QPD    = 4'd10;
  localparam logic [3:0] OP_BLOCK  = 4'd11;
  localparam logic [3:0] OP_EOS    = 4'd12;

  localparam logic [2:0] BUN_SLICE   = 3'd1;
  localparam logic [2:0] BUN_PREPARE = 3'd2;
  localparam logic [2:0] BUN_RAW     = 3'd3;
  localparam logic [2:0] BUN_ALIGN   = 3'd4;
  localparam logic [2:0] BUN_INIT    = 3'd5;
  localparam logic [2:0] BUN_END     = 3'd6;

  localparam logic [1:0] SLICE_P = 2'd0;
  localparam logic [1:0] SLICE_B = 2'd1;
  localparam logic [1:0] SLICE_I = 2'd2;

  // -------------------------------------------------------------------------
  // Neighbor record, 124 bits a macroblock
  // -------------------------------------------------------------------------

  // One record holds the macroblock fields and one edge, either the bottom
  // row (top line) or the right column (left pair). Edge blocks count from
  // left to right or from top to bottom.
  localparam int R_SKIP  = 0;
  localparam int R_TYPE  = 1;
  localparam int R_T8    = 2;
  localparam int R_CNZ   = 3;
  localparam int R_DC    = 4;
  localparam int R_CBPC  = 7;
  localparam int R_FIELD = 9;
  localparam int R_CBF   = 10;
  localparam int R_CAC   = 14;
  localparam int R_CBP   = 18;
  localparam int R_REF   = 20;
  localparam int R_MVD   = 28;
  localparam int R_BITS  = 124;

  // -------------------------------------------------------------------------
  // Functions
  // -------------------------------------------------------------------------

  function automatic logic [3:0] blk_index(input logic [1:0] x4, input logic [1:0] y4);
    blk_index = {y4[1], x4[1], y4[0], x4[0]};
  endfunction

  // Absolute mvd components are kept as 6-bit codes: exact up to 33, then
  // half the value offset by 17, so that the halved and doubled forms of the
  // MBAFF rule still resolve the thresholds 3 and 32.
  function automatic logic [5:0] mvd_code(input logic [15:0] magnitude);
    logic [15:0] half_plus;
    half_plus = {1'b0, magnitude[15:1]} + 16'd17;
    if (magnitude <= 16'd33) begin
      mvd_code = magnitude[5:0];
    end else if (half_plus >= 16'd50) begin
      mvd_code = 6'd50;
    end else begin
      mvd_code = half_plus[5:0];
    end
  endfunction

  // scale 0 none, 1 doubled (frame over field), 2 halved (field over frame)
  function automatic logic [6:0] mvd_value(input logic [5:0] code, input logic [1:0] scale);
    logic beyond;
    beyond = (code > 6'd33);
    case (scale)
      2'd1:    mvd_value = beyond ? 7'd66 : {code, 1'b0};
      2'd2:    mvd_value = beyond ? 7'(code - 6'd17) : {2'b0, code[5:1]};
      default: mvd_value = beyond ? 7'd33 : {1'b0, code};
    endcase
  endfunction

  // Left neighbor of luma row r (6.4.12.2, Table 6-4): {pair member, row}
  function automatic logic [2:0] left_luma(input logic mbaff, input logic cur_field,
                                           input logic bottom, input logic left_field,
                                           input logic [1:0] row);
    if (!mbaff) begin
      left_luma = {1'b0, row};
    end else if (!cur_field) begin
      left_luma = left_field ? {1'b0, bottom, row[1]} : {bottom, row};
    end else begin
      left_luma = left_field ? {bottom, row} : {row[1], row[0], 1'b0};
    end
  endfunction

  // Left pair member that holds luma row 0 (6.4.11.1)
  function automatic logic left_member(input logic mbaff, input logic cur_field,
                                       input logic bottom, input logic left_field);
    left_member = mbaff && (cur_field ? (left_field && bottom) : (!left_field && bottom));
  endfunction

  // Left neighbor of chroma row c: {pair member, row}
  function automatic logic [1:0] left_chroma(input logic mbaff, input logic cur_field,
                                             input logic bottom, input logic left_field,
                                             input logic row);
    if (!mbaff) begin
      left_chroma = {1'b0, row};
    end else if (!cur_field) begin
      left_chroma = left_field ? {1'b0, bottom} : {bottom, row};
    end else begin
      left_chroma = left_field ? {bottom, row} : {row, 1'b0};
    end
  endfunction

  // -------------------------------------------------------------------------
  // Element register
  // -------------------------------------------------------------------------

  logic         el_valid;
  logic [63:0]  el_word;
  logic         el_pcm;
  logic [63:0]  el_map;
  logic [7:0]   el_base;
  logic [2:0]   el_phase;
  logic [1:0]   sub_index;

  logic         go;
  logic         el_done;

  assign elem_ready = !el_valid || el_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      el_valid <= 1'b0;
    end else if (elem_ready) begin
      el_valid <= elem_valid;
    end
  end

  logic el_load;
  logic el_word_clk;
  logic el_map_clk;
  logic el_tag_clk;

  assign el_load = elem_ready && elem_valid;

  // element register clock gates
  lyssa_clock_gate u_el_word_gate (
    .clk         (clk),
    .enable      (el_load),
    .test_enable (scan_en),
    .gated_clk   (el_word_clk)
  );

  lyssa_clock_gate u_el_map_gate (
    .clk         (clk),
    .enable      (el_load),
    .test_enable (scan_en),
    .gated_clk   (el_map_clk)
  );

  lyssa_clock_gate u_el_tag_gate (
    .clk         (clk),
    .enable      (el_load),
    .test_enable (scan_en),
    .gated_clk   (el_tag_clk)
  );

  always_ff @(posedge el_word_clk) begin
    el_word <= elem_word;
  end

  always_ff @(posedge el_map_clk) begin
    el_map <= elem_map;
  end

  always_ff @(posedge el_tag_clk) begin
    el_pcm  <= elem_pcm;
    el_base <= elem_base;
  end

  logic [3:0] kind;
  assign kind = el_word[63:60];

  // -------------------------------------------------------------------------
  // Slice state
  // -------------------------------------------------------------------------

  logic [1:0]   sl_type;
  logic         sl_mbaff;
  logic         sl_fieldpic;
  logic [6:0]   sl_width_m1;

  logic         div_busy;
  logic [12:0]  div_rem;
  logic [3:0]   div_step;

  logic [6:0]   pos_x;
  logic         pos_bottom;
  logic [6:0]   unit_count;
  logic         first_unit;
  logic         first_mb;
  logic         next_bottom;
  logic         mb_open;
  logic         top_skipped;
  logic         last_qp_nz;
  logic [5:0]   pcm_left;

  logic         unit_avail_a;
  logic         unit_avail_b;
  logic [6:0]   next_x;

  assign unit_avail_a = (pos_x != 7'd0) && (unit_count != 7'd0);
  assign unit_avail_b = (unit_count > sl_width_m1);
  assign next_x       = (pos_x == sl_width_m1) ? 7'd0 : pos_x + 7'd1;

  // first_mb_in_slice modulo PicWidthInMbs, one quotient bit a cycle
  logic [19:0] div_subtrahend;
  assign div_subtrahend = {13'd0, sl_width_m1 + 7'd1} << div_step;

  // -------------------------------------------------------------------------
  // Current macroblock
  // -------------------------------------------------------------------------

  logic         mb_skip;
  logic         mb_field;
  logic         mb_intra;
  logic         mb_i16;
  logic         mb_typecond;
  logic         mb_transform;
  logic         mb_chroma_nz;
  logic [5:0]   mb_cbp;
  logic         mb_avail_a;
  logic         mb_avail_b;

  logic [2:0]   cur_dc;
  logic [15:0]  cur_cbf;
  logic [7:0]   cur_cac;
  logic [15:0]  cur_ref;
  logic [383:0] cur_mvd;

  // -------------------------------------------------------------------------
  // Neighbor storage
  // -------------------------------------------------------------------------

  logic [R_BITS-1:0] left_rec [2];
  logic [R_BITS-1:0] top_right;
  logic [R_BITS-1:0] wr_rec;
  logic [R_BITS-1:0] pf_rec [2];

  // views of the current macroblock's neighbors
  logic [9:0]        lv_mb;
  logic [3:0]        lv_cbf;
  logic [95:0]       lv_mvd;
  logic [7:0]        lv_ref;
  logic [1:0]        lv_cbp;
  logic [3:0]        lv_cac;
  logic              lv_field;
  logic [R_BITS-1:0] av;

  // -------------------------------------------------------------------------
  // Records of the current macroblock
  // -------------------------------------------------------------------------

  logic [R_BITS-1:0] rec_bottom;
  logic [R_BITS-1:0] rec_right;
  logic [9:0]        rec_fields;

  assign rec_fields = {mb_field, mb_cbp[5:4], cur_dc, mb_chroma_nz, mb_transform,
                       mb_typecond, mb_skip};

  always_comb begin
    rec_bottom = '0;
    rec_right  = '0;
    rec_bottom[9:0] = rec_fields;
    rec_right[9:0]  = rec_fields;
    for (int e = 0; e < 4; e++) begin
      rec_bottom[R_CBF + e]          = cur_cbf[blk_index(2'(e), 2'd3)];
      rec_right[R_CBF + e]           = cur_cbf[blk_index(2'd3, 2'(e))];
      rec_bottom[R_MVD + e*24 +: 24] = cur_mvd[blk_index(2'(e), 2'd3)*24 +: 24];
      rec_right[R_MVD + e*24 +: 24]  = cur_mvd[blk_index(2'd3, 2'(e))*24 +: 24];
    end
    for (int e = 0; e < 2; e++) begin
      rec_bottom[R_CBP + e]        = mb_cbp[2 + e];
      rec_right[R_CBP + e]         = mb_cbp[e*2 + 1];
      rec_bottom[R_REF + e*4 +: 4] = cur_ref[(2 + e)*4 +: 4];
      rec_right[R_REF + e*4 +: 4]  = cur_ref[(e*2 + 1)*4 +: 4];
      for (int c = 0; c < 2; c++) begin
        rec_bottom[R_CAC + c*2 + e] = cur_cac[c*4 + 2 + e];
        rec_right[R_CAC + c*2 + e]  = cur_cac[c*4 + e*2 + 1];
      end
    end
  end

  // -------------------------------------------------------------------------
  // Token fields
  // -------------------------------------------------------------------------

  // MB
  logic        w_skip;
  logic        w_field;
  logic [5:0]  w_type;
  logic        cur_field;
  logic        t_intra;
  logic [4:0]  t_itype;
  logic        t_inxn;
  logic        t_pcm;
  logic        t_i16;
  logic        t_sub;
  logic        t_typecond;

  assign w_skip    = el_word[59];
  assign w_field   = el_word[58];
  assign w_type    = el_word[57:52];
  assign cur_field = sl_mbaff ? w_field : sl_fieldpic;

  always_comb begin
    case (sl_type)
      SLICE_P: begin
        t_intra = (w_type >= 6'd5);
        t_itype = 5'(w_type - 6'd5);
        t_sub   = (w_type == 6'd3) || (w_type == 6'd4);
      end
      SLICE_B: begin
        t_intra = (w_type >= 6'd23);
        t_itype = 5'(w_type - 6'd23);
        t_sub   = (w_type == 6'd22);
      end
      default: begin
        t_intra = 1'b1;
        t_itype = w_type[4:0];
        t_sub   = 1'b0;
      end
    endcase
    if (w_skip) begin
      t_intra = 1'b0;
      t_sub   = 1'b0;
    end
    t_inxn = t_intra && (t_itype == 5'd0);
    t_pcm  = t_intra && (t_itype == 5'd25);
    t_i16  = t_intra && !t_inxn && !t_pcm;
    case (sl_type)
      SLICE_I: t_typecond = !t_inxn;
      SLICE_B: t_typecond = !w_skip && (w_type != 6'd0);
      default: t_typecond = 1'b0;
    endcase
  end

  // PRED
  logic [3:0]  p_elem;
  logic [3:0]  p_blk;
  logic [1:0]  p_x4;
  logic [1:0]  p_y4;
  logic [1:0]  p_b8;
  logic        p_list;
  logic        p_comp;
  logic [15:0] p_value;
  logic [15:0] p_abs;
  logic [15:0] p_abs_m1;
  logic [5:0]  p_code;

  assign p_elem   = el_word[59:56];
  assign p_blk    = el_word[55:52];
  assign p_x4     = {p_blk[2], p_blk[0]};
  assign p_y4     = {p_blk[3], p_blk[1]};
  assign p_b8     = p_blk[3:2];
  assign p_list   = (p_elem == 4'd4) || (p_elem == 4'd6);
  assign p_comp   = el_word[31];
  assign p_value  = el_word[15:0];
  assign p_abs    = p_value[15] ? 16'(~p_value + 16'd1) : p_value;
  assign p_abs_m1 = p_value[15] ? ~p_value : 16'(p_value - 16'd1);
  assign p_code   = mvd_code(p_abs);

  // TAIL
  logic [5:0]  t_cbp;
  logic        t_t8_present;
  logic        t_qpd_needed;

  assign t_cbp        = el_word[33:28];
  assign t_t8_present = el_word[34];
  assign t_qpd_needed = (t_cbp != 6'd0) || mb_i16;

  // BLOCK
  logic [2:0]  b_cat;
  logic        b_chroma;
  logic [3:0]  b_idx;
  logic [6:0]  b_count;
  logic        b_coded;

  assign b_cat    = el_word[58:56];
  assign b_chroma = el_word[55];
  assign b_idx    = el_word[54:51];
  assign b_count  = el_word[50:44];
  assign b_coded  = (b_count != 7'd0);

  // -------------------------------------------------------------------------
  // Context increments of the macroblock head
  // -------------------------------------------------------------------------

  logic       inferred_field;
  logic       skip_field;
  logic       skip_a_member;
  logic       skip_cond_a;
  logic       skip_cond_b;
  logic       field_cond_a;
  logic       field_cond_b;
  logic       head_eos;
  logic       head_skip;
  logic       head_field;

  // 7.4.4: inferred from the left pair, else the pair above, else frame
  assign inferred_field = unit_avail_a ? left_rec[0][R_FIELD] :
                          unit_avail_b ? pf_rec[0][R_FIELD] : 1'b0;
  assign skip_field     = (!pos_bottom || top_skipped) ? inferred_field : w_field;
  assign skip_a_member  = left_member(sl_mbaff, skip_field, pos_bottom, left_rec[0][R_FIELD]);
  assign skip_cond_a    = unit_avail_a && !left_rec[skip_a_member][R_SKIP];

  always_comb begin
    if (!sl_mbaff) begin
      skip_cond_b = unit_avail_b && !pf_rec[0][R_SKIP];
    end else if (!skip_field && pos_bottom) begin
      skip_cond_b = !top_skipped;
    end else if (skip_field && !pos_bottom && pf_rec[0][R_FIELD]) begin
      skip_cond_b = unit_avail_b && !pf_rec[0][R_SKIP];
    end else begin
      skip_cond_b = unit_avail_b && !pf_rec[1][R_SKIP];
    end
  end

  assign field_cond_a = unit_avail_a && left_rec[0][R_FIELD];
  assign field_cond_b = unit_avail_b && pf_rec[0][R_FIELD];

  assign head_eos   = !first_mb && (!sl_mbaff || !pos_bottom);
  assign head_skip  = (sl_type != SLICE_I);
  assign head_field = sl_mbaff && !w_skip && (!pos_bottom || top_skipped);

  // -------------------------------------------------------------------------
  // Context increments of macroblock elements
  // -------------------------------------------------------------------------

  logic [1:0] type_inc;
  logic [1:0] t8_inc;
  logic [1:0] chroma_inc;

  assign type_inc   = 2'(mb_avail_a && lv_mb[R_TYPE]) + 2'(mb_avail_b && av[R_TYPE]);
  assign t8_inc     = 2'(mb_avail_a && lv_mb[R_T8]) + 2'(mb_avail_b && av[R_T8]);
  assign chroma_inc = 2'(mb_avail_a && lv_mb[R_CNZ]) + 2'(mb_avail_b && av[R_CNZ]);

  // coded_block_pattern
  logic [7:0] cbp_inc;
  logic [3:0] cbc_inc;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic cond_a;
      logic cond_b;
      if (b[0]) begin
        cond_a = !t_cbp[b - 1];
      end else begin
        cond_a = mb_avail_a && !lv_cbp[b >> 1];
      end
      if (b[1]) begin
        cond_b = !t_cbp[b - 2];
      end else begin
        cond_b = mb_avail_b && !av[R_CBP + b];
      end
      cbp_inc[b*2 +: 2] = {cond_b, cond_a};
    end
    cbc_inc[0] = mb_avail_a && (lv_mb[R_CBPC +: 2] != 2'd0);
    cbc_inc[1] = mb_avail_b && (av[R_CBPC +: 2] != 2'd0);
    cbc_inc[2] = mb_avail_a && (lv_mb[R_CBPC +: 2] == 2'd2);
    cbc_inc[3] = mb_avail_b && (av[R_CBPC +: 2] == 2'd2);
  end

  // ref_idx: refIdx > 1 counts where a frame macroblock sees a field one
  logic       ref_gt1_a;
  logic       ref_gt1_b;
  logic       ref_cond_a;
  logic       ref_cond_b;

  assign ref_gt1_a = sl_mbaff && !mb_field && lv_field;
  assign ref_gt1_b = sl_mbaff && !mb_field && av[R_FIELD];

  always_comb begin
    if (p_b8[0]) begin
      ref_cond_a = cur_ref[{p_b8 - 2'd1, p_list, 1'b0}];
    end else begin
      ref_cond_a = mb_avail_a && lv_ref[p_b8[1]*4 + p_list*2 + ref_gt1_a];
    end
    if (p_b8[1]) begin
      ref_cond_b = cur_ref[{p_b8 - 2'd2, p_list, 1'b0}];
    end else begin
      ref_cond_b = mb_avail_b && av[R_REF + p_b8[0]*4 + p_list*2 + ref_gt1_b];
    end
  end

  // mvd: sum of the neighbors' absolute components
  logic [1:0] mvd_sub;
  logic [1:0] mvd_scale_a;
  logic [1:0] mvd_scale_b;
  logic [6:0] mvd_a;
  logic [6:0] mvd_b;
  logic [7:0] mvd_sum;
  logic [1:0] mvd_inc;

  assign mvd_sub = {p_list, p_comp};

  always_comb begin
    mvd_scale_a = 2'd0;
    mvd_scale_b = 2'd0;
    if (p_comp && !mb_field && lv_field) mvd_scale_a = 2'd1;
    if (p_comp && mb_field && !lv_field) mvd_scale_a = 2'd2;
    if (p_comp && !mb_field && av[R_FIELD]) mvd_scale_b = 2'd1;
    if (p_comp && mb_field && !av[R_FIELD]) mvd_scale_b = 2'd2;
    if (p_x4 != 2'd0) begin
      mvd_a = mvd_value(cur_mvd[blk_index(p_x4 - 2'd1, p_y4)*24 + mvd_sub*6 +: 6], 2'd0);
    end else if (mb_avail_a) begin
      mvd_a = mvd_value(lv_mvd[p_y4*24 + mvd_sub*6 +: 6], mvd_scale_a);
    end else begin
      mvd_a = 7'd0;
    end
    if (p_y4 != 2'd0) begin
      mvd_b = mvd_value(cur_mvd[blk_index(p_x4, p_y4 - 2'd1)*24 + mvd_sub*6 +: 6], 2'd0);
    end else if (mb_avail_b) begin
      mvd_b = mvd_value(av[R_MVD + p_x4*24 + mvd_sub*6 +: 6], mvd_scale_b);
    end else begin
      mvd_b = 7'd0;
    end
    mvd_sum = {1'b0, mvd_a} + {1'b0, mvd_b};
    if (mvd_sum < 8'd3) begin
      mvd_inc = 2'd0;
    end else if (mvd_sum > 8'd32) begin
      mvd_inc = 2'd2;
    end else begin
      mvd_inc = 2'd1;
    end
  end

  // coded_block_flag (9.3.3.1.1.9): an unavailable neighbor counts as coded
  // for an intra macroblock
  logic       cbf_cond_a;
  logic       cbf_cond_b;
  logic [1:0] b_x4;
  logic [1:0] b_y4;

  assign b_x4 = {b_idx[2], b_idx[0]};
  assign b_y4 = {b_idx[3], b_idx[1]};

  always_comb begin
    case (b_cat)
      3'd0: begin
        cbf_cond_a = mb_avail_a ? lv_mb[R_DC] : mb_intra;
        cbf_cond_b = mb_avail_b ? av[R_DC] : mb_intra;
      end
      3'd3: begin
        cbf_cond_a = mb_avail_a ? lv_mb[R_DC + 1 + b_chroma] : mb_intra;
        cbf_cond_b = mb_avail_b ? av[R_DC + 1 + b_chroma] : mb_intra;
      end
      3'd4: begin
        if (b_idx[0]) begin
          cbf_cond_a = cur_cac[{b_chroma, b_idx[1:0] - 2'd1}];
        end else begin
          cbf_cond_a = mb_avail_a ? lv_cac[b_idx[1]*2 + b_chroma] : mb_intra;
        end
        if (b_idx[1]) begin
          cbf_cond_b = cur_cac[{b_chroma, b_idx[1:0] - 2'd2}];
        end else begin
          cbf_cond_b = mb_avail_b ? av[R_CAC + b_chroma*2 + b_idx[0]] : mb_intra;
        end
      end
      default: begin
        if (b_x4 != 2'd0) begin
          cbf_cond_a = cur_cbf[blk_index(b_x4 - 2'd1, b_y4)];
        end else begin
          cbf_cond_a = mb_avail_a ? lv_cbf[b_y4] : mb_intra;
        end
        if (b_y4 != 2'd0) begin
          cbf_cond_b = cur_cbf[blk_index(b_x4, b_y4 - 2'd1)];
        end else begin
          cbf_cond_b = mb_avail_b ? av[R_CBF + int'(b_x4)] : mb_intra;
        end
      end
    endcase
  end

  // -------------------------------------------------------------------------
  // Top-line prefetch
  // -------------------------------------------------------------------------

  logic        pf_valid;
  logic        pf_busy;
  logic        pf_lock;
  logic [6:0]  pf_col;
  logic [1:0]  pf_row;
  logic        pf_pair;
  logic        pf_stale;
  logic        pf_start;
  logic [6:0]  pf_want;
  logic        wr_second;
  logic        wr_busy;
  logic        finalize;
  logic [63:0] line_rd_q;
  logic [2:0]  rd_tag1;
  logic [2:0]  rd_tag2;

  // the data of the current unit stays until its last START1
  assign pf_want  = pf_lock ? pos_x : next_x;
  assign wr_busy  = line_wr_en || wr_second || finalize;
  assign pf_start = !pf_busy && !wr_busy && (!pf_valid || (pf_col != pf_want));

  // read data straight into a register, no logic in front
  always_ff @(posedge clk) begin
    line_rd_q <= line_rd_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pf_valid     <= 1'b0;
      pf_busy      <= 1'b0;
      pf_stale     <= 1'b0;
      pf_row       <= 2'd0;
      line_rd_en   <= 1'b0;
      rd_tag1      <= 3'd0;
      rd_tag2      <= 3'd0;
    end else begin
      rd_tag1 <= {line_rd_en, line_rd_addr[1:0]};
      rd_tag2 <= rd_tag1;
      if (pf_start) begin
        pf_busy    <= 1'b1;
        pf_valid   <= 1'b0;
        pf_row     <= 2'd1;
        line_rd_en <= 1'b1;
      end else if (pf_busy && line_rd_en) begin
        if ((pf_row == 2'd0) || (!pf_pair && (pf_row == 2'd2))) begin
          line_rd_en <= 1'b0;
        end else begin
          pf_row <= pf_row + 2'd1;
        end
      end
      if (pf_busy && rd_tag2[2] && (rd_tag2[1:0] == {pf_pair, 1'b1})) begin
        pf_busy  <= 1'b0;
        pf_valid <= !pf_stale;
        pf_stale <= 1'b0;
      end
      // A write to the column fetched for the next unit makes the fetch
      // stale, also while it is under way (one unit a row). The current
      // unit's own data stays.
      if (finalize && !pf_lock && (pos_x == pf_col)) begin
        pf_valid <= 1'b0;
        pf_stale <= pf_busy;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pf_start) begin
      pf_pair      <= sl_mbaff;
      pf_col       <= pf_want;
      line_rd_addr <= {pf_want, 2'd0};
    end else if (pf_busy && line_rd_en) begin
      line_rd_addr <= {pf_col, pf_row};
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_pf_rec
    // record halves
    logic [63:0]        rec_low;
    logic [R_BITS-65:0] rec_high;

    assign pf_rec[i] = {rec_high, rec_low};

    logic low_load;
    logic high_load;
    logic low_clk;
    logic high_clk;

    assign low_load  = rd_tag2[2] && !rd_tag2[0] && (rd_tag2[1] == 1'(i));
    assign high_load = rd_tag2[2] && rd_tag2[0] && (rd_tag2[1] == 1'(i));

    // record half clock gates
    lyssa_clock_gate u_low_gate (
      .clk         (clk),
      .enable      (low_load),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    lyssa_clock_gate u_high_gate (
      .clk         (clk),
      .enable      (high_load),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge low_clk) begin
      rec_low <= line_rd_q;
    end

    always_ff @(posedge high_clk) begin
      rec_high <= line_rd_q[R_BITS-65:0];
    end
  end

  // -------------------------------------------------------------------------
  // Top-line write
  // -------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_wr_en <= 1'b0;
      wr_second  <= 1'b0;
    end else begin
      line_wr_en <= finalize || wr_second;
      wr_second  <= finalize;
    end
  end

  logic wr_load;
  logic wr_low_clk;
  logic wr_high_clk;
  logic wr_data_clk;

  assign wr_load = finalize || wr_second;

  // write record clock gates
  lyssa_clock_gate u_wr_low_gate (
    .clk         (clk),
    .enable      (finalize),
    .test_enable (scan_en),
    .gated_clk   (wr_low_clk)
  );

  lyssa_clock_gate u_wr_high_gate (
    .clk         (clk),
    .enable      (finalize),
    .test_enable (scan_en),
    .gated_clk   (wr_high_clk)
  );

  lyssa_clock_gate u_wr_data_gate (
    .clk         (clk),
    .enable      (wr_load),
    .test_enable (scan_en),
    .gated_clk   (wr_data_clk)
  );

  always_ff @(posedge wr_low_clk) begin
    wr_rec[63:0] <= rec_bottom[63:0];
  end

  always_ff @(posedge wr_high_clk) begin
    wr_rec[R_BITS-1:64] <= rec_bottom[R_BITS-1:64];
  end

  always_ff @(posedge wr_data_clk) begin
    if (finalize) begin
      line_wr_data <= rec_bottom[63:0];
    end else begin
      line_wr_data <= {{(128 - R_BITS){1'b0}}, wr_rec[R_BITS-1:64]};
    end
  end

  always_ff @(posedge clk) begin
    if (finalize) begin
      line_wr_addr <= {pos_x, sl_mbaff && pos_bottom, 1'b0};
    end else if (wr_second) begin
      line_wr_addr <= {line_wr_addr[8:1], 1'b1};
    end
  end

  // -------------------------------------------------------------------------
  // Step control
  // -------------------------------------------------------------------------

  localparam logic [2:0] PH_START0 = 3'd0;
  localparam logic [2:0] PH_START1 = 3'd1;
  localparam logic [2:0] PH_TYPE   = 3'd2;
  localparam logic [2:0] PH_SUFFIX = 3'd3;
  localparam logic [2:0] PH_SUB    = 3'd4;
  localparam logic [2:0] PH_ALIGN  = 3'd5;

  logic op_free;
  logic stall;
  logic emit;
  logic last;
  logic pf_needed;

  assign op_free   = !op_valid || op_ready;
  assign pf_needed = unit_avail_b && !(pf_valid && (pf_col == pos_x));

  always_comb begin
    stall = 1'b0;
    emit  = 1'b1;
    last  = 1'b1;
    if (el_pcm) begin
      last = (el_phase != 3'd0) || (pcm_left != 6'd1);
    end else begin
      case (kind)
        KIND_MB: begin
          case (el_phase)
            PH_START0: begin
              stall = div_busy;
              emit  = first_mb;
              last  = 1'b0;
            end
            PH_START1: begin
              stall = pf_needed;
              emit  = head_eos || head_skip || head_field;
              last  = w_skip;
            end
            PH_TYPE:   last = !(t_pcm || t_sub || (t_intra && (sl_type != SLICE_I)));
            PH_SUFFIX: last = !t_pcm;
            PH_SUB:    last = (sub_index == 2'd3);
            default:   last = 1'b1;
          endcase
        end
        KIND_TAIL: begin
          if (el_phase == 3'd0) begin
            emit = !mb_i16 || t_t8_present;
            last = !t_qpd_needed;
          end
        end
        KIND_END: begin
          last = (el_phase == 3'd2);
        end
        KIND_PREPARE, KIND_SLICE, KIND_HEADER, KIND_PRED, KIND_BLOCK: begin
        end
        default: begin
          emit = 1'b0;
        end
      endcase
    end
  end

  assign go       = el_valid && !stall && (op_free || !emit);
  assign el_done  = go && last;
  assign finalize = go && !el_pcm && (kind == KIND_MB) && (el_phase == PH_START0) && mb_open;

  // -------------------------------------------------------------------------
  // Sequencing and state
  // -------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      el_phase    <= 3'd0;
      sub_index   <= 2'd0;
      sl_type     <= SLICE_I;
      sl_mbaff    <= 1'b0;
      sl_fieldpic <= 1'b0;
      sl_width_m1 <= 7'd0;
      div_busy    <= 1'b0;
      div_step    <= 4'd0;
      pos_bottom  <= 1'b0;
      unit_count  <= 7'd0;
      first_unit  <= 1'b1;
      first_mb    <= 1'b1;
      next_bottom <= 1'b0;
      mb_open     <= 1'b0;
      top_skipped <= 1'b0;
      last_qp_nz  <= 1'b0;
      pcm_left    <= 6'd0;
      pf_lock     <= 1'b1;
    end else begin
      if (div_busy) begin
        div_step <= div_step - 4'd1;
        if (div_step == 4'd0) begin
          div_busy <= 1'b0;
        end
      end

      if (go) begin
        el_phase <= last ? 3'd0 : el_phase + 3'd1;
        if (el_pcm) begin
          if (el_phase == 3'd0) begin
            pcm_left <= pcm_left - 6'd1;
          end
        end else begin
          case (kind)
            KIND_SLICE: begin
              sl_type     <= el_word[57:56];
              sl_mbaff    <= el_word[47];
              sl_fieldpic <= el_word[46];
              sl_width_m1 <= el_word[38:32];
              div_busy    <= 1'b1;
              div_step    <= 4'd12;
              first_unit  <= 1'b1;
              first_mb    <= 1'b1;
              next_bottom <= 1'b0;
              mb_open     <= 1'b0;
              top_skipped <= 1'b0;
              last_qp_nz  <= 1'b0;
              pf_lock     <= 1'b1;
            end
            KIND_END: begin
              mb_open <= 1'b0;
            end
            KIND_MB: begin
              case (el_phase)
                PH_START0: begin
                  mb_open <= 1'b1;
                  pf_lock <= 1'b1;
                  if (sl_mbaff && next_bottom) begin
                    pos_bottom <= 1'b1;
                  end else begin
                    pos_bottom <= 1'b0;
                    first_unit <= 1'b0;
                    if (first_unit) begin
                      unit_count <= 7'd0;
                    end else if (unit_count != 7'h7f) begin
                      unit_count <= unit_count + 7'd1;
                    end
                  end
                  next_bottom <= sl_mbaff && !next_bottom;
                end
                PH_START1: begin
                  first_mb <= 1'b0;
                  if (!sl_mbaff || pos_bottom) begin
                    pf_lock <= 1'b0;
                  end
                  if (!pos_bottom) begin
                    top_skipped <= w_skip;
                  end
                  if (w_skip) begin
                    last_qp_nz <= 1'b0;
                  end
                end
                PH_TYPE: begin
                  if (t_pcm) begin
                    last_qp_nz <= 1'b0;
                  end
                  if (t_sub) begin
                    sub_index <= 2'd0;
                    el_phase  <= PH_SUB;
                  end else if (t_pcm && (sl_type == SLICE_I)) begin
                    el_phase <= PH_ALIGN;
                  end else if (!last) begin
                    el_phase <= PH_SUFFIX;
                  end
                end
                PH_SUFFIX: begin
                  if (!last) begin
                    el_phase <= PH_ALIGN;
                  end
                end
                PH_SUB: begin
                  sub_index <= sub_index + 2'd1;
                  if (!last) begin
                    el_phase <= PH_SUB;
                  end
                end
                PH_ALIGN: begin
                  pcm_left <= 6'd48;
                end
                default: begin
                end
              endcase
            end
            KIND_TAIL: begin
              if (el_phase == 3'd0) begin
                if (!t_qpd_needed) begin
                  last_qp_nz <= 1'b0;
                end
              end else begin
                last_qp_nz <= (el_word[26:20] != 7'd0);
              end
            end
            default: begin
            end
          endcase
        end
      end
    end
  end

  // division datapath
  always_ff @(posedge clk) begin
    if (div_busy && ({7'd0, div_rem} >= div_subtrahend)) begin
      div_rem <= 13'({7'd0, div_rem} - div_subtrahend);
    end
    if (go && !el_pcm && (kind == KIND_SLICE)) begin
      div_rem <= el_word[28:16];
    end
  end

  // The prefetch that starts right after reset takes its column from pos_x,
  // and that column then decides pf_start and pf_needed, so pos_x is reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pos_x <= 7'd0;
    end else if (go && !el_pcm && (kind == KIND_MB) && (el_phase == PH_START0)) begin
      if (!(sl_mbaff && next_bottom)) begin
        pos_x <= first_unit ? div_rem[6:0] : next_x;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Macroblock and neighbor state
  // -------------------------------------------------------------------------

  logic        step_mb;
  logic        step_pred;
  logic        step_tail;
  logic        step_block;

  assign step_mb    = go && !el_pcm && (kind == KIND_MB);
  assign step_pred  = go && !el_pcm && (kind == KIND_PRED);
  assign step_tail  = go && !el_pcm && (kind == KIND_TAIL) && (el_phase == 3'd0);
  assign step_block = go && !el_pcm && (kind == KIND_BLOCK);

  // -------------------------------------------------------------------------
  // Neighbor records
  // -------------------------------------------------------------------------

  logic rec_step;
  logic left0_load;
  logic left1_load;
  logic top_load;
  logic left0_low_clk;
  logic left0_high_clk;
  logic left1_low_clk;
  logic left1_high_clk;
  logic top_low_clk;
  logic top_high_clk;

  // the previous macroblock is finalized at START0
  assign rec_step   = step_mb && (el_phase == PH_START0) && mb_open;
  assign left0_load = rec_step && (!sl_mbaff || pos_bottom);
  assign left1_load = rec_step && sl_mbaff && pos_bottom;
  assign top_load   = rec_step && sl_mbaff && !pos_bottom;

  // neighbor record clock gates
  lyssa_clock_gate u_left0_low_gate (
    .clk         (clk),
    .enable      (left0_load),
    .test_enable (scan_en),
    .gated_clk   (left0_low_clk)
  );

  lyssa_clock_gate u_left0_high_gate (
    .clk         (clk),
    .enable      (left0_load),
    .test_enable (scan_en),
    .gated_clk   (left0_high_clk)
  );

  lyssa_clock_gate u_left1_low_gate (
    .clk         (clk),
    .enable      (left1_load),
    .test_enable (scan_en),
    .gated_clk   (left1_low_clk)
  );

  lyssa_clock_gate u_left1_high_gate (
    .clk         (clk),
    .enable      (left1_load),
    .test_enable (scan_en),
    .gated_clk   (left1_high_clk)
  );

  lyssa_clock_gate u_top_low_gate (
    .clk         (clk),
    .enable      (top_load),
    .test_enable (scan_en),
    .gated_clk   (top_low_clk)
  );

  lyssa_clock_gate u_top_high_gate (
    .clk         (clk),
    .enable      (top_load),
    .test_enable (scan_en),
    .gated_clk   (top_high_clk)
  );

  // left record halves
  logic [63:0]        left0_low;
  logic [R_BITS-65:0] left0_high;
  logic [63:0]        left1_low;
  logic [R_BITS-65:0] left1_high;

  assign left_rec[0] = {left0_high, left0_low};
  assign left_rec[1] = {left1_high, left1_low};

  always_ff @(posedge left0_low_clk) begin
    left0_low <= sl_mbaff ? top_right[63:0] : rec_right[63:0];
  end

  always_ff @(posedge left0_high_clk) begin
    left0_high <= sl_mbaff ? top_right[R_BITS-1:64] : rec_right[R_BITS-1:64];
  end

  always_ff @(posedge left1_low_clk) begin
    left1_low <= rec_right[63:0];
  end

  always_ff @(posedge left1_high_clk) begin
    left1_high <= rec_right[R_BITS-1:64];
  end

  always_ff @(posedge top_low_clk) begin
    top_right[63:0] <= rec_right[63:0];
  end

  always_ff @(posedge top_high_clk) begin
    top_right[R_BITS-1:64] <= rec_right[R_BITS-1:64];
  end

  // -------------------------------------------------------------------------
  // Neighbor views
  // -------------------------------------------------------------------------

  logic              view_load;
  logic              view_low_clk;
  logic              view_high_clk;
  logic              av_low_clk;
  logic              av_high_clk;
  logic [R_BITS-1:0] av_next;

  assign view_load = step_mb && (el_phase == PH_START1);

  // neighbor view clock gates
  lyssa_clock_gate u_view_low_gate (
    .clk         (clk),
    .enable      (view_load),
    .test_enable (scan_en),
    .gated_clk   (view_low_clk)
  );

  lyssa_clock_gate u_view_high_gate (
    .clk         (clk),
    .enable      (view_load),
    .test_enable (scan_en),
    .gated_clk   (view_high_clk)
  );

  lyssa_clock_gate u_av_low_gate (
    .clk         (clk),
    .enable      (view_load),
    .test_enable (scan_en),
    .gated_clk   (av_low_clk)
  );

  lyssa_clock_gate u_av_high_gate (
    .clk         (clk),
    .enable      (view_load),
    .test_enable (scan_en),
    .gated_clk   (av_high_clk)
  );

  always_ff @(posedge view_low_clk) begin
    logic [2:0] map_luma;
    logic       left_field;
    left_field = left_rec[0][R_FIELD];
    for (int r = 0; r < 4; r++) begin
      map_luma = left_luma(sl_mbaff, cur_field, pos_bottom, left_field, 2'(r));
      lv_cbf[r] <= left_rec[map_luma[2]][R_CBF + int'(map_luma[1:0])];
    end
    for (int r = 0; r < 2; r++) begin
      map_luma = left_luma(sl_mbaff, cur_field, pos_bottom, left_field, 2'(r));
      lv_mvd[r*24 +: 24] <= left_rec[map_luma[2]][R_MVD + map_luma[1:0]*24 +: 24];
    end
    lv_mb    <= left_rec[left_member(sl_mbaff, cur_field, pos_bottom, left_field)][9:0];
    lv_field <= left_field;
  end

  always_ff @(posedge view_high_clk) begin
    logic [2:0] map_luma;
    logic [1:0] map_chroma;
    logic       left_field;
    left_field = left_rec[0][R_FIELD];
    for (int r = 2; r < 4; r++) begin
      map_luma = left_luma(sl_mbaff, cur_field, pos_bottom, left_field, 2'(r));
      lv_mvd[r*24 +: 24] <= left_rec[map_luma[2]][R_MVD + map_luma[1:0]*24 +: 24];
    end
    for (int r = 0; r < 2; r++) begin
      map_luma = left_luma(sl_mbaff, cur_field, pos_bottom, left_field, 2'(r*2));
      lv_cbp[r]        <= left_rec[map_luma[2]][R_CBP + map_luma[1]];
      lv_ref[r*4 +: 4] <= left_rec[map_luma[2]][R_REF + map_luma[1]*4 +: 4];
      map_chroma = left_chroma(sl_mbaff, cur_field, pos_bottom, left_field, r[0]);
      for (int c = 0; c < 2; c++) begin
        lv_cac[r*2 + c] <= left_rec[map_chroma[1]][R_CAC + c*2 + map_chroma[0]];
      end
    end
  end

  always_comb begin
    if (!sl_mbaff) begin
      av_next = pf_rec[0];
    end else if (!cur_field) begin
      av_next = pos_bottom ? wr_rec : pf_rec[1];
    end else if (!pos_bottom && pf_rec[0][R_FIELD]) begin
      av_next = pf_rec[0];
    end else begin
      av_next = pf_rec[1];
    end
  end

  always_ff @(posedge av_low_clk) begin
    av[63:0] <= av_next[63:0];
  end

  always_ff @(posedge av_high_clk) begin
    av[R_BITS-1:64] <= av_next[R_BITS-1:64];
  end

  // -------------------------------------------------------------------------
  // Motion vector differences
  // -------------------------------------------------------------------------

  logic mvd_clear;
  logic mvd_write;

  assign mvd_clear = step_mb && (el_phase == PH_START0);
  assign mvd_write = step_pred && ((p_elem == 4'd5) || (p_elem == 4'd6));

  // one gate for the 24 bits of each 4x4 block
  for (genvar b = 0; b < 16; b++) begin : g_mvd
    logic load;
    logic mvd_clk;

    assign load = mvd_clear || (mvd_write && el_word[32 + b]);

    lyssa_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (mvd_clk)
    );

    always_ff @(posedge mvd_clk) begin
      for (int s = 0; s < 4; s++) begin
        if (mvd_clear) begin
          cur_mvd[b*24 + s*6 +: 6] <= 6'd0;
        end else if (mvd_sub == 2'(s)) begin
          cur_mvd[b*24 + s*6 +: 6] <= p_code;
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Macroblock fields
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    // clear at START0
    if (step_mb && (el_phase == PH_START0)) begin
      cur_dc  <= 3'd0;
      cur_cbf <= 16'd0;
      cur_cac <= 8'd0;
      cur_ref <= 16'd0;
    end

    // fields of the new macroblock
    if (step_mb && (el_phase == PH_START1)) begin
      mb_avail_a   <= unit_avail_a;
      mb_avail_b   <= (sl_mbaff && pos_bottom && !cur_field) || unit_avail_b;
      mb_skip      <= w_skip;
      mb_field     <= cur_field;
      mb_intra     <= t_intra;
      mb_i16       <= t_i16;
      mb_typecond  <= t_typecond;
      mb_transform <= t_inxn && el_word[34] && el_word[35];
      mb_chroma_nz <= 1'b0;
      mb_cbp       <= 6'd0;
    end

    // I_PCM counts as coded everywhere
    if (step_mb && (el_phase == PH_TYPE) && t_pcm) begin
      mb_cbp  <= 6'h2f;
      cur_dc  <= 3'h7;
      cur_cbf <= 16'hffff;
      cur_cac <= 8'hff;
    end

    if (step_pred) begin
      case (p_elem)
        4'd2: begin
          mb_chroma_nz <= (p_value[1:0] != 2'd0);
        end
        4'd3, 4'd4: begin
          for (int b = 0; b < 4; b++) begin
            if (el_word[48 + b]) begin
              for (int l = 0; l < 2; l++) begin
                if (p_list == 1'(l)) begin
                  cur_ref[b*4 + l*2 +: 2] <= {p_value[5:0] > 6'd1, p_value[5:0] != 6'd0};
                end
              end
            end
          end
        end
        default: begin
        end
      endcase
    end

    if (step_tail) begin
      mb_cbp <= t_cbp;
      if (t_t8_present) begin
        mb_transform <= el_word[35];
      end
    end

    if (step_block) begin
      case (b_cat)
        // Writes use constant indices. One reader of the RTL dropped
        // writes to a bit or part-select whose position was an expression.
        3'd0: begin
          cur_dc[0] <= b_coded;
        end
        3'd3: begin
          for (int c = 0; c < 2; c++) begin
            if (b_chroma == 1'(c)) begin
              cur_dc[1 + c] <= b_coded;
            end
          end
        end
        3'd4: begin
          for (int k = 0; k < 8; k++) begin
            if ({b_chroma, b_idx[1:0]} == 3'(k)) begin
              cur_cac[k] <= b_coded;
            end
          end
        end
        3'd5: begin
          for (int g = 0; g < 4; g++) begin
            if (b_idx[1:0] == 2'(g)) begin
              cur_cbf[g*4 +: 4] <= 4'hf;
            end
          end
        end
        default: begin
          for (int k = 0; k < 16; k++) begin
            if (b_idx == 4'(k)) begin
              cur_cbf[k] <= b_coded;
            end
          end
        end
      endcase
    end
  end

  // -------------------------------------------------------------------------
  // Operation register
  // -------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else if (op_free) begin
      op_valid <= go && emit;
    end
  end

  logic op_load;
  logic op_data_clk;
  logic op_field_clk;
  logic op_code_clk;

  assign op_load = op_free && go && emit;

  // operation register clock gates
  lyssa_clock_gate u_op_data_gate (
    .clk         (clk),
    .enable      (op_load),
    .test_enable (scan_en),
    .gated_clk   (op_data_clk)
  );

  lyssa_clock_gate u_op_field_gate (
    .clk         (clk),
    .enable      (op_load),
    .test_enable (scan_en),
    .gated_clk   (op_field_clk)
  );

  lyssa_clock_gate u_op_code_gate (
    .clk         (clk),
    .enable      (op_load),
    .test_enable (scan_en),
    .gated_clk   (op_code_clk)
  );

  always_ff @(posedge op_data_clk) begin
    if (el_pcm) begin
      op_data <= el_word;
    end else if (kind == KIND_HEADER) begin
      op_data <= {el_word[47:0], 16'd0};
    end else begin
      op_data <= el_map;
    end
  end

  always_ff @(posedge op_field_clk) begin
    op_field   <= mb_field;
    op_t8      <= el_word[35];
    op_cbp_inc <= cbp_inc;
    op_cbc_inc <= cbc_inc;
    if (!el_pcm) begin
      case (kind)
        KIND_PREPARE, KIND_SLICE: begin
          op_qp <= el_word[53:48];
        end
        KIND_PRED: begin
          if (p_elem > 4'd4) begin
            op_w    <= p_abs_m1;
            op_sign <= p_value[15];
            op_comp <= p_comp;
          end
        end
        KIND_BLOCK: begin
          op_cat  <= b_cat;
          op_base <= el_base;
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge op_code_clk) begin
    op_slice_type    <= sl_type;
    op_eos           <= 1'b0;
    op_skip_present  <= 1'b0;
    op_field_present <= 1'b0;
    op_t8_present    <= 1'b0;
    op_cbp_present   <= 1'b0;
    op_inc_b         <= t8_inc;
    op_value         <= 16'd0;
    op_count         <= b_count;
    op_fill          <= 1'b0;
    if (el_pcm) begin
      op_code      <= OP_CTRL;
      op_ctrl_kind <= (el_phase == 3'd0) ? BUN_RAW : BUN_INIT;
      op_count     <= 7'd64;
    end else begin
      case (kind)
        KIND_PREPARE, KIND_SLICE: begin
          op_code       <= OP_CTRL;
          op_ctrl_kind  <= (kind == KIND_SLICE) ? BUN_SLICE : BUN_PREPARE;
          op_slice_type <= el_word[57:56];
        end
        KIND_HEADER: begin
          op_code      <= OP_CTRL;
          op_ctrl_kind <= BUN_RAW;
          op_count     <= {1'b0, el_word[53:48]};
        end
        KIND_MB: begin
          case (el_phase)
            PH_START0: begin
              op_code      <= OP_CTRL;
              op_ctrl_kind <= BUN_ALIGN;
              op_fill      <= 1'b1;
            end
            PH_START1: begin
              op_code          <= OP_HEAD;
              op_eos           <= head_eos;
              op_skip_present  <= head_skip;
              op_field_present <= head_field;
              op_value         <= {14'd0, w_field, w_skip};
              op_inc_a         <= 2'(skip_cond_a) + 2'(skip_cond_b);
              op_inc_b         <= 2'(field_cond_a) + 2'(field_cond_b);
            end
            PH_TYPE: begin
              op_code       <= OP_MBTYPE;
              op_value      <= {10'd0, w_type};
              op_inc_a      <= type_inc;
              op_t8_present <= (sl_type == SLICE_I) && t_inxn && el_word[34];
            end
            PH_SUFFIX: begin
              op_code       <= OP_SUFFIX;
              op_value      <= {11'd0, t_itype};
              op_t8_present <= t_inxn && el_word[34];
            end
            PH_SUB: begin
              op_code  <= OP_SUB;
              op_value <= {12'd0, el_word[51 - sub_index*4 -: 4]};
            end
            default: begin
              op_code      <= OP_CTRL;
              op_ctrl_kind <= BUN_ALIGN;
            end
          endcase
        end
        KIND_PRED: begin
          case (p_elem)
            4'd0, 4'd1: begin
              op_code  <= OP_IPRED;
              op_value <= {12'd0, p_value[3:0]};
            end
            4'd2: begin
              op_code  <= OP_CHROMA;
              op_value <= {14'd0, p_value[1:0]};
              op_inc_a <= chroma_inc;
            end
            4'd3, 4'd4: begin
              op_code  <= OP_REF;
              op_value <= {10'd0, p_value[5:0]};
              op_inc_a <= 2'(ref_cond_a) + {ref_cond_b, 1'b0};
            end
            default: begin
              op_code  <= OP_MVD;
              op_value <= p_abs;
              op_inc_a <= mvd_inc;
            end
          endcase
        end
        KIND_TAIL: begin
          if (el_phase == 3'd0) begin
            op_code        <= OP_CBP;
            op_cbp_present <= !mb_i16;
            op_t8_present  <= t_t8_present;
            op_value       <= {10'd0, t_cbp};
          end else begin
            op_code  <= OP_QPD;
            op_value <= {{9{el_word[26]}}, el_word[26:20]};
            op_inc_a <= {1'b0, last_qp_nz};
          end
        end
        KIND_BLOCK: begin
          op_code  <= OP_BLOCK;
          op_inc_a <= {cbf_cond_b, cbf_cond_a};
        end
        default: begin
          if (el_phase == 3'd0) begin
            op_code <= OP_EOS;
          end else begin
            op_code      <= OP_CTRL;
            op_ctrl_kind <= (el_phase == 3'd1) ? BUN_ALIGN : BUN_END;
          end
        end
      endcase
    end
  end

endmodule
