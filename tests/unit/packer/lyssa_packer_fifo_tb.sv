// ---------------------------------------------------------------------------
// lyssa_packer_fifo_tb.sv: unit testbench of the packer output FIFO
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module lyssa_packer_fifo_tb;

  // -------------------------------------------------------------------------
  // Settings
  // -------------------------------------------------------------------------

  localparam real PERIOD_NS  = 13.333;
  localparam int  FIFO_WORDS = 256;
  localparam int  MAX_WORDS  = 1 << 16;
  localparam int  STUCK      = 200;
  localparam int  SETTLE     = 20;

  int    seed        = 1;
  int    words       = 3000;
  int    min_length  = 1;
  int    max_length  = 40;
  int    gap_pct     = 20;
  string ready_mode  = "random";
  int    ready_pct   = 50;
  int    stall_max   = 700;
  int    rate        = 0;
  int    need_full   = 0;
  int    need_empty  = 0;
  int    need_marks  = 0;
  int    timeout     = 300_000;

  // -------------------------------------------------------------------------
  // Design under test
  // -------------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         write_allowed;
  logic         write_en;
  logic [31:0]  write_data;
  logic         write_last;
  logic [2:0]   write_bytes;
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
  // Packets
  // -------------------------------------------------------------------------

  logic [31:0] word_data  [MAX_WORDS];
  logic        word_last  [MAX_WORDS];
  logic [2:0]  word_bytes [MAX_WORDS];
  int          word_count   = 0;
  int          packet_count = 0;
  int          byte_count   = 0;

  function automatic void generate_packets();
    int length;
    int last_bytes;
    while (word_count < words && word_count < MAX_WORDS) begin
      length     = $urandom_range(max_length, min_length);
      last_bytes = $urandom_range(4, 1);
      if (word_count + length > MAX_WORDS) length = MAX_WORDS - word_count;
      for (int i = 0; i < length; i++) begin
        word_data[word_count]  = $urandom();
        word_last[word_count]  = i == length - 1;
        word_bytes[word_count] = (i == length - 1) ? 3'(last_bytes) : 3'd4;
        byte_count += (i == length - 1) ? last_bytes : 4;
        word_count++;
      end
      packet_count++;
    end
  endfunction

  function automatic logic [3:0] keep_of(logic [2:0] bytes);
    return 4'b1111 >> (3'd4 - bytes);
  endfunction

  function automatic int ones(logic [3:0] keep);
    return int'(keep[0]) + int'(keep[1]) + int'(keep[2]) + int'(keep[3]);
  endfunction

  // -------------------------------------------------------------------------
  // Write side
  // -------------------------------------------------------------------------

  bit          running     = 1'b0;
  logic        offer       = 1'b0;
  logic [31:0] offer_data  = '0;
  logic        offer_last  = 1'b0;
  logic [2:0]  offer_bytes = 3'd4;
  int          offer_index = 0;

  // write_en follows write_allowed within the cycle, as the words stage does
  assign write_en    = offer & write_allowed;
  assign write_data  = offer_data;
  assign write_last  = write_en & offer_last;
  assign write_bytes = write_last ? offer_bytes : 3'd4;

  always @(posedge clk) begin
    if (running) begin
      if (write_en) offer_index++;
      if (offer && !write_en) begin
        offer <= 1'b1;
      end else if (offer_index < word_count && $urandom_range(99) >= gap_pct) begin
        offer       <= 1'b1;
        offer_data  <= word_data[offer_index];
        offer_last  <= word_last[offer_index];
        offer_bytes <= word_bytes[offer_index];
      end else begin
        offer      <= 1'b0;
        offer_data <= $urandom();
        offer_last <= 1'($urandom());
      end
    end
  end

  // -------------------------------------------------------------------------
  // Stream side
  // -------------------------------------------------------------------------

  int ready_phase = 0;

  always @(posedge clk) begin
    if (running) begin
      if (ready_mode == "high") begin
        m_axis_tready <= 1'b1;
      end else if (ready_mode == "toggle") begin
        m_axis_tready <= ~m_axis_tready;
      end else if (ready_mode == "stall") begin
        // long low stretches, long enough to fill the FIFO from a busy writer
        if (ready_phase > 0) begin
          ready_phase--;
        end else if (m_axis_tready) begin
          m_axis_tready <= 1'b0;
          ready_phase   = $urandom_range(stall_max, stall_max / 4);
        end else begin
          m_axis_tready <= 1'b1;
          ready_phase   = $urandom_range(100, 1);
        end
      end else begin
        m_axis_tready <= $urandom_range(99) < ready_pct;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Checking
  // -------------------------------------------------------------------------

  int errors = 0;
  int cycles = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 10) $display("BENCH ERROR at cycle %0d: %s", cycles, text);
  endfunction

  // expected words in order, {tlast, tkeep, tdata}
  logic [36:0] expect_queue [$];

  int          written        = 0;
  int          written_before = 0;
  int          transferred    = 0;
  int          bytes_sent     = 0;
  int          slices_sent    = 0;
  int          bytes_tapped   = 0;
  int          slices_tapped  = 0;
  logic [2:0]  tap_bytes_due  = 3'd0;
  logic        tap_slice_due  = 1'b0;
  bit          waiting        = 1'b0;
  logic [36:0] held_word      = '0;
  logic [36:0] sent_word      = '0;
  bit          sent_any       = 1'b0;
  int          quiet_edges    = 0;
  int          idle_ready     = 0;
  bit          stuck          = 1'b0;
  int          reset_edges    = 0;

  // throughput and coverage
  int          first_write    = -1;
  int          first_transfer = -1;
  int          last_transfer  = -1;
  int          run_length     = 0;
  int          longest_run    = 0;
  int          full_edges     = 0;
  int          mark_edges     = 0;
  int          deepest        = 0;
  int          empty_rises    = 0;
  bit          empty_before   = 1'b1;

  always @(posedge clk) begin
    logic [36:0] shown;
    int          outstanding;

    cycles++;
    shown       = {m_axis_tlast, m_axis_tkeep, m_axis_tdata};
    outstanding = written - transferred;

    if (!rst_n) begin
      reset_edges++;
      if (reset_edges > 1 && m_axis_tvalid !== 1'b0) fail("m_axis_tvalid high in reset");
    end else if (running) begin

      // unknowns
      if ($isunknown({m_axis_tvalid, m_axis_tkeep, m_axis_tlast})) begin
        fail($sformatf("unknown tvalid %b tkeep %b tlast %b", m_axis_tvalid, m_axis_tkeep, m_axis_tlast));
      end
      if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata)) begin
        fail($sformatf("unknown tdata %h with tvalid", m_axis_tdata));
      end
      if ($isunknown({write_allowed, status_fifo_empty, count_bytes_add, count_slice_add})) begin
        fail($sformatf("unknown write_allowed %b status_fifo_empty %b count_bytes_add %b count_slice_add %b",
                       write_allowed, status_fifo_empty, count_bytes_add, count_slice_add));
      end

      // Status is a register, so a word written at the last edge may not
      // have reached it yet. Words written before that must all be gone.
      if (status_fifo_empty && written_before > transferred) begin
        fail($sformatf("status_fifo_empty high with %0d words written two cycles ago still in the FIFO",
                       written_before - transferred));
      end
      if (!status_fifo_empty && quiet_edges >= 4) begin
        fail($sformatf("status_fifo_empty low with the FIFO empty for %0d cycles", quiet_edges));
      end

      // counter taps, one register after the transfer
      if (count_bytes_add !== tap_bytes_due) begin
        fail($sformatf("count_bytes_add %0d, expected %0d", count_bytes_add, tap_bytes_due));
      end
      if (count_slice_add !== tap_slice_due) begin
        fail($sformatf("count_slice_add %0d, expected %0d", count_slice_add, tap_slice_due));
      end
      bytes_tapped  += int'(count_bytes_add);
      slices_tapped += int'(count_slice_add);

      // coverage of a full FIFO and of a stop on packet ends
      if (!write_allowed && outstanding >= FIFO_WORDS) full_edges++;
      if (!write_allowed && outstanding < FIFO_WORDS) mark_edges++;
      if (status_fifo_empty && !empty_before && written > 0 && written < word_count) empty_rises++;
      empty_before = status_fifo_empty;

      // write side
      written_before = written;
      if (write_en) begin
        expect_queue.push_back({write_last, write_last ? keep_of(write_bytes) : 4'b1111, write_data});
        if (first_write < 0) first_write = cycles;
        written++;
      end
      if (written - transferred > deepest) deepest = written - transferred;

      if (sram_write && sram_read && sram_write_addr == sram_read_addr) begin
        fail($sformatf("FIFO word %0d read and written in one cycle", sram_write_addr));
      end

      // port holds while waiting
      if (waiting && !m_axis_tvalid) begin
        fail($sformatf("m_axis_tvalid fell before the transfer of word %0d", transferred));
      end else if (waiting && shown !== held_word) begin
        fail($sformatf("word %0d changed while waiting: tlast tkeep tdata %h, held %h",
                       transferred, shown, held_word));
      end

      // a shown word is the next word written
      if (m_axis_tvalid) begin
        if (sent_any && shown === sent_word && (expect_queue.size() == 0 || shown !== expect_queue[0])) begin
          fail($sformatf("word %0d shown again after its transfer: %h", transferred - 1, shown));
        end else if (expect_queue.size() == 0) begin
          fail($sformatf("word shown with none outstanding: %h", shown));
        end else if (shown !== expect_queue[0]) begin
          fail($sformatf("word %0d: tlast tkeep tdata %h, expected %h", transferred, shown, expect_queue[0]));
        end
      end

      // transfer
      tap_bytes_due = 3'd0;
      tap_slice_due = 1'b0;
      if (m_axis_tvalid && m_axis_tready) begin
        if (expect_queue.size() != 0) void'(expect_queue.pop_front());
        transferred++;
        tap_bytes_due = 3'(ones(m_axis_tkeep));
        tap_slice_due = m_axis_tlast;
        bytes_sent   += ones(m_axis_tkeep);
        slices_sent  += int'(m_axis_tlast);
        sent_word     = shown;
        sent_any      = 1'b1;
        if (first_transfer < 0) first_transfer = cycles;
        last_transfer = cycles;
        run_length++;
        if (run_length > longest_run) longest_run = run_length;
      end else begin
        run_length = 0;
      end

      waiting   = m_axis_tvalid && !m_axis_tready;
      held_word = shown;

      quiet_edges = (written == transferred) ? quiet_edges + 1 : 0;

      // no progress with the sink ready
      if (m_axis_tready && !(m_axis_tvalid && m_axis_tready) && written > transferred) begin
        idle_ready++;
      end else if (m_axis_tvalid && m_axis_tready) begin
        idle_ready = 0;
      end
      if (idle_ready >= STUCK && !stuck) begin
        stuck = 1'b1;
        fail($sformatf("no transfer in %0d cycles of tready with %0d words in the FIFO",
                       idle_ready, written - transferred));
      end
    end
  end

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rate=%d", rate));
    if (rate != 0) begin
      min_length = 64;
      max_length = 512;
    end
    void'($value$plusargs("words=%d", words));
    void'($value$plusargs("min_length=%d", min_length));
    void'($value$plusargs("max_length=%d", max_length));
    void'($value$plusargs("gaps=%d", gap_pct));
    void'($value$plusargs("ready=%s", ready_mode));
    void'($value$plusargs("ready_pct=%d", ready_pct));
    void'($value$plusargs("stall_max=%d", stall_max));
    void'($value$plusargs("need_full=%d", need_full));
    void'($value$plusargs("need_empty=%d", need_empty));
    void'($value$plusargs("need_marks=%d", need_marks));
    void'($value$plusargs("timeout=%d", timeout));
    if (rate != 0) begin
      ready_mode = "high";
      gap_pct    = 0;
    end
    if (!(ready_mode inside {"high", "random", "stall", "toggle"})) begin
      $display("BENCH ERROR: unknown tready pattern %s", ready_mode);
      $display("BENCH FAIL");
      $finish;
    end
    if (min_length < 1 || max_length < min_length) begin
      $display("BENCH ERROR: packet lengths %0d to %0d", min_length, max_length);
      $display("BENCH FAIL");
      $finish;
    end
    void'($urandom(seed));

    generate_packets();
    $display("packets %0d, words %0d, bytes %0d, tready %s", packet_count, word_count, byte_count, ready_mode);

    // Reset is driven on the falling edge, clear of the rising-edge logic.
    @(negedge clk);
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n   = 1'b1;
    running = 1'b1;

    while ((written < word_count || transferred < written) && !stuck && cycles < timeout) begin
      @(posedge clk);
    end
    repeat (SETTLE) @(posedge clk);

    if (cycles >= timeout) begin
      fail($sformatf("time-out after %0d cycles, %0d of %0d words written, %0d transferred",
                     cycles, written, word_count, transferred));
    end
    if (transferred != word_count) fail($sformatf("%0d words transferred, expected %0d", transferred, word_count));
    if (slices_sent != packet_count) fail($sformatf("%0d packets transferred, expected %0d", slices_sent, packet_count));
    if (bytes_sent != byte_count) fail($sformatf("%0d bytes transferred, expected %0d", bytes_sent, byte_count));
    if (bytes_tapped != bytes_sent) fail($sformatf("count_bytes_add summed to %0d, %0d bytes transferred", bytes_tapped, bytes_sent));
    if (slices_tapped != slices_sent) fail($sformatf("count_slice_add summed to %0d, %0d packets transferred", slices_tapped, slices_sent));
    if (status_fifo_empty !== 1'b1) fail("status_fifo_empty low after the last transfer");

    $display("words %0d, packets %0d, bytes %0d, cycles %0d, longest back-to-back run %0d, deepest %0d, full %0d, mark stops %0d, empties %0d",
             transferred, slices_sent, bytes_sent, last_transfer - first_write + 1, longest_run,
             deepest, full_edges, mark_edges, empty_rises);

    // With the sink always ready and a writer on every allowed cycle, every
    // word after the first leaves on the cycle after the one before it.
    if (rate != 0) begin
      $display("rate: %0d words in %0d cycles from the first transfer, %0d cycles from the first write to the first transfer",
               transferred, last_transfer - first_transfer + 1, first_transfer - first_write);
      if (longest_run != word_count) begin
        fail($sformatf("longest back-to-back run %0d of %0d words", longest_run, word_count));
      end
    end

    if (need_full != 0 && full_edges == 0) fail("FIFO never ran full");
    if (need_empty != 0 && empty_rises == 0) fail("FIFO never ran empty while words remained");
    if (need_marks != 0 && mark_edges == 0) fail("writes never stopped below a full FIFO");

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
