`timescale 1ns/1ps
// ---------------------------------------------------------------------------
// lyssa_uhd_tb.sv: bench of UHD frame pictures and wide slices
// ---------------------------------------------------------------------------

module lyssa_uhd_tb;

  // -------------------------------------------------------------------------
  // Sizes and register map
  // -------------------------------------------------------------------------

  localparam int MAX_TOKENS = 1 << 16;
  localparam int MAX_WORDS  = 1 << 13;
  localparam int MAX_BINS   = 1 << 18;
  localparam int MAX_SLICES = 64;

  localparam logic [12:0] ADDR_STATUS          = 13'h0008;
  localparam logic [12:0] ADDR_COUNT_REGULAR   = 13'h0010;
  localparam logic [12:0] ADDR_COUNT_BYPASS    = 13'h0014;
  localparam logic [12:0] ADDR_COUNT_TERMINATE = 13'h0018;
  localparam logic [12:0] ADDR_COUNT_SLICES    = 13'h001C;
  localparam logic [12:0] ADDR_COUNT_BYTES     = 13'h0020;
  localparam logic [12:0] ADDR_MN_I            = 13'h1000;

  localparam logic [31:0] STATUS_BUSY       = 32'h01;
  localparam logic [31:0] STATUS_FIFO_EMPTY = 32'h10;

  localparam int AXIL_TIMEOUT = 4096;
  localparam int STALL_LIMIT  = 40_000;
  localparam int QUIET_CYCLES = 400;

  // last MBAFF or field column
  localparam int LAST_PAIR_COLUMN = 119;

  localparam logic [63:0] TOKEN_GUARD = 64'h5A5A_C3C3_0F0F_9696;
  localparam logic [39:0] WORD_GUARD  = '1;
  localparam logic [31:0] INFO_GUARD  = '1;
  localparam logic [31:0] MN_GUARD    = 32'hDEAD_BEEF;
  localparam logic [79:0] BIN_GUARD   = '1;

  // -------------------------------------------------------------------------
  // Clocks
  // -------------------------------------------------------------------------

  logic   clk       = 1'b0;
  logic   axil_clk  = 1'b0;
  real    period_ns = 13.333;
  longint cycle     = 0;

  // One process makes both clocks, so that every second rising edge of clk
  // is a rising edge of axil_clk.
  initial begin
    longint period_ps;
    longint high_ps;

    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = longint'(period_ns * 1000.0 + 0.5);
    high_ps   = period_ps / 2;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0);
      clk      = 1'b1;
      axil_clk = ~axil_clk;
      #(real'(high_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // -------------------------------------------------------------------------
  // Design under test
  // -------------------------------------------------------------------------

  logic        rst_n          = 1'b0;
  logic        axil_rst_n     = 1'b0;
  logic        syn_valid      = 1'b0;
  logic [63:0] syn_data       = '0;
  wire         syn_ready;
  wire         m_axis_tvalid;
  logic        m_axis_tready  = 1'b0;
  wire [31:0]  m_axis_tdata;
  wire [3:0]   m_axis_tkeep;
  wire         m_axis_tlast;
  logic        s_axil_awvalid = 1'b0;
  wire         s_axil_awready;
  logic [12:0] s_axil_awaddr  = '0;
  logic        s_axil_wvalid  = 1'b0;
  wire         s_axil_wready;
  logic [31:0] s_axil_wdata   = '0;
  logic [3:0]  s_axil_wstrb   = '0;
  wire         s_axil_bvalid;
  logic        s_axil_bready  = 1'b0;
  wire [1:0]   s_axil_bresp;
  logic        s_axil_arvalid = 1'b0;
  wire         s_axil_arready;
  logic [12:0] s_axil_araddr  = '0;
  wire         s_axil_rvalid;
  logic        s_axil_rready  = 1'b0;
  wire [31:0]  s_axil_rdata;
  wire [1:0]   s_axil_rresp;
  wire [7:0]   scan_out;

  lyssa_cabac dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axil_clk       (axil_clk),
    .axil_rst_n     (axil_rst_n),
    .syn_valid      (syn_valid),
    .syn_ready      (syn_ready),
    .syn_data       (syn_data),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tlast   (m_axis_tlast),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awprot  (3'd0),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arprot  (3'd0),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // -------------------------------------------------------------------------
  // Failure reporting
  // -------------------------------------------------------------------------

  int unsigned errors = 0;

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // Stop after ten failures, since some simulators go on after $error.
  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    $error("%s", message);
    if (errors >= 10)
      finish_run();
  endtask

  // -------------------------------------------------------------------------
  // Random numbers
  // -------------------------------------------------------------------------

  function automatic logic [31:0] xorshift(input logic [31:0] x);
    logic [31:0] y;

    y = x ^ (x << 13);
    y = y ^ (y >> 17);
    y = y ^ (y << 5);
    return y;
  endfunction

  // -------------------------------------------------------------------------
  // Test case
  // -------------------------------------------------------------------------

  logic [63:0] tokens       [MAX_TOKENS];
  logic [39:0] stream_words [MAX_WORDS];
  logic [31:0] mn           [1024];
  logic [31:0] info         [8];
  logic [79:0] bin_items    [MAX_BINS];

  int          token_count;
  int          word_count;
  int          slice_count;
  logic [31:0] total_regular;
  logic [31:0] total_bypass;
  logic [31:0] total_terminate;
  logic [31:0] total_bytes;

  int          slice_start     [MAX_SLICES + 1];
  logic        slice_outside   [MAX_SLICES];
  int          packet_first    [MAX_SLICES + 1];
  logic [31:0] packet_bytes    [MAX_SLICES];
  logic [31:0] slice_regular   [MAX_SLICES];
  logic [31:0] slice_bypass    [MAX_SLICES];
  logic [31:0] slice_terminate [MAX_SLICES];

  function automatic int pcm_mb_type(input logic [1:0] slice_type);
    case (slice_type)
      2'd0:    return 30;
      2'd1:    return 48;
      default: return 25;
    endcase
  endfunction

  function automatic int popcount4(input logic [3:0] keep);
    return int'(keep[0]) + int'(keep[1]) + int'(keep[2]) + int'(keep[3]);
  endfunction

  function automatic string form_name(input logic [63:0] word);
    if (word[47])
      return "MBAFF";
    if (word[46])
      return "field";
    return "frame";
  endfunction

  task automatic load_case(input string name);
    string base;

    base = {"tests/cases/", name};

    // Guard words stand at the announced ends, since $readmemh only warns
    // about a short or missing file.
    for (int i = 0; i < 8; i++)
      info[i] = INFO_GUARD;
    $readmemh({base, ".info"}, info);
    if (info[7] == INFO_GUARD) begin
      fail($sformatf("%s.info is missing or holds fewer than 8 words", base));
      finish_run();
    end
    token_count     = int'(info[0]);
    word_count      = int'(info[1]);
    total_regular   = info[2];
    total_bypass    = info[3];
    total_terminate = info[4];
    total_bytes     = info[6];
    // Sizes
    if (token_count < 1 || token_count >= MAX_TOKENS || word_count < 1 || word_count >= MAX_WORDS ||
        info[5] < 1 || info[5] >= MAX_SLICES) begin
      fail($sformatf("%s.info sizes out of range (%0d tokens, %0d words, %0d slices)",
                     base, info[0], info[1], info[5]));
      finish_run();
    end

    tokens[token_count - 1]      = TOKEN_GUARD;
    tokens[token_count]          = TOKEN_GUARD;
    stream_words[word_count - 1] = WORD_GUARD;
    stream_words[word_count]     = WORD_GUARD;
    mn[1023]                     = MN_GUARD;
    $readmemh({base, ".tok"}, tokens);
    $readmemh({base, ".out"}, stream_words);
    $readmemh({base, ".mn"}, mn);
    if (tokens[token_count - 1] == TOKEN_GUARD || tokens[token_count] != TOKEN_GUARD)
      fail($sformatf("%s.tok is missing or does not hold %0d words", base, token_count));
    if (stream_words[word_count - 1] == WORD_GUARD || stream_words[word_count] != WORD_GUARD)
      fail($sformatf("%s.out is missing or does not hold %0d words", base, word_count));
    if (mn[1023] == MN_GUARD)
      fail($sformatf("%s.mn is missing or holds fewer than 1024 words", base));
    if (errors != 0)
      finish_run();

    // Slices, packets and bins
    parse_tokens(name);
    parse_stream(name);
    load_bins(name);
    $display("case %s: %0d token words, %0d stream words, %0d slices, %0d bytes, %0d bins",
             name, token_count, word_count, slice_count, total_bytes,
             total_regular + total_bypass + total_terminate);
  endtask

  // SLICE token positions
  task automatic parse_tokens(input string name);
    int          position;
    logic [1:0]  slice_type;
    logic [63:0] word;
    int          length;

    position    = 0;
    slice_type  = 2'd2;
    slice_count = 0;
    while (position < token_count) begin
      word   = tokens[position];
      length = 1;
      case (word[63:60])
        4'h2: begin
          slice_type = word[57:56];
          if (slice_count < MAX_SLICES) begin
            slice_start[slice_count]   = position;
            slice_outside[slice_count] = (word[47] || word[46]) && int'(word[39:32]) > LAST_PAIR_COLUMN;
            $display("slice %0d: %s, %0d wide, first_mb_in_slice %0d%s", slice_count,
                     form_name(word), int'(word[39:32]) + 1, int'(word[30:16]),
                     slice_outside[slice_count] ? ", outside the interface" : "");
          end
          slice_count++;
        end
        4'h4:
          if (!word[59] && int'(word[57:52]) == pcm_mb_type(slice_type))
            length = 49;
        4'h7:
          length = 1 + int'(word[59:56] == 4'd5) + (int'(word[50:44]) + 3) / 4;
        default: ;
      endcase
      position += length;
    end
    if (position != token_count)
      fail($sformatf("%s.tok ends inside a token", name));
    if (slice_count != int'(info[5]))
      fail($sformatf("%s.tok holds %0d SLICE tokens, info gives %0d slices", name, slice_count, info[5]));
    slice_start[slice_count] = token_count;
  endtask

  task automatic parse_stream(input string name);
    int          packets;
    logic [31:0] bytes;
    logic [39:0] word;

    packets         = 0;
    bytes           = 0;
    packet_first[0] = 0;
    packet_bytes[0] = 0;
    for (int i = 0; i < word_count; i++) begin
      word = stream_words[i];
      if (word[39:37] != 3'b000 || !(word[35:32] inside {4'h1, 4'h3, 4'h7, 4'hF}) ||
          (!word[36] && word[35:32] != 4'hF)) begin
        fail($sformatf("%s.out word %0d (%h) is malformed", name, i, word));
        break;
      end
      bytes                 += 32'(popcount4(word[35:32]));
      packet_bytes[packets] += 32'(popcount4(word[35:32]));
      if (word[36] && packets < MAX_SLICES) begin
        packets++;
        packet_first[packets] = i + 1;
        if (packets < MAX_SLICES)
          packet_bytes[packets] = 0;
      end
    end
    if (!stream_words[word_count - 1][36])
      fail($sformatf("%s.out ends inside a packet", name));
    if (packets != slice_count)
      fail($sformatf("%s.out holds %0d packets for %0d slices", name, packets, slice_count));
    if (bytes != total_bytes)
      fail($sformatf("%s.out holds %0d bytes, info gives %0d", name, bytes, total_bytes));
  endtask

  // Bin counts by slice
  task automatic load_bins(input string name);
    string       path;
    int          slice;
    int          items;
    logic [79:0] item;
    logic [31:0] regular;
    logic [31:0] bypass;
    logic [31:0] terminate;

    path = {"tests/cases/", name, ".bins"};
    for (int i = 0; i < MAX_BINS; i++)
      bin_items[i] = BIN_GUARD;
    $readmemh(path, bin_items);

    for (int s = 0; s < slice_count; s++) begin
      slice_regular[s]   = 0;
      slice_bypass[s]    = 0;
      slice_terminate[s] = 0;
    end
    slice     = -1;
    items     = 0;
    regular   = 0;
    bypass    = 0;
    terminate = 0;
    while (items < MAX_BINS && bin_items[items] != BIN_GUARD) begin
      item = bin_items[items];
      if (item[79:76] == 4'd3) begin
        slice++;
      end else if (item[79:76] <= 4'd2) begin
        if (slice < 0 || slice >= slice_count) begin
          fail($sformatf("%s item %0d: bin outside a slice", path, items));
          break;
        end
        case (item[79:76])
          4'd0: begin
            slice_regular[slice]++;
            regular++;
          end
          4'd1: begin
            slice_bypass[slice]++;
            bypass++;
          end
          default: begin
            slice_terminate[slice]++;
            terminate++;
          end
        endcase
      end
      items++;
    end
    if (items >= MAX_BINS)
      fail($sformatf("%s holds more than %0d items", path, MAX_BINS));
    if (slice + 1 != slice_count)
      fail($sformatf("%s holds %0d slices, expected %0d", path, slice + 1, slice_count));
    if (regular != total_regular || bypass != total_bypass || terminate != total_terminate)
      fail($sformatf("%s bin counts %0d/%0d/%0d differ from info %0d/%0d/%0d", path,
                     regular, bypass, terminate, total_regular, total_bypass, total_terminate));
  endtask

  // -------------------------------------------------------------------------
  // Syntax source
  // -------------------------------------------------------------------------

  logic        source_go      = 1'b0;
  int          source_end     = 0;
  int          source_gap_pct = 0;
  int          source_pos     = 0;
  logic        source_valid   = 1'b0;
  logic [63:0] source_data    = '0;
  logic [31:0] source_random  = 32'h1357_9BDF;

  always @(posedge clk or negedge rst_n) begin
    int          next_pos;
    logic [31:0] draw;

    if (!rst_n) begin
      source_valid <= 1'b0;
      source_pos   <= 0;
    end else if (source_go) begin
      next_pos      = source_pos + int'(syn_valid && syn_ready);
      draw          = xorshift(source_random);
      source_random <= draw;
      if (syn_valid && !syn_ready) begin
        source_valid <= 1'b1;
      end else if (next_pos < source_end && int'(draw % 100) >= source_gap_pct) begin
        source_valid <= 1'b1;
        source_data  <= tokens[next_pos];
      end else begin
        source_valid <= 1'b0;
      end
      source_pos <= next_pos;
    end
  end

  always @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      syn_valid <= 1'b0;
    end else begin
      syn_valid <= source_valid;
      syn_data  <= source_data;
    end
  end

  // -------------------------------------------------------------------------
  // Slice data sink and monitor
  // -------------------------------------------------------------------------

  int          sink_stall_pct = 0;
  logic [31:0] sink_random    = 32'h2468_ACE1;

  always @(negedge clk or negedge rst_n) begin
    logic [31:0] draw;

    if (!rst_n) begin
      m_axis_tready <= 1'b0;
    end else begin
      draw          = xorshift(sink_random);
      sink_random   <= draw;
      m_axis_tready <= int'(draw % 100) >= sink_stall_pct;
    end
  end

  // Take the packet of a slice outside the interface whole, without
  // comparison. Every tlast moves monitor_pos to the next expected packet,
  // so that one wrong packet does not shift the ones after it.
  int          monitor_pos       = 0;
  int          monitor_packet    = 0;
  int          monitor_words     = 0;
  logic [31:0] monitor_bytes     = 0;
  logic [31:0] packet_got_bytes  = 0;
  logic [31:0] outside_bytes     [MAX_SLICES];

  always @(posedge clk) begin
    logic [36:0] got;
    logic [31:0] bytes;
    int          packet_end;

    if (rst_n && m_axis_tvalid && m_axis_tready) begin
      got        = {m_axis_tlast, m_axis_tkeep, m_axis_tdata};
      bytes      = packet_got_bytes + 32'(popcount4(m_axis_tkeep));
      packet_end = packet_first[monitor_packet + 1];
      if (monitor_packet >= slice_count) begin
        fail($sformatf("stream word %h after the last expected packet", got));
      end else if (slice_outside[monitor_packet]) begin
        if (!(m_axis_tkeep inside {4'h1, 4'h3, 4'h7, 4'hF}) || (!m_axis_tlast && m_axis_tkeep != 4'hF))
          fail($sformatf("packet %0d (outside the interface): malformed word %h", monitor_packet, got));
        if (monitor_words > 4 * (packet_end - packet_first[monitor_packet]) + 256)
          fail($sformatf("packet %0d (outside the interface) runs past %0d words", monitor_packet,
                         monitor_words));
      end else if (monitor_pos >= packet_end) begin
        fail($sformatf("packet %0d: word %h past its expected %0d words", monitor_packet, got,
                       packet_end - packet_first[monitor_packet]));
      end else if (got !== stream_words[monitor_pos][36:0]) begin
        fail($sformatf("packet %0d word %0d (stream word %0d, cycle %0d): got %h, expected %h",
                       monitor_packet, monitor_pos - packet_first[monitor_packet], monitor_pos,
                       cycle, got, stream_words[monitor_pos][36:0]));
      end

      monitor_bytes <= monitor_bytes + 32'(popcount4(m_axis_tkeep));
      if (m_axis_tlast) begin
        if (monitor_packet < slice_count && slice_outside[monitor_packet]) begin
          outside_bytes[monitor_packet] = bytes;
          $display("slice %0d (outside the interface): NAL unit of %0d bytes arrived at cycle %0d, the standard's holds %0d",
                   monitor_packet, bytes, cycle, packet_bytes[monitor_packet]);
        end
        monitor_packet   <= monitor_packet + 1;
        monitor_pos      <= packet_end;
        monitor_words    <= 0;
        packet_got_bytes <= 0;
      end else begin
        monitor_pos      <= monitor_pos + 1;
        monitor_words    <= monitor_words + 1;
        packet_got_bytes <= bytes;
      end
    end
  end

  // Held stream words
  logic        held_valid = 1'b0;
  logic [36:0] held_word  = '0;

  always @(posedge clk) begin
    if (rst_n && held_valid && (!m_axis_tvalid || {m_axis_tlast, m_axis_tkeep, m_axis_tdata} !== held_word))
      fail($sformatf("stream word %h withdrawn or changed before it was taken", held_word));
    held_valid <= rst_n && m_axis_tvalid && !m_axis_tready;
    held_word  <= {m_axis_tlast, m_axis_tkeep, m_axis_tdata};
  end

  // -------------------------------------------------------------------------
  // Progress and watchdog
  // -------------------------------------------------------------------------

  longint first_syn_cycle   = -1;
  longint last_stream_cycle = 0;
  longint last_transfer     = 0;
  longint cycle_limit       = 2_000_000;
  logic   watch_progress    = 1'b0;
  int     waiting_packet    = 0;

  always @(posedge clk) begin
    if (syn_valid && syn_ready) begin
      if (first_syn_cycle < 0)
        first_syn_cycle <= cycle;
      last_transfer <= cycle;
    end
    if (m_axis_tvalid && m_axis_tready) begin
      last_stream_cycle <= cycle;
      last_transfer     <= cycle;
    end
    if (!watch_progress)
      last_transfer <= cycle;

    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run exceeded %0d clk cycles", cycle_limit));
      finish_run();
    end
    if (watch_progress && cycle - last_transfer > STALL_LIMIT) begin
      fail($sformatf("watchdog: no transfer for %0d cycles, waiting for packet %0d at token word %0d of %0d (syn_valid %b syn_ready %b tvalid %b tready %b)",
                     STALL_LIMIT, waiting_packet, source_pos, token_count, syn_valid, syn_ready,
                     m_axis_tvalid, m_axis_tready));
      finish_run();
    end
  end

  // -------------------------------------------------------------------------
  // AXI4-Lite master
  // -------------------------------------------------------------------------

  // Requests change at a falling edge of clk while axil_clk is low, and the
  // handshakes are counted at the rising edges of axil_clk below.
  task automatic axil_tick();
    do
      @(negedge clk);
    while (axil_clk);
  endtask

  int unsigned aw_done = 0;
  int unsigned w_done  = 0;
  int unsigned b_done  = 0;
  int unsigned ar_done = 0;
  int unsigned r_done  = 0;
  logic [1:0]  b_taken = '0;
  logic [1:0]  r_taken = '0;
  logic [31:0] r_data  = '0;

  always @(posedge axil_clk) begin
    if (s_axil_awvalid && s_axil_awready)
      aw_done <= aw_done + 1;
    if (s_axil_wvalid && s_axil_wready)
      w_done <= w_done + 1;
    if (s_axil_bvalid && s_axil_bready) begin
      b_done  <= b_done + 1;
      b_taken <= s_axil_bresp;
    end
    if (s_axil_arvalid && s_axil_arready)
      ar_done <= ar_done + 1;
    if (s_axil_rvalid && s_axil_rready) begin
      r_done  <= r_done + 1;
      r_taken <= s_axil_rresp;
      r_data  <= s_axil_rdata;
    end
  end

  task automatic reg_write(input logic [12:0] addr, input logic [31:0] data);
    int unsigned aw_start;
    int unsigned w_start;
    int unsigned b_start;
    int          waited;

    axil_tick();
    aw_start       = aw_done;
    w_start        = w_done;
    b_start        = b_done;
    s_axil_awvalid = 1'b1;
    s_axil_awaddr  = addr;
    s_axil_wvalid  = 1'b1;
    s_axil_wdata   = data;
    s_axil_wstrb   = 4'hF;
    s_axil_bready  = 1'b1;
    waited         = 0;
    while (b_done == b_start && waited < AXIL_TIMEOUT) begin
      axil_tick();
      if (aw_done != aw_start)
        s_axil_awvalid = 1'b0;
      if (w_done != w_start)
        s_axil_wvalid = 1'b0;
      waited++;
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    s_axil_bready  = 1'b0;
    if (b_done == b_start)
      fail($sformatf("write to %h timed out", addr));
    else if (b_taken !== 2'b00)
      fail($sformatf("write to %h answered %b", addr, b_taken));
  endtask

  task automatic reg_read(input logic [12:0] addr, output logic [31:0] data);
    int unsigned ar_start;
    int unsigned r_start;
    int          waited;

    axil_tick();
    ar_start       = ar_done;
    r_start        = r_done;
    s_axil_arvalid = 1'b1;
    s_axil_araddr  = addr;
    s_axil_rready  = 1'b1;
    waited         = 0;
    while (r_done == r_start && waited < AXIL_TIMEOUT) begin
      axil_tick();
      if (ar_done != ar_start)
        s_axil_arvalid = 1'b0;
      waited++;
    end
    s_axil_arvalid = 1'b0;
    s_axil_rready  = 1'b0;
    data           = r_data;
    if (r_done == r_start)
      fail($sformatf("read of %h timed out", addr));
    else if (r_taken !== 2'b00)
      fail($sformatf("read of %h answered %b", addr, r_taken));
  endtask

  task automatic read_counters(output logic [31:0] values [5]);
    for (int i = 0; i < 5; i++)
      reg_read(ADDR_COUNT_REGULAR + 13'(4 * i), values[i]);
  endtask

  // -------------------------------------------------------------------------
  // Run
  // -------------------------------------------------------------------------

  task automatic start_up();
    repeat (16) axil_tick();
    rst_n      = 1'b1;
    axil_rst_n = 1'b1;
    repeat (3) axil_tick();
  endtask

  task automatic size_watchdog();
    cycle_limit = cycle + 400_000 + 64 * longint'(token_count) + 64 * longint'(word_count) +
                  4 * (longint'(total_regular) + longint'(total_bypass) + longint'(total_terminate)) +
                  4096 * longint'(slice_count);
  endtask

  // A slice outside the interface starts a stretch of its own and shares it
  // with the slice after it, so that the counters of every other stretch can
  // be checked exactly.
  function automatic int stretch_end(input int first);
    int last;

    if (slice_outside[first])
      return (first + 2 < slice_count) ? first + 2 : slice_count;
    last = first + 1;
    while (last < slice_count && !slice_outside[last])
      last++;
    return last;
  endfunction

  task automatic check_stretch(input int first, input int last, inout logic [31:0] counters [5]);
    logic [31:0] now      [5];
    logic [31:0] expected [5];
    logic        outside;
    string       names    [5];

    names    = '{"COUNT_REGULAR", "COUNT_BYPASS", "COUNT_TERMINATE", "COUNT_SLICES", "COUNT_BYTES"};
    expected = '{0, 0, 0, 32'(last - first), 0};
    outside  = 1'b0;
    for (int s = first; s < last; s++) begin
      expected[0] += slice_regular[s];
      expected[1] += slice_bypass[s];
      expected[2] += slice_terminate[s];
      expected[4] += slice_outside[s] ? outside_bytes[s] : packet_bytes[s];
      outside |= slice_outside[s];
    end
    read_counters(now);

    // The bins of a slice outside the interface need not be the standard's,
    // so its stretch is held to the slice and byte counts alone.
    for (int i = outside ? 3 : 0; i < 5; i++)
      if (now[i] - counters[i] != expected[i])
        fail($sformatf("slices %0d to %0d: %s grew by %0d, expected %0d", first, last - 1,
                       names[i], now[i] - counters[i], expected[i]));
    if (outside)
      $display("slices %0d to %0d: %0d/%0d/%0d bins coded, the standard's are %0d/%0d/%0d",
               first, last - 1, now[0] - counters[0], now[1] - counters[1], now[2] - counters[2],
               expected[0], expected[1], expected[2]);
    counters = now;
  endtask

  task automatic run_case(input string name, input logic report_figure);
    logic [31:0] counters [5];
    logic [31:0] status;
    int          first;
    int          last;
    real         bins_per_cycle;
    longint      span;

    load_case(name);
    size_watchdog();
    start_up();

    // m,n tables and counters
    for (int w = 0; w < 1024; w++)
      reg_write(ADDR_MN_I + 13'(4 * w), mn[w]);
    read_counters(counters);
    foreach (counters[i])
      if (counters[i] != 0)
        fail($sformatf("counter %0d reads %0d after reset", i, counters[i]));

    // Stretches back to back
    @(negedge clk);
    source_go = 1'b1;
    first     = 0;
    while (first < slice_count) begin
      last           = stretch_end(first);
      waiting_packet = first;
      watch_progress = 1'b1;
      source_end     = slice_start[last];
      while (monitor_packet < last) begin
        @(negedge clk);
        waiting_packet = monitor_packet;
      end
      repeat (QUIET_CYCLES) @(negedge clk);
      watch_progress = 1'b0;
      if (monitor_packet != last)
        fail($sformatf("%0d packets arrived after slice %0d, expected %0d", monitor_packet, last - 1, last));
      check_stretch(first, last, counters);
      first = last;
    end
    source_go = 1'b0;

    // Idle state
    reg_read(ADDR_STATUS, status);
    if ((status & (STATUS_BUSY | STATUS_FIFO_EMPTY)) != STATUS_FIFO_EMPTY)
      fail($sformatf("STATUS %h after the case, expected FIFO_EMPTY without BUSY", status));
    if (counters[3] != 32'(slice_count))
      fail($sformatf("COUNT_SLICES %0d after the case, expected %0d", counters[3], slice_count));
    if (counters[4] != monitor_bytes)
      fail($sformatf("COUNT_BYTES %0d after the case, %0d bytes arrived", counters[4], monitor_bytes));

    // Throughput
    if (report_figure) begin
      span           = last_stream_cycle - first_syn_cycle + 1;
      bins_per_cycle = real'(total_regular + total_bypass + total_terminate) / real'(span);
      $display("%s: %0d bins in %0d cycles", name, total_regular + total_bypass + total_terminate, span);
      $display("FIGURE uhd_bins_per_cycle %.3f", bins_per_cycle);
    end
  endtask

  initial begin
    string test_name;
    int    seed;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "uhd_workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($value$plusargs("gap=%d", source_gap_pct));
    void'($value$plusargs("stall=%d", sink_stall_pct));
    source_random = xorshift(32'h1357_9BDF ^ (32'(seed) * 32'h9E37_79B9));
    sink_random   = xorshift(32'h2468_ACE1 ^ (32'(seed) * 32'h85EB_CA6B));
    $display("test %s, seed %0d, source gaps %0d%%, sink stalls %0d%%", test_name, seed,
             source_gap_pct, sink_stall_pct);

    case (test_name)
      "uhd_workload":
        run_case(test_name, source_gap_pct == 0 && sink_stall_pct == 0);
      "uhd_positions", "uhd_widths", "uhd_mixed", "uhd_outside":
        run_case(test_name, 1'b0);
      default:
        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
