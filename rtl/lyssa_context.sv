// ---------------------------------------------------------------------------
// lyssa_context.sv: context tables, window and state update
// ---------------------------------------------------------------------------

module lyssa_context #(
  parameter int BYPASS_BINS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // bundles from the binarizer
  input  logic         bun_valid,
  output logic         bun_ready,
  input  logic [2:0]   bun_kind,
  input  logic [1:0]   bun_reg_count,
  input  logic [9:0]   bun_reg_ctx0,
  input  logic         bun_reg_bin0,
  input  logic [9:0]   bun_reg_ctx1,
  input  logic         bun_reg_bin1,
  input  logic [3:0]   bun_byp_count,
  input  logic [7:0]   bun_byp_bins,
  input  logic         bun_term,
  input  logic         bun_term_bin,
  input  logic [1:0]   bun_slice_type,
  input  logic [5:0]   bun_qp,
  input  logic [6:0]   bun_raw_count,
  input  logic [63:0]  bun_raw_bits,
  input  logic         bun_fill,

  // m,n table access from the register block
  input  logic         mn_req,
  input  logic         mn_write,
  input  logic         mn_table,
  input  logic [8:0]   mn_addr,
  input  logic [31:0]  mn_wdata,
  input  logic [3:0]   mn_wstrb,
  output logic         mn_ack,
  output logic [31:0]  mn_rdata,

  // status and counter taps
  output logic         status_prepared,
  output logic         status_initializing,
  output logic         status_active,
  output logic [1:0]   count_regular_add,
  output logic [3:0]   count_bypass_add,
  output logic         count_terminate_add,

  // to the coder
  output logic         cx_valid,
  input  logic         cx_ready,
  output logic [2:0]   cx_kind,
  output logic [1:0]   cx_reg_count,
  output logic         cx_lps0,
  output logic         cx_lps1,
  output logic [3:0]   cx_byp_count,
  output logic [7:0]   cx_byp_bins,
  output logic         cx_term,
  output logic         cx_term_bin,
  output logic [6:0]   cx_raw_count,
  output logic [63:0]  cx_data,
  output logic         cx_fill
);

  localparam logic [2:0] KIND_BINS    = 3'd0;
  localparam logic [2:0] KIND_SLICE   = 3'd1;
  localparam logic [2:0] KIND_PREPARE = 3'd2;
  localparam logic [2:0] KIND_INVALID = 3'd7;

  // -------------------------------------------------------------------------
  // Input skid
  // -------------------------------------------------------------------------

  localparam int BUNDLE_BITS = 121;

  logic [BUNDLE_BITS-1:0] in_word;
  logic [BUNDLE_BITS-1:0] head_word;
  logic [BUNDLE_BITS-1:0] spare_word;
  logic                   head_valid;
  logic                   spare_valid;
  logic                   head_pop;
  logic                   bun_push;

  assign in_word = {bun_kind, bun_reg_count, bun_reg_ctx0, bun_reg_bin0, bun_reg_ctx1, bun_reg_bin1,
                    bun_byp_count, bun_byp_bins, bun_term, bun_term_bin, bun_slice_type, bun_qp,
                    bun_raw_count, bun_raw_bits, bun_fill};

  assign bun_ready = ~spare_valid;
  assign bun_push  = bun_valid & bun_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else if (!head_valid || head_pop) begin
      head_valid  <= spare_valid | bun_push;
      spare_valid <= 1'b0;
    end else if (bun_push) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!head_valid || head_pop) begin
      head_word <= spare_valid ? spare_word : in_word;
    end else if (bun_push) begin
      spare_word <= in_word;
    end
  end

  // counters take the bins as the bundle is accepted
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_regular_add   <= 2'd0;
      count_bypass_add    <= 4'd0;
      count_terminate_add <= 1'b0;
    end else begin
      count_regular_add   <= (bun_push && bun_kind == KIND_BINS) ? bun_reg_count : 2'd0;
      count_bypass_add    <= (bun_push && bun_kind == KIND_BINS) ? bun_byp_count : 4'd0;
      count_terminate_add <= bun_push & (bun_kind == KIND_BINS) & bun_term;
    end
  end

  // -------------------------------------------------------------------------
  // Head bundle
  // -------------------------------------------------------------------------

  logic [2:0]   head_kind;
  logic [1:0]   head_reg_count;
  logic [9:0]   head_ctx0;
  logic         head_bin0;
  logic [9:0]   head_ctx1;
  logic         head_bin1;
  logic [3:0]   head_byp_count;
  logic [7:0]   head_byp_bins;
  logic         head_term;
  logic         head_term_bin;
  logic [1:0]   head_slice_type;
  logic [5:0]   head_qp;
  logic [6:0]   head_raw_count;
  logic [63:0]  head_raw_bits;
  logic         head_fill;

  assign {head_kind, head_reg_count, head_ctx0, head_bin0, head_ctx1, head_bin1,
          head_byp_count, head_byp_bins, head_term, head_term_bin, head_slice_type, head_qp,
          head_raw_count, head_raw_bits, head_fill} = head_word;

  // -------------------------------------------------------------------------
  // Table control
  // -------------------------------------------------------------------------

  logic        prepared;
  logic [1:0]  prepared_type;
  logic [5:0]  prepared_qp;
  logic        active;
  logic        init_start;
  logic        init_busy;
  logic        slice_match;
  logic        swap;

  assign slice_match = prepared & (prepared_type == head_slice_type) & (prepared_qp == head_qp);

  // A PREPARE restarts the standby table's initialization. A SLICE whose
  // parameters were not prepared starts one of its own and waits for it.
  assign init_start = head_valid & ((head_kind == KIND_PREPARE) | ((head_kind == KIND_SLICE) & ~slice_match));
  assign swap       = head_pop & (head_kind == KIND_SLICE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prepared <= 1'b0;
      active   <= 1'b0;
    end else begin
      if (init_start) begin
        prepared <= 1'b1;
      end else if (swap) begin
        prepared <= 1'b0;
      end
      if (swap) begin
        active <= ~active;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (init_start) begin
      prepared_type <= head_slice_type;
      prepared_qp   <= head_qp;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_prepared     <= 1'b0;
      status_initializing <= 1'b0;
      status_active       <= 1'b0;
    end else begin
      status_prepared     <= prepared & ~init_busy;
      status_initializing <= init_busy;
      status_active       <= active;
    end
  end

  // -------------------------------------------------------------------------
  // Initialization and m,n tables
  // -------------------------------------------------------------------------

  logic        mn_i_en;
  logic        mn_pb_en;
  logic        mn_we;
  logic [3:0]  mn_mask;
  logic [8:0]  mn_sram_addr;
  logic [31:0] mn_sram_wdata;
  logic [31:0] mn_i_rdata;
  logic [31:0] mn_pb_rdata;
  logic        init_we;
  logic [9:0]  init_addr;
  logic [6:0]  init_state;

  lyssa_context_init u_init (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .start         (init_start),
    .slice_type    (head_slice_type),
    .qp            (head_qp),
    .busy          (init_busy),
    .mn_req        (mn_req),
    .mn_write      (mn_write),
    .mn_table      (mn_table),
    .mn_addr       (mn_addr),
    .mn_wdata      (mn_wdata),
    .mn_wstrb      (mn_wstrb),
    .mn_ack        (mn_ack),
    .mn_rdata      (mn_rdata),
    .sram_i_en     (mn_i_en),
    .sram_pb_en    (mn_pb_en),
    .sram_we       (mn_we),
    .sram_mask     (mn_mask),
    .sram_addr     (mn_sram_addr),
    .sram_wdata    (mn_sram_wdata),
    .sram_i_rdata  (mn_i_rdata),
    .sram_pb_rdata (mn_pb_rdata),
    .table_we      (init_we),
    .table_addr    (init_addr),
    .table_state   (init_state)
  );

  lyssa_sram_32x512 u_mn_i (
    .clk      (clk),
    .p0_en    (mn_i_en),
    .p0_we    (mn_we),
    .p0_mask  (mn_mask),
    .p0_addr  (mn_sram_addr),
    .p0_wdata (mn_sram_wdata),
    .p0_rdata (mn_i_rdata),
    .p1_en    (1'b0),
    .p1_addr  (9'd0),
    .p1_rdata ()
  );

  lyssa_sram_32x512 u_mn_pb (
    .clk      (clk),
    .p0_en    (mn_pb_en),
    .p0_we    (mn_we),
    .p0_mask  (mn_mask),
    .p0_addr  (mn_sram_addr),
    .p0_wdata (mn_sram_wdata),
    .p0_rdata (mn_pb_rdata),
    .p1_en    (1'b0),
    .p1_addr  (9'd0),
    .p1_rdata ()
  );

  // -------------------------------------------------------------------------
  // Context tables
  // -------------------------------------------------------------------------

  logic       fill_read;
  logic [7:0] fill_read_pair;
  logic [7:0] table0_p0_rdata;
  logic [7:0] table0_p1_rdata;
  logic [7:0] table1_p0_rdata;
  logic [7:0] table1_p1_rdata;

  // The active table is read by the fill on both ports, and the standby
  // table written by the initialization on port 0.
  lyssa_sram_8x1024 u_table0 (
    .clk      (clk),
    .p0_en    (active ? init_we : fill_read),
    .p0_we    (active & init_we),
    .p0_mask  (1'b1),
    .p0_addr  (active ? init_addr : {1'b0, fill_read_pair, 1'b0}),
    .p0_wdata ({1'b0, init_state}),
    .p0_rdata (table0_p0_rdata),
    .p1_en    (~active & fill_read),
    .p1_addr  ({1'b0, fill_read_pair, 1'b1}),
    .p1_rdata (table0_p1_rdata)
  );

  lyssa_sram_8x1024 u_table1 (
    .clk      (clk),
    .p0_en    (active ? fill_read : init_we),
    .p0_we    (~active & init_we),
    .p0_mask  (1'b1),
    .p0_addr  (active ? {1'b0, fill_read_pair, 1'b0} : init_addr),
    .p0_wdata ({1'b0, init_state}),
    .p0_rdata (table1_p0_rdata),
    .p1_en    (active & fill_read),
    .p1_addr  ({1'b0, fill_read_pair, 1'b1}),
    .p1_rdata (table1_p1_rdata)
  );

  // -------------------------------------------------------------------------
  // Window
  // -------------------------------------------------------------------------

  logic       fill_write;
  logic [7:0] fill_write_pair;
  logic [6:0] fill_even;
  logic [6:0] fill_odd;
  logic       write0_en;
  logic [8:0] write0_ctx;
  logic [6:0] write0_state;
  logic       write1_en;
  logic [8:0] write1_ctx;
  logic [6:0] write1_state;
  logic       read0_valid;
  logic [6:0] read0_state;
  logic       read1_valid;
  logic [6:0] read1_state;

  lyssa_context_fill u_fill (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (swap),
    .active          (active),
    .ports_free      (~write0_en & ~write1_en & ~swap),
    .read_en         (fill_read),
    .read_pair       (fill_read_pair),
    .table0_p0_rdata (table0_p0_rdata),
    .table0_p1_rdata (table0_p1_rdata),
    .table1_p0_rdata (table1_p0_rdata),
    .table1_p1_rdata (table1_p1_rdata),
    .write_en        (fill_write),
    .write_pair      (fill_write_pair),
    .write_even      (fill_even),
    .write_odd       (fill_odd)
  );

  // state updates take the ports first, and the fill writes when both are free
  lyssa_context_window u_window (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .clear      (swap),
    .fill       (fill_write),
    .wr_a_en    (write0_en | fill_write),
    .wr_a_ctx   (write0_en ? write0_ctx : {fill_write_pair, 1'b0}),
    .wr_a_state (write0_en ? write0_state : fill_even),
    .wr_b_en    (write1_en | fill_write),
    .wr_b_ctx   (write1_en ? write1_ctx : {fill_write_pair, 1'b1}),
    .wr_b_state (write1_en ? write1_state : fill_odd),
    .rd_a_ctx   (head_ctx0[8:0]),
    .rd_b_ctx   (head_ctx1[8:0]),
    .rd_a_valid (read0_valid),
    .rd_a_state (read0_state),
    .rd_b_valid (read1_valid),
    .rd_b_state (read1_state)
  );

  // -------------------------------------------------------------------------
  // Head acceptance
  // -------------------------------------------------------------------------

  logic s1_ready;
  logic head_bins;
  logic contexts_ready;
  logic s1_load;

  assign head_bins      = head_kind == KIND_BINS;
  assign contexts_ready = ~head_bins | ((head_reg_count == 2'd0) | read0_valid) & (~head_reg_count[1] | read1_valid);

  always_comb begin
    case (head_kind)
      KIND_PREPARE, KIND_INVALID: head_pop = head_valid;
      KIND_SLICE:                 head_pop = head_valid & slice_match & ~init_busy & s1_ready;
      default:                    head_pop = head_valid & contexts_ready & s1_ready;
    endcase
  end

  assign s1_load = head_pop & (head_kind != KIND_PREPARE) & (head_kind != KIND_INVALID);

  // -------------------------------------------------------------------------
  // State update
  // -------------------------------------------------------------------------

  logic                   s1_valid;
  logic [2:0]             s1_kind;
  logic [1:0]             s1_count;
  logic [8:0]             s1_ctx0;
  logic                   s1_bin0;
  logic [8:0]             s1_ctx1;
  logic                   s1_bin1;
  logic [6:0]             s1_state0;
  logic [6:0]             s1_state1;
  logic [3:0]             s1_byp_count;
  logic [BYPASS_BINS-1:0] s1_byp_bins;
  logic                   s1_term;
  logic                   s1_term_bin;
  logic [6:0]             s1_raw_count;
  logic [63:0]            s1_raw_bits;
  logic                   s1_fill;
  logic                   s1_fire;
  logic                   s2_ready;

  logic                   update0;
  logic                   update1;
  logic                   same;
  logic [6:0]             new0;
  logic [6:0]             new1;
  logic [6:0]             state1;
  logic                   lps0;
  logic                   lps1;
  logic [31:0]            row0;
  logic [31:0]            row1;

  assign update0 = s1_valid & (s1_kind == KIND_BINS) & (s1_count != 2'd0);
  assign update1 = s1_valid & (s1_kind == KIND_BINS) & s1_count[1];
  assign same    = s1_ctx1 == s1_ctx0;

  lyssa_context_state_next u_next0 (
    .state (s1_state0),
    .bin   (s1_bin0),
    .next  (new0),
    .lps   (lps0)
  );

  // the second bin sees the first one's new state on the same context
  assign state1 = same ? new0 : s1_state1;

  lyssa_context_state_next u_next1 (
    .state (state1),
    .bin   (s1_bin1),
    .next  (new1),
    .lps   (lps1)
  );

  lyssa_context_range_row u_row0 (
    .state (s1_state0[5:0]),
    .row   (row0)
  );

  lyssa_context_range_row u_row1 (
    .state (state1[5:0]),
    .row   (row1)
  );

  // New states reach the window one cycle after the update stage passes
  // them on, so the newest of its results and of the pending writes
  // overrides the window's value.
  logic [6:0] forward0;
  logic [6:0] forward1;

  always_comb begin
    if (update1 && head_ctx0[8:0] == s1_ctx1) begin
      forward0 = new1;
    end else if (update0 && head_ctx0[8:0] == s1_ctx0) begin
      forward0 = new0;
    end else if (write1_en && head_ctx0[8:0] == write1_ctx) begin
      forward0 = write1_state;
    end else if (write0_en && head_ctx0[8:0] == write0_ctx) begin
      forward0 = write0_state;
    end else begin
      forward0 = read0_state;
    end
  end

  always_comb begin
    if (update1 && head_ctx1[8:0] == s1_ctx1) begin
      forward1 = new1;
    end else if (update0 && head_ctx1[8:0] == s1_ctx0) begin
      forward1 = new0;
    end else if (write1_en && head_ctx1[8:0] == write1_ctx) begin
      forward1 = write1_state;
    end else if (write0_en && head_ctx1[8:0] == write0_ctx) begin
      forward1 = write0_state;
    end else begin
      forward1 = read1_state;
    end
  end

  assign s2_ready = ~cx_valid | cx_ready;
  assign s1_ready = ~s1_valid | s2_ready;
  assign s1_fire  = s1_valid & s2_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid  <= 1'b0;
      write0_en <= 1'b0;
      write1_en <= 1'b0;
    end else begin
      if (s1_ready) begin
        s1_valid <= s1_load;
      end
      write0_en <= s1_fire & update0;
      write1_en <= s1_fire & update1;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_load) begin
      s1_kind      <= head_kind;
      s1_count     <= head_reg_count;
      s1_ctx0      <= head_ctx0[8:0];
      s1_bin0      <= head_bin0;
      s1_ctx1      <= head_ctx1[8:0];
      s1_bin1      <= head_bin1;
      s1_state0    <= forward0;
      s1_state1    <= forward1;
      s1_byp_count <= head_byp_count;
      s1_byp_bins  <= head_byp_bins[BYPASS_BINS-1:0];
      s1_term      <= head_term;
      s1_term_bin  <= head_term_bin;
      s1_raw_count <= head_raw_count;
      s1_raw_bits  <= head_raw_bits;
      s1_fill      <= head_fill;
    end
    write0_ctx   <= s1_ctx0;
    write0_state <= new0;
    write1_ctx   <= s1_ctx1;
    write1_state <= new1;
  end

  // -------------------------------------------------------------------------
  // Output to the coder
  // -------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cx_valid <= 1'b0;
    end else if (s2_ready) begin
      cx_valid <= s1_valid;
    end
  end

  logic cx_data_clk;
  logic cx_field_clk;

  // output register clock gates
  lyssa_clock_gate u_cx_data_gate (
    .clk         (clk),
    .enable      (s1_fire),
    .test_enable (scan_en),
    .gated_clk   (cx_data_clk)
  );

  lyssa_clock_gate u_cx_field_gate (
    .clk         (clk),
    .enable      (s1_fire),
    .test_enable (scan_en),
    .gated_clk   (cx_field_clk)
  );

  always_ff @(posedge cx_data_clk) begin
    cx_data <= (s1_kind == KIND_BINS) ? {row1, row0} : s1_raw_bits;
  end

  always_ff @(posedge cx_field_clk) begin
    cx_kind      <= s1_kind;
    cx_reg_count <= s1_count;
    cx_lps0      <= lps0;
    cx_lps1      <= lps1;
    cx_byp_count <= s1_byp_count;
    cx_byp_bins  <= 8'(s1_byp_bins);
    cx_term      <= s1_term;
    cx_term_bin  <= s1_term_bin;
    cx_raw_count <= s1_raw_count;
    cx_fill      <= s1_fill;
  end

endmodule
