// ---------------------------------------------------------------------------
// lyssa_coder.sv: binary arithmetic coder
// ---------------------------------------------------------------------------

module lyssa_coder #(
  parameter int BYPASS_BINS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // from the context engine
  input  logic         cx_valid,
  output logic         cx_ready,
  input  logic [2:0]   cx_kind,
  input  logic [1:0]   cx_reg_count,
  input  logic         cx_lps0,
  input  logic         cx_lps1,
  input  logic [3:0]   cx_byp_count,
  input  logic [7:0]   cx_byp_bins,
  input  logic         cx_term,
  input  logic         cx_term_bin,
  input  logic [6:0]   cx_raw_count,
  input  logic [63:0]  cx_data,
  input  logic         cx_fill,

  // to the packer
  output logic         pk_valid,
  input  logic         pk_ready,
  output logic [1:0]   pk_kind,
  output logic [6:0]   pk_count,
  output logic [63:0]  pk_bits,
  output logic         pk_fill
);

  // -------------------------------------------------------------------------
  // Input skid
  // -------------------------------------------------------------------------

  localparam int CX_BITS = 3 + 2 + 1 + 1 + 4 + 8 + 1 + 1 + 7 + 64 + 1;
  localparam int CX_HALF = CX_BITS / 2;

  logic [CX_BITS-1:0] in_word;
  logic [CX_BITS-1:0] head_word;
  logic [CX_BITS-1:0] spare_word;
  logic               head_valid;
  logic               spare_valid;
  logic               head_ready;
  logic               push;

  assign in_word  = {cx_kind, cx_reg_count, cx_lps0, cx_lps1, cx_byp_count, cx_byp_bins,
                     cx_term, cx_term_bin, cx_raw_count, cx_data, cx_fill};
  assign cx_ready = ~spare_valid;
  assign push     = cx_valid & cx_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else if (!head_valid || head_ready) begin
      head_valid  <= spare_valid | push;
      spare_valid <= 1'b0;
    end else if (push) begin
      spare_valid <= 1'b1;
    end
  end

  logic head_load;
  logic spare_load;
  logic head_low_clk;
  logic head_high_clk;
  logic spare_low_clk;
  logic spare_high_clk;

  assign head_load  = !head_valid || head_ready;
  assign spare_load = !head_load && push;

  // skid register clock gates
  lyssa_clock_gate u_head_low_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_low_clk)
  );

  lyssa_clock_gate u_head_high_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_high_clk)
  );

  lyssa_clock_gate u_spare_low_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_low_clk)
  );

  lyssa_clock_gate u_spare_high_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_high_clk)
  );

  always_ff @(posedge head_low_clk) begin
    head_word[CX_HALF-1:0] <= spare_valid ? spare_word[CX_HALF-1:0] : in_word[CX_HALF-1:0];
  end

  always_ff @(posedge head_high_clk) begin
    head_word[CX_BITS-1:CX_HALF] <= spare_valid ? spare_word[CX_BITS-1:CX_HALF] : in_word[CX_BITS-1:CX_HALF];
  end

  always_ff @(posedge spare_low_clk) begin
    spare_word[CX_HALF-1:0] <= in_word[CX_HALF-1:0];
  end

  always_ff @(posedge spare_high_clk) begin
    spare_word[CX_BITS-1:CX_HALF] <= in_word[CX_BITS-1:CX_HALF];
  end

  logic [2:0]   head_kind;
  logic [1:0]   head_reg_count;
  logic         head_lps0;
  logic         head_lps1;
  logic [3:0]   head_byp_count;
  logic [7:0]   head_byp_bins;
  logic         head_term;
  logic         head_term_bin;
  logic [6:0]   head_raw_count;
  logic [63:0]  head_data;
  logic         head_fill;

  assign {head_kind, head_reg_count, head_lps0, head_lps1, head_byp_count, head_byp_bins,
          head_term, head_term_bin, head_raw_count, head_data, head_fill} = head_word;

  // -------------------------------------------------------------------------
  // Range
  // -------------------------------------------------------------------------

  logic                   range_valid;
  logic                   range_ready;
  logic [2:0]             range_kind;
  logic [8:0]             range_add0;
  logic [2:0]             range_shift0;
  logic [8:0]             range_add1;
  logic [2:0]             range_shift1;
  logic [8:0]             range_base;
  logic [3:0]             range_tail;
  logic                   range_flush;
  logic [BYPASS_BINS-1:0] range_bins;
  logic [6:0]             range_raw_count;
  logic [63:0]            range_data;
  logic                   range_fill;

  lyssa_coder_range #(
    .BYPASS_BINS (BYPASS_BINS)
  ) u_range (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .in_valid      (head_valid),
    .in_ready      (head_ready),
    .in_kind       (head_kind),
    .in_reg_count  (head_reg_count),
    .in_lps0       (head_lps0),
    .in_lps1       (head_lps1),
    .in_data       (head_data),
    .in_byp_count  (head_byp_count),
    .in_byp_bins   (head_byp_bins),
    .in_term       (head_term),
    .in_term_bin   (head_term_bin),
    .in_raw_count  (head_raw_count),
    .in_fill       (head_fill),
    .out_valid     (range_valid),
    .out_ready     (range_ready),
    .out_kind      (range_kind),
    .out_add0      (range_add0),
    .out_shift0    (range_shift0),
    .out_add1      (range_add1),
    .out_shift1    (range_shift1),
    .out_base      (range_base),
    .out_tail      (range_tail),
    .out_flush     (range_flush),
    .out_bins      (range_bins),
    .out_raw_count (range_raw_count),
    .out_data      (range_data),
    .out_fill      (range_fill)
  );

  // -------------------------------------------------------------------------
  // Low
  // -------------------------------------------------------------------------

  logic         low_valid;
  logic         low_ready;
  logic [2:0]   low_kind;
  logic [22:0]  low_chunk;
  logic [4:0]   low_shift;
  logic         low_flush;
  logic [6:0]   low_raw_count;
  logic [63:0]  low_data;
  logic         low_fill;

  lyssa_coder_low #(
    .BYPASS_BINS (BYPASS_BINS)
  ) u_low (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .in_valid      (range_valid),
    .in_ready      (range_ready),
    .in_kind       (range_kind),
    .in_add0       (range_add0),
    .in_shift0     (range_shift0),
    .in_add1       (range_add1),
    .in_shift1     (range_shift1),
    .in_base       (range_base),
    .in_tail       (range_tail),
    .in_flush      (range_flush),
    .in_bins       (range_bins),
    .in_raw_count  (range_raw_count),
    .in_data       (range_data),
    .in_fill       (range_fill),
    .out_valid     (low_valid),
    .out_ready     (low_ready),
    .out_kind      (low_kind),
    .out_chunk     (low_chunk),
    .out_shift     (low_shift),
    .out_flush     (low_flush),
    .out_raw_count (low_raw_count),
    .out_data      (low_data),
    .out_fill      (low_fill)
  );

  // -------------------------------------------------------------------------
  // Bits
  // -------------------------------------------------------------------------

  lyssa_coder_bits u_bits (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .in_valid     (low_valid),
    .in_ready     (low_ready),
    .in_kind      (low_kind),
    .in_chunk     (low_chunk),
    .in_shift     (low_shift),
    .in_flush     (low_flush),
    .in_raw_count (low_raw_count),
    .in_data      (low_data),
    .in_fill      (low_fill),
    .pk_valid     (pk_valid),
    .pk_ready     (pk_ready),
    .pk_kind      (pk_kind),
    .pk_count     (pk_count),
    .pk_bits      (pk_bits),
    .pk_fill      (pk_fill)
  );

endmodule
