// ---------------------------------------------------------------------------
// lyssa_core_tb.sv: context engine, coder and packer against a bin trace
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module lyssa_core_tb;

  parameter int BYPASS_BINS = 4;

  // -------------------------------------------------------------------------
  // Clock and reset
  // -------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #6.6665 clk = ~clk;

  // -------------------------------------------------------------------------
  // Design
  // -------------------------------------------------------------------------

  logic         bun_valid = 1'b0;
  logic         bun_ready;
  logic [2:0]   bun_kind = '0;
  logic [1:0]   bun_reg_count = '0;
  logic [9:0]   bun_reg_ctx0 = '0;
  logic         bun_reg_bin0 = 1'b0;
  logic [9:0]   bun_reg_ctx1 = '0;
  logic         bun_reg_bin1 = 1'b0;
  logic [3:0]   bun_byp_count = '0;
  logic [7:0]   bun_byp_bins = '0;
  logic         bun_term = 1'b0;
  logic         bun_term_bin = 1'b0;
  logic [1:0]   bun_slice_type = '0;
  logic [5:0]   bun_qp = '0;
  logic [6:0]   bun_raw_count = '0;
  logic [63:0]  bun_raw_bits = '0;
  logic         bun_fill = 1'b0;

  logic         mn_req = 1'b0;
  logic         mn_write = 1'b0;
  logic         mn_table = 1'b0;
  logic [8:0]   mn_addr = '0;
  logic [31:0]  mn_wdata = '0;
  logic [3:0]   mn_wstrb = '0;
  logic         mn_ack;
  logic [31:0]  mn_rdata;

  logic         status_prepared;
  logic         status_initializing;
  logic         status_active;
  logic         status_fifo_empty;
  logic [1:0]   count_regular_add;
  logic [3:0]   count_bypass_add;
  logic         count_terminate_add;
  logic [2:0]   count_bytes_add;
  logic         count_slice_add;

  logic         cx_valid;
  logic         cx_ready;
  logic [2:0]   cx_kind;
  logic [1:0]   cx_reg_count;
  logic         cx_lps0;
  logic         cx_lps1;
  logic [3:0]   cx_byp_count;
  logic [7:0]   cx_byp_bins;
  logic         cx_term;
  logic         cx_term_bin;
  logic [6:0]   cx_raw_count;
  logic [63:0]  cx_data;
  logic         cx_fill;

  logic         pk_valid;
  logic         pk_ready;
  logic [1:0]   pk_kind;
  logic [6:0]   pk_count;
  logic [63:0]  pk_bits;
  logic         pk_fill;

  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic [31:0]  m_axis_tdata;
  logic [3:0]   m_axis_tkeep;
  logic         m_axis_tlast;

  lyssa_context #(
    .BYPASS_BINS (BYPASS_BINS)
  ) u_context (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .bun_valid           (bun_valid),
    .bun_ready           (bun_ready),
    .bun_kind            (bun_kind),
    .bun_reg_count       (bun_reg_count),
    .bun_reg_ctx0        (bun_reg_ctx0),
    .bun_reg_bin0        (bun_reg_bin0),
    .bun_reg_ctx1        (bun_reg_ctx1),
    .bun_reg_bin1        (bun_reg_bin1),
    .bun_byp_count       (bun_byp_count),
    .bun_byp_bins        (bun_byp_bins),
    .bun_term            (bun_term),
    .bun_term_bin        (bun_term_bin),
    .bun_slice_type      (bun_slice_type),
    .bun_qp              (bun_qp),
    .bun_raw_count       (bun_raw_count),
    .bun_raw_bits        (bun_raw_bits),
    .bun_fill            (bun_fill),
    .mn_req              (mn_req),
    .mn_write            (mn_write),
    .mn_table            (mn_table),
    .mn_addr             (mn_addr),
    .mn_wdata            (mn_wdata),
    .mn_wstrb            (mn_wstrb),
    .mn_ack              (mn_ack),
    .mn_rdata            (mn_rdata),
    .status_prepared     (status_prepared),
    .status_initializing (status_initializing),
    .status_active       (status_active),
    .count_regular_add   (count_regular_add),
    .count_bypass_add    (count_bypass_add),
    .count_terminate_add (count_terminate_add),
    .cx_valid            (cx_valid),
    .cx_ready            (cx_ready),
    .cx_kind             (cx_kind),
    .cx_reg_count        (cx_reg_count),
    .cx_lps0             (cx_lps0),
    .cx_lps1             (cx_lps1),
    .cx_byp_count        (cx_byp_count),
    .cx_byp_bins         (cx_byp_bins),
    .cx_term             (cx_term),
    .cx_term_bin         (cx_term_bin),
    .cx_raw_count        (cx_raw_count),
    .cx_data             (cx_data),
    .cx_fill             (cx_fill)
  );

  lyssa_coder #(
    .BYPASS_BINS (BYPASS_BINS)
  ) u_coder (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .cx_valid     (cx_valid),
    .cx_ready     (cx_ready),
    .cx_kind      (cx_kind),
    .cx_reg_count (cx_reg_count),
    .cx_lps0      (cx_lps0),
    .cx_lps1      (cx_lps1),
    .cx_byp_count (cx_byp_count),
    .cx_byp_bins  (cx_byp_bins),
    .cx_term      (cx_term),
    .cx_term_bin  (cx_term_bin),
    .cx_raw_count (cx_raw_count),
    .cx_data      (cx_data),
    .cx_fill      (cx_fill),
    .pk_valid     (pk_valid),
    .pk_ready     (pk_ready),
    .pk_kind      (pk_kind),
    .pk_count     (pk_count),
    .pk_bits      (pk_bits),
    .pk_fill      (pk_fill)
  );

  lyssa_packer u_packer (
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
  // Case files
  // -------------------------------------------------------------------------

  localparam int ITEM_REGULAR   = 0;
  localparam int ITEM_BYPASS    = 1;
  localparam int ITEM_TERMINATE = 2;
  localparam int ITEM_SLICE     = 3;
  localparam int ITEM_PREPARE   = 4;
  localparam int ITEM_RAW       = 5;
  localparam int ITEM_ALIGN     = 6;
  localparam int ITEM_INIT      = 7;
  localparam int ITEM_END       = 8;

  logic [79:0] items [$];
  logic [31:0] mn_words [$];
  logic [36:0] expected [$];

  string case_path;
  int    seed;
  int    gap_pct;
  int    stall_pct;
  int    pack_max;
  int    mn_traffic;
  int    hold;

  task automatic read_hex(input string path, input int width, inout logic [79:0] values [$]);
    int          file;
    string       line;
    logic [79:0] value;

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() < width || line.substr(0, 1) == "//") begin
        continue;
      end
      if ($sscanf(line, "%h", value) == 1) begin
        values.push_back(value);
      end
    end
    $fclose(file);
  endtask

  // -------------------------------------------------------------------------
  // m,n tables
  // -------------------------------------------------------------------------

  task automatic mn_access(input logic write, input int index, input logic [31:0] data, output logic [31:0] rdata);
    mn_req   <= 1'b1;
    mn_write <= write;
    mn_table <= index[9];
    mn_addr  <= index[8:0];
    mn_wdata <= data;
    mn_wstrb <= 4'b1111;
    do begin
      @(posedge clk);
    end while (!mn_ack);
    rdata  = mn_rdata;
    mn_req <= 1'b0;
    @(posedge clk);
  endtask

  // -------------------------------------------------------------------------
  // Bundles
  // -------------------------------------------------------------------------

  int item_next = 0;
  int sent_regular = 0;
  int sent_bypass = 0;
  int sent_terminate = 0;

  function automatic int kind_of(input int index);
    if (index >= items.size()) begin
      return -1;
    end
    return int'(items[index][79:76]);
  endfunction

  // One bundle from the next items, packed as the knobs and the dice say.
  task automatic load_bundle();
    int          kind;
    int          reg_limit;
    int          byp_limit;
    logic [79:0] it;

    bun_kind      = 3'd0;
    bun_reg_count = 2'd0;
    bun_byp_count = 4'd0;
    bun_byp_bins  = 8'd0;
    bun_term      = 1'b0;
    bun_term_bin  = 1'b0;
    kind = kind_of(item_next);
    it   = items[item_next];
    case (kind)
      ITEM_REGULAR, ITEM_BYPASS, ITEM_TERMINATE: begin
        reg_limit = pack_max ? 2 : 1 + ($urandom % 2);
        byp_limit = pack_max ? BYPASS_BINS : $urandom % (BYPASS_BINS + 1);
        while (kind_of(item_next) == ITEM_REGULAR && int'(bun_reg_count) < reg_limit) begin
          it = items[item_next];
          if (bun_reg_count == 2'd0) begin
            bun_reg_ctx0 = it[73:64];
            bun_reg_bin0 = it[0];
          end else begin
            bun_reg_ctx1 = it[73:64];
            bun_reg_bin1 = it[0];
          end
          bun_reg_count++;
          item_next++;
        end
        if (kind_of(item_next) == ITEM_TERMINATE && (bun_reg_count == 2'd0 || pack_max || $urandom % 2 == 0)) begin
          bun_term     = 1'b1;
          bun_term_bin = items[item_next][0];
          item_next++;
        end else if (kind_of(item_next) == ITEM_BYPASS) begin
          if (bun_reg_count == 2'd0 && byp_limit == 0) begin
            byp_limit = 1;
          end
          while (kind_of(item_next) == ITEM_BYPASS && int'(bun_byp_count) < byp_limit) begin
            bun_byp_bins[bun_byp_count] = items[item_next][0];
            bun_byp_count++;
            item_next++;
          end
        end
        sent_regular   += int'(bun_reg_count);
        sent_bypass    += int'(bun_byp_count);
        sent_terminate += int'(bun_term);
      end
      ITEM_SLICE, ITEM_PREPARE: begin
        bun_kind       = (kind == ITEM_SLICE) ? 3'd1 : 3'd2;
        bun_slice_type = it[73:72];
        bun_qp         = it[69:64];
        item_next++;
      end
      ITEM_RAW: begin
        bun_kind      = 3'd3;
        bun_raw_count = it[70:64];
        bun_raw_bits  = it[63:0];
        item_next++;
      end
      ITEM_ALIGN: begin
        bun_kind = 3'd4;
        bun_fill = it[0];
        item_next++;
      end
      ITEM_INIT: begin
        bun_kind = 3'd5;
        item_next++;
      end
      ITEM_END: begin
        bun_kind = 3'd6;
        item_next++;
      end
      default: begin
        $fatal(1, "item %0d has kind %0d", item_next, kind);
      end
    endcase
  endtask

  // -------------------------------------------------------------------------
  // Output check
  // -------------------------------------------------------------------------

  int  bundles = 0;
  int  held_cycles = 0;
  int  words_seen = 0;
  int  mismatches = 0;
  int  bytes_seen = 0;
  int  packets_seen = 0;
  longint first_cycle = -1;
  longint last_cycle = 0;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && m_axis_tvalid && m_axis_tready) begin
      if (words_seen >= expected.size()) begin
        $error("extra word %010h", {m_axis_tlast, m_axis_tkeep, m_axis_tdata});
        mismatches++;
      end else if ({m_axis_tlast, m_axis_tkeep, m_axis_tdata} !== expected[words_seen]) begin
        if (mismatches < 10) begin
          $error("word %0d: got %010h, expected %010h", words_seen, {m_axis_tlast, m_axis_tkeep, m_axis_tdata}, expected[words_seen]);
        end
        mismatches++;
      end
      words_seen++;
      last_cycle <= cycle;
    end
    if (rst_n && bun_valid && bun_ready && first_cycle < 0) begin
      first_cycle <= cycle;
    end
    if (rst_n && bun_valid) begin
      bundles     <= bundles + int'(bun_ready);
      held_cycles <= held_cycles + int'(!bun_ready);
    end
    // tready stays low for the first hold cycles after the first bundle
    m_axis_tready <= (($urandom % 100) >= stall_pct) && first_cycle >= 0 && cycle - first_cycle >= hold;
  end

  // a stall of this many cycles with neither a bundle nor a word moving
  // ends the run
  longint quiet = 0;

  always @(posedge clk) begin
    if ((bun_valid && bun_ready) || (m_axis_tvalid && m_axis_tready) || !rst_n) begin
      quiet <= 0;
    end else begin
      quiet <= quiet + 1;
    end
    if (quiet > 200000) begin
      $fatal(1, "no progress for %0d cycles: item %0d of %0d, word %0d of %0d", quiet, item_next,
             items.size(), words_seen, expected.size());
    end
  end

  // stream rules: data holds while tvalid waits
  logic [36:0] held_word;
  logic        held = 1'b0;

  always @(posedge clk) begin
    if (held && !(m_axis_tvalid && {m_axis_tlast, m_axis_tkeep, m_axis_tdata} == held_word)) begin
      $error("tvalid fell or data changed while waiting");
      mismatches++;
    end
    held      <= m_axis_tvalid && !m_axis_tready;
    held_word <= {m_axis_tlast, m_axis_tkeep, m_axis_tdata};
  end

  // counter taps
  int tap_regular = 0;
  int tap_bypass = 0;
  int tap_terminate = 0;
  int tap_bytes = 0;
  int tap_slices = 0;

  always @(posedge clk) begin
    tap_regular   <= tap_regular + int'(count_regular_add);
    tap_bypass    <= tap_bypass + int'(count_bypass_add);
    tap_terminate <= tap_terminate + int'(count_terminate_add);
    tap_bytes     <= tap_bytes + int'(count_bytes_add);
    tap_slices    <= tap_slices + int'(count_slice_add);
  end

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  logic [79:0] raw [$];
  int          info_bins [3];
  logic [31:0] readback;
  int          expected_packets;
  int          expected_bytes;
  int          idle;
  bit          done_sending = 0;

  initial begin
    if (!$value$plusargs("case=%s", case_path)) begin
      $fatal(1, "no +case=PATH given");
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("gap=%d", gap_pct)) gap_pct = 0;
    if (!$value$plusargs("stall=%d", stall_pct)) stall_pct = 0;
    if (!$value$plusargs("pack_max=%d", pack_max)) pack_max = 0;
    if (!$value$plusargs("mn_traffic=%d", mn_traffic)) mn_traffic = 0;
    if (!$value$plusargs("hold=%d", hold)) hold = 0;
    void'($urandom(seed));

    read_hex({case_path, ".bins"}, 20, items);
    read_hex({case_path, ".mn"}, 8, raw);
    foreach (raw[i]) mn_words.push_back(raw[i][31:0]);
    raw.delete();
    read_hex({case_path, ".out"}, 10, raw);
    foreach (raw[i]) expected.push_back(raw[i][36:0]);
    raw.delete();
    if (items.size() == 0 || mn_words.size() != 1024 || expected.size() == 0) begin
      $fatal(1, "%s: %0d items, %0d m,n words, %0d words", case_path, items.size(), mn_words.size(), expected.size());
    end
    expected_packets = 0;
    expected_bytes   = 0;
    foreach (expected[i]) begin
      expected_packets += int'(expected[i][36]);
      expected_bytes   += int'(expected[i][32]) + int'(expected[i][33]) + int'(expected[i][34]) + int'(expected[i][35]);
    end

    // the case's own totals agree with its trace and words
    read_hex({case_path, ".info"}, 8, raw);
    if (raw.size() != 8 || raw[1] != 80'(expected.size()) || raw[5] != 80'(expected_packets)
        || raw[6] != 80'(expected_bytes)) begin
      $fatal(1, "%s.info disagrees with %s.out", case_path, case_path);
    end
    info_bins[0] = int'(raw[2]);
    info_bins[1] = int'(raw[3]);
    info_bins[2] = int'(raw[4]);
    raw.delete();

    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    // tables in, then a read-back sample
    foreach (mn_words[i]) begin
      mn_access(1'b1, i, mn_words[i], readback);
    end
    for (int i = 0; i < 1024; i += 37) begin
      mn_access(1'b0, i, 32'd0, readback);
      if (readback !== mn_words[i]) begin
        $error("m,n word %0d reads %08h, wrote %08h", i, readback, mn_words[i]);
        mismatches++;
      end
    end

    fork
      begin
        while (item_next < items.size()) begin
          while (($urandom % 100) < gap_pct) begin
            @(posedge clk);
          end
          load_bundle();
          bun_valid <= 1'b1;
          do begin
            @(posedge clk);
          end while (!bun_ready);
          bun_valid <= 1'b0;
        end
        done_sending = 1;
      end
      begin
        // register reads and same-value writes race the initialization
        while (mn_traffic != 0 && !done_sending) begin
          int   index;
          logic write;
          index = $urandom % 1024;
          write = ($urandom % 2) == 1;
          mn_access(write, index, mn_words[index], readback);
          if (!write && readback !== mn_words[index]) begin
            $error("m,n word %0d reads %08h during coding", index, readback);
            mismatches++;
          end
          repeat ($urandom % 20) @(posedge clk);
        end
      end
    join

    idle = 0;
    while ((words_seen < expected.size() || status_initializing) && idle < 100000) begin
      @(posedge clk);
      idle++;
    end
    repeat (20) @(posedge clk);

    if (words_seen != expected.size()) begin
      $error("%0d of %0d words arrived", words_seen, expected.size());
      mismatches++;
    end
    if (sent_regular != info_bins[0] || sent_bypass != info_bins[1] || sent_terminate != info_bins[2]) begin
      $error("bins sent %0d/%0d/%0d, case totals %0d/%0d/%0d", sent_regular, sent_bypass, sent_terminate,
             info_bins[0], info_bins[1], info_bins[2]);
      mismatches++;
    end
    if (tap_regular != sent_regular || tap_bypass != sent_bypass || tap_terminate != sent_terminate) begin
      $error("bin taps %0d/%0d/%0d, sent %0d/%0d/%0d", tap_regular, tap_bypass, tap_terminate,
             sent_regular, sent_bypass, sent_terminate);
      mismatches++;
    end
    if (tap_bytes != expected_bytes || tap_slices != expected_packets) begin
      $error("stream taps %0d bytes %0d packets, expected %0d and %0d", tap_bytes, tap_slices,
             expected_bytes, expected_packets);
      mismatches++;
    end
    if (!status_fifo_empty || status_initializing) begin
      $error("status at the end: fifo_empty %0b initializing %0b", status_fifo_empty, status_initializing);
      mismatches++;
    end

    $display("RESULT case=%s seed=%0d bypass_bins=%0d words=%0d bins=%0d bundles=%0d held=%0d cycles=%0d bins_per_cycle=%0.3f mismatches=%0d",
             case_path, seed, BYPASS_BINS, words_seen, sent_regular + sent_bypass + sent_terminate,
             bundles, held_cycles, last_cycle - first_cycle + 1,
             real'(sent_regular + sent_bypass + sent_terminate) / real'(last_cycle - first_cycle + 1), mismatches);
    if (mismatches != 0) begin
      $fatal(1, "FAIL");
    end
    $finish;
  end

endmodule
