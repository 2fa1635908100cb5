// ---------------------------------------------------------------------------
// lyssa_packer_tb.sv: unit testbench of the packer from records to stream
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module lyssa_packer_tb;

  // -------------------------------------------------------------------------
  // Settings
  // -------------------------------------------------------------------------

  localparam real PERIOD_NS = 13.333;
  localparam int  SETTLE    = 40;

  localparam logic [1:0] PACK_BITS  = 2'd0;
  localparam logic [1:0] PACK_ALIGN = 2'd1;
  localparam logic [1:0] PACK_START = 2'd2;
  localparam logic [1:0] PACK_END   = 2'd3;

  int    seed        = 1;
  int    slices      = 40;
  int    min_records = 1;
  int    max_records = 120;
  string count_mode  = "random";
  string data_mode   = "random";
  int    align_pct   = 5;
  int    valid_pct   = 30;
  string ready_mode  = "high";
  int    ready_pct   = 50;
  int    stall_max   = 600;
  int    need_stalls = 0;
  int    need_backup = 0;
  int    timeout     = 400_000;

  // -------------------------------------------------------------------------
  // Design under test
  // -------------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         pk_valid = 1'b0;
  logic         pk_ready;
  logic [1:0]   pk_kind = '0;
  logic [6:0]   pk_count = '0;
  logic [63:0]  pk_bits = '0;
  logic         pk_fill = 1'b0;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic [31:0]  m_axis_tdata;
  logic [3:0]   m_axis_tkeep;
  logic         m_axis_tlast;
  logic         status_fifo_empty;
  logic [2:0]   count_bytes_add;
  logic         count_slice_add;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  lyssa_packer dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .pk_valid          (pk_valid),
    .pk_ready          (pk_ready),
    .pk_kind           (pk_kind),
    .pk_count          (pk_count),
    .pk_bits           (pk_bits),
    .pk_fill           (pk_fill),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tready     (m_axis_tready),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tkeep      (m_axis_tkeep),
    .m_axis_tlast      (m_axis_tlast),
    .status_fifo_empty (status_fifo_empty),
    .count_bytes_add   (count_bytes_add),
    .count_slice_add   (count_slice_add)
  );

  // -------------------------------------------------------------------------
  // Records and reference model
  // -------------------------------------------------------------------------

  // {kind, count, bits, fill}
  logic [73:0] records [$];

  // {tlast, tkeep, tdata}, in stream order
  logic [36:0] expect_words [$];

  int byte_total     = 0;
  int inserted_total = 0;
  int word_total     = 0;

  function automatic logic [7:0] data_byte();
    int pick;
    if (data_mode == "zeros") begin
      pick = $urandom_range(99);
      if (pick < 60) return 8'h00;
      if (pick < 90) return 8'($urandom_range(3));
      return 8'($urandom());
    end
    // no byte of zero, so no two zero bytes in a row
    return 8'($urandom_range(255, 1));
  endfunction

  function automatic int record_count();
    if (count_mode == "full") return 64;
    if (count_mode == "small") return $urandom_range(16, 1);
    if ($urandom_range(99) < 50) return 64;
    return $urandom_range(64, 1);
  endfunction

  // Bits go to bytes first bit highest; prevention counts zeros from the
  // start code on.
  function automatic void model_slice(ref bit slice_bits [$]);
    logic [7:0] nal [$];
    logic [7:0] value;
    int         zeros;
    int         length;
    logic [3:0] keep;
    logic [31:0] word;

    // start code
    nal = '{8'h00, 8'h00, 8'h00, 8'h01};

    // bytes with emulation prevention
    zeros = 0;
    for (int i = 0; i + 8 <= slice_bits.size(); i += 8) begin
      for (int b = 0; b < 8; b++) value[7 - b] = slice_bits[i + b];
      if (zeros == 2 && value <= 8'h03) begin
        nal.push_back(8'h03);
        inserted_total++;
        zeros = 0;
      end
      nal.push_back(value);
      zeros = (value == 8'h00) ? zeros + 1 : 0;
    end
    byte_total += nal.size();

    // words from bits 7:0 upwards
    length = nal.size();
    for (int i = 0; i < length; i += 4) begin
      word = '0;
      keep = '0;
      for (int b = 0; b < 4 && i + b < length; b++) begin
        word[8*b +: 8] = nal[i + b];
        keep[b]        = 1'b1;
      end
      expect_words.push_back({i + 4 >= length, keep, word});
      word_total++;
    end
  endfunction

  function automatic void generate_slices();
    bit          slice_bits [$];
    int          count;
    int          pad;
    logic [63:0] bits;
    logic [63:0] keep_mask;
    logic        fill;

    for (int s = 0; s < slices; s++) begin
      slice_bits.delete();
      records.push_back({PACK_START, 7'($urandom()), {$urandom(), $urandom()}, 1'($urandom())});

      for (int r = $urandom_range(max_records, min_records); r > 0; r--) begin
        if ($urandom_range(99) < align_pct) begin
          fill = 1'($urandom());
          pad  = (8 - slice_bits.size() % 8) % 8;
          repeat (pad) slice_bits.push_back(fill);
          records.push_back({PACK_ALIGN, 7'($urandom()), {$urandom(), $urandom()}, fill});
        end else begin
          count = record_count();
          for (int b = 0; b < 8; b++) bits[8*b +: 8] = data_byte();

          // bits past the count are ignored, so they carry junk
          for (int b = 0; b < count; b++) slice_bits.push_back(bits[63 - b]);
          keep_mask = ~(64'hFFFF_FFFF_FFFF_FFFF >> count);
          bits      = (bits & keep_mask) | ({$urandom(), $urandom()} & ~keep_mask);
          records.push_back({PACK_BITS, 7'(count), bits, 1'($urandom())});
        end
      end

      // a well-formed slice ends on a byte boundary
      fill = 1'($urandom());
      pad  = (8 - slice_bits.size() % 8) % 8;
      repeat (pad) slice_bits.push_back(fill);
      records.push_back({PACK_ALIGN, 7'($urandom()), {$urandom(), $urandom()}, fill});
      records.push_back({PACK_END, 7'($urandom()), {$urandom(), $urandom()}, 1'($urandom())});

      model_slice(slice_bits);
    end
  endfunction

  // -------------------------------------------------------------------------
  // Record side
  // -------------------------------------------------------------------------

  bit running      = 1'b0;
  int record_index = 0;

  always @(posedge clk) begin
    if (running) begin
      if (pk_valid && pk_ready) record_index++;
      if (pk_valid && !pk_ready) begin
        pk_valid <= 1'b1;
      end else if (record_index < records.size() && $urandom_range(99) < valid_pct) begin
        pk_valid <= 1'b1;
        {pk_kind, pk_count, pk_bits, pk_fill} <= records[record_index];
      end else begin
        pk_valid <= 1'b0;
        {pk_kind, pk_count, pk_bits, pk_fill} <= {$urandom(), $urandom(), $urandom()};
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

  function automatic int ones(logic [3:0] keep);
    return int'(keep[0]) + int'(keep[1]) + int'(keep[2]) + int'(keep[3]);
  endfunction

  function automatic logic [31:0] kept(logic [31:0] data, logic [3:0] keep);
    for (int b = 0; b < 4; b++) if (!keep[b]) data[8*b +: 8] = 8'h00;
    return data;
  endfunction

  int          pushed        = 0;
  int          transferred   = 0;
  int          bytes_sent    = 0;
  int          slices_sent   = 0;
  int          bytes_tapped  = 0;
  int          slices_tapped = 0;
  bit          waiting       = 1'b0;
  logic [36:0] held_word     = '0;
  int          idle          = 0;
  bit          stuck         = 1'b0;
  int          reset_edges   = 0;

  // coverage
  int          stalled_pushes = 0;
  int          blocked_edges  = 0;

  always @(posedge clk) begin
    logic [36:0] shown;
    logic [36:0] expected;

    cycles++;
    shown = {m_axis_tlast, m_axis_tkeep, m_axis_tdata};

    if (!rst_n) begin
      reset_edges++;
      if (reset_edges > 1 && m_axis_tvalid !== 1'b0) fail("m_axis_tvalid high in reset");
    end else if (running) begin

      // unknowns
      if ($isunknown({pk_ready, m_axis_tvalid, m_axis_tkeep, m_axis_tlast})) begin
        fail($sformatf("unknown pk_ready %b tvalid %b tkeep %b tlast %b",
                       pk_ready, m_axis_tvalid, m_axis_tkeep, m_axis_tlast));
      end
      if (m_axis_tvalid === 1'b1 && $isunknown(kept(m_axis_tdata, m_axis_tkeep))) begin
        fail($sformatf("unknown tdata %h with tvalid", m_axis_tdata));
      end
      if ($isunknown({count_bytes_add, count_slice_add})) begin
        fail($sformatf("unknown count_bytes_add %b count_slice_add %b", count_bytes_add, count_slice_add));
      end
      bytes_tapped  += int'(count_bytes_add);
      slices_tapped += int'(count_slice_add);

      // Probed for coverage only: a push meets an empty head that the
      // bytes stage would not take this cycle.
      if (!dut.head_valid && !dut.head_ready && dut.push) stalled_pushes++;
      if (pk_valid && !pk_ready) blocked_edges++;
      if (pk_valid && pk_ready) pushed++;

      // port holds while waiting
      if (waiting && !m_axis_tvalid) begin
        fail($sformatf("m_axis_tvalid fell before the transfer of word %0d", transferred));
      end else if (waiting && shown !== held_word) begin
        fail($sformatf("word %0d changed while waiting: tlast tkeep tdata %h, held %h",
                       transferred, shown, held_word));
      end

      // a shown word is the model's next word
      if (m_axis_tvalid && !waiting) begin
        if (expect_words.size() == 0) begin
          fail($sformatf("word %0d shown past the end: tlast tkeep tdata %h", transferred, shown));
        end else begin
          expected = expect_words[0];
          if ({m_axis_tlast, m_axis_tkeep} !== expected[36:32]
              || kept(m_axis_tdata, m_axis_tkeep) !== expected[31:0]) begin
            fail($sformatf("word %0d: tlast %b tkeep %b tdata %h, expected tlast %b tkeep %b tdata %h",
                           transferred, m_axis_tlast, m_axis_tkeep, m_axis_tdata,
                           expected[36], expected[35:32], expected[31:0]));
          end
        end
      end

      // transfer
      if (m_axis_tvalid && m_axis_tready) begin
        if (expect_words.size() != 0) void'(expect_words.pop_front());
        transferred++;
        bytes_sent  += ones(m_axis_tkeep);
        slices_sent += int'(m_axis_tlast);
      end

      waiting   = m_axis_tvalid && !m_axis_tready;
      held_word = shown;

      // no progress on either side
      if ((pk_valid && pk_ready) || (m_axis_tvalid && m_axis_tready)) begin
        idle = 0;
      end else if (record_index < records.size() || expect_words.size() != 0) begin
        idle++;
      end
      if (idle >= stall_max + 2000 && !stuck) begin
        stuck = 1'b1;
        fail($sformatf("no record taken and no word sent in %0d cycles, %0d of %0d records taken, %0d of %0d words sent",
                       idle, pushed, records.size(), transferred, word_total));
      end
    end
  end

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("slices=%d", slices));
    void'($value$plusargs("min_records=%d", min_records));
    void'($value$plusargs("max_records=%d", max_records));
    void'($value$plusargs("count=%s", count_mode));
    void'($value$plusargs("data=%s", data_mode));
    void'($value$plusargs("align_pct=%d", align_pct));
    void'($value$plusargs("valid_pct=%d", valid_pct));
    void'($value$plusargs("ready=%s", ready_mode));
    void'($value$plusargs("ready_pct=%d", ready_pct));
    void'($value$plusargs("stall_max=%d", stall_max));
    void'($value$plusargs("need_stalls=%d", need_stalls));
    void'($value$plusargs("need_backup=%d", need_backup));
    void'($value$plusargs("timeout=%d", timeout));
    if (!(ready_mode inside {"high", "random", "stall", "toggle"})
        || !(count_mode inside {"full", "random", "small"})
        || !(data_mode inside {"random", "zeros"})) begin
      $display("BENCH ERROR: unknown mode, tready %s count %s data %s", ready_mode, count_mode, data_mode);
      $display("BENCH FAIL");
      $finish;
    end
    if (min_records < 0 || max_records < min_records || valid_pct < 1) begin
      $display("BENCH ERROR: records %0d to %0d, valid %0d%%", min_records, max_records, valid_pct);
      $display("BENCH FAIL");
      $finish;
    end
    void'($urandom(seed));

    generate_slices();
    $display("slices %0d, records %0d, bytes %0d with %0d prevention bytes, words %0d, tready %s",
             slices, records.size(), byte_total, inserted_total, word_total, ready_mode);

    // Reset is driven on the falling edge, clear of the rising-edge logic.
    @(negedge clk);
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n   = 1'b1;
    running = 1'b1;

    while ((record_index < records.size() || expect_words.size() != 0) && !stuck && cycles < timeout) begin
      @(posedge clk);
    end
    repeat (SETTLE) @(posedge clk);

    if (cycles >= timeout) begin
      fail($sformatf("time-out after %0d cycles, %0d of %0d records taken, %0d of %0d words sent",
                     cycles, pushed, records.size(), transferred, word_total));
    end
    if (pushed != records.size()) fail($sformatf("%0d records taken, expected %0d", pushed, records.size()));
    if (transferred != word_total) fail($sformatf("%0d words transferred, expected %0d", transferred, word_total));
    if (slices_sent != slices) fail($sformatf("%0d packets transferred, expected %0d", slices_sent, slices));
    if (bytes_sent != byte_total) fail($sformatf("%0d bytes transferred, expected %0d", bytes_sent, byte_total));
    if (bytes_tapped != bytes_sent) fail($sformatf("count_bytes_add summed to %0d, %0d bytes transferred", bytes_tapped, bytes_sent));
    if (slices_tapped != slices_sent) fail($sformatf("count_slice_add summed to %0d, %0d packets transferred", slices_tapped, slices_sent));
    if (status_fifo_empty !== 1'b1) fail("status_fifo_empty low after the last transfer");

    $display("records %0d, words %0d, packets %0d, bytes %0d, cycles %0d, stalled-head pushes %0d, pk_ready low %0d",
             pushed, transferred, slices_sent, bytes_sent, cycles, stalled_pushes, blocked_edges);

    if (stalled_pushes < need_stalls) begin
      fail($sformatf("%0d pushes into an empty head that was not taken, %0d needed", stalled_pushes, need_stalls));
    end
    if (need_backup != 0 && blocked_edges == 0) fail("the output never backed up to pk_ready");

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
