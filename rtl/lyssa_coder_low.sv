// ---------------------------------------------------------------------------
// lyssa_coder_low.sv: codILow update and each cycle's output bits
// ---------------------------------------------------------------------------

module lyssa_coder_low #(
  parameter int BYPASS_BINS = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    in_valid,
  output logic                    in_ready,
  input  logic [2:0]              in_kind,
  input  logic [8:0]              in_add0,
  input  logic [2:0]              in_shift0,
  input  logic [8:0]              in_add1,
  input  logic [2:0]              in_shift1,
  input  logic [8:0]              in_base,
  input  logic [3:0]              in_tail,
  input  logic                    in_flush,
  input  logic [BYPASS_BINS-1:0]  in_bins,
  input  logic [6:0]              in_raw_count,
  input  logic [63:0]             in_data,
  input  logic                    in_fill,

  // the carry in bit out_shift, and the bits below it in output order
  output logic                    out_valid,
  input  logic                    out_ready,
  output logic [2:0]              out_kind,
  output logic [22:0]             out_chunk,
  output logic [4:0]              out_shift,
  output logic                    out_flush,
  output logic [6:0]              out_raw_count,
  output logic [63:0]             out_data,
  output logic                    out_fill
);

  localparam logic [2:0] KIND_BINS  = 3'd0;
  localparam logic [2:0] KIND_SLICE = 3'd1;
  localparam logic [2:0] KIND_INIT  = 3'd5;

  // Up to 22 bits leave codILow in one cycle: two regular bins of 6 and a
  // flush of 10, which is renormalization by 7 and the 3 flushed bits.
  localparam int SUM_BITS = 33;

  // -------------------------------------------------------------------------
  // Operands
  // -------------------------------------------------------------------------

  // The bins of a cycle add up as
  //   low * 2^S + add0 * 2^S + add1 * 2^(shift1 + tail) + extra
  // where extra is range times the bypass bins read as a binary number, or
  // (range - 2) * 2^10 for a flush.
  logic                         operand_valid;
  logic                         operand_ready;
  logic [2:0]                   operand_kind;
  logic [4:0]                   operand_shift;
  logic [SUM_BITS-1:0]          operand_a;
  logic [SUM_BITS-1:0]          operand_b;
  logic [SUM_BITS-1:0]          operand_x;
  logic                         operand_flush;
  logic [6:0]                   operand_raw_count;
  logic [63:0]                  operand_data;
  logic                         operand_fill;

  logic [4:0]                   total_shift;
  logic [4:0]                   late_shift;
  logic [8+BYPASS_BINS:0]       bypass_product;
  logic [8+BYPASS_BINS:0]       bypass_sum;

  assign late_shift     = 5'(in_shift1) + 5'(in_tail);
  assign total_shift    = 5'(in_shift0) + late_shift;
  assign bypass_product = in_base * in_bins;
  assign bypass_sum     = bypass_product >> (4'(BYPASS_BINS) - in_tail);

  assign in_ready = ~operand_valid | operand_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else if (in_ready) begin
      operand_valid <= in_valid;
    end
  end

  logic operand_load;
  logic operand_data_clk;
  logic operand_a_clk;
  logic operand_b_clk;
  logic operand_x_clk;

  assign operand_load = in_valid && in_ready;

  // operand register clock gates
  lyssa_clock_gate u_operand_data_gate (
    .clk         (clk),
    .enable      (operand_load),
    .test_enable (scan_en),
    .gated_clk   (operand_data_clk)
  );

  lyssa_clock_gate u_operand_a_gate (
    .clk         (clk),
    .enable      (operand_load),
    .test_enable (scan_en),
    .gated_clk   (operand_a_clk)
  );

  lyssa_clock_gate u_operand_b_gate (
    .clk         (clk),
    .enable      (operand_load),
    .test_enable (scan_en),
    .gated_clk   (operand_b_clk)
  );

  lyssa_clock_gate u_operand_x_gate (
    .clk         (clk),
    .enable      (operand_load),
    .test_enable (scan_en),
    .gated_clk   (operand_x_clk)
  );

  always_ff @(posedge operand_data_clk) begin
    operand_data <= in_data;
  end

  always_ff @(posedge operand_a_clk) begin
    operand_kind      <= in_kind;
    operand_shift     <= total_shift;
    operand_a         <= SUM_BITS'(in_add0) << total_shift;
    operand_flush     <= in_flush;
    operand_raw_count <= in_raw_count;
    operand_fill      <= in_fill;
  end

  always_ff @(posedge operand_b_clk) begin
    operand_b <= SUM_BITS'(in_add1) << late_shift;
  end

  always_ff @(posedge operand_x_clk) begin
    operand_x <= in_flush ? SUM_BITS'(in_base) << 10 : SUM_BITS'(bypass_sum);
  end

  // -------------------------------------------------------------------------
  // Low
  // -------------------------------------------------------------------------

  logic                fire;
  logic [9:0]          low;
  logic [SUM_BITS-1:0] sum;

  assign operand_ready = ~out_valid | out_ready;
  assign fire          = operand_valid & operand_ready;

  // only bits 9:0 of the sum go round the loop
  assign sum = (SUM_BITS'(low) << operand_shift) + operand_a + operand_b + operand_x;

  always_ff @(posedge clk) begin
    if (fire && operand_kind == KIND_BINS) begin
      low <= sum[9:0];
    end else if (fire && (operand_kind == KIND_SLICE || operand_kind == KIND_INIT)) begin
      low <= 10'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (operand_ready) begin
      out_valid <= operand_valid;
    end
  end

  // The last bit of a flush is written as 1, the rbsp_stop_one_bit at the
  // end of a slice.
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
    out_data <= operand_data;
  end

  always_ff @(posedge out_field_clk) begin
    out_kind      <= operand_kind;
    out_chunk     <= {sum[32:11], sum[10] | operand_flush};
    out_shift     <= operand_shift;
    out_flush     <= operand_flush;
    out_raw_count <= operand_raw_count;
    out_fill      <= operand_fill;
  end

endmodule
