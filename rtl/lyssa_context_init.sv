// ---------------------------------------------------------------------------
// lyssa_context_init.sv: context table initialization and m,n access
// ---------------------------------------------------------------------------

module lyssa_context_init (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // initialization request
  input  logic        start,
  input  logic [1:0]  slice_type,
  input  logic [5:0]  qp,
  output logic        busy,

  // m,n table access from the register block
  input  logic        mn_req,
  input  logic        mn_write,
  input  logic        mn_table,
  input  logic [8:0]  mn_addr,
  input  logic [31:0] mn_wdata,
  input  logic [3:0]  mn_wstrb,
  output logic        mn_ack,
  output logic [31:0] mn_rdata,

  // port 0 of both m,n SRAMs
  output logic        sram_i_en,
  output logic        sram_pb_en,
  output logic        sram_we,
  output logic [3:0]  sram_mask,
  output logic [8:0]  sram_addr,
  output logic [31:0] sram_wdata,
  input  logic [31:0] sram_i_rdata,
  input  logic [31:0] sram_pb_rdata,

  // standby context table
  output logic        table_we,
  output logic [9:0]  table_addr,
  output logic [6:0]  table_state
);

  // -------------------------------------------------------------------------
  // SRAM read data
  // -------------------------------------------------------------------------

  logic [31:0] capture_i;
  logic [31:0] capture_pb;

  always_ff @(posedge clk) begin
    capture_i  <= sram_i_rdata;
    capture_pb <= sram_pb_rdata;
  end

  // -------------------------------------------------------------------------
  // Register access
  // -------------------------------------------------------------------------

  logic access_take;
  logic access_issued;
  logic access_data;
  logic access_guard;

  // The request stays high in the cycle after the acknowledge, so a new
  // access is taken only from the cycle after that.
  assign access_take = mn_req & ~(access_issued | access_data | mn_ack | access_guard);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_issued <= 1'b0;
      access_data   <= 1'b0;
      mn_ack        <= 1'b0;
      access_guard  <= 1'b0;
    end else begin
      access_issued <= access_take;
      access_data   <= access_issued;
      mn_ack        <= access_data;
      access_guard  <= mn_ack;
    end
  end

  logic access_clk;

  // read data clock gate
  lyssa_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (access_data),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    mn_rdata <= mn_table ? capture_pb : capture_i;
  end

  // -------------------------------------------------------------------------
  // Word reads
  // -------------------------------------------------------------------------

  logic        reading;
  logic        use_i;
  logic [5:0]  qp_clipped;
  logic [9:0]  read_word;
  logic        read_issue;
  logic        read_issued;
  logic        read_data;

  // a register access takes the port, and reads are two cycles apart
  assign read_issue = reading & ~access_take & ~read_issued;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading     <= 1'b0;
      read_issued <= 1'b0;
      read_data   <= 1'b0;
    end else if (start) begin
      reading     <= 1'b1;
      read_issued <= 1'b0;
      read_data   <= 1'b0;
    end else begin
      reading     <= reading & ~(read_issue & (read_word == 10'd511));
      read_issued <= read_issue;
      read_data   <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_word  <= 10'd0;
      use_i      <= slice_type == 2'd2;
      qp_clipped <= (qp > 6'd51) ? 6'd51 : qp;
    end else if (read_issue) begin
      read_word  <= read_word + 10'd1;
    end
  end

  assign sram_i_en  = access_take ? ~mn_table : read_issue & use_i;
  assign sram_pb_en = access_take ? mn_table : read_issue & ~use_i;
  assign sram_we    = access_take & mn_write;
  assign sram_mask  = mn_wstrb;
  assign sram_addr  = access_take ? mn_addr : read_word[8:0];
  assign sram_wdata = mn_wdata;

  // -------------------------------------------------------------------------
  // Halves of a word
  // -------------------------------------------------------------------------

  logic [31:0] pair;
  logic        pair_low;
  logic        pair_high;
  logic [15:0] half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_low  <= 1'b0;
      pair_high <= 1'b0;
    end else if (start) begin
      pair_low  <= 1'b0;
      pair_high <= 1'b0;
    end else begin
      pair_low  <= read_data;
      pair_high <= pair_low;
    end
  end

  logic pair_clk;

  // pair clock gate
  lyssa_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (read_data),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair <= use_i ? capture_i : capture_pb;
  end

  assign half = pair_high ? pair[31:16] : pair[15:0];

  // -------------------------------------------------------------------------
  // preCtxState
  // -------------------------------------------------------------------------

  logic               product_valid;
  logic signed [14:0] product;
  logic signed [7:0]  offset;
  logic signed [11:0] pre_state;
  logic [6:0]         clipped;
  logic [9:0]         next_ctx;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      table_we      <= 1'b0;
    end else if (start) begin
      product_valid <= 1'b0;
      table_we      <= 1'b0;
    end else begin
      product_valid <= pair_low | pair_high;
      table_we      <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    product <= $signed(half[7:0]) * $signed({1'b0, qp_clipped});
    offset  <= $signed(half[15:8]);
  end

  assign pre_state = 12'(product >>> 4) + 12'(offset);

  always_comb begin
    if (pre_state < 12'sd1) begin
      clipped = 7'd1;
    end else if (pre_state > 12'sd126) begin
      clipped = 7'd126;
    end else begin
      clipped = pre_state[6:0];
    end
  end

  // state stored as {valMPS, pStateIdx}
  always_ff @(posedge clk) begin
    if (start) begin
      next_ctx <= 10'd0;
    end else if (product_valid) begin
      next_ctx <= next_ctx + 10'd1;
    end
    if (product_valid) begin
      table_addr  <= next_ctx;
      table_state <= (clipped <= 7'd63) ? {1'b0, 6'(7'd63 - clipped)} : {1'b1, 6'(clipped - 7'd64)};
    end
  end

  assign busy = reading | read_issued | read_data | pair_low | pair_high | product_valid | table_we;

endmodule
