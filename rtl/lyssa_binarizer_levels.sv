// ---------------------------------------------------------------------------
// lyssa_binarizer_levels.sv: level reads and coeff_abs_level_minus1 setup
// ---------------------------------------------------------------------------

module lyssa_binarizer_levels (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // word ranges of coming blocks
  input  logic         range_push,
  output logic         range_full,
  input  logic [7:0]   range_base,
  input  logic [5:0]   range_words,

  // coefficient buffer
  output logic         coef_rd_en,
  output logic [7:0]   coef_rd_addr,
  input  logic [31:0]  coef_rd_data,
  output logic         coef_release,

  // block being emitted
  input  logic         blk_active,
  input  logic [6:0]   blk_count,
  input  logic         blk_chroma_dc,
  input  logic [9:0]   blk_level_base,
  input  logic         blk_done,

  // prepared coefficient
  output logic         slot_valid,
  input  logic         slot_take,
  output logic [3:0]   slot_ones,
  output logic         slot_zero,
  output logic [9:0]   slot_ctx0,
  output logic [9:0]   slot_ctx1,
  output logic [15:0]  slot_w,
  output logic [3:0]   slot_msb,
  output logic         slot_eg,
  output logic         slot_sign
);

  localparam int RANGES = 4;
  localparam int WORDS  = 4;

  // -------------------------------------------------------------------------
  // Range queue
  // -------------------------------------------------------------------------

  logic [7:0]  range_base_q  [RANGES];
  logic [5:0]  range_words_q [RANGES];
  logic [1:0]  range_wr;
  logic [1:0]  range_rd;
  logic [2:0]  range_count;
  logic        range_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      range_wr    <= 2'd0;
      range_rd    <= 2'd0;
      range_count <= 3'd0;
      range_full  <= 1'b0;
    end else begin
      if (range_push) begin
        range_wr <= range_wr + 2'd1;
      end
      if (range_pop) begin
        range_rd <= range_rd + 2'd1;
      end
      range_count <= range_count + 3'(range_push) - 3'(range_pop);
      range_full  <= (range_count + 3'(range_push) - 3'(range_pop)) == 3'(RANGES);
    end
  end

  always_ff @(posedge clk) begin
    if (range_push) begin
      range_base_q[range_wr]  <= range_base;
      range_words_q[range_wr] <= range_words;
    end
  end

  // -------------------------------------------------------------------------
  // Reader
  // -------------------------------------------------------------------------

  // Read data reaches coef_rd_data two cycles after coef_rd_en, so the
  // reader counts reads in flight against the word queue.
  logic [5:0]  read_index;
  logic        read_request;
  logic        data_stage1;
  logic        data_stage2;
  logic [2:0]  word_count;
  logic [3:0]  word_pending;
  logic        word_pop;

  assign word_pending = 4'(word_count) + 4'(coef_rd_en) + 4'(data_stage1) + 4'(data_stage2);
  assign read_request   = (range_count != 3'd0) && (word_pending < 4'(WORDS));
  assign range_pop    = read_request && (read_index + 6'd1 == range_words_q[range_rd]);
  assign coef_release = data_stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_rd_en  <= 1'b0;
      data_stage1 <= 1'b0;
      data_stage2 <= 1'b0;
      read_index  <= 6'd0;
    end else begin
      coef_rd_en  <= read_request;
      data_stage1 <= coef_rd_en;
      data_stage2 <= data_stage1;
      if (range_pop) begin
        read_index <= 6'd0;
      end else if (read_request) begin
        read_index <= read_index + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_request) begin
      coef_rd_addr <= range_base_q[range_rd] + 8'(read_index);
    end
  end

  // -------------------------------------------------------------------------
  // Word queue
  // -------------------------------------------------------------------------

  logic [31:0] word_q [WORDS];
  logic [1:0]  word_wr;
  logic [1:0]  word_rd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_wr    <= 2'd0;
      word_rd    <= 2'd0;
      word_count <= 3'd0;
    end else begin
      if (data_stage2) begin
        word_wr <= word_wr + 2'd1;
      end
      if (word_pop) begin
        word_rd <= word_rd + 2'd1;
      end
      word_count <= word_count + 3'(data_stage2) - 3'(word_pop);
    end
  end

  for (genvar i = 0; i < WORDS; i++) begin : g_word
    // entry registers
    logic [31:0] entry_word;

    assign word_q[i] = entry_word;

    logic load;
    logic word_clk;

    assign load = data_stage2 && (word_wr == 2'(i));

    // word entry clock gate
    lyssa_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      entry_word <= coef_rd_data;
    end
  end

  // -------------------------------------------------------------------------
  // Level setup
  // -------------------------------------------------------------------------

  logic [6:0]  prep_index;
  logic [2:0]  count_gt1;
  logic [2:0]  count_eq1;
  logic        prep;
  logic [15:0] level;
  logic [15:0] abs_m1;
  logic [15:0] suffix_w;
  logic [3:0]  suffix_msb;
  logic [2:0]  first_inc;
  logic [2:0]  rest_inc;
  logic [2:0]  rest_limit;

  assign prep     = blk_active && (prep_index != blk_count) && (word_count != 3'd0) &&
                    (!slot_valid || slot_take);
  assign word_pop = prep && (prep_index[0] || (prep_index + 7'd1 == blk_count));
  assign level    = prep_index[0] ? word_q[word_rd][31:16] : word_q[word_rd][15:0];
  assign abs_m1   = level[15] ? ~level : 16'(level - 16'd1);
  assign suffix_w = 16'(abs_m1 - 16'd13);

  always_comb begin
    suffix_msb = 4'd0;
    for (int i = 0; i < 16; i++) begin
      if (suffix_w[i]) begin
        suffix_msb = 4'(i);
      end
    end
  end

  // ctxIdxInc of 9.3.3.1.3
  assign first_inc  = (count_gt1 != 3'd0) ? 3'd0 :
                      (count_eq1 >= 3'd3) ? 3'd4 : count_eq1 + 3'd1;
  assign rest_limit = blk_chroma_dc ? 3'd3 : 3'd4;
  assign rest_inc   = (count_gt1 > rest_limit) ? rest_limit : count_gt1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      prep_index <= 7'd0;
      count_gt1  <= 3'd0;
      count_eq1  <= 3'd0;
    end else begin
      if (prep) begin
        slot_valid <= 1'b1;
      end else if (slot_take) begin
        slot_valid <= 1'b0;
      end
      if (blk_done) begin
        prep_index <= 7'd0;
        count_gt1  <= 3'd0;
        count_eq1  <= 3'd0;
      end else if (prep) begin
        prep_index <= prep_index + 7'd1;
        if (abs_m1 == 16'd0) begin
          if (count_eq1 != 3'd4) begin
            count_eq1 <= count_eq1 + 3'd1;
          end
        end else if (count_gt1 != 3'd4) begin
          count_gt1 <= count_gt1 + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (prep) begin
      slot_ones   <= (abs_m1 > 16'd14) ? 4'd14 : abs_m1[3:0];
      slot_zero   <= (abs_m1 < 16'd14);
      slot_w      <= suffix_w;
      slot_msb    <= suffix_msb;
      slot_eg     <= (abs_m1 >= 16'd14);
      slot_sign   <= level[15];
      slot_ctx0   <= blk_level_base + 10'(first_inc);
      slot_ctx1   <= blk_level_base + 10'd5 + 10'(rest_inc);
    end
  end

endmodule
