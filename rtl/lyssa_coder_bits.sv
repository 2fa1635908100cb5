// ---------------------------------------------------------------------------
// lyssa_coder_bits.sv: carry resolution and bit records for the packer
// ---------------------------------------------------------------------------

module lyssa_coder_bits (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [2:0]   in_kind,
  input  logic [22:0]  in_chunk,
  input  logic [4:0]   in_shift,
  input  logic         in_flush,
  input  logic [6:0]   in_raw_count,
  input  logic [63:0]  in_data,
  input  logic         in_fill,

  output logic         pk_valid,
  input  logic         pk_ready,
  output logic [1:0]   pk_kind,
  output logic [6:0]   pk_count,
  output logic [63:0]  pk_bits,
  output logic         pk_fill
);

  localparam logic [2:0] KIND_BINS  = 3'd0;
  localparam logic [2:0] KIND_SLICE = 3'd1;
  localparam logic [2:0] KIND_RAW   = 3'd3;
  localparam logic [2:0] KIND_ALIGN = 3'd4;
  localparam logic [2:0] KIND_INIT  = 3'd5;

  localparam logic [1:0] PACK_BITS  = 2'd0;
  localparam logic [1:0] PACK_ALIGN = 2'd1;
  localparam logic [1:0] PACK_START = 2'd2;
  localparam logic [1:0] PACK_END   = 2'd3;

  // longest run of a resolved group written in one cycle
  localparam logic [24:0] RUN_STEP = 25'd32;

  // -------------------------------------------------------------------------
  // Chunk
  // -------------------------------------------------------------------------

  logic [31:0] chunk;
  logic [22:0] mask;
  logic [22:0] zeros;
  logic        carry;
  logic        has_zero;
  logic [4:0]  zero_at;

  assign mask     = (23'd1 << in_shift) - 23'd1;
  assign zeros    = ~in_chunk & mask;
  assign chunk    = 32'(in_chunk);
  assign carry    = chunk[in_shift];
  assign has_zero = zeros != 23'd0;

  // last zero bit of the chunk, above a run of ones
  always_comb begin
    zero_at = 5'd0;
    for (int i = 21; i >= 0; i--) begin
      if (zeros[i]) begin
        zero_at = 5'(i);
      end
    end
  end

  // -------------------------------------------------------------------------
  // Pending group
  // -------------------------------------------------------------------------

  // The group is the last 0 written and the run of 1s after it, which a
  // carry turns into a 1 and a run of 0s. The run length has no bound, so
  // a long one leaves in steps while the chunk waits.
  logic        group;
  logic        group_mute;
  logic [24:0] group_run;
  logic        first;

  logic        is_bins;
  logic        resolve;
  logic        keep_run;
  logic        long_run;
  logic        new_group;
  logic        mute_new;
  logic        drop;
  logic [6:0]  tail_count;
  logic        record_ready;

  assign is_bins      = in_kind == KIND_BINS;
  assign resolve   = group & (carry | has_zero | in_flush);
  assign keep_run  = group & ~resolve;
  assign long_run  = resolve & (group_run > RUN_STEP);
  assign new_group = ~in_flush & has_zero;

  // the first bit of a slice or after INIT is not written (firstBitFlag)
  assign mute_new  = first & new_group & (zero_at == in_shift - 5'd1);
  assign drop      = first & (in_shift != 5'd0) & ~mute_new;

  assign tail_count = (in_flush | ~has_zero) ? 7'(in_shift) : 7'(5'(in_shift - 5'd1 - zero_at));

  assign in_ready = record_ready & ~(is_bins & long_run);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group      <= 1'b0;
      group_mute <= 1'b0;
      group_run  <= 25'd0;
      first      <= 1'b1;
    end else if (in_valid && record_ready) begin
      if (in_kind == KIND_SLICE || in_kind == KIND_INIT) begin
        group <= 1'b0;
        first <= 1'b1;
      end else if (is_bins && long_run) begin
        group_mute <= 1'b1;
        group_run  <= group_run - RUN_STEP;
      end else if (is_bins && keep_run) begin
        group_run <= group_run + 25'(in_shift);
        first     <= first & (in_shift == 5'd0);
      end else if (is_bins) begin
        group      <= new_group;
        group_mute <= mute_new;
        group_run  <= 25'(zero_at);
        first      <= first & (in_shift == 5'd0);
      end
    end
  end

  // -------------------------------------------------------------------------
  // Records
  // -------------------------------------------------------------------------

  logic        record_valid;
  logic [1:0]  record_kind;
  logic        record_lead;
  logic        record_lead_bit;
  logic [5:0]  record_run;
  logic [63:0] record_tail;
  logic [6:0]  record_tail_count;
  logic        record_fill;
  logic        compose_ready;

  assign compose_ready = ~pk_valid | pk_ready;
  assign record_ready  = ~record_valid | compose_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else if (record_ready) begin
      record_valid <= in_valid & (in_kind != KIND_INIT);
    end
  end

  logic record_load;
  logic tail_load;
  logic record_tail_clk;
  logic record_field_clk;

  // the tail changes with bits and raw words alone
  assign record_load = in_valid && record_ready;
  assign tail_load   = record_load && (in_kind == KIND_BINS || in_kind == KIND_RAW);

  // record clock gates
  lyssa_clock_gate u_record_tail_gate (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (scan_en),
    .gated_clk   (record_tail_clk)
  );

  lyssa_clock_gate u_record_field_gate (
    .clk         (clk),
    .enable      (record_load),
    .test_enable (scan_en),
    .gated_clk   (record_field_clk)
  );

  always_ff @(posedge record_tail_clk) begin
    if (in_kind == KIND_RAW) begin
      record_tail <= in_data;
    end else begin
      record_tail <= {in_chunk, 41'd0} << (5'd23 - in_shift + 5'(drop));
    end
  end

  always_ff @(posedge record_field_clk) begin
    record_fill <= in_fill;
    case (in_kind)
      KIND_BINS: begin
        record_kind       <= PACK_BITS;
        record_lead       <= resolve & ~group_mute;
        record_lead_bit   <= carry;
        record_run        <= long_run ? 6'd32 : (resolve ? group_run[5:0] : 6'd0);
        record_tail_count <= (long_run | keep_run) ? 7'd0 : tail_count - 7'(drop);
      end
      KIND_RAW: begin
        record_kind       <= PACK_BITS;
        record_lead       <= 1'b0;
        record_run        <= 6'd0;
        record_tail_count <= in_raw_count;
      end
      KIND_ALIGN: begin
        record_kind       <= PACK_ALIGN;
      end
      KIND_SLICE: begin
        record_kind       <= PACK_START;
      end
      default: begin
        record_kind       <= PACK_END;
      end
    endcase
  end

  // -------------------------------------------------------------------------
  // Compose
  // -------------------------------------------------------------------------

  logic [5:0]  group_length;
  logic [63:0] run_ones;
  logic [63:0] group_bits;
  logic [63:0] tail_bits;
  logic [6:0]  total;

  assign group_length = 6'(record_lead) + record_run;
  assign run_ones     = ~(64'hFFFF_FFFF_FFFF_FFFF >> record_run);
  assign tail_bits    = record_tail & ~(64'hFFFF_FFFF_FFFF_FFFF >> record_tail_count);
  assign total        = 7'(group_length) + record_tail_count;

  // a resolved group is a 1 and 0s after a carry, else a 0 and 1s
  always_comb begin
    if (record_lead_bit) begin
      group_bits = {record_lead, 63'd0};
    end else if (record_lead) begin
      group_bits = run_ones >> 1;
    end else begin
      group_bits = run_ones;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pk_valid <= 1'b0;
    end else if (compose_ready) begin
      pk_valid <= record_valid & ((record_kind != PACK_BITS) | (total != 7'd0));
    end
  end

  logic [63:0] pk_next;
  logic        pk_bits_clk;
  logic        pk_field_clk;

  assign pk_next = group_bits | (tail_bits >> group_length);

  // packer word clock gates
  lyssa_clock_gate u_pk_bits_gate (
    .clk         (clk),
    .enable      (compose_ready),
    .test_enable (scan_en),
    .gated_clk   (pk_bits_clk)
  );

  lyssa_clock_gate u_pk_field_gate (
    .clk         (clk),
    .enable      (compose_ready),
    .test_enable (scan_en),
    .gated_clk   (pk_field_clk)
  );

  always_ff @(posedge pk_bits_clk) begin
    pk_bits[31:0] <= pk_next[31:0];
  end

  always_ff @(posedge pk_field_clk) begin
    pk_kind        <= record_kind;
    pk_count       <= total;
    pk_bits[63:32] <= pk_next[63:32];
    pk_fill        <= record_fill;
  end

endmodule
