// ---------------------------------------------------------------------------
// lyssa_packer_fifo_tb.sv: unit testbench of the output FIFO
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module lyssa_packer_fifo_tb;

  // -------------------------------------------------------------------------
  // Settings
  // -------------------------------------------------------------------------

  localparam real PERIOD_NS = 12.0;
  localparam int  WATCHDOG  = 2_000_000;

  int seed       = 1;
  int total      = 20000;
  int gap_pct    = 20;
  int stall_pct  = 20;
  int packet_max = 64;
  int hold       = 0;
  int rate       = 0;

  // -------------------------------------------------------------------------
  // Design under test
  // -------------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         write_allowed;
  logic         write_en;
  logic         write_wanted = 1'b0;
  logic [31:0]  write_data = '0;
  logic         write_last = 1'b0;
  logic [2:0]   write_bytes = 3'd4;
  logic         sram_write;
  logic [7:0]   sram_write_addr;
  logic [31:0]  sram_wdata;
  logic         sram_read;
  logic [7:0]   sram_read_addr;
  logic [31:0]  sram_rdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic [31:0]  m_axis_tdata;
  logic [3:0]   m_axis_tkeep;
  logic         m_axis_tlast;
  logic         status_fifo_empty;
  logic [2:0]   count_bytes_add;
  logic         count_slice_add;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  assign write_en = write_wanted & write_allowed;

  lyssa_packer_fifo dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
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

  lyssa_sram_32x256 u_sram (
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

  // -------------------------------------------------------------------------
  // Bench state
  // -------------------------------------------------------------------------

  // expected words as {tlast, tkeep, tdata}
  logic [36:0] expected [$];

  bit          running      = 1'b0;
  longint      cycles       = 0;
  int          errors       = 0;
  int          written      = 0;
  int          received     = 0;
  int          packet_left  = 0;
  int          outstanding  = 0;
  int          lagged       = 0;
  longint      first_cycle  = -1;
  longint      last_cycle   = -1;
  int          bubbles      = 0;
  int          stalled      = 0;
  logic        waiting      = 1'b0;
  logic [36:0] waiting_word = '0;
  logic        popped       = 1'b0;
  logic [36:0] popped_word  = '0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 10) $display("BENCH ERROR at cycle %0d: %s", cycles, text);
  endfunction

  function automatic logic [31:0] word_data(int index);
    return 32'(index) * 32'h9e37_79b1 ^ 32'h5a5a_0f0f;
  endfunction

  always @(posedge clk) begin
    cycles <= cycles + 1;
  end

  // -------------------------------------------------------------------------
  // Source
  // -------------------------------------------------------------------------

  always @(posedge clk) begin
    if (running) begin
      logic [2:0] bytes;
      logic       last;

      if (write_en) begin
        expected.push_back({write_last, write_last ? 4'b1111 >> (3'd4 - write_bytes) : 4'b1111, write_data});
        written++;
      end

      if (write_wanted && !write_en) begin
        write_wanted <= 1'b1;
      end else if (written < total && $urandom_range(99) >= gap_pct) begin
        if (packet_left == 0) packet_left = $urandom_range(packet_max, 1);
        packet_left--;
        last  = packet_left == 0 || written + 1 == total;
        bytes = last ? 3'($urandom_range(4, 1)) : 3'd4;
        if (last) packet_left = 0;
        write_wanted <= 1'b1;
        write_data   <= word_data(written);
        write_last   <= last;
        write_bytes  <= bytes;
      end else begin
        write_wanted <= 1'b0;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Sink and stream checks
  // -------------------------------------------------------------------------

  always @(posedge clk) begin
    if (running) begin
      logic [36:0] seen;

      seen = {m_axis_tlast, m_axis_tkeep, m_axis_tdata};

      // handshake hold
      if (waiting && m_axis_tvalid !== 1'b1) fail("tvalid dropped before its transfer");
      if (waiting && m_axis_tvalid === 1'b1 && seen !== waiting_word) begin
        fail($sformatf("word changed while waiting: %h to %h", waiting_word, seen));
      end

      // order and content
      if (m_axis_tvalid && m_axis_tready) begin
        if (expected.size() == 0) begin
          fail($sformatf("word %h with none expected", seen));
        end else begin
          if (seen !== expected[0]) begin
            fail($sformatf("word %0d is %h, expected %h", received, seen, expected[0]));
          end
          void'(expected.pop_front());
        end
        received++;
        if (first_cycle < 0) first_cycle = cycles;
        if (first_cycle >= 0 && last_cycle >= 0 && cycles != last_cycle + 1) bubbles++;
        last_cycle = cycles;
      end

      if (m_axis_tvalid && !m_axis_tready) stalled++;

      waiting      <= m_axis_tvalid & ~m_axis_tready;
      waiting_word <= seen;

      // counter taps, one cycle after the transfer
      if (count_bytes_add !== (popped ? 3'($countones(popped_word[35:32])) : 3'd0)) begin
        fail($sformatf("count_bytes_add %0d", count_bytes_add));
      end
      if (count_slice_add !== (popped & popped_word[36])) fail("count_slice_add wrong");

      popped      <= m_axis_tvalid & m_axis_tready;
      popped_word <= seen;

      // Status shows the words held one cycle before its own edge.
      if (status_fifo_empty !== (lagged == 0)) begin
        fail($sformatf("status_fifo_empty %b with %0d words held", status_fifo_empty, lagged));
      end
      lagged       = outstanding;
      outstanding += int'(write_en) - int'(m_axis_tvalid & m_axis_tready);

      // ready
      if (cycles < hold) begin
        m_axis_tready <= 1'b0;
      end else begin
        m_axis_tready <= $urandom_range(99) >= stall_pct;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Run
  // -------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("words=%d", total));
    void'($value$plusargs("gaps=%d", gap_pct));
    void'($value$plusargs("stalls=%d", stall_pct));
    void'($value$plusargs("packet=%d", packet_max));
    void'($value$plusargs("hold=%d", hold));
    void'($value$plusargs("rate=%d", rate));
    void'($urandom(seed));

    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    if (m_axis_tvalid !== 1'b0) fail("tvalid high after reset");
    if (status_fifo_empty !== 1'b1) fail("status_fifo_empty low after reset");
    running = 1'b1;

    while ((received < total || written < total) && cycles < WATCHDOG) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);

    if (cycles >= WATCHDOG) fail($sformatf("watchdog, %0d written, %0d received", written, received));
    if (expected.size() != 0) fail($sformatf("%0d words missing", expected.size()));
    if (m_axis_tvalid !== 1'b0) fail("tvalid high with no word left");
    if (status_fifo_empty !== 1'b1) fail("status_fifo_empty low with no word left");

    $display("words %0d, stalled cycles %0d, transfer cycles %0d, bubbles %0d",
             received, stalled, last_cycle - first_cycle + 1, bubbles);
    if (rate != 0 && bubbles != 0) fail("stream below one word a cycle");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
