// ---------------------------------------------------------------------------
// lyssa_binarizer_pack.sv: bin queue and bundle packing
// ---------------------------------------------------------------------------

module lyssa_binarizer_pack #(
  parameter int BYPASS_BINS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // bins from the generator
  output logic         space_ok,
  input  logic [2:0]   lane_count,
  input  logic [7:0]   lane_type,
  input  logic [39:0]  lane_ctx,
  input  logic [3:0]   lane_bin,
  input  logic         ctrl_push,
  input  logic [6:0]   ctrl_count,
  input  logic [63:0]  ctrl_data,
  input  logic [11:0]  ctrl_aux,

  // bundles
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

  localparam int DEPTH = 16;
  localparam int LOOK  = 2 + BYPASS_BINS;
  localparam int RUN   = $clog2(BYPASS_BINS + 1);

  localparam logic [1:0] BIN_REGULAR   = 2'd0;
  localparam logic [1:0] BIN_BYPASS    = 2'd1;
  localparam logic [1:0] BIN_TERMINATE = 2'd2;
  localparam logic [1:0] BIN_CONTROL   = 2'd3;

  localparam logic [2:0] BUN_BINS = 3'd0;

  // -------------------------------------------------------------------------
  // Bin queue
  // -------------------------------------------------------------------------

  logic [1:0]  q_type [DEPTH];
  logic [9:0]  q_ctx  [DEPTH];
  logic        q_bin  [DEPTH];
  logic [3:0]  q_wr;
  logic [3:0]  q_rd;
  logic [4:0]  q_fill;
  logic [3:0]  pop_count;
  logic        ctrl_pop;

  logic [6:0]  c_count [2];
  logic [63:0] c_data  [2];
  logic [11:0] c_aux   [2];
  logic        c_wr;
  logic        c_rd;
  logic [1:0]  c_fill;

  logic [4:0]  q_fill_next;
  logic [1:0]  c_fill_next;

  assign q_fill_next = q_fill + 5'(lane_count) - 5'(pop_count);
  assign c_fill_next = c_fill + 2'(ctrl_push) - 2'(ctrl_pop);

  // room for a full write of four lanes and one control item
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_wr     <= 4'd0;
      q_rd     <= 4'd0;
      q_fill   <= 5'd0;
      c_wr     <= 1'b0;
      c_rd     <= 1'b0;
      c_fill   <= 2'd0;
      space_ok <= 1'b0;
    end else begin
      q_wr     <= q_wr + 4'(lane_count);
      q_rd     <= q_rd + pop_count;
      q_fill   <= q_fill_next;
      c_wr     <= c_wr ^ ctrl_push;
      c_rd     <= c_rd ^ ctrl_pop;
      c_fill   <= c_fill_next;
      space_ok <= (q_fill_next <= 5'(DEPTH - 4)) && (c_fill_next < 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (3'(j) < lane_count) begin
        q_type[q_wr + 4'(j)] <= lane_type[j*2 +: 2];
        q_ctx[q_wr + 4'(j)]  <= lane_ctx[j*10 +: 10];
        q_bin[q_wr + 4'(j)]  <= lane_bin[j];
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_ctrl
    // entry registers
    logic [63:0] entry_data;
    logic [6:0]  entry_count;
    logic [11:0] entry_aux;

    assign c_data[i]  = entry_data;
    assign c_count[i] = entry_count;
    assign c_aux[i]   = entry_aux;

    logic load;
    logic data_clk;
    logic tag_clk;

    assign load = ctrl_push && (c_wr == 1'(i));

    // control entry clock gates
    lyssa_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    lyssa_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge data_clk) begin
      entry_data <= ctrl_data;
    end

    always_ff @(posedge tag_clk) begin
      entry_count <= ctrl_count;
      entry_aux   <= ctrl_aux;
    end
  end

  // -------------------------------------------------------------------------
  // Bundle of the queue head
  // -------------------------------------------------------------------------

  logic [1:0]  h_type [LOOK];
  logic [9:0]  h_ctx  [2];
  logic        h_bin  [LOOK];
  logic        h_here [LOOK];

  always_comb begin
    for (int k = 0; k < LOOK; k++) begin
      h_type[k] = q_type[q_rd + 4'(k)];
      h_bin[k]  = q_bin[q_rd + 4'(k)];
      h_here[k] = (5'(k) < q_fill);
    end
    h_ctx[0] = q_ctx[q_rd];
    h_ctx[1] = q_ctx[q_rd + 4'd1];
  end

  logic        out_free;
  logic        head_ctrl;
  logic [1:0]  reg_count;
  logic        term;
  logic [3:0]  byp_count;
  logic [BYPASS_BINS-1:0] byp_bins;
  logic        term_bin;

  assign out_free  = !bun_valid || bun_ready;
  assign head_ctrl = h_here[0] && (h_type[0] == BIN_CONTROL);

  always_comb begin
    logic run;
    reg_count = 2'd0;
    if (h_here[0] && (h_type[0] == BIN_REGULAR)) begin
      reg_count = 2'd1;
      if (h_here[1] && (h_type[1] == BIN_REGULAR)) begin
        reg_count = 2'd2;
      end
    end
    term     = h_here[int'(reg_count)] && (h_type[int'(reg_count)] == BIN_TERMINATE);
    term_bin = h_bin[int'(reg_count)];
    byp_count = 4'd0;
    byp_bins  = '0;
    run       = 1'b1;
    for (int k = 0; k < BYPASS_BINS; k++) begin
      run = run && h_here[int'(reg_count) + k] && (h_type[int'(reg_count) + k] == BIN_BYPASS);
      if (run) begin
        byp_count   = 4'(k + 1);
        byp_bins[k] = h_bin[int'(reg_count) + k];
      end
    end
  end

  assign ctrl_pop  = out_free && head_ctrl;
  assign pop_count = !out_free  ? 4'd0 :
                     head_ctrl  ? 4'd1 :
                     4'(reg_count) + (term ? 4'd1 : byp_count);

  // -------------------------------------------------------------------------
  // Bundle register
  // -------------------------------------------------------------------------

  // bypass fields only as wide as BYPASS_BINS needs
  logic [RUN-1:0]         byp_count_q;
  logic [BYPASS_BINS-1:0] byp_bins_q;

  assign bun_byp_count = 4'(byp_count_q);
  assign bun_byp_bins  = 8'(byp_bins_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bun_valid <= 1'b0;
    end else if (out_free) begin
      bun_valid <= (pop_count != 4'd0);
    end
  end

  logic bun_data_clk;
  logic bun_field_clk;

  // bundle register clock gates
  lyssa_clock_gate u_bun_data_gate (
    .clk         (clk),
    .enable      (out_free),
    .test_enable (scan_en),
    .gated_clk   (bun_data_clk)
  );

  lyssa_clock_gate u_bun_field_gate (
    .clk         (clk),
    .enable      (out_free),
    .test_enable (scan_en),
    .gated_clk   (bun_field_clk)
  );

  always_ff @(posedge bun_data_clk) begin
    bun_raw_bits <= c_data[c_rd];
  end

  always_ff @(posedge bun_field_clk) begin
    bun_kind       <= head_ctrl ? c_aux[c_rd][2:0] : BUN_BINS;
    bun_reg_count  <= head_ctrl ? 2'd0 : reg_count;
    bun_reg_ctx0   <= h_ctx[0];
    bun_reg_bin0   <= h_bin[0];
    bun_reg_ctx1   <= h_ctx[1];
    bun_reg_bin1   <= h_bin[1];
    byp_count_q    <= (head_ctrl || term) ? '0 : RUN'(byp_count);
    byp_bins_q     <= byp_bins;
    bun_term       <= !head_ctrl && term;
    bun_term_bin   <= term_bin;
    bun_slice_type <= c_aux[c_rd][4:3];
    bun_qp         <= c_aux[c_rd][10:5];
    bun_raw_count  <= c_count[c_rd];
    bun_fill       <= c_aux[c_rd][11];
  end

endmodule
