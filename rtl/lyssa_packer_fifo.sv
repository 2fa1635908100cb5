// ---------------------------------------------------------------------------
// lyssa_packer_fifo.sv: output FIFO control and AXI4-Stream skid stage
// ---------------------------------------------------------------------------

module lyssa_packer_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // words in
  output logic         write_allowed,
  input  logic         write_en,
  input  logic [31:0]  write_data,
  input  logic         write_last,
  input  logic [2:0]   write_bytes,

  // FIFO SRAM, written on port 0 and read on port 1
  output logic         sram_write,
  output logic [7:0]   sram_write_addr,
  output logic [31:0]  sram_wdata,
  output logic         sram_read,
  output logic [7:0]   sram_read_addr,
  input  logic [31:0]  sram_rdata,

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
  // Pointers
  // -------------------------------------------------------------------------

  logic [7:0] write_ptr;
  logic [7:0] read_ptr;
  logic [8:0] words;
  logic       read_issue;

  // The last word of each packet is marked by its address and tkeep in a
  // short queue beside the SRAM.
  logic [7:0] mark_addr [4];
  logic [3:0] mark_keep [4];
  logic [1:0] mark_head;
  logic [1:0] mark_tail;
  logic [2:0] marks;
  logic       mark_hit;

  assign write_allowed = (words != 9'd256) & (marks != 3'd4);
  assign mark_hit      = (marks != 3'd0) & (mark_addr[mark_head] == read_ptr);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= 8'd0;
      read_ptr  <= 8'd0;
      words     <= 9'd0;
      mark_head <= 2'd0;
      mark_tail <= 2'd0;
      marks     <= 3'd0;
    end else begin
      write_ptr <= write_ptr + 8'(write_en);
      read_ptr  <= read_ptr + 8'(read_issue);
      words     <= words + 9'(write_en) - 9'(read_issue);
      mark_tail <= mark_tail + 2'(write_en & write_last);
      mark_head <= mark_head + 2'(read_issue & mark_hit);
      marks     <= marks + 3'(write_en & write_last) - 3'(read_issue & mark_hit);
    end
  end

  always_ff @(posedge clk) begin
    if (write_en && write_last) begin
      mark_addr[mark_tail] <= write_ptr;
      mark_keep[mark_tail] <= 4'b1111 >> (3'd4 - write_bytes);
    end
  end

  assign sram_write      = write_en;
  assign sram_write_addr = write_ptr;
  assign sram_wdata      = write_data;
  assign sram_read       = read_issue;
  assign sram_read_addr  = read_ptr;

  // -------------------------------------------------------------------------
  // Reads
  // -------------------------------------------------------------------------

  // Three entries are the fewest that keep one word a cycle: in a stream
  // the credit counts one word in the queue, one in the head and two reads.
  localparam int QUEUE = 3;

  logic [31:0] capture;
  logic        read_issued;
  logic        read_data;
  logic [4:0]  tag_issued;
  logic [4:0]  tag_data;
  logic [2:0]  queued;
  logic        skid_valid;
  logic        head_valid;
  logic [2:0]  held;

  // A word is read only while the queue, skid and head have room for it and
  // for every read in flight, so tready never reaches the SRAM.
  assign held       = queued + 3'(skid_valid) + 3'(head_valid) + 3'(read_issued) + 3'(read_data);
  assign read_issue = (words != 9'd0) & (held < 3'(QUEUE + 2));

  always_ff @(posedge clk) begin
    capture <= sram_rdata;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_data   <= 1'b0;
    end else begin
      read_issued <= read_issue;
      read_data   <= read_issued;
    end
  end

  // {tlast, tkeep}
  always_ff @(posedge clk) begin
    tag_issued <= mark_hit ? {1'b1, mark_keep[mark_head]} : 5'b01111;
    tag_data   <= tag_issued;
  end

  // -------------------------------------------------------------------------
  // Output queue
  // -------------------------------------------------------------------------

  // {tlast, tkeep, data}, entry 0 first
  logic [36:0] entry_data [QUEUE];
  logic        give;
  logic [2:0]  fill_at;

  // The queue gives its first word whenever the skid is empty, so the word
  // always has a place and no queue enable or gate sees tready.
  assign give    = (queued != 3'd0) & ~skid_valid;
  assign fill_at = queued - 3'(give);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued <= 3'd0;
    end else begin
      queued <= fill_at + 3'(read_data);
    end
  end

  for (genvar i = 0; i < QUEUE; i++) begin : g_entry
    // entry register
    logic [36:0] entry_word;

    assign entry_data[i] = entry_word;

    logic fill;
    logic load;
    logic entry_clk;

    assign fill = read_data && 3'(i) == fill_at;

    // An entry shifts only when the one above holds a word, so empty
    // entries take no clock.
    if (i < QUEUE - 1) begin : g_shift
      assign load = fill || (give && queued > 3'(i + 1));
    end else begin : g_last
      assign load = fill;
    end

    // queue entry clock gate
    lyssa_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    if (i < QUEUE - 1) begin : g_shift_data
      always_ff @(posedge entry_clk) begin
        entry_word <= fill ? {tag_data, capture} : entry_data[i+1];
      end
    end else begin : g_last_data
      always_ff @(posedge entry_clk) begin
        entry_word <= {tag_data, capture};
      end
    end
  end

  // -------------------------------------------------------------------------
  // Stream head and skid
  // -------------------------------------------------------------------------

  logic        pop;
  logic        head_fill;
  logic        head_load;
  logic        offered;
  logic [36:0] offered_word;
  logic        skid_load;
  logic        skid_clk;
  logic [36:0] skid_word;
  logic [31:0] head_data;
  logic [4:0]  head_tag;

  assign pop       = head_valid & m_axis_tready;
  assign offered   = skid_valid | (queued != 3'd0);
  assign head_fill = ~head_valid & offered;
  assign head_load = m_axis_tready ? offered : head_fill;

  assign offered_word = skid_valid ? skid_word : entry_data[0];

  // The skid loads every word given to a full head, since its gate cannot
  // wait for tready. A word given to an empty head goes straight there.
  assign skid_load = give & head_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      head_valid <= offered | (head_valid & ~m_axis_tready);
      skid_valid <= offered & head_valid & ~m_axis_tready;
    end
  end

  // skid clock gate
  lyssa_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_word <= entry_data[0];
  end

  // The head stays on the free clock: its load carries tready, which would
  // reach a gate enable too late.
  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data <= offered_word[31:0];
    end
  end

  // Tlast and tkeep leave the block from here, so their bits have a reset
  // and are never unknown at the ports.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_tag <= 5'd0;
    end else if (head_load) begin
      head_tag <= offered_word[36:32];
    end
  end

  assign m_axis_tvalid = head_valid;
  assign m_axis_tdata  = head_data;
  assign m_axis_tkeep  = head_tag[3:0];
  assign m_axis_tlast  = head_tag[4];

  // -------------------------------------------------------------------------
  // Status and counter taps
  // -------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_fifo_empty <= 1'b1;
      count_bytes_add   <= 3'd0;
      count_slice_add   <= 1'b0;
    end else begin
      status_fifo_empty <= (words == 9'd0) & (held == 3'd0);
      count_bytes_add   <= pop ? 3'(m_axis_tkeep[0]) + 3'(m_axis_tkeep[1]) + 3'(m_axis_tkeep[2]) + 3'(m_axis_tkeep[3]) : 3'd0;
      count_slice_add   <= pop & m_axis_tlast;
    end
  end

endmodule
