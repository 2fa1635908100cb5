`timescale 1ns/1ps
// ---------------------------------------------------------------------------
// lyssa_cabac_extra_tb.sv: packer back-pressure and source timing sweeps
// ---------------------------------------------------------------------------

module lyssa_cabac_extra_tb;

  // -------------------------------------------------------------------------
  // Sizes and register map
  // -------------------------------------------------------------------------

  localparam int MAX_TOKENS = 1 << 13;
  localparam int MAX_WORDS  = 1 << 11;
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

  // -------------------------------------------------------------------------
  // Clocks
  // -------------------------------------------------------------------------

  logic   clk       = 1'b0;
  logic   axil_clk  = 1'b0;
  real    period_ns = 13.333;
  longint cycle     = 0;

  // axil_clk is clk divided by two, rising edges together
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

  int          token_count;
  int          word_count;

  function automatic int popcount4(input logic [3:0] keep);
    return int'(keep[0]) + int'(keep[1]) + int'(keep[2]) + int'(keep[3]);
  endfunction

  // Guard words catch a missing or short file, since $readmemh only warns.
  task automatic load_case(input string name);
    string base;

    base = {"tests/cases/", name};
    for (int i = 0; i < 8; i++)
      info[i] = '1;
    $readmemh({base, ".info"}, info);
    token_count = int'(info[0]);
    word_count  = int'(info[1]);
    if (info[7] == '1 || token_count < 1 || token_count >= MAX_TOKENS ||
        word_count < 1 || word_count >= MAX_WORDS) begin
      fail($sformatf("%s.info is missing or too large for this bench", base));
      finish_run();
    end

    tokens[token_count - 1]      = '1;
    tokens[token_count]          = '1;
    stream_words[word_count - 1] = '1;
    stream_words[word_count]     = '1;
    mn[1023]                     = '1;
    $readmemh({base, ".tok"}, tokens);
    $readmemh({base, ".out"}, stream_words);
    $readmemh({base, ".mn"}, mn);
    if (tokens[token_count - 1] == '1 || tokens[token_count] != '1 ||
        stream_words[word_count - 1] == '1 || stream_words[word_count] != '1 || mn[1023] == '1) begin
      fail($sformatf("%s: a case file is missing or of the wrong length", base));
      finish_run();
    end
  endtask

  // -------------------------------------------------------------------------
  // Syntax source
  // -------------------------------------------------------------------------

  // Gaps come in bursts: each burst holds a gap length and a count of words,
  // so the header and data tokens of a slice reach the design at every
  // spacing from back to back up to several cycles.
  logic        source_go     = 1'b0;
  int          source_pos    = 0;
  int          source_max    = 0;
  logic        source_valid  = 1'b0;
  logic [63:0] source_data   = '0;
  logic [31:0] source_random = 32'h1357_9BDF;
  int          gap_length    = 0;
  int          gap_left      = 0;
  int          burst_left    = 0;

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
      end else if (next_pos >= token_count) begin
        source_valid <= 1'b0;
      end else if (gap_left > 0) begin
        source_valid <= 1'b0;
        gap_left     <= gap_left - 1;
      end else begin
        source_valid <= 1'b1;
        source_data  <= tokens[next_pos];
        if (burst_left > 0) begin
          burst_left <= burst_left - 1;
          gap_left   <= gap_length;
        end else begin
          gap_length <= int'(draw[2:0] % 32'(source_max + 1));
          gap_left   <= int'(draw[2:0] % 32'(source_max + 1));
          burst_left <= int'(draw[9:4]);
        end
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

  // The sink alternates spells of its own length: open, stalled at random
  // against sink_stall_pct, or held low until the design has taken no
  // syntax word for a long spell, after which it passes one word in sink_trickle. The last
  // keeps the output FIFO at its limit, so the packer stages stop and
  // restart against the coder at many phases.
  int          sink_stall_pct = 0;
  int          sink_trickle   = 8;
  int          sink_mode      = 0;
  int          sink_left      = 0;
  int          input_stopped  = 0;
  logic [31:0] sink_random    = 32'h2468_ACE1;

  always @(negedge clk or negedge rst_n) begin
    logic [31:0] draw;

    if (!rst_n) begin
      m_axis_tready <= 1'b0;
    end else begin
      draw          = xorshift(sink_random);
      sink_random   <= draw;
      input_stopped <= (syn_valid && syn_ready) ? 0 : input_stopped + 1;
      if (sink_mode == 2) begin
        if (input_stopped > 1500 || !source_go || source_pos >= token_count)
          sink_mode <= 3;
      end else if (sink_left == 0) begin
        sink_mode <= int'(draw[1:0]);
        sink_left <= 256 + int'(draw[13:2]);
      end else begin
        sink_left <= sink_left - 1;
      end
      case (sink_mode)
        0:       m_axis_tready <= 1'b1;
        1:       m_axis_tready <= int'(draw[31:16] % 100) >= sink_stall_pct;
        2:       m_axis_tready <= 1'b0;
        default: m_axis_tready <= int'(draw[31:16] % 32'(sink_trickle)) == 0;
      endcase
    end
  end

  int          monitor_pos   = 0;
  logic [31:0] monitor_bytes = 0;

  always @(posedge clk) begin
    if (m_axis_tvalid && m_axis_tready) begin
      if (monitor_pos >= word_count)
        fail($sformatf("unexpected stream word %h after the last expected word",
                       {m_axis_tlast, m_axis_tkeep, m_axis_tdata}));
      else if ({m_axis_tlast, m_axis_tkeep, m_axis_tdata} !== stream_words[monitor_pos][36:0])
        fail($sformatf("stream word %0d: got %h, expected %h", monitor_pos,
                       {m_axis_tlast, m_axis_tkeep, m_axis_tdata}, stream_words[monitor_pos][36:0]));
      monitor_pos   <= monitor_pos + 1;
      monitor_bytes <= monitor_bytes + 32'(popcount4(m_axis_tkeep));
    end
  end

  // -------------------------------------------------------------------------
  // Watchdog
  // -------------------------------------------------------------------------

  longint last_progress = 0;

  always @(posedge clk) begin
    if ((syn_valid && syn_ready) || (m_axis_tvalid && m_axis_tready) || !source_go)
      last_progress <= cycle;
    if (source_go && cycle - last_progress > STALL_LIMIT) begin
      fail($sformatf("watchdog: no transfer for %0d cycles at stream word %0d of %0d, token %0d of %0d",
                     STALL_LIMIT, monitor_pos, word_count, source_pos, token_count));
      finish_run();
    end
    if (cycle > 2_000_000) begin
      fail("watchdog: run exceeded 2000000 clk cycles");
      finish_run();
    end
  end

  // -------------------------------------------------------------------------
  // AXI4-Lite master
  // -------------------------------------------------------------------------

  // Requests change at the falling edge of clk in the low half of axil_clk,
  // and handshakes are counted at the rising edge of axil_clk.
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

  task automatic expect_read(input logic [12:0] addr, input logic [31:0] expected,
                             input logic [31:0] mask, input string what);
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
    if (r_done == r_start)
      fail($sformatf("%s: read of %h timed out", what, addr));
    else if (r_taken !== 2'b00)
      fail($sformatf("%s: read of %h answered %b", what, addr, r_taken));
    else if (((r_data ^ expected) & mask) != 0)
      fail($sformatf("%s: read of %h gave %h, expected %h under mask %h",
                     what, addr, r_data, expected, mask));
  endtask

  // -------------------------------------------------------------------------
  // Run
  // -------------------------------------------------------------------------

  initial begin
    string       name;
    int          seed;

    name = "slices";
    seed = 1;
    void'($value$plusargs("case=%s", name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("gap=%d", source_max));
    void'($value$plusargs("stall=%d", sink_stall_pct));
    void'($value$plusargs("trickle=%d", sink_trickle));
    source_random = xorshift(32'h1357_9BDF ^ 32'(seed * 7919));
    sink_random   = xorshift(32'h2468_ACE1 ^ 32'(seed * 104729));
    load_case(name);
    $display("case %s, seed %0d: %0d token words, %0d stream words, gaps up to %0d, stalls %0d%%",
             name, seed, token_count, word_count, source_max, sink_stall_pct);

    // resets
    repeat (16) axil_tick();
    rst_n      = 1'b1;
    axil_rst_n = 1'b1;
    repeat (3) axil_tick();

    // m,n table
    for (int w = 0; w < 1024; w++)
      reg_write(ADDR_MN_I + 13'(4 * w), mn[w]);

    // stream
    @(negedge clk);
    source_go = 1'b1;
    while (monitor_pos < word_count)
      @(negedge clk);
    repeat (400) @(negedge clk);
    if (monitor_pos != word_count)
      fail($sformatf("%0d stream words arrived, expected %0d", monitor_pos, word_count));
    source_go = 1'b0;

    // counters and status
    expect_read(ADDR_COUNT_REGULAR, info[2], '1, "COUNT_REGULAR");
    expect_read(ADDR_COUNT_BYPASS, info[3], '1, "COUNT_BYPASS");
    expect_read(ADDR_COUNT_TERMINATE, info[4], '1, "COUNT_TERMINATE");
    expect_read(ADDR_COUNT_SLICES, info[5], '1, "COUNT_SLICES");
    expect_read(ADDR_COUNT_BYTES, info[6], '1, "COUNT_BYTES");
    expect_read(ADDR_STATUS, STATUS_FIFO_EMPTY, STATUS_BUSY | STATUS_FIFO_EMPTY, "STATUS");
    if (monitor_bytes != info[6])
      fail($sformatf("%0d stream bytes, expected %0d", monitor_bytes, info[6]));
    finish_run();
  end

endmodule
