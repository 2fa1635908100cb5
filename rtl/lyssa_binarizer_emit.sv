// ---------------------------------------------------------------------------
// lyssa_binarizer_emit.sv: job queue and bin generation, four bins a cycle
// ---------------------------------------------------------------------------

module lyssa_binarizer_emit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // jobs
  input  logic         job_valid,
  output logic         job_full,
  input  logic [1:0]   job_kind,
  input  logic [6:0]   job_count,
  input  logic [79:0]  job_ctx,
  input  logic [63:0]  job_data,
  input  logic [24:0]  job_aux,

  // block under way, to the level setup
  output logic         blk_active,
  output logic [6:0]   blk_count,
  output logic         blk_chroma_dc,
  output logic [9:0]   blk_level_base,
  output logic         blk_done,

  // prepared coefficient
  input  logic         slot_valid,
  output logic         slot_take,
  input  logic [3:0]   slot_ones,
  input  logic         slot_zero,
  input  logic [9:0]   slot_ctx0,
  input  logic [9:0]   slot_ctx1,
  input  logic [15:0]  slot_w,
  input  logic [3:0]   slot_msb,
  input  logic         slot_eg,
  input  logic         slot_sign,

  // bins to the packer
  input  logic         space_ok,
  output logic [2:0]   lane_count,
  output logic [7:0]   lane_type,
  output logic [39:0]  lane_ctx,
  output logic [3:0]   lane_bin,
  output logic         ctrl_push,
  output logic [6:0]   ctrl_count,
  output logic [63:0]  ctrl_data,
  output logic [11:0]  ctrl_aux
);

  localparam int DEPTH = 2;
  localparam int PTR   = $clog2(DEPTH);

  localparam logic [1:0] JOB_GROUP = 2'd0;
  localparam logic [1:0] JOB_UNARY = 2'd1;
  localparam logic [1:0] JOB_BLOCK = 2'd2;
  localparam logic [1:0] JOB_CTRL  = 2'd3;

  localparam logic [1:0] BIN_REGULAR   = 2'd0;
  localparam logic [1:0] BIN_BYPASS    = 2'd1;
  localparam logic [1:0] BIN_TERMINATE = 2'd2;
  localparam logic [1:0] BIN_CONTROL   = 2'd3;

  // -------------------------------------------------------------------------
  // Job queue
  // -------------------------------------------------------------------------

  logic [1:0]  q_kind  [DEPTH];
  logic [6:0]  q_count [DEPTH];
  logic [79:0] q_ctx   [DEPTH];
  logic [63:0] q_data  [DEPTH];
  logic [24:0] q_aux   [DEPTH];
  logic [PTR-1:0] q_wr;
  logic [PTR-1:0] q_rd;
  logic [PTR:0]   q_fill;
  logic           pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_wr     <= '0;
      q_rd     <= '0;
      q_fill   <= '0;
      job_full <= 1'b0;
    end else begin
      q_wr     <= q_wr + PTR'(job_valid);
      q_rd     <= q_rd + PTR'(pop);
      q_fill   <= q_fill + (PTR+1)'(job_valid) - (PTR+1)'(pop);
      job_full <= (q_fill + (PTR+1)'(job_valid) - (PTR+1)'(pop)) == (PTR+1)'(DEPTH);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_queue
    // entry registers
    logic [63:0] entry_data;
    logic [1:0]  entry_kind;
    logic [6:0]  entry_count;
    logic [47:0] entry_ctx_low;
    logic [31:0] entry_ctx_high;
    logic [24:0] entry_aux;

    assign q_data[i]  = entry_data;
    assign q_kind[i]  = entry_kind;
    assign q_count[i] = entry_count;
    assign q_ctx[i]   = {entry_ctx_high, entry_ctx_low};
    assign q_aux[i]   = entry_aux;

    logic load;
    logic data_clk;
    logic low_clk;
    logic high_clk;

    assign load = job_valid && (q_wr == PTR'(i));

    // job entry clock gates
    lyssa_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    lyssa_clock_gate u_low_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    lyssa_clock_gate u_high_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge data_clk) begin
      entry_data <= job_data;
    end

    always_ff @(posedge low_clk) begin
      entry_kind      <= job_kind;
      entry_count     <= job_count;
      entry_ctx_low   <= job_ctx[47:0];
    end

    always_ff @(posedge high_clk) begin
      entry_ctx_high  <= job_ctx[79:48];
      entry_aux       <= job_aux;
    end
  end

  logic        h_valid;
  logic [1:0]  h_kind;
  logic [6:0]  h_count;
  logic [79:0] h_ctx;
  logic [63:0] h_data;
  logic [24:0] h_aux;

  assign h_valid = (q_fill != '0);
  assign h_kind  = q_kind[q_rd];
  assign h_count = q_count[q_rd];
  assign h_ctx   = q_ctx[q_rd];
  assign h_data  = q_data[q_rd];
  assign h_aux   = q_aux[q_rd];

  // -------------------------------------------------------------------------
  // Progress of the head job
  // -------------------------------------------------------------------------

  logic        group_high;
  logic [5:0]  u_pos;
  logic [5:0]  u_done;
  logic        blk_levels;
  logic        blk_started;
  logic [5:0]  sig_pos;
  logic [6:0]  levels_left;
  logic        act;

  assign act = h_valid && space_ok;

  // -------------------------------------------------------------------------
  // Unary lanes: prefix, then Exp-Golomb suffix and sign
  // -------------------------------------------------------------------------

  logic        u_from_slot;
  logic [5:0]  u_ones;
  logic        u_zero;
  logic [9:0]  u_ctx0;
  logic [9:0]  u_ctx1;
  logic [1:0]  u_ramp;
  logic [15:0] u_w;
  logic [3:0]  u_msb;
  logic [5:0]  u_eg_len;
  logic        u_sign_present;
  logic        u_sign;

  assign u_from_slot = (h_kind == JOB_BLOCK);

  always_comb begin
    if (u_from_slot) begin
      u_ones         = {2'd0, slot_ones};
      u_zero         = slot_zero;
      u_ctx0         = slot_ctx0;
      u_ctx1         = slot_ctx1;
      u_ramp         = 2'd0;
      u_w            = slot_w;
      u_msb          = slot_msb;
      u_eg_len       = slot_eg ? {1'b0, slot_msb, 1'b1} : 6'd0;
      u_sign_present = 1'b1;
      u_sign         = slot_sign;
    end else begin
      u_ones         = h_count[5:0];
      u_zero         = h_aux[0];
      u_ctx0         = h_ctx[9:0];
      u_ctx1         = h_ctx[19:10];
      u_ramp         = h_aux[2:1];
      u_w            = h_data[15:0];
      u_msb          = h_aux[7:4];
      u_eg_len       = h_aux[13:8];
      u_sign_present = h_aux[14];
      u_sign         = h_aux[15];
    end
  end

  logic [6:0]  u_prefix_left;
  logic [6:0]  u_bypass_left;
  logic [2:0]  u_np;
  logic [2:0]  u_nb;
  logic        u_finish;
  logic [1:0]  u_lane_type [4];
  logic [9:0]  u_lane_ctx  [4];
  logic        u_lane_bin  [4];

  assign u_prefix_left = 7'(u_ones) + 7'(u_zero) - 7'(u_pos);
  assign u_bypass_left = 7'(u_eg_len) + 7'(u_sign_present) - 7'(u_done);
  assign u_np          = (u_prefix_left > 7'd4) ? 3'd4 : 3'(u_prefix_left);
  assign u_nb          = (u_bypass_left > 7'(3'd4 - u_np)) ? 3'd4 - u_np : 3'(u_bypass_left);
  assign u_finish      = (7'(u_np) == u_prefix_left) && (7'(u_nb) == u_bypass_left);

  // A suffix bit follows from its distance d to the end of the Exp-Golomb
  // string: 1 above the index of w's leading one, 0 at it, w[d] below it.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [6:0] q;
      logic [6:0] step;
      logic [6:0] down;
      logic [6:0] d;
      q    = 7'(u_pos) + 7'(j);
      down = 7'(u_eg_len) + 7'(u_sign_present) - 7'd1 - 7'(u_done) - 7'(3'(j) - u_np);
      d    = down - 7'(u_sign_present);
      step = (q == 7'd0) ? 7'd0 : q - 7'd1;
      if (step > 7'(u_ramp)) begin
        step = 7'(u_ramp);
      end
      u_lane_type[j] = BIN_REGULAR;
      u_lane_bin[j]  = (q < 7'(u_ones));
      u_lane_ctx[j]  = (q == 7'd0) ? u_ctx0 : u_ctx1 + 10'(step);
      if (3'(j) >= u_np) begin
        u_lane_type[j] = BIN_BYPASS;
        u_lane_ctx[j]  = 10'd0;
        if (u_sign_present && (down == 7'd0)) begin
          u_lane_bin[j] = u_sign;
        end else if (d > 7'(u_msb)) begin
          u_lane_bin[j] = 1'b1;
        end else if (d == 7'(u_msb)) begin
          u_lane_bin[j] = 1'b0;
        end else begin
          u_lane_bin[j] = u_w[d[3:0]];
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Significance map lanes, two positions a cycle
  // -------------------------------------------------------------------------

  // Table 9-43, ctxIdxInc of ctxBlockCat 5 by scanning position 0 to 62
  // (position 63 is never coded)
  localparam logic [3:0] SIG_FRAME_8X8 [64] = '{
     0,  1,  2,  3,  4,  5,  5,  4,  4,  3,  3,  4,  4,  4,  5,  5,
     4,  4,  4,  4,  3,  3,  6,  7,  7,  7,  8,  9, 10,  9,  8,  7,
     7,  6, 11, 12, 13, 11,  6,  7,  8,  9, 14, 10,  9,  8,  6, 11,
    12, 13, 11,  6,  9, 14, 10,  9, 11, 12, 13, 11, 14, 10, 12,  0
  };

  localparam logic [3:0] SIG_FIELD_8X8 [64] = '{
     0,  1,  1,  2,  2,  3,  3,  4,  5,  6,  7,  7,  7,  8,  4,  5,
     6,  9, 10, 10,  8, 11, 12, 11,  9,  9, 10, 10,  8, 11, 12, 11,
     9,  9, 10, 10,  8, 11, 12, 11,  9,  9, 10, 10,  8, 13, 13,  9,
     9, 10, 10,  8, 13, 13,  9,  9, 10, 10, 14, 14, 14, 14, 14,  0
  };

  function automatic logic [3:0] last_8x8(input logic [5:0] pos);
    if (pos == 6'd0) begin
      last_8x8 = 4'd0;
    end else if (pos < 6'd16) begin
      last_8x8 = 4'd1;
    end else if (pos < 6'd32) begin
      last_8x8 = 4'd2;
    end else if (pos < 6'd40) begin
      last_8x8 = 4'd3;
    end else if (pos < 6'd48) begin
      last_8x8 = 4'd4;
    end else begin
      last_8x8 = 4'd5 + 4'(pos[3:2]);
    end
  endfunction

  logic [2:0]  b_cat;
  logic        b_field;
  logic        b_cbf_coded;
  logic [5:0]  b_last;
  logic [5:0]  b_end;
  logic [9:0]  b_sig_base;
  logic [9:0]  b_last_base;
  logic        b_empty;

  assign b_cat       = h_aux[2:0];
  assign b_field     = h_aux[3];
  assign b_cbf_coded = h_aux[4];
  assign b_last      = h_aux[18:13];
  assign b_end       = h_aux[24:19];
  assign b_sig_base  = h_ctx[19:10];
  assign b_last_base = h_ctx[29:20];
  assign b_empty     = (h_count == 7'd0);

  function automatic logic [5:0] sig_inc(input logic [2:0] cat, input logic field,
                                         input logic [5:0] pos);
    if (cat == 3'd3) begin
      sig_inc = (pos > 6'd2) ? 6'd2 : pos;
    end else if (cat == 3'd5) begin
      sig_inc = {2'd0, field ? SIG_FIELD_8X8[pos] : SIG_FRAME_8X8[pos]};
    end else begin
      sig_inc = pos;
    end
  endfunction

  function automatic logic [5:0] last_inc(input logic [2:0] cat, input logic [5:0] pos);
    if (cat == 3'd3) begin
      last_inc = (pos > 6'd2) ? 6'd2 : pos;
    end else if (cat == 3'd5) begin
      last_inc = {2'd0, last_8x8(pos)};
    end else begin
      last_inc = pos;
    end
  endfunction

  logic        s_cbf_lane;
  logic [5:0]  s_pos1;
  logic        s_sig0;
  logic        s_sig1;
  logic        s_take1;
  logic        s_finish;
  logic [2:0]  s_count;
  logic [1:0]  s_lane_type [4];
  logic [9:0]  s_lane_ctx  [4];
  logic        s_lane_bin  [4];

  assign s_cbf_lane = !blk_started && b_cbf_coded;
  assign s_pos1     = sig_pos + 6'd1;
  assign s_sig0     = h_data[sig_pos];
  assign s_sig1     = h_data[s_pos1];
  assign s_take1    = (sig_pos < b_end) &&
                      (3'(s_cbf_lane) + 3'(s_sig0) + 3'(s_sig1) <= 3'd2);
  assign s_finish   = (sig_pos == b_end) || (s_take1 && (s_pos1 == b_end));

  always_comb begin
    logic [2:0] n;
    for (int j = 0; j < 4; j++) begin
      s_lane_type[j] = BIN_REGULAR;
      s_lane_ctx[j]  = 10'd0;
      s_lane_bin[j]  = 1'b0;
    end
    n = 3'd0;
    if (s_cbf_lane) begin
      s_lane_ctx[0] = h_ctx[9:0];
      s_lane_bin[0] = !b_empty;
      n = 3'd1;
    end
    if (!b_empty) begin
      s_lane_ctx[n[1:0]] = b_sig_base + 10'(sig_inc(b_cat, b_field, sig_pos));
      s_lane_bin[n[1:0]] = s_sig0;
      n = n + 3'd1;
      if (s_sig0) begin
        s_lane_ctx[n[1:0]] = b_last_base + 10'(last_inc(b_cat, sig_pos));
        s_lane_bin[n[1:0]] = (sig_pos == b_last);
        n = n + 3'd1;
      end
      if (s_take1) begin
        s_lane_ctx[n[1:0]] = b_sig_base + 10'(sig_inc(b_cat, b_field, s_pos1));
        s_lane_bin[n[1:0]] = s_sig1;
        n = n + 3'd1;
        if (s_sig1) begin
          s_lane_ctx[n[1:0]] = b_last_base + 10'(last_inc(b_cat, s_pos1));
          s_lane_bin[n[1:0]] = (s_pos1 == b_last);
          n = n + 3'd1;
        end
      end
    end
    s_count = n;
  end

  // -------------------------------------------------------------------------
  // Lane selection
  // -------------------------------------------------------------------------

  logic        g_finish;
  logic [2:0]  g_base;

  assign g_base     = group_high ? 3'd4 : 3'd0;
  assign g_finish   = (7'(g_base) + 7'd4 >= h_count);

  always_comb begin
    lane_count = 3'd0;
    lane_type  = '0;
    lane_ctx   = '0;
    lane_bin   = '0;
    ctrl_push  = 1'b0;
    pop        = 1'b0;
    slot_take  = 1'b0;
    if (act) begin
      case (h_kind)
        JOB_GROUP: begin
          for (int j = 0; j < 4; j++) begin
            lane_type[j*2 +: 2]  = h_aux[5'(g_base + 3'(j))] ? BIN_TERMINATE : BIN_REGULAR;
            lane_ctx[j*10 +: 10] = h_ctx[(g_base + 3'(j))*10 +: 10];
            lane_bin[j]          = h_data[6'(g_base + 3'(j))];
          end
          lane_count = g_finish ? 3'(h_count - 7'(g_base)) : 3'd4;
          pop        = g_finish;
        end
        JOB_CTRL: begin
          lane_type[1:0] = BIN_CONTROL;
          lane_count     = 3'd1;
          ctrl_push      = 1'b1;
          pop            = 1'b1;
        end
        JOB_UNARY: begin
          for (int j = 0; j < 4; j++) begin
            lane_type[j*2 +: 2]  = u_lane_type[j];
            lane_ctx[j*10 +: 10] = u_lane_ctx[j];
            lane_bin[j]          = u_lane_bin[j];
          end
          lane_count = u_np + u_nb;
          pop        = u_finish;
        end
        default: begin
          if (!blk_levels) begin
            for (int j = 0; j < 4; j++) begin
              lane_type[j*2 +: 2]  = s_lane_type[j];
              lane_ctx[j*10 +: 10] = s_lane_ctx[j];
              lane_bin[j]          = s_lane_bin[j];
            end
            lane_count = s_count;
            pop        = b_empty;
          end else if (slot_valid) begin
            for (int j = 0; j < 4; j++) begin
              lane_type[j*2 +: 2]  = u_lane_type[j];
              lane_ctx[j*10 +: 10] = u_lane_ctx[j];
              lane_bin[j]          = u_lane_bin[j];
            end
            lane_count = u_np + u_nb;
            slot_take  = u_finish;
            pop        = u_finish && (levels_left == 7'd1);
          end
        end
      endcase
    end
  end

  assign ctrl_count = h_count;
  assign ctrl_data  = h_data;
  assign ctrl_aux   = h_aux[11:0];

  // -------------------------------------------------------------------------
  // Block interface
  // -------------------------------------------------------------------------

  assign blk_active     = h_valid && (h_kind == JOB_BLOCK) && !b_empty;
  assign blk_count      = h_count;
  assign blk_chroma_dc  = (b_cat == 3'd3);
  assign blk_level_base = h_ctx[39:30];
  assign blk_done       = pop && (h_kind == JOB_BLOCK);

  // -------------------------------------------------------------------------
  // Progress state
  // -------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_high  <= 1'b0;
      u_pos       <= 6'd0;
      u_done      <= 6'd0;
      blk_levels  <= 1'b0;
      blk_started <= 1'b0;
      sig_pos     <= 6'd0;
      levels_left <= 7'd0;
    end else if (act) begin
      case (h_kind)
        JOB_GROUP: begin
          group_high <= !g_finish;
        end
        JOB_UNARY: begin
          if (u_finish) begin
            u_pos  <= 6'd0;
            u_done <= 6'd0;
          end else begin
            u_pos  <= u_pos + 6'(u_np);
            u_done <= u_done + 6'(u_nb);
          end
        end
        JOB_BLOCK: begin
          if (!blk_levels) begin
            blk_started <= !b_empty;
            sig_pos     <= s_take1 ? sig_pos + 6'd2 : sig_pos + 6'd1;
            if (!b_empty && s_finish) begin
              blk_levels  <= 1'b1;
              levels_left <= h_count;
              sig_pos     <= 6'd0;
            end
            if (b_empty) begin
              blk_started <= 1'b0;
              sig_pos     <= 6'd0;
            end
          end else if (slot_valid) begin
            if (u_finish) begin
              u_pos       <= 6'd0;
              u_done      <= 6'd0;
              levels_left <= levels_left - 7'd1;
              if (levels_left == 7'd1) begin
                blk_levels  <= 1'b0;
                blk_started <= 1'b0;
              end
            end else begin
              u_pos  <= u_pos + 6'(u_np);
              u_done <= u_done + 6'(u_nb);
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

endmodule
