// ---------------------------------------------------------------------------
// lyssa_packer_fifo.sv: output FIFO control and AXI4-Stream register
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

  localparam int QUEUE = 5;

  logic [31:0] capture;
  logic        read_issued;
  logic        read_data;
  logic [4:0]  tag_issued;
  logic [4:0]  tag_data;
  logic [2:0]  queued;

  // A word is read only while the queue has room for it and for every read
  // in flight, so tready never reaches the SRAM.
  assign read_issue = (words != 9'd0) & (queued + 3'(read_issued) + 3'(read_data) < 3'(QUEUE));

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

  // entry 0 drives the stream
  logic [31:0] entry_data [QUEUE];
  logic [4:0]  entry_tag [QUEUE];
  logic        pop;
  logic [2:0]  fill_at;
  logic [2:0]  queued_next;

  assign pop         = m_axis_tvalid & m_axis_tready;
  assign fill_at     = queued - 3'(pop);
  assign queued_next = fill_at + 3'(read_data);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued        <= 3'd0;
      m_axis_tvalid <= 1'b0;
    end else begin
      queued        <= queued_next;
      m_axis_tvalid <= queued_next != 3'd0;
    end
  end

  // entry 0 drives the port and keeps the clock
  logic [31:0] entry_first;

  assign entry_data[0] = entry_first;

  always_ff @(posedge clk) begin
    if (read_data && fill_at == 3'd0) begin
      entry_first <= capture;
    end else if (pop) begin
      entry_first <= entry_data[1];
    end
  end

  for (genvar i = 1; i < QUEUE; i++) begin : g_entry
    // entry registers
    logic [31:0] entry_word;

    assign entry_data[i] = entry_word;

    logic fill;
    logic load;
    logic entry_clk;

    assign fill = read_data && 3'(i) == fill_at;

    if (i < QUEUE - 1) begin : g_shift
      assign load = fill || pop;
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
        entry_word <= fill ? capture : entry_data[i+1];
      end
    end else begin : g_last_data
      always_ff @(posedge entry_clk) begin
        entry_word <= capture;
      end
    end
  end

  // The head is unwritten after reset, and a pop can shift an unwritten
  // entry into it. Tlast and tkeep leave the block from here, so their bits
  // have a reset and are never unknown at the ports.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < QUEUE; i++) begin
        entry_tag[i] <= 5'd0;
      end
    end else begin
      for (int i = 0; i < QUEUE; i++) begin
        if (read_data && 3'(i) == fill_at) begin
          entry_tag[i] <= tag_data;
        end else if (pop && i < QUEUE - 1) begin
          entry_tag[i] <= entry_tag[i+1];
        end
      end
    end
  end

  assign m_axis_tdata = entry_data[0];
  assign m_axis_tkeep = entry_tag[0][3:0];
  assign m_axis_tlast = entry_tag[0][4];

  // -------------------------------------------------------------------------
  // Status and counter taps
  // -------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_fifo_empty <= 1'b1;
      count_bytes_add   <= 3'd0;
      count_slice_add   <= 1'b0;
    end else begin
      status_fifo_empty <= (words == 9'd0) & (queued == 3'd0) & ~read_issued & ~read_data;
      count_bytes_add   <= pop ? 3'(m_axis_tkeep[0]) + 3'(m_axis_tkeep[1]) + 3'(m_axis_tkeep[2]) + 3'(m_axis_tkeep[3]) : 3'd0;
      count_slice_add   <= pop & m_axis_tlast;
    end
  end

endmodule
