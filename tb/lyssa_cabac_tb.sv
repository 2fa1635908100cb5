`timescale 1ns/1ps
// ---------------------------------------------------------------------------
// lyssa_cabac_tb.sv: self-checking top-level testbench
// ---------------------------------------------------------------------------

module lyssa_cabac_tb;

  // -------------------------------------------------------------------------
  // Sizes and register map
  // -------------------------------------------------------------------------

  localparam int MAX_TOKENS = 1 << 17;
  localparam int MAX_WORDS  = 1 << 15;
  localparam int MAX_BINS   = 1 << 18;
  localparam int MAX_SLICES = 4096;

  localparam logic [12:0] ADDR_ID              = 13'h0000;
  localparam logic [12:0] ADDR_CONFIG          = 13'h0004;
  localparam logic [12:0] ADDR_STATUS          = 13'h0008;
  localparam logic [12:0] ADDR_SCRATCH         = 13'h000C;
  localparam logic [12:0] ADDR_COUNT_REGULAR   = 13'h0010;
  localparam logic [12:0] ADDR_COUNT_BYPASS    = 13'h0014;
  localparam logic [12:0] ADDR_COUNT_TERMINATE = 13'h0018;
  localparam logic [12:0] ADDR_COUNT_SLICES    = 13'h001C;
  localparam logic [12:0] ADDR_COUNT_BYTES     = 13'h0020;
  localparam logic [12:0] ADDR_COUNT_CLEAR     = 13'h0024;
  localparam logic [12:0] ADDR_MN_I            = 13'h1000;
  localparam logic [12:0] ADDR_MN_PB           = 13'h1800;

  localparam logic [31:0] ID_VALUE     = 32'h4C59_4341;
  localparam logic [31:0] CONFIG_VALUE = 32'd2;

  localparam logic [31:0] STATUS_BUSY         = 32'h01;
  localparam logic [31:0] STATUS_PREPARED     = 32'h02;
  localparam logic [31:0] STATUS_INITIALIZING = 32'h04;
  localparam logic [31:0] STATUS_ACTIVE       = 32'h08;
  localparam logic [31:0] STATUS_FIFO_EMPTY   = 32'h10;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int AXIL_TIMEOUT = 4096;

  // Stream words that the packer holds with its output stopped: the FIFO,
  // the output queue and the full word that the words stage keeps beside a
  // packet's last bytes
  localparam int OUTPUT_WORDS = 256 + 5 + 1;

  // -------------------------------------------------------------------------
  // Clocks
  // -------------------------------------------------------------------------

  logic   clk       = 1'b0;
  logic   axil_clk  = 1'b0;
  real    period_ns = 13.333;
  longint cycle     = 0;

  // Both clocks come from one process so that their rising edges coincide.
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
  logic [2:0]  s_axil_awprot  = '0;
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
  logic [2:0]  s_axil_arprot  = '0;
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
    .s_axil_awprot  (s_axil_awprot),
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
    .s_axil_arprot  (s_axil_arprot),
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
  // Protocol checks
  // -------------------------------------------------------------------------

  int unsigned stream_faults;
  int unsigned axil_faults;

  // After a random start, a domain drives its outputs from random state
  // until its first reset. The random-start run clears the domain's watch
  // flag until then, so the checks see its outputs idle and the sink holds
  // tready low.
  logic core_watch = 1'b1;
  logic axil_watch = 1'b1;

  lyssa_stream_checks u_stream_checks (
    .clk           (clk),
    .rst_n         (rst_n),
    .syn_valid     (syn_valid),
    .syn_ready     (syn_ready & core_watch),
    .syn_data      (syn_data),
    .m_axis_tvalid (m_axis_tvalid & core_watch),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .faults        (stream_faults)
  );

  lyssa_axil_checks u_axil_checks (
    .axil_clk   (axil_clk),
    .axil_rst_n (axil_rst_n),
    .awvalid    (s_axil_awvalid),
    .awready    (s_axil_awready & axil_watch),
    .awaddr     (s_axil_awaddr),
    .awprot     (s_axil_awprot),
    .wvalid     (s_axil_wvalid),
    .wready     (s_axil_wready & axil_watch),
    .wdata      (s_axil_wdata),
    .wstrb      (s_axil_wstrb),
    .bvalid     (s_axil_bvalid & axil_watch),
    .bready     (s_axil_bready),
    .bresp      (s_axil_bresp),
    .arvalid    (s_axil_arvalid),
    .arready    (s_axil_arready & axil_watch),
    .araddr     (s_axil_araddr),
    .arprot     (s_axil_arprot),
    .rvalid     (s_axil_rvalid & axil_watch),
    .rready     (s_axil_rready),
    .rdata      (s_axil_rdata),
    .rresp      (s_axil_rresp),
    .faults     (axil_faults)
  );

  // -------------------------------------------------------------------------
  // Failure reporting
  // -------------------------------------------------------------------------

  int unsigned errors = 0;

  task automatic finish_run();
    int unsigned total;

    total = errors + stream_faults + axil_faults;
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", total);
    $finish;
  endtask

  // Under the simulators that go on after $error, stop after a few failures
  // so that one fault does not flood the log.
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

  logic [31:0] test_random = 32'h2545_F491;

  function automatic logic [31:0] random_word();
    test_random = xorshift(test_random);
    return test_random;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % 32'(limit));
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
  int          packet_first    [MAX_SLICES + 1];
  logic [31:0] packet_bytes    [MAX_SLICES];
  logic [31:0] slice_regular   [MAX_SLICES];
  logic [31:0] slice_bypass    [MAX_SLICES];
  logic [31:0] slice_terminate [MAX_SLICES];

  localparam logic [63:0] TOKEN_GUARD = 64'h5A5A_C3C3_0F0F_9696;
  localparam logic [39:0] WORD_GUARD  = 40'hFF_FFFF_FFFF;
  localparam logic [31:0] INFO_GUARD  = 32'hFFFF_FFFF;
  localparam logic [31:0] MN_GUARD    = 32'hDEAD_BEEF;
  localparam logic [79:0] BIN_GUARD   = '1;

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

  task automatic load_case(input string name);
    string base;

    base = {"tests/cases/", name};

    // info first, for the sizes. A missing or short file leaves a guard word
    // in place, since $readmemh only warns about it.
    for (int i = 0; i < 8; i++)
      info[i] = INFO_GUARD;
    $readmemh({base, ".info"}, info);
    if (info[7] == INFO_GUARD)
      fail($sformatf("%s.info is missing or holds fewer than 8 words", base));
    token_count     = int'(info[0]);
    word_count      = int'(info[1]);
    total_regular   = info[2];
    total_bypass    = info[3];
    total_terminate = info[4];
    total_bytes     = info[6];
    if (token_count < 1 || token_count >= MAX_TOKENS || word_count < 1 || word_count >= MAX_WORDS ||
        info[5] < 1 || info[5] >= MAX_SLICES) begin
      fail($sformatf("%s.info sizes out of range (%0d tokens, %0d words, %0d slices)",
                     base, info[0], info[1], info[5]));
      finish_run();
    end

    // guards just inside and just past the announced lengths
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

    parse_tokens(name);
    parse_stream(name);
    $display("case %s: %0d token words, %0d stream words, %0d slices, %0d bytes, %0d bins",
             name, token_count, word_count, slice_count, total_bytes,
             total_regular + total_bypass + total_terminate);
  endtask

  // Finds the SLICE tokens, stepping over data words by the lengths that the
  // header words announce.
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
          if (slice_count < MAX_SLICES)
            slice_start[slice_count] = position;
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

  // Splits the bin counts by slice, for counter checks after a core reset.
  task automatic load_bins(input string name);
    string       path;
    int          slice;
    logic [79:0] item;
    logic [31:0] regular;
    logic [31:0] bypass;
    logic [31:0] terminate;
    int          items;

    path = {"tests/cases/", name, ".bins"};
    for (int i = 0; i < MAX_BINS; i++)
      bin_items[i] = BIN_GUARD;
    $readmemh(path, bin_items);

    slice     = -1;
    regular   = 0;
    bypass    = 0;
    terminate = 0;
    items     = 0;
    for (int i = 0; i < slice_count; i++) begin
      slice_regular[i]   = 0;
      slice_bypass[i]    = 0;
      slice_terminate[i] = 0;
    end
    while (items < MAX_BINS && bin_items[items] != BIN_GUARD) begin
      item = bin_items[items];
      case (item[79:76])
        4'd0, 4'd1, 4'd2:
          if (slice < 0 || slice >= slice_count) begin
            fail($sformatf("%s item %0d: bin outside a slice", path, items));
            break;
          end else if (item[79:76] == 4'd0) begin
            slice_regular[slice]++;
            regular++;
          end else if (item[79:76] == 4'd1) begin
            slice_bypass[slice]++;
            bypass++;
          end else begin
            slice_terminate[slice]++;
            terminate++;
          end
        4'd3:
          slice++;
        default: ;
      endcase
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

  // The source presents tokens[source_pos], or extra_tokens, up to source_end,
  // and its outputs change just after the falling edge. While source_go is
  // low it reloads source_restart. A core reset in mid-traffic restarts it at
  // the first SLICE token not yet taken, and the monitor then expects that
  // slice's packet.
  int restart_slice = 0;

  function automatic int slice_at_or_after(input int position);
    int slice;

    slice = 0;
    while (slice < slice_count && slice_start[slice] < position)
      slice++;
    return slice;
  endfunction

  logic        source_go      = 1'b0;
  logic        source_extra   = 1'b0;
  int          source_restart = 0;
  int          source_end     = 0;
  int          source_gap_pct = 0;
  int          source_pos     = 0;
  logic        source_valid   = 1'b0;
  logic [63:0] source_data    = '0;
  logic [31:0] source_random  = 32'h1357_9BDF;
  logic [63:0] extra_tokens   [16];

  always @(posedge clk or negedge rst_n) begin
    int          next_pos;
    logic [31:0] draw;

    if (!rst_n) begin
      source_valid <= 1'b0;
      if (source_go) begin
        restart_slice = slice_at_or_after(source_pos);
        source_pos    <= slice_start[restart_slice];
      end else begin
        source_pos <= source_restart;
      end
    end else if (!source_go) begin
      if (syn_valid && !syn_ready)
        fail("bench stopped the syntax source while a word was waiting");
      source_valid <= 1'b0;
      source_pos   <= source_restart;
    end else begin
      next_pos      = source_pos + int'(syn_valid && syn_ready);
      draw          = xorshift(source_random);
      source_random <= draw;
      if (syn_valid && !syn_ready) begin
        source_valid <= 1'b1;
      end else if (next_pos < source_end && int'(draw % 100) >= source_gap_pct) begin
        source_valid <= 1'b1;
        source_data  <= source_extra ? extra_tokens[next_pos] : tokens[next_pos];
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
  // Slice data sink
  // -------------------------------------------------------------------------

  // tready is drawn at random against sink_stall_pct, and is held low once
  // sink_hold_at words have arrived while sink_hold is set.
  int          sink_stall_pct = 0;
  logic        sink_hold      = 1'b0;
  int          sink_hold_at   = 0;
  logic [31:0] sink_random    = 32'h2468_ACE1;

  int          monitor_pos     = 0;
  int          monitor_end     = 0;
  int          monitor_restart = 0;
  logic        monitor_rewind  = 1'b0;
  logic [31:0] monitor_bytes   = 0;
  int          monitor_packets = 0;

  always @(negedge clk or negedge rst_n) begin
    logic [31:0] draw;

    if (!rst_n) begin
      m_axis_tready <= 1'b0;
    end else begin
      draw          = xorshift(sink_random);
      sink_random   <= draw;
      m_axis_tready <= core_watch && !(sink_hold && monitor_pos >= sink_hold_at) &&
                       int'(draw % 100) >= sink_stall_pct;
    end
  end

  function automatic int packet_of(input int word_index);
    int packet;

    packet = 0;
    while (packet < slice_count && packet_first[packet + 1] <= word_index)
      packet++;
    return packet;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    int packet;

    if (!rst_n) begin
      monitor_pos     <= source_go ? packet_first[slice_at_or_after(source_pos)] : monitor_restart;
      monitor_bytes   <= 0;
      monitor_packets <= 0;
    end else if (monitor_rewind) begin
      monitor_pos <= monitor_restart;
    end else if (m_axis_tvalid && m_axis_tready) begin
      if (monitor_pos >= monitor_end) begin
        fail($sformatf("unexpected stream word %h after the last expected word %0d",
                       {m_axis_tlast, m_axis_tkeep, m_axis_tdata}, monitor_end));
      end else if ({m_axis_tlast, m_axis_tkeep, m_axis_tdata} !== stream_words[monitor_pos][36:0]) begin
        packet = packet_of(monitor_pos);
        fail($sformatf("stream word %0d (packet %0d, word %0d): got %h, expected %h",
                       monitor_pos, packet, monitor_pos - packet_first[packet],
                       {m_axis_tlast, m_axis_tkeep, m_axis_tdata}, stream_words[monitor_pos][36:0]));
      end
      monitor_pos     <= monitor_pos + 1;
      monitor_bytes   <= monitor_bytes + 32'(popcount4(m_axis_tkeep));
      monitor_packets <= monitor_packets + int'(m_axis_tlast);
    end
  end

  // -------------------------------------------------------------------------
  // Progress and watchdog
  // -------------------------------------------------------------------------

  longint first_syn_cycle   = -1;
  longint last_syn_cycle    = 0;
  longint last_stream_cycle = 0;
  longint cycle_limit       = 2_000_000;
  longint stall_limit       = 40_000;
  logic   watch_progress    = 1'b0;
  longint watch_since       = 0;

  always @(posedge clk) begin
    if (syn_valid && syn_ready) begin
      if (first_syn_cycle < 0)
        first_syn_cycle <= cycle;
      last_syn_cycle <= cycle;
    end
    if (m_axis_tvalid && m_axis_tready)
      last_stream_cycle <= cycle;

    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run exceeded %0d clk cycles", cycle_limit));
      finish_run();
    end
    if (watch_progress && monitor_pos < monitor_end && !(sink_hold && monitor_pos >= sink_hold_at) &&
        cycle - watch_since > stall_limit && cycle - last_syn_cycle > stall_limit &&
        cycle - last_stream_cycle > stall_limit) begin
      fail($sformatf("watchdog: no transfer for %0d cycles at stream word %0d of %0d, token word %0d of %0d (syn_valid %b syn_ready %b tvalid %b tready %b)",
                     stall_limit, monitor_pos, monitor_end, source_pos, source_end,
                     syn_valid, syn_ready, m_axis_tvalid, m_axis_tready));
      finish_run();
    end
  end

  // -------------------------------------------------------------------------
  // Reset timing
  // -------------------------------------------------------------------------

  // Cycle-exact form of the reset rules, for the runs that set exact_resets.
  // pins[n] is the pin as sampled n+1 edges ago, so the domain was in reset
  // in the cycle just ended when pins[1] is low.
  logic       exact_resets = 1'b0;
  logic [3:0] core_pins    = '1;
  logic [3:0] axil_pins    = '1;

  always @(posedge clk) begin
    if (exact_resets) begin
      if (!core_pins[1] && (syn_ready || m_axis_tvalid))
        fail($sformatf("core in reset: syn_ready %b, m_axis_tvalid %b", syn_ready, m_axis_tvalid));
      if (core_pins[1] && !core_pins[2] && syn_ready)
        fail("syn_ready high in the first cycle after a core reset");
      if (core_pins[2:1] == 2'b11 && !core_pins[3] && !syn_ready)
        fail("syn_ready low in the second cycle after a core reset");
    end
    core_pins <= {core_pins[2:0], rst_n};
  end

  always @(posedge axil_clk) begin
    if (exact_resets) begin
      if (!axil_pins[1] && (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid))
        fail($sformatf("register domain in reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                       s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
      if (axil_pins[1] && !axil_pins[2] && !(s_axil_awready && s_axil_wready && s_axil_arready))
        fail($sformatf("first cycle after a register reset: awready %b wready %b arready %b",
                       s_axil_awready, s_axil_wready, s_axil_arready));
    end
    axil_pins <= {axil_pins[2:0], axil_rst_n};
  end

  // -------------------------------------------------------------------------
  // AXI4-Lite master
  // -------------------------------------------------------------------------

  int axil_resp_wait = 0;

  function automatic string resp_name(input logic [1:0] resp);
    case (resp)
      OKAY:    return "OKAY";
      SLVERR:  return "SLVERR";
      default: return $sformatf("%b", resp);
    endcase
  endfunction

  // Test sequences act at the falling edge of clk in the second half of the
  // axil_clk cycle, where no flop of the design switches. Handshakes are
  // recorded at the rising edge by the block below, because a task resumed
  // at a rising edge may already see the design's updates from that edge.
  realtime axil_point = -1.0;

  task automatic axil_tick();
    do
      @(negedge clk);
    while (axil_clk);
    axil_point = $realtime;
  endtask

  task automatic axil_align();
    if ($realtime != axil_point)
      axil_tick();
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

  // One write, one read or both, each request channel opening after its own
  // number of axil_clk cycles. A register reset abandons the access.
  task automatic axil_access(
    input  logic        do_write,
    input  logic [12:0] write_addr,
    input  logic [31:0] write_data,
    input  logic [3:0]  write_strb,
    input  int          aw_wait,
    input  int          w_wait,
    input  logic        do_read,
    input  logic [12:0] read_addr,
    input  int          ar_wait,
    output logic [1:0]  bresp,
    output logic [1:0]  rresp,
    output logic [31:0] rdata,
    output logic        abandoned
  );
    logic lost_aw;
    logic lost_w;
    logic lost_b;
    logic lost_ar;
    logic lost_r;

    lost_aw = 1'b0;
    lost_w  = 1'b0;
    lost_b  = 1'b0;
    lost_ar = 1'b0;
    lost_r  = 1'b0;
    bresp   = 2'bxx;
    rresp   = 2'bxx;
    rdata   = 'x;
    axil_align();

    fork
      if (do_write) begin : write_address
        int unsigned start_count;
        int          waited;

        repeat (aw_wait) axil_tick();
        start_count    = aw_done;
        s_axil_awvalid = 1'b1;
        s_axil_awaddr  = write_addr;
        s_axil_awprot  = 3'(random_word());
        waited         = 0;
        while (aw_done == start_count && axil_rst_n && waited < AXIL_TIMEOUT) begin
          axil_tick();
          waited++;
        end
        lost_aw        = (aw_done == start_count);
        s_axil_awvalid = 1'b0;
      end

      if (do_write) begin : write_data_phase
        int unsigned start_count;
        int          waited;

        repeat (w_wait) axil_tick();
        start_count   = w_done;
        s_axil_wvalid = 1'b1;
        s_axil_wdata  = write_data;
        s_axil_wstrb  = write_strb;
        waited        = 0;
        while (w_done == start_count && axil_rst_n && waited < AXIL_TIMEOUT) begin
          axil_tick();
          waited++;
        end
        lost_w        = (w_done == start_count);
        s_axil_wvalid = 1'b0;
      end

      if (do_write) begin : write_response
        int unsigned start_count;
        int          waited;
        int          held;

        start_count   = b_done;
        s_axil_bready = (axil_resp_wait == 0);
        waited        = 0;
        held          = 0;
        while (b_done == start_count && axil_rst_n && waited < AXIL_TIMEOUT) begin
          axil_tick();
          waited++;
          if (s_axil_bvalid && !s_axil_bready) begin
            held++;
            if (held >= axil_resp_wait)
              s_axil_bready = 1'b1;
          end
        end
        lost_b        = (b_done == start_count);
        bresp         = b_taken;
        s_axil_bready = 1'b0;
      end

      if (do_read) begin : read_address
        int unsigned start_count;
        int          waited;

        repeat (ar_wait) axil_tick();
        start_count    = ar_done;
        s_axil_arvalid = 1'b1;
        s_axil_araddr  = read_addr;
        s_axil_arprot  = 3'(random_word());
        waited         = 0;
        while (ar_done == start_count && axil_rst_n && waited < AXIL_TIMEOUT) begin
          axil_tick();
          waited++;
        end
        lost_ar        = (ar_done == start_count);
        s_axil_arvalid = 1'b0;
      end

      if (do_read) begin : read_response
        int unsigned start_count;
        int          waited;
        int          held;

        start_count   = r_done;
        s_axil_rready = (axil_resp_wait == 0);
        waited        = 0;
        held          = 0;
        while (r_done == start_count && axil_rst_n && waited < AXIL_TIMEOUT) begin
          axil_tick();
          waited++;
          if (s_axil_rvalid && !s_axil_rready) begin
            held++;
            if (held >= axil_resp_wait)
              s_axil_rready = 1'b1;
          end
        end
        lost_r        = (r_done == start_count);
        rresp         = r_taken;
        rdata         = r_data;
        s_axil_rready = 1'b0;
      end
    join

    abandoned = lost_aw || lost_w || lost_b || lost_ar || lost_r;
    if (abandoned && axil_rst_n)
      fail($sformatf("AXI4-Lite access timed out (write %b at %h, read %b at %h)",
                     do_write, write_addr, do_read, read_addr));
  endtask

  task automatic reg_write(
    input  logic [12:0] addr,
    input  logic [31:0] data,
    input  logic [3:0]  strb,
    output logic [1:0]  resp
  );
    logic [1:0]  rresp;
    logic [31:0] rdata;
    logic        abandoned;

    axil_access(1'b1, addr, data, strb, 0, 0, 1'b0, '0, 0, resp, rresp, rdata, abandoned);
  endtask

  task automatic reg_read(
    input  logic [12:0] addr,
    output logic [31:0] data,
    output logic [1:0]  resp
  );
    logic [1:0] bresp;
    logic       abandoned;

    axil_access(1'b0, '0, '0, '0, 0, 0, 1'b1, addr, 0, bresp, resp, data, abandoned);
  endtask

  task automatic expect_write(
    input logic [12:0] addr,
    input logic [31:0] data,
    input logic [3:0]  strb,
    input logic [1:0]  expected_resp,
    input string       what
  );
    logic [1:0] resp;

    reg_write(addr, data, strb, resp);
    if (resp !== expected_resp)
      fail($sformatf("%s: write of %h to %h answered %s, expected %s",
                     what, data, addr, resp_name(resp), resp_name(expected_resp)));
  endtask

  task automatic expect_read(
    input logic [12:0] addr,
    input logic [31:0] expected,
    input logic [31:0] mask,
    input logic [1:0]  expected_resp,
    input string       what
  );
    logic [31:0] data;
    logic [1:0]  resp;

    reg_read(addr, data, resp);
    if (resp !== expected_resp)
      fail($sformatf("%s: read of %h answered %s, expected %s",
                     what, addr, resp_name(resp), resp_name(expected_resp)));
    else if (resp == OKAY && ((data ^ expected) & mask) != 0)
      fail($sformatf("%s: read of %h gave %h, expected %h under mask %h",
                     what, addr, data, expected, mask));
  endtask

  function automatic logic [12:0] mn_addr(input int word);
    return ADDR_MN_I + 13'(4 * word);
  endfunction

  function automatic logic [31:0] merge_strobes(
    input logic [31:0] old_value,
    input logic [31:0] new_value,
    input logic [3:0]  strb
  );
    logic [31:0] merged;

    for (int b = 0; b < 4; b++)
      merged[8*b +: 8] = strb[b] ? new_value[8*b +: 8] : old_value[8*b +: 8];
    return merged;
  endfunction

  // -------------------------------------------------------------------------
  // Common sequences
  // -------------------------------------------------------------------------

  task automatic start_up();
    rst_n      = 1'b0;
    axil_rst_n = 1'b0;
    repeat (16) axil_tick();
    rst_n      = 1'b1;
    axil_rst_n = 1'b1;
    repeat (3) axil_tick();
  endtask

  task automatic load_tables(input string what);
    for (int w = 0; w < 1024; w++)
      expect_write(mn_addr(w), mn[w], 4'hF, OKAY, what);
  endtask

  task automatic check_tables(input int step, input string what);
    for (int w = 0; w < 1024; w += step)
      expect_read(mn_addr(w), mn[w], '1, OKAY, what);
  endtask

  task automatic check_counters(
    input logic [31:0] regular,
    input logic [31:0] bypass,
    input logic [31:0] terminate,
    input logic [31:0] slices,
    input logic [31:0] bytes,
    input string       what
  );
    expect_read(ADDR_COUNT_REGULAR, regular, '1, OKAY, {what, ", COUNT_REGULAR"});
    expect_read(ADDR_COUNT_BYPASS, bypass, '1, OKAY, {what, ", COUNT_BYPASS"});
    expect_read(ADDR_COUNT_TERMINATE, terminate, '1, OKAY, {what, ", COUNT_TERMINATE"});
    expect_read(ADDR_COUNT_SLICES, slices, '1, OKAY, {what, ", COUNT_SLICES"});
    expect_read(ADDR_COUNT_BYTES, bytes, '1, OKAY, {what, ", COUNT_BYTES"});
  endtask

  task automatic read_counters(output logic [31:0] values [5]);
    logic [1:0] resp;

    for (int i = 0; i < 5; i++) begin
      reg_read(ADDR_COUNT_REGULAR + 13'(4 * i), values[i], resp);
      if (resp !== OKAY)
        fail($sformatf("counter read at %h answered %s", ADDR_COUNT_REGULAR + 13'(4 * i), resp_name(resp)));
    end
  endtask

  // Counter values for the slices from first_slice to the end.
  task automatic counters_from(
    input  int          first_slice,
    output logic [31:0] regular,
    output logic [31:0] bypass,
    output logic [31:0] terminate,
    output logic [31:0] slices,
    output logic [31:0] bytes
  );
    regular   = 0;
    bypass    = 0;
    terminate = 0;
    bytes     = 0;
    slices    = 32'(slice_count - first_slice);
    for (int s = first_slice; s < slice_count; s++) begin
      regular   += slice_regular[s];
      bypass    += slice_bypass[s];
      terminate += slice_terminate[s];
      bytes     += packet_bytes[s];
    end
  endtask

  task automatic start_stream(input int first_slice);
    source_go = 1'b0;
    @(negedge clk);
    source_extra   = 1'b0;
    source_restart = slice_start[first_slice];
    source_end     = token_count;
    monitor_end    = word_count;
    @(negedge clk);
    source_go      = 1'b1;
    watch_progress = 1'b1;
    last_syn_cycle = cycle;
  endtask

  // Waits for the last expected word, then for a quiet spell in which no
  // further word may arrive.
  task automatic finish_stream(input string what);
    while (monitor_pos < monitor_end)
      @(negedge clk);
    repeat (400) @(negedge clk);
    if (monitor_pos != monitor_end)
      fail($sformatf("%s: %0d stream words arrived, expected %0d", what, monitor_pos, monitor_end));
    watch_progress = 1'b0;
  endtask

  task automatic send_extra(input logic [63:0] word);
    source_go = 1'b0;
    @(negedge clk);
    extra_tokens[0] = word;
    source_extra    = 1'b1;
    source_restart  = 0;
    source_end      = 1;
    @(negedge clk);
    source_go = 1'b1;
    while (source_pos < 1)
      @(negedge clk);
    source_go = 1'b0;
    @(negedge clk);
    source_extra = 1'b0;
  endtask

  // Sets the stream cycle limits from the size of the loaded case.
  task automatic size_watchdog();
    cycle_limit = cycle + 400_000 + 64 * longint'(token_count) + 64 * longint'(word_count) +
                  4 * (longint'(total_regular) + longint'(total_bypass) + longint'(total_terminate)) +
                  4096 * longint'(slice_count);
  endtask

  task automatic pulse_core_reset();
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic pulse_register_reset();
    axil_tick();
    axil_rst_n = 1'b0;
    repeat (4) axil_tick();
    axil_rst_n = 1'b1;
  endtask

  // Both pins low for 8 clk cycles, which always hold 4 rising edges of
  // axil_clk, with axil_rst_n following rst_n by lag cycles.
  task automatic pulse_both_resets(input int lag);
    rst_n = 1'b0;
    repeat (lag) @(negedge clk);
    axil_rst_n = 1'b0;
    repeat (8 - lag) @(negedge clk);
    rst_n = 1'b1;
    repeat (lag) @(negedge clk);
    axil_rst_n = 1'b1;
  endtask

  // Waits until the stream is in the middle of a packet.
  task automatic wait_mid_packet(input int packet);
    int trigger;

    trigger = (packet_first[packet] + packet_first[packet + 1]) / 2;
    do
      axil_tick();
    while (monitor_pos < trigger);
  endtask

  task automatic report_restart();
    $display("core reset at stream word %0d: restarting at slice %0d of %0d",
             monitor_pos, restart_slice, slice_count);
  endtask

  // -------------------------------------------------------------------------
  // Run: stream (workload, field, pcm, slices, random)
  // -------------------------------------------------------------------------

  // Stops the sink so that the packer is full just as the last word of a
  // long packet is due: the next slice's START, header bits and ALIGN then
  // wait in the coder while its first bins arrive. The sink resumes once no
  // syntax word has been taken for quiet_cycles.
  task automatic fill_fifo_at_packet_ends(input int quiet_cycles);
    int hold_word;

    for (int p = 0; p + 1 < slice_count; p++) begin
      hold_word = packet_first[p + 1] - 1 - OUTPUT_WORDS;
      if (hold_word < packet_first[p] || hold_word <= monitor_pos)
        continue;
      sink_hold_at = hold_word;
      sink_hold    = 1'b1;
      while (monitor_pos < sink_hold_at)
        @(negedge clk);
      while (cycle - last_syn_cycle < quiet_cycles)
        @(negedge clk);
      sink_hold = 1'b0;
    end
  endtask

  task automatic test_stream(input string name, input logic report_figure, input logic fill_fifo);
    real bins_per_cycle;

    load_case(name);
    size_watchdog();
    start_up();
    load_tables("m,n table load");
    check_counters(0, 0, 0, 0, 0, "after reset");

    start_stream(0);
    if (fill_fifo)
      fill_fifo_at_packet_ends(2000);
    finish_stream(name);

    check_counters(total_regular, total_bypass, total_terminate, 32'(slice_count), total_bytes,
                   "after the case");
    expect_read(ADDR_STATUS, STATUS_FIFO_EMPTY, STATUS_BUSY | STATUS_FIFO_EMPTY, OKAY,
                "STATUS after the case");

    if (report_figure) begin
      bins_per_cycle = real'(total_regular + total_bypass + total_terminate) /
                       real'(last_stream_cycle - first_syn_cycle + 1);
      $display("workload: %0d bins in %0d cycles", total_regular + total_bypass + total_terminate,
               last_stream_cycle - first_syn_cycle + 1);
      $display("FIGURE bins_per_cycle %.3f", bins_per_cycle);
    end
  endtask

  // -------------------------------------------------------------------------
  // Run: registers and tables
  // -------------------------------------------------------------------------

  task automatic test_regs(input string name);
    logic [31:0] scratch;
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] word_value;
    logic [3:0]  strb;
    logic [1:0]  bresp;
    logic [1:0]  rresp;
    logic        abandoned;
    logic [12:0] unmapped [6];
    int          words    [6];
    logic [31:0] status;
    logic        active_before;
    logic [31:0] frozen   [5];
    logic [31:0] again    [5];
    logic [31:0] bytes_before_clear;
    logic [31:0] bytes_after_clear;
    int          slices_before_clear;
    int          slices_after_clear;
    int          hold_packet;

    load_case(name);
    size_watchdog();
    start_up();

    // identity and idle state
    expect_read(ADDR_ID, ID_VALUE, '1, OKAY, "ID");
    expect_read(ADDR_CONFIG, CONFIG_VALUE, 32'hF, OKAY, "CONFIG");
    expect_read(ADDR_STATUS, STATUS_FIFO_EMPTY,
                STATUS_BUSY | STATUS_PREPARED | STATUS_INITIALIZING | STATUS_FIFO_EMPTY,
                OKAY, "STATUS after reset");
    expect_read(ADDR_SCRATCH, 0, '1, OKAY, "SCRATCH after reset");
    check_counters(0, 0, 0, 0, 0, "after reset");

    // read-only registers ignore writes, COUNT_CLEAR reads as zero
    for (int i = 0; i < 9; i++)
      if (i != 3)
        expect_write(13'(4 * i), 32'hFFFF_FFFF, 4'hF, OKAY, "write to a read-only register");
    expect_read(ADDR_ID, ID_VALUE, '1, OKAY, "ID after a write");
    expect_read(ADDR_CONFIG, CONFIG_VALUE, 32'hF, OKAY, "CONFIG after a write");
    expect_read(ADDR_STATUS, STATUS_FIFO_EMPTY,
                STATUS_BUSY | STATUS_PREPARED | STATUS_INITIALIZING | STATUS_FIFO_EMPTY,
                OKAY, "STATUS after a write");
    check_counters(0, 0, 0, 0, 0, "after writes to the counters");
    expect_read(ADDR_COUNT_CLEAR, 0, '1, OKAY, "COUNT_CLEAR read");

    // SCRATCH with byte strobes
    scratch = 32'h89AB_CDEF;
    expect_write(ADDR_SCRATCH, scratch, 4'hF, OKAY, "SCRATCH");
    expect_read(ADDR_SCRATCH, scratch, '1, OKAY, "SCRATCH");
    for (int i = 0; i < 16; i++) begin
      value   = random_word();
      strb    = 4'(i);
      scratch = merge_strobes(scratch, value, strb);
      expect_write(ADDR_SCRATCH, value, strb, OKAY, "SCRATCH strobes");
      expect_read(ADDR_SCRATCH, scratch, '1, OKAY, "SCRATCH strobes");
    end

    // address bits 1:0 are ignored
    scratch = merge_strobes(scratch, 32'h5A00_0000, 4'b1000);
    expect_write(ADDR_SCRATCH | 13'h3, 32'h5A00_0000, 4'b1000, OKAY, "SCRATCH at byte address 0x00F");
    expect_read(ADDR_SCRATCH | 13'h1, scratch, '1, OKAY, "SCRATCH at byte address 0x00D");

    // unmapped addresses
    unmapped = '{13'h0028, 13'h002C, 13'h0100, 13'h0800, 13'h0FFC, 13'h0040};
    foreach (unmapped[i]) begin
      expect_write(unmapped[i], random_word(), 4'hF, OKAY, "unmapped write");
      expect_read(unmapped[i], 0, '1, OKAY, "unmapped read");
    end
    expect_read(ADDR_SCRATCH, scratch, '1, OKAY, "SCRATCH after unmapped writes");

    // read and write pending together: the write goes first
    for (int ar_wait = 0; ar_wait < 3; ar_wait++) begin
      scratch = random_word();
      axil_access(1'b1, ADDR_SCRATCH, scratch, 4'hF, 0, 0, 1'b1, ADDR_SCRATCH, ar_wait,
                  bresp, rresp, data, abandoned);
      if (bresp !== OKAY || rresp !== OKAY || data !== scratch)
        fail($sformatf("SCRATCH read %0d cycles after a write gave %h (%s, %s), expected %h",
                       ar_wait, data, resp_name(bresp), resp_name(rresp), scratch));
    end

    // write address before data and data before address
    for (int lag = 1; lag <= 4; lag++) begin
      scratch = random_word();
      axil_access(1'b1, ADDR_SCRATCH, scratch, 4'hF, 0, lag, 1'b0, '0, 0,
                  bresp, rresp, data, abandoned);
      if (bresp !== OKAY)
        fail($sformatf("SCRATCH write with data %0d cycles late answered %s", lag, resp_name(bresp)));
      expect_read(ADDR_SCRATCH, scratch, '1, OKAY, "SCRATCH after a late data phase");
      scratch = random_word();
      axil_access(1'b1, ADDR_SCRATCH, scratch, 4'hF, lag, 0, 1'b0, '0, 0,
                  bresp, rresp, data, abandoned);
      if (bresp !== OKAY)
        fail($sformatf("SCRATCH write with address %0d cycles late answered %s", lag, resp_name(bresp)));
      expect_read(ADDR_SCRATCH, scratch, '1, OKAY, "SCRATCH after a late address phase");
    end

    // slow response acceptance
    axil_resp_wait = 3;
    expect_read(ADDR_ID, ID_VALUE, '1, OKAY, "ID with rready late");
    expect_write(ADDR_SCRATCH, 32'h0F1E_2D3C, 4'hF, OKAY, "SCRATCH with bready late");
    expect_read(ADDR_SCRATCH, 32'h0F1E_2D3C, '1, OKAY, "SCRATCH with rready late");
    axil_resp_wait = 0;

    // m,n tables: load, strobes, both tables distinct, late phases
    load_tables("m,n table load");
    words = '{0, 511, 512, 1023, 77, 600};
    foreach (words[i]) begin
      word_value = mn[words[i]];
      for (int s = 0; s < 16; s++) begin
        value      = random_word();
        strb       = 4'(s ^ i);
        word_value = merge_strobes(word_value, value, strb);
        expect_write(mn_addr(words[i]), value, strb, OKAY, "m,n table strobes");
      end
      expect_read(mn_addr(words[i]), word_value, '1, OKAY, "m,n table strobes");
    end
    expect_write(mn_addr(5), 32'h1111_1111, 4'hF, OKAY, "m,n I table word 5");
    expect_write(mn_addr(517), 32'h2222_2222, 4'hF, OKAY, "m,n P/B table word 5");
    expect_read(mn_addr(5), 32'h1111_1111, '1, OKAY, "m,n I table word 5");
    expect_read(mn_addr(517), 32'h2222_2222, '1, OKAY, "m,n P/B table word 5");
    for (int lag = 1; lag <= 3; lag++) begin
      value = random_word();
      axil_access(1'b1, mn_addr(300), value, 4'hF, 0, lag, 1'b1, mn_addr(300), lag,
                  bresp, rresp, data, abandoned);
      if (bresp !== OKAY || rresp !== OKAY || data !== value)
        fail($sformatf("m,n read pending with a write %0d data cycles late gave %h (%s, %s), expected %h",
                       lag, data, resp_name(bresp), resp_name(rresp), value));
      value = random_word();
      axil_access(1'b1, mn_addr(800), value, 4'hF, lag, 0, 1'b1, mn_addr(800), lag,
                  bresp, rresp, data, abandoned);
      if (bresp !== OKAY || rresp !== OKAY || data !== value)
        fail($sformatf("m,n read pending with a write %0d address cycles late gave %h (%s, %s), expected %h",
                       lag, data, resp_name(bresp), resp_name(rresp), value));
    end
    foreach (words[i])
      expect_write(mn_addr(words[i]), mn[words[i]], 4'hF, OKAY, "m,n table restore");
    expect_write(mn_addr(5), mn[5], 4'hF, OKAY, "m,n table restore");
    expect_write(mn_addr(517), mn[517], 4'hF, OKAY, "m,n table restore");
    expect_write(mn_addr(300), mn[300], 4'hF, OKAY, "m,n table restore");
    expect_write(mn_addr(800), mn[800], 4'hF, OKAY, "m,n table restore");
    check_tables(1, "m,n table read-back");

    // PREPARE alone: initialization, then a prepared table
    send_extra({4'h1, 2'b00, 2'd2, 2'b00, 6'd26, 48'h0});
    repeat (60) @(negedge clk);
    expect_read(ADDR_STATUS, STATUS_INITIALIZING, STATUS_PREPARED | STATUS_INITIALIZING, OKAY,
                "STATUS during initialization");
    repeat (1500) @(negedge clk);
    expect_read(ADDR_STATUS, STATUS_PREPARED, STATUS_PREPARED | STATUS_INITIALIZING, OKAY,
                "STATUS after initialization");
    send_extra({4'h1, 2'b00, 2'd0, 2'b00, 6'd30, 48'h0});
    repeat (60) @(negedge clk);
    expect_read(ADDR_STATUS, STATUS_INITIALIZING, STATUS_PREPARED | STATUS_INITIALIZING, OKAY,
                "STATUS during a second initialization");
    repeat (1500) @(negedge clk);
    expect_read(ADDR_STATUS, STATUS_PREPARED, STATUS_PREPARED | STATUS_INITIALIZING, OKAY,
                "STATUS after a second initialization");

    // first pass: output held mid-packet until the counters stand still
    reg_read(ADDR_STATUS, status, rresp);
    active_before = status[3];
    hold_packet   = slice_count / 2;
    sink_hold_at  = packet_first[hold_packet] + 1;
    sink_hold     = 1'b1;
    start_stream(0);
    for (int i = 0; i < 16; i++) begin
      words[0] = random_below(1024);
      expect_read(mn_addr(words[0]), mn[words[0]], '1, OKAY, "m,n table read while coding");
    end

    while (monitor_pos < sink_hold_at)
      @(negedge clk);
    for (int attempt = 0; attempt < 20; attempt++) begin
      repeat (2000) @(negedge clk);
      read_counters(frozen);
      repeat (200) @(negedge clk);
      read_counters(again);
      if (frozen == again)
        break;
    end
    if (frozen != again)
      fail("counters still moving with the output held");
    if (frozen[0] > total_regular || frozen[1] > total_bypass || frozen[2] > total_terminate)
      fail($sformatf("bin counters %0d/%0d/%0d with the output held exceed the case totals",
                     frozen[0], frozen[1], frozen[2]));
    if (frozen[3] != 32'(monitor_packets) || frozen[4] != monitor_bytes)
      fail($sformatf("COUNT_SLICES %0d and COUNT_BYTES %0d with the output held, expected %0d and %0d",
                     frozen[3], frozen[4], monitor_packets, monitor_bytes));
    expect_read(ADDR_STATUS, STATUS_BUSY, STATUS_BUSY | STATUS_FIFO_EMPTY, OKAY,
                "STATUS with the output held mid-packet");

    // strobes are ignored by COUNT_CLEAR
    expect_write(ADDR_COUNT_CLEAR, 32'h0, 4'h0, OKAY, "COUNT_CLEAR with the output held");
    check_counters(0, 0, 0, 0, 0, "after a clear with the output held");
    sink_hold = 1'b0;
    finish_stream(name);
    check_counters(total_regular - frozen[0], total_bypass - frozen[1], total_terminate - frozen[2],
                   32'(slice_count) - frozen[3], total_bytes - frozen[4], "after the first pass");
    expect_read(ADDR_STATUS, (32'(active_before ^ slice_count[0]) << 3) | STATUS_FIFO_EMPTY,
                STATUS_BUSY | STATUS_ACTIVE | STATUS_FIFO_EMPTY, OKAY,
                "STATUS after the first pass (one table swap a slice)");

    // second pass: a clear while the stream flows
    monitor_restart = 0;
    monitor_rewind  = 1'b1;
    @(negedge clk);
    monitor_rewind = 1'b0;
    @(negedge clk);
    start_stream(0);
    while (monitor_pos < word_count / 3)
      @(negedge clk);
    bytes_before_clear  = monitor_bytes;
    slices_before_clear = monitor_packets;
    expect_write(ADDR_COUNT_CLEAR, random_word(), 4'(random_word()), OKAY, "COUNT_CLEAR while coding");
    bytes_after_clear  = monitor_bytes;
    slices_after_clear = monitor_packets;
    finish_stream(name);
    read_counters(again);
    if (again[4] > monitor_bytes - bytes_before_clear || again[4] < monitor_bytes - bytes_after_clear)
      fail($sformatf("COUNT_BYTES %0d after a clear while coding, expected %0d to %0d", again[4],
                     monitor_bytes - bytes_after_clear, monitor_bytes - bytes_before_clear));
    if (int'(again[3]) > monitor_packets - slices_before_clear ||
        int'(again[3]) < monitor_packets - slices_after_clear)
      fail($sformatf("COUNT_SLICES %0d after a clear while coding, expected %0d to %0d", again[3],
                     monitor_packets - slices_after_clear, monitor_packets - slices_before_clear));
    if (again[0] > total_regular || again[1] > total_bypass || again[2] > total_terminate)
      fail("bin counters after a clear while coding exceed the case totals");
  endtask

  // -------------------------------------------------------------------------
  // Run: resets in mid-traffic
  // -------------------------------------------------------------------------

  localparam logic [31:0] SCRATCH_MARK = 32'hC0DE_5EED;

  task automatic prepare_traffic(input string name);
    load_case(name);
    load_bins(name);
    size_watchdog();
    start_up();
    load_tables("m,n table load");
    expect_write(ADDR_SCRATCH, SCRATCH_MARK, 4'hF, OKAY, "SCRATCH");
    if (slice_count < 2)
      fail($sformatf("case %s needs at least two slices", name));
    start_stream(0);
  endtask

  task automatic finish_traffic(input string name, input int restart_slice);
    logic [31:0] regular;
    logic [31:0] bypass;
    logic [31:0] terminate;
    logic [31:0] slices;
    logic [31:0] bytes;

    finish_stream(name);
    counters_from(restart_slice, regular, bypass, terminate, slices, bytes);
    check_counters(regular, bypass, terminate, slices, bytes, "after the case");
    check_tables(32, "m,n tables after the case");
  endtask

  // The first access after a register reset: a write to an unmapped address
  // and a read of SCRATCH, presented together in the first cycle.
  task automatic first_access_after_register_reset();
    logic [1:0]  bresp;
    logic [1:0]  rresp;
    logic [31:0] data;
    logic        abandoned;

    axil_tick();
    axil_access(1'b1, 13'h0FF0, 32'hFFFF_FFFF, 4'hF, 0, 0, 1'b1, ADDR_SCRATCH, 0,
                bresp, rresp, data, abandoned);
    if (bresp !== OKAY || rresp !== OKAY || data !== 32'h0)
      fail($sformatf("first access after a register reset: SCRATCH %h (%s), unmapped write %s",
                     data, resp_name(rresp), resp_name(bresp)));
  endtask

  task automatic test_core_reset(input string name);
    logic [31:0] data;
    logic [1:0]  resp;

    prepare_traffic(name);
    wait_mid_packet(slice_count >= 3 ? 1 : 0);
    pulse_core_reset();
    report_restart();

    // a core register may still answer SLVERR while the reset synchronizes
    reg_read(ADDR_COUNT_SLICES, data, resp);
    if (resp !== OKAY && resp !== SLVERR)
      fail($sformatf("COUNT_SLICES just after a core reset answered %s", resp_name(resp)));
    repeat (8) @(negedge clk);
    expect_read(ADDR_SCRATCH, SCRATCH_MARK, '1, OKAY, "SCRATCH kept through a core reset");
    check_tables(64, "m,n tables kept through a core reset");
    finish_traffic(name, restart_slice);
  endtask

  task automatic test_register_reset(input string name);
    logic [31:0] data;
    logic [1:0]  bresp;
    logic [1:0]  rresp;
    logic        abandoned;

    prepare_traffic(name);
    wait_mid_packet(slice_count >= 3 ? 1 : 0);
    fork
      axil_access(1'b0, '0, '0, '0, 0, 0, 1'b1, mn_addr(123), 0, bresp, rresp, data, abandoned);
      begin
        axil_tick();
        axil_rst_n = 1'b0;
        repeat (4) axil_tick();
        axil_rst_n = 1'b1;
      end
    join
    if (!abandoned && (rresp !== OKAY || data !== mn[123]))
      fail($sformatf("table read ending before a register reset gave %h (%s)", data, resp_name(rresp)));
    first_access_after_register_reset();
    expect_write(ADDR_SCRATCH, SCRATCH_MARK, 4'hF, OKAY, "SCRATCH after a register reset");
    expect_read(ADDR_SCRATCH, SCRATCH_MARK, '1, OKAY, "SCRATCH after a register reset");
    expect_read(mn_addr(123), mn[123], '1, OKAY, "table read after a register reset");
    finish_traffic(name, 0);
  endtask

  task automatic test_both_resets(input string name);
    logic [31:0] data;
    logic [1:0]  bresp;
    logic [1:0]  rresp;
    logic        abandoned;

    prepare_traffic(name);
    wait_mid_packet(slice_count >= 3 ? 1 : 0);
    fork
      axil_access(1'b0, '0, '0, '0, 0, 0, 1'b1, mn_addr(700), 0, bresp, rresp, data, abandoned);
      begin
        axil_tick();
        rst_n      = 1'b0;
        axil_rst_n = 1'b0;
        repeat (4) axil_tick();
        rst_n      = 1'b1;
        axil_rst_n = 1'b1;
      end
    join
    report_restart();
    if (!abandoned && (rresp !== OKAY || data !== mn[700]))
      fail($sformatf("table read ending before both resets gave %h (%s)", data, resp_name(rresp)));
    first_access_after_register_reset();
    repeat (8) @(negedge clk);
    expect_read(ADDR_SCRATCH, 32'h0, '1, OKAY, "SCRATCH after both resets");
    check_tables(64, "m,n tables kept through both resets");
    finish_traffic(name, restart_slice);
  endtask

  // -------------------------------------------------------------------------
  // Run: resets from a random start state
  // -------------------------------------------------------------------------

  // A header word of kind 0, which the block drops. It is the word offered
  // in the first cycle after a core reset, before the tables are loaded.
  localparam logic [63:0] DROPPED_WORD = 64'h0;

  // Core reset of the minimum length, from time 0 or from now. The source
  // offers one word and the sink is ready from the first cycle after it,
  // and the word must be taken at the end of the second.
  task automatic core_reset_minimum(input logic from_start);
    if (!from_start) begin
      @(negedge clk);
      rst_n = 1'b0;
    end
    repeat (3) @(negedge clk);
    core_watch      = 1'b1;
    extra_tokens[0] = DROPPED_WORD;
    source_extra    = 1'b1;
    source_restart  = 0;
    source_end      = 1;
    repeat (5) @(negedge clk);

    // source_go rises with the pin, because a source in reset with
    // source_go set jumps to a SLICE token of the case
    rst_n     = 1'b1;
    source_go = 1'b1;
    repeat (3) @(negedge clk);
    if (source_pos != 0)
      fail("syntax word taken before the second cycle after a core reset");
    @(negedge clk);
    if (source_pos != 1)
      fail("syntax word not taken at the end of the second cycle after a core reset");
    source_go = 1'b0;
    @(negedge clk);
    source_extra = 1'b0;
  endtask

  // Register reset of the minimum length, from time 0 or from now, then
  // the first access of the register domain.
  task automatic register_reset_minimum(input logic from_start);
    if (!from_start) begin
      axil_tick();
      axil_rst_n = 1'b0;
    end
    repeat (3) axil_tick();
    axil_watch = 1'b1;
    axil_tick();
    axil_rst_n = 1'b1;
    first_access_after_register_reset();
  endtask

  // The reset under test starts at time 0 from the random state. With one
  // reset alone, the other domain runs on from its own random state,
  // unwatched, until its reset follows 8 to 39 cycles later. Traffic
  // starts only once both domains have been reset.
  task automatic test_random_start(input string name, input string choice);
    int gap_pct;
    int stall_pct;

    gap_pct        = source_gap_pct;
    stall_pct      = sink_stall_pct;
    source_gap_pct = 0;
    sink_stall_pct = 0;
    exact_resets   = 1'b1;
    case (choice)
      "core": begin
        axil_rst_n = 1'b1;
        axil_watch = 1'b0;
      end
      "register": begin
        rst_n      = 1'b1;
        core_watch = 1'b0;
      end
      "both": ;
      default: begin
        fail($sformatf("unknown reset choice %s", choice));
        finish_run();
      end
    endcase
    load_case(name);
    size_watchdog();

    case (choice)
      "core": begin
        core_reset_minimum(1'b1);
        repeat (8 + random_below(32)) @(negedge clk);
        register_reset_minimum(1'b0);
      end
      "register": begin
        register_reset_minimum(1'b1);
        repeat (8 + random_below(32)) @(negedge clk);
        core_reset_minimum(1'b0);
      end
      default:
        fork
          core_reset_minimum(1'b1);
          register_reset_minimum(1'b1);
        join
    endcase
    $display("random start, %s reset: both domains out of reset at %0d clk cycles", choice, cycle);

    // idle state
    expect_read(ADDR_STATUS, STATUS_FIFO_EMPTY,
                STATUS_BUSY | STATUS_PREPARED | STATUS_INITIALIZING | STATUS_FIFO_EMPTY,
                OKAY, "STATUS after reset from a random state");
    expect_read(ADDR_SCRATCH, 32'h0, '1, OKAY, "SCRATCH after reset from a random state");
    check_counters(0, 0, 0, 0, 0, "after reset from a random state");

    // the whole case
    load_tables("m,n table load");
    source_gap_pct = gap_pct;
    sink_stall_pct = stall_pct;
    start_stream(0);
    finish_stream(name);
    check_counters(total_regular, total_bypass, total_terminate, 32'(slice_count), total_bytes,
                   "after the case");
    expect_read(ADDR_STATUS, STATUS_FIFO_EMPTY, STATUS_BUSY | STATUS_FIFO_EMPTY, OKAY,
                "STATUS after the case");
    check_tables(32, "m,n tables after the case");
  endtask

  // -------------------------------------------------------------------------
  // Run: resets across one register access
  // -------------------------------------------------------------------------

  task automatic test_reset_sweep();
    localparam logic [31:0] VALUE_PB = 32'h8642_9BDF;
    logic [31:0] current;
    logic [31:0] value;
    logic [31:0] data;
    logic [1:0]  bresp;
    logic [1:0]  rresp;
    logic        abandoned;
    longint      started;
    int          span;
    int          okay_count;
    int          slverr_count;
    int          lost_count;
    string       order;

    cycle_limit  = cycle + 1_000_000;
    exact_resets = 1'b1;
    start_up();
    current = 32'h1357_2468;
    expect_write(mn_addr(3), current, 4'hF, OKAY, "I table word 3");
    expect_write(mn_addr(1021), VALUE_PB, 4'hF, OKAY, "P/B table word 509");

    // length of an undisturbed table read
    axil_tick();
    started = cycle;
    expect_read(mn_addr(3), current, '1, OKAY, "undisturbed table read");
    span = int'(cycle - started);
    $display("a table read takes %0d clk cycles", span);

    // core reset starting in each cycle of a table read
    okay_count   = 0;
    slverr_count = 0;
    for (int k = 0; k <= span + 2; k++) begin
      axil_tick();
      fork
        reg_read(mn_addr(3), data, rresp);
        begin
          repeat (k) @(negedge clk);
          pulse_core_reset();
        end
      join
      if (rresp === SLVERR)
        slverr_count++;
      else if (rresp === OKAY && data === current)
        okay_count++;
      else
        fail($sformatf("table read with a core reset %0d cycles in gave %h (%s)", k, data, resp_name(rresp)));

      // next access at once, then again once the core has surely left reset
      reg_read(mn_addr(1021), data, rresp);
      if (rresp !== SLVERR && !(rresp === OKAY && data === VALUE_PB))
        fail($sformatf("table read just after a core reset gave %h (%s)", data, resp_name(rresp)));
      repeat (6) @(negedge clk);
      expect_read(mn_addr(1021), VALUE_PB, '1, OKAY, "table read after a core reset");
    end
    $display("core reset across a table read: %0d OKAY, %0d SLVERR", okay_count, slverr_count);

    // core reset starting in each cycle of a table write
    okay_count   = 0;
    slverr_count = 0;
    for (int k = 0; k <= span + 2; k++) begin
      value = random_word();
      axil_tick();
      fork
        reg_write(mn_addr(3), value, 4'hF, bresp);
        begin
          repeat (k) @(negedge clk);
          pulse_core_reset();
        end
      join
      repeat (6) @(negedge clk);
      reg_read(mn_addr(3), data, rresp);
      if (rresp !== OKAY)
        fail($sformatf("table read after a core reset answered %s", resp_name(rresp)));
      else if (bresp === OKAY && data === value)
        okay_count++;
      else if (bresp === SLVERR && (data === value || data === current))
        slverr_count++;
      else
        fail($sformatf("table write of %h with a core reset %0d cycles in answered %s, word reads %h (was %h)",
                       value, k, resp_name(bresp), data, current));
      current = data;
    end
    $display("core reset across a table write: %0d OKAY, %0d SLVERR", okay_count, slverr_count);

    // register reset starting in each cycle of a table read, then a write
    lost_count = 0;
    for (int k = 0; k <= span + 2; k++) begin
      axil_tick();
      fork
        axil_access(1'b0, '0, '0, '0, 0, 0, 1'b1, mn_addr(1021), 0, bresp, rresp, data, abandoned);
        begin
          repeat (k) @(negedge clk);
          axil_rst_n = 1'b0;
          repeat (4) axil_tick();
          axil_rst_n = 1'b1;
        end
      join
      if (abandoned)
        lost_count++;
      else if (rresp !== OKAY || data !== VALUE_PB)
        fail($sformatf("table read finished before a register reset gave %h (%s)", data, resp_name(rresp)));
      axil_tick();
      expect_read(mn_addr(3), current, '1, OKAY, "first table read after a register reset");

      value = random_word();
      axil_tick();
      fork
        axil_access(1'b1, mn_addr(3), value, 4'hF, 0, 0, 1'b0, '0, 0, bresp, rresp, data, abandoned);
        begin
          repeat (k) @(negedge clk);
          axil_rst_n = 1'b0;
          repeat (4) axil_tick();
          axil_rst_n = 1'b1;
        end
      join
      axil_tick();
      reg_read(mn_addr(3), data, rresp);
      if (rresp !== OKAY || !(data === value || (abandoned && data === current)))
        fail($sformatf("table write of %h with a register reset %0d cycles in: word reads %h (%s), was %h",
                       value, k, data, resp_name(rresp), current));
      current = data;
    end
    $display("register reset across a table access: %0d reads abandoned", lost_count);
    expect_read(ADDR_SCRATCH, 32'h0, '1, OKAY, "SCRATCH after register resets");

    // both resets starting in each cycle of a table read, then of a table
    // write, with the pins falling together or axil_rst_n one cycle later
    for (int lag = 0; lag < 2; lag++) begin
      order = (lag == 0) ? "together" : "axil_rst_n one cycle later";

      okay_count   = 0;
      slverr_count = 0;
      lost_count   = 0;
      for (int k = 0; k <= span + 2; k++) begin
        axil_tick();
        fork
          axil_access(1'b0, '0, '0, '0, 0, 0, 1'b1, mn_addr(1021), 0, bresp, rresp, data, abandoned);
          begin
            repeat (k) @(negedge clk);
            pulse_both_resets(lag);
          end
        join
        if (abandoned)
          lost_count++;
        else if (rresp === SLVERR)
          slverr_count++;
        else if (rresp === OKAY && data === VALUE_PB)
          okay_count++;
        else
          fail($sformatf("table read with both resets (%s) %0d cycles in gave %h (%s)",
                         order, k, data, resp_name(rresp)));
        axil_tick();
        expect_read(mn_addr(3), current, '1, OKAY, {"first table read after both resets, ", order});
      end
      $display("both resets (%s) across a table read: %0d OKAY, %0d SLVERR, %0d abandoned",
               order, okay_count, slverr_count, lost_count);

      okay_count   = 0;
      slverr_count = 0;
      lost_count   = 0;
      for (int k = 0; k <= span + 2; k++) begin
        value = random_word();
        axil_tick();
        fork
          axil_access(1'b1, mn_addr(3), value, 4'hF, 0, 0, 1'b0, '0, 0, bresp, rresp, data, abandoned);
          begin
            repeat (k) @(negedge clk);
            pulse_both_resets(lag);
          end
        join
        axil_tick();
        reg_read(mn_addr(3), data, rresp);
        if (rresp !== OKAY)
          fail($sformatf("first table read after both resets (%s) answered %s", order, resp_name(rresp)));
        else if (!abandoned && bresp === OKAY && data === value)
          okay_count++;
        else if (!abandoned && bresp === SLVERR && (data === value || data === current))
          slverr_count++;
        else if (abandoned && (data === value || data === current))
          lost_count++;
        else
          fail($sformatf("table write of %h with both resets (%s) %0d cycles in answered %s%s, word reads %h (was %h)",
                         value, order, k, resp_name(bresp), abandoned ? " (abandoned)" : "", data, current));
        current = data;
      end
      $display("both resets (%s) across a table write: %0d OKAY, %0d SLVERR, %0d abandoned",
               order, okay_count, slverr_count, lost_count);
    end
    expect_read(mn_addr(1021), VALUE_PB, '1, OKAY, "P/B table word kept through both resets");
    expect_read(ADDR_SCRATCH, 32'h0, '1, OKAY, "SCRATCH after both resets");

    // core accesses during a long core reset
    expect_write(ADDR_SCRATCH, SCRATCH_MARK, 4'hF, OKAY, "SCRATCH");
    @(negedge clk);
    rst_n = 1'b0;
    repeat (6) @(negedge clk);
    reg_read(ADDR_STATUS, data, rresp);
    if (rresp !== SLVERR || data !== 32'h0)
      fail($sformatf("STATUS during a core reset gave %h (%s), expected 0 with SLVERR",
                     data, resp_name(rresp)));
    reg_read(ADDR_COUNT_REGULAR, data, rresp);
    if (rresp !== SLVERR || data !== 32'h0)
      fail($sformatf("COUNT_REGULAR during a core reset gave %h (%s), expected 0 with SLVERR",
                     data, resp_name(rresp)));
    expect_read(mn_addr(3), 0, '1, SLVERR, "I table read during a core reset");
    expect_read(mn_addr(1021), 0, '1, SLVERR, "P/B table read during a core reset");
    expect_write(mn_addr(3), ~current, 4'hF, SLVERR, "table write during a core reset");
    expect_write(ADDR_COUNT_CLEAR, 0, 4'hF, SLVERR, "COUNT_CLEAR during a core reset");
    expect_read(ADDR_ID, ID_VALUE, '1, OKAY, "ID during a core reset");
    expect_read(ADDR_SCRATCH, SCRATCH_MARK, '1, OKAY, "SCRATCH during a core reset");
    @(negedge clk);
    rst_n = 1'b1;
    repeat (6) @(negedge clk);
    expect_read(mn_addr(3), current, '1, OKAY, "table word after a refused write");
    expect_read(ADDR_STATUS, STATUS_FIFO_EMPTY,
                STATUS_BUSY | STATUS_PREPARED | STATUS_INITIALIZING | STATUS_FIFO_EMPTY,
                OKAY, "STATUS after a core reset");
    check_counters(0, 0, 0, 0, 0, "after core resets");
  endtask

  // -------------------------------------------------------------------------
  // Main
  // -------------------------------------------------------------------------

  initial begin
    string test_name;
    string case_name;
    string reset_choice;
    int    seed;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    test_random   = xorshift(32'(seed) * 32'h9E37_79B9 + 32'h1);
    source_random = xorshift(test_random ^ 32'h1357_9BDF);
    sink_random   = xorshift(test_random ^ 32'h2468_ACE1);

    case (test_name)
      "workload": test_stream("workload", 1'b1, 1'b0);
      "stream": begin
        if (!$value$plusargs("case=%s", case_name))
          case_name = "smoke";
        test_stream(case_name, 1'b0, 1'b1);
      end
      "random": begin
        if (!$value$plusargs("case=%s", case_name))
          case_name = "slices";
        source_gap_pct = 30;
        sink_stall_pct = 30;
        test_stream(case_name, 1'b0, 1'b1);
      end
      "regs": begin
        if (!$value$plusargs("case=%s", case_name))
          case_name = "smoke";
        test_regs(case_name);
      end
      "core_reset", "register_reset", "both_resets": begin
        if (!$value$plusargs("case=%s", case_name))
          case_name = "slices";
        if (test_name != "register_reset")
          sink_stall_pct = 50;
        void'($value$plusargs("gap=%d", source_gap_pct));
        void'($value$plusargs("stall=%d", sink_stall_pct));
        if (test_name == "core_reset")
          test_core_reset(case_name);
        else if (test_name == "register_reset")
          test_register_reset(case_name);
        else
          test_both_resets(case_name);
      end
      "reset_sweep": test_reset_sweep();
      "random_start": begin
        if (!$value$plusargs("case=%s", case_name))
          case_name = "slices";
        if (!$value$plusargs("reset=%s", reset_choice))
          reset_choice = "both";
        source_gap_pct = 30;
        sink_stall_pct = 30;
        void'($value$plusargs("gap=%d", source_gap_pct));
        void'($value$plusargs("stall=%d", sink_stall_pct));
        test_random_start(case_name, reset_choice);
      end
      default:
        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
