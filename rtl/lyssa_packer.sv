// ---------------------------------------------------------------------------
// lyssa_packer.sv: NAL unit bytes, output FIFO and AXI4-Stream
// ---------------------------------------------------------------------------

module lyssa_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // from the coder
  input  logic         pk_valid,
  output logic         pk_ready,
  input  logic [1:0]   pk_kind,
  input  logic [6:0]   pk_count,
  input  logic [63:0]  pk_bits,
  input  logic         pk_fill,

  // slice data stream
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [31:0]  m_axis_tdata,
  output logic [3:0]   m_axis_tkeep,
  output logic         m_axis_tlast,

  // status and counter taps
  output logic         status_fifo_empty,
  output logic [2:0]   count_bytes_add,
  output logic         count_slice_add
);

  // -------------------------------------------------------------------------
  // Input skid
  // -------------------------------------------------------------------------

  localparam int PK_BITS = 2 + 7 + 64 + 1;
  localparam int PK_HALF = PK_BITS / 2;

  logic [PK_BITS-1:0] in_word;
  logic [PK_BITS-1:0] head_word;
  logic [PK_BITS-1:0] spare_word;
  logic               head_valid;
  logic               spare_valid;
  logic               head_ready;
  logic               push;

  assign in_word  = {pk_kind, pk_count, pk_bits, pk_fill};
  assign pk_ready = ~spare_valid;
  assign push     = pk_valid & pk_ready;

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
    head_word[PK_HALF-1:0] <= spare_valid ? spare_word[PK_HALF-1:0] : in_word[PK_HALF-1:0];
  end

  always_ff @(posedge head_high_clk) begin
    head_word[PK_BITS-1:PK_HALF] <= spare_valid ? spare_word[PK_BITS-1:PK_HALF] : in_word[PK_BITS-1:PK_HALF];
  end

  always_ff @(posedge spare_low_clk) begin
    spare_word[PK_HALF-1:0] <= in_word[PK_HALF-1:0];
  end

  always_ff @(posedge spare_high_clk) begin
    spare_word[PK_BITS-1:PK_HALF] <= in_word[PK_BITS-1:PK_HALF];
  end

  logic [1:0]   head_kind;
  logic [6:0]   head_count;
  logic [63:0]  head_bits;
  logic         head_fill;

  assign {head_kind, head_count, head_bits, head_fill} = head_word;

  // -------------------------------------------------------------------------
  // Bytes
  // -------------------------------------------------------------------------

  logic        byte_valid;
  logic        byte_ready;
  logic [7:0]  byte0;
  logic [7:0]  byte1;
  logic [1:0]  byte_count;
  logic        byte_raw;
  logic        byte_end;

  lyssa_packer_bytes u_bytes (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (head_valid),
    .in_ready  (head_ready),
    .in_kind   (head_kind),
    .in_count  (head_count),
    .in_bits   (head_bits),
    .in_fill   (head_fill),
    .out_valid (byte_valid),
    .out_ready (byte_ready),
    .out_byte0 (byte0),
    .out_byte1 (byte1),
    .out_count (byte_count),
    .out_raw   (byte_raw),
    .out_end   (byte_end)
  );

  // -------------------------------------------------------------------------
  // Words
  // -------------------------------------------------------------------------

  logic        write_allowed;
  logic        write_en;
  logic [31:0] write_data;
  logic        write_last;
  logic [2:0]  write_bytes;

  lyssa_packer_words u_words (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (byte_valid),
    .in_ready      (byte_ready),
    .in_byte0      (byte0),
    .in_byte1      (byte1),
    .in_count      (byte_count),
    .in_raw        (byte_raw),
    .in_end        (byte_end),
    .write_allowed (write_allowed),
    .write_en      (write_en),
    .write_data    (write_data),
    .write_last    (write_last),
    .write_bytes   (write_bytes)
  );

  // -------------------------------------------------------------------------
  // Output FIFO
  // -------------------------------------------------------------------------

  logic        sram_write;
  logic [7:0]  sram_write_addr;
  logic [31:0] sram_wdata;
  logic        sram_read;
  logic [7:0]  sram_read_addr;
  logic [31:0] sram_rdata;

  lyssa_packer_fifo u_fifo (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .write_allowed     (write_allowed),
    .write_en          (write_en),
    .write_data        (write_data),
    .write_last        (write_last),
    .write_bytes       (write_bytes),
    .sram_write        (sram_write),
    .sram_write_addr   (sram_write_addr),
    .sram_wdata        (sram_wdata),
    .sram_read         (sram_read),
    .sram_read_addr    (sram_read_addr),
    .sram_rdata        (sram_rdata),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tready     (m_axis_tready),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tkeep      (m_axis_tkeep),
    .m_axis_tlast      (m_axis_tlast),
    .status_fifo_empty (status_fifo_empty),
    .count_bytes_add   (count_bytes_add),
    .count_slice_add   (count_slice_add)
  );

  lyssa_sram_32x256 u_out_fifo (
    .clk      (clk),
    .p0_en    (sram_write),
    .p0_we    (1'b1),
    .p0_mask  (4'b1111),
    .p0_addr  (sram_write_addr),
    .p0_wdata (sram_wdata),
    .p0_rdata (),
    .p1_en    (sram_read),
    .p1_addr  (sram_read_addr),
    .p1_rdata (sram_rdata)
  );

endmodule
