// ---------------------------------------------------------------------------
// lyssa_coder_range.sv: codIRange loop of the arithmetic coder
// ---------------------------------------------------------------------------

module lyssa_coder_range #(
  parameter int BYPASS_BINS = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    in_valid,
  output logic                    in_ready,
  input  logic [2:0]              in_kind,
  input  logic [1:0]              in_reg_count,
  input  logic                    in_lps0,
  input  logic                    in_lps1,
  input  logic [63:0]             in_data,
  input  logic [3:0]              in_byp_count,
  input  logic [7:0]              in_byp_bins,
  input  logic                    in_term,
  input  logic                    in_term_bin,
  input  logic [6:0]              in_raw_count,
  input  logic                    in_fill,

  output logic                    out_valid,
  input  logic                    out_ready,
  output logic [2:0]              out_kind,
  output logic [8:0]              out_add0,
  output logic [2:0]              out_shift0,
  output logic [8:0]              out_add1,
  output logic [2:0]              out_shift1,
  output logic [8:0]              out_base,
  output logic [3:0]              out_tail,
  output logic                    out_flush,
  output logic [BYPASS_BINS-1:0]  out_bins,
  output logic [6:0]              out_raw_count,
  output logic [63:0]             out_data,
  output logic                    out_fill
);

  localparam logic [2:0] KIND_BINS  = 3'd0;
  localparam logic [2:0] KIND_SLICE = 3'd1;
  localparam logic [2:0] KIND_INIT  = 3'd5;

  logic       fire;
  logic       is_bins;
  logic       term;
  logic [8:0] range;
  logic [8:0] range1;
  logic [8:0] range2;
  logic [8:0] range_term;
  logic [8:0] range_next;
  logic [8:0] add0;
  logic [8:0] add1;
  logic [2:0] shift0;
  logic [2:0] shift1;

  assign in_ready = ~out_valid | out_ready;
  assign fire     = in_valid & in_ready;
  assign is_bins     = in_kind == KIND_BINS;
  assign term     = is_bins & in_term;

  // -------------------------------------------------------------------------
  // Regular bins
  // -------------------------------------------------------------------------

  lyssa_coder_range_step u_step0 (
    .range      (range),
    .row        (in_data[31:0]),
    .active     (is_bins & (in_reg_count != 2'd0)),
    .lps        (in_lps0),
    .range_next (range1),
    .shift      (shift0),
    .add        (add0)
  );

  lyssa_coder_range_step u_step1 (
    .range      (range1),
    .row        (in_data[63:32]),
    .active     (is_bins & in_reg_count[1]),
    .lps        (in_lps1),
    .range_next (range2),
    .shift      (shift1),
    .add        (add1)
  );

  // -------------------------------------------------------------------------
  // Terminate bin
  // -------------------------------------------------------------------------

  // Range 256 and 257 are the only ones that renormalize. After a flush the
  // range is left as it is, since INIT or SLICE sets it again.
  assign range_term = range2 - 9'd2;
  assign range_next = term ? (range_term[8] ? range_term : {range_term[7:0], 1'b0}) : range2;

  always_ff @(posedge clk) begin
    if (fire && is_bins) begin
      range <= range_next;
    end else if (fire && (in_kind == KIND_SLICE || in_kind == KIND_INIT)) begin
      range <= 9'd510;
    end
  end

  // -------------------------------------------------------------------------
  // Output
  // -------------------------------------------------------------------------

  logic [BYPASS_BINS-1:0] bins_reversed;

  // first bin in the top bit, bins past the count cleared
  always_comb begin
    for (int i = 0; i < BYPASS_BINS; i++) begin
      bins_reversed[BYPASS_BINS-1-i] = in_byp_bins[i] & (4'(i) < in_byp_count);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (in_ready) begin
      out_valid <= in_valid;
    end
  end

  logic out_data_clk;
  logic out_field_clk;

  // output register clock gates
  lyssa_clock_gate u_out_data_gate (
    .clk         (clk),
    .enable      (fire),
    .test_enable (scan_en),
    .gated_clk   (out_data_clk)
  );

  lyssa_clock_gate u_out_field_gate (
    .clk         (clk),
    .enable      (fire),
    .test_enable (scan_en),
    .gated_clk   (out_field_clk)
  );

  always_ff @(posedge out_data_clk) begin
    out_data <= in_data;
  end

  always_ff @(posedge out_field_clk) begin
    out_kind      <= in_kind;
    out_add0      <= add0;
    out_shift0    <= shift0;
    out_add1      <= add1;
    out_shift1    <= shift1;
    out_raw_count <= in_raw_count;
    out_fill      <= in_fill;
    if (term) begin
      out_base  <= range_term;
      out_tail  <= in_term_bin ? 4'd10 : {3'd0, ~range_term[8]};
      out_flush <= in_term_bin;
      out_bins  <= '0;
    end else begin
      out_base  <= range2;
      out_tail  <= in_byp_count;
      out_flush <= 1'b0;
      out_bins  <= bins_reversed;
    end
  end

endmodule
