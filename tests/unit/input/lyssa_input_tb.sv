// ---------------------------------------------------------------------------
// lyssa_input_tb.sv: unit testbench of the input stage
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module lyssa_input_tb;

  // -------------------------------------------------------------------------
  // Settings
  // -------------------------------------------------------------------------

  localparam real PERIOD_NS  = 13.333;
  localparam int  MAX_WORDS  = 1 << 20;
  localparam int  WATCHDOG   = 4_000_000;

  int seed       = 1;
  int slices     = 40;
  int gap_pct    = 20;
  int stall_pct  = 20;
  int lazy       = 0;
  int rate       = 0;
  int reset_at   = 0;
  string case_prefix;

  // -------------------------------------------------------------------------
  // Design under test
  // -------------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         syn_valid = 1'b0;
  logic         syn_ready;
  logic [63:0]  syn_data = '0;
  logic         elem_valid;
  logic         elem_ready = 1'b0;
  logic [63:0]  elem_word;
  logic         elem_pcm;
  logic [63:0]  elem_map;
  logic [7:0]   elem_base;
  logic         coef_rd_en = 1'b0;
  logic [7:0]   coef_rd_addr = '0;
  logic [31:0]  coef_rd_data;
  logic         coef_release = 1'b0;
  logic         slice_accepted;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  lyssa_input dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .syn_valid      (syn_valid),
    .syn_ready      (syn_ready),
    .syn_data       (syn_data),
    .elem_valid     (elem_valid),
    .elem_ready     (elem_ready),
    .elem_word      (elem_word),
    .elem_pcm       (elem_pcm),
    .elem_map       (elem_map),
    .elem_base      (elem_base),
    .coef_rd_en     (coef_rd_en),
    .coef_rd_addr   (coef_rd_addr),
    .coef_rd_data   (coef_rd_data),
    .coef_release   (coef_release),
    .slice_accepted (slice_accepted)
  );

  // -------------------------------------------------------------------------
  // Scan tables as raster positions (x + width * y)
  // -------------------------------------------------------------------------

  int zigzag_4x4 [16] = '{0, 1, 4, 8, 5, 2, 3, 6, 9, 12, 13, 10, 7, 11, 14, 15};
  int field_4x4  [16] = '{0, 4, 1, 8, 12, 5, 9, 13, 2, 6, 10, 14, 3, 7, 11, 15};

  int zigzag_8x8 [64] = '{
     0,  1,  8, 16,  9,  2,  3, 10, 17, 24, 32, 25, 18, 11,  4,  5,
    12, 19, 26, 33, 40, 48, 41, 34, 27, 20, 13,  6,  7, 14, 21, 28,
    35, 42, 49, 56, 57, 50, 43, 36, 29, 22, 15, 23, 30, 37, 44, 51,
    58, 59, 52, 45, 38, 31, 39, 46, 53, 60, 61, 54, 47, 55, 62, 63};

  int field_8x8 [64] = '{
     0,  8, 16,  1,  9, 24, 32, 17,  2, 25, 40, 48, 56, 33, 10,  3,
    18, 41, 49, 57, 26, 11,  4, 19, 34, 42, 50, 58, 27, 12,  5, 20,
    35, 43, 51, 59, 28, 13,  6, 21, 36, 44, 52, 60, 29, 14, 22, 37,
    45, 53, 61, 30,  7, 15, 38, 46, 54, 62, 23, 31, 39, 47, 55, 63};

  // scan index of coefficient i of a block
  function automatic int scan_index(int cat, bit field, int index);
    int raster;
    if (!field || cat == 3) begin
      return index;
    end
    if (cat == 5) begin
      raster = zigzag_8x8[index];
      for (int i = 0; i < 64; i++) begin
        if (field_8x8[i] == raster) return i;
      end
    end
    if (cat == 1 || cat == 4) begin
      raster = zigzag_4x4[index + 1];
      for (int i = 0; i < 16; i++) begin
        if (field_4x4[i] == raster) return i - 1;
      end
    end
    raster = zigzag_4x4[index];
    for (int i = 0; i < 16; i++) begin
      if (field_4x4[i] == raster) return i;
    end
    return -1;
  endfunction

  // -------------------------------------------------------------------------
  // Token words
  // -------------------------------------------------------------------------

  logic [63:0] tokens [MAX_WORDS];
  int          token_count = 0;

  function automatic void put(logic [63:0] word);
    tokens[token_count] = word;
    token_count++;
  endfunction

  function automatic logic [15:0] level_value();
    logic [15:0] value;
    value = 16'($urandom());
    if ($urandom_range(3) != 0) value = 16'($signed(value) >>> 10);
    if (value == 16'd0) value = 16'd1;
    return value;
  endfunction

  function automatic void put_block(int cat);
    int          positions;
    int          count;
    logic [63:0] map;
    logic [63:0] header;
    int          chosen;
    logic [63:0] word;
    positions = (cat == 5) ? 64 : (cat == 3) ? 4 : (cat == 1 || cat == 4) ? 15 : 16;
    case ($urandom_range(9))
      0, 1, 2: count = 0;
      3:       count = positions;
      4:       count = 1;
      default: count = $urandom_range(positions);
    endcase
    map = '0;
    chosen = 0;
    while (chosen < count) begin
      int bit_index;
      bit_index = $urandom_range(positions - 1);
      if (!map[bit_index]) begin
        map[bit_index] = 1'b1;
        chosen++;
      end
    end
    header = '0;
    header[63:60] = 4'h7;
    header[59:56] = 4'(cat);
    header[55]    = 1'($urandom());
    header[54:51] = 4'($urandom());
    header[50:44] = 7'(count);
    if (cat != 5) header[15:0] = map[15:0];
    put(header);
    if (cat == 5) put(map);
    for (int k = 0; k < count; k += 4) begin
      word = '0;
      for (int lane = 0; lane < 4 && k + lane < count; lane++) begin
        word[16 * lane +: 16] = level_value();
      end
      put(word);
    end
  endfunction

  function automatic void generate_tokens();
    int slice_type;
    int picture;
    int macroblocks;
    logic [63:0] word;
    for (int s = 0; s < slices; s++) begin
      slice_type = $urandom_range(2);
      picture    = $urandom_range(2);
      if ($urandom_range(3) == 0) begin
        put({4'h1, 2'b0, 2'($urandom_range(2)), 2'b0, 6'($urandom_range(51)), 48'd0});
      end
      if ($urandom_range(5) == 0) begin
        put({4'($urandom_range(9, 15)), 60'($urandom())});
      end
      word = '0;
      word[63:60] = 4'h2;
      word[57:56] = 2'(slice_type);
      word[53:48] = 6'($urandom_range(51));
      word[47]    = picture == 2;
      word[46]    = picture == 1;
      word[38:32] = 7'($urandom_range(119));
      word[28:16] = 13'($urandom_range(8159));
      put(word);
      for (int h = $urandom_range(2); h > 0; h--) begin
        put({4'h3, 6'd0, 6'd48, 48'($urandom()) << 16 | 48'($urandom())});
      end
      macroblocks = $urandom_range(1, 8);
      for (int m = 0; m < macroblocks; m++) begin
        int  kind;
        bit  field;
        int  pcm_type;
        int  mb_type;
        field    = (picture == 2) ? 1'($urandom()) : 1'b0;
        pcm_type = (slice_type == 0) ? 30 : (slice_type == 1) ? 48 : 25;
        kind     = $urandom_range(19);
        if (kind == 0) begin
          put({4'h4, 1'b0, field, 6'(pcm_type), 52'd0});
          for (int w = 0; w < 48; w++) put({32'($urandom()), 32'($urandom())});
        end else if (kind < 4 && slice_type != 2) begin
          put({4'h4, 1'b1, field, 6'($urandom()), 52'd0});
        end else begin
          do mb_type = $urandom_range(63); while (mb_type == pcm_type);
          put({4'h4, 1'b0, field, 6'(mb_type), 20'($urandom()), 32'd0});
          for (int p = $urandom_range(3); p > 0; p--) begin
            put({4'h5, 4'($urandom_range(6)), 24'($urandom()), 32'($urandom())});
          end
          put({4'h6, 24'd0, 4'($urandom()), 32'($urandom()) & 32'h0FF0_0000});
          for (int b = $urandom_range(10); b > 0; b--) begin
            put_block($urandom_range(5));
          end
        end
        if ($urandom_range(15) == 0) begin
          put({4'h0, 60'($urandom())});
        end
      end
      put({4'h8, 60'd0});
    end
  endfunction

  // a long run of single-word tokens, for the word rate
  function automatic void generate_rate_tokens();
    put({4'h2, 2'b0, 2'd2, 2'b0, 6'd26, 48'd0});
    for (int i = 0; i < 2000; i++) begin
      put({4'h5, 4'($urandom_range(6)), 24'($urandom()), 32'($urandom())});
    end
    put({4'h8, 60'd0});
  endfunction

  // -------------------------------------------------------------------------
  // Expected elements
  // -------------------------------------------------------------------------

  logic [63:0] expect_word  [$];
  bit          expect_pcm   [$];
  bit          expect_block [$];
  logic [63:0] expect_map   [$];
  int          expect_count [$];
  logic [15:0] expect_level [$];
  int          expect_slices;

  function automatic void build_expectation();
    int          position;
    logic [63:0] word;
    logic [1:0]  slice_type;
    bit          field_pic;
    bit          mbaff;
    bit          field;
    position      = 0;
    expect_slices = 0;
    slice_type    = 2'd2;
    field_pic     = 1'b0;
    mbaff         = 1'b0;
    field         = 1'b0;
    while (position < token_count) begin
      word = tokens[position];
      position++;
      case (word[63:60])
        4'h1, 4'h3, 4'h5, 4'h6, 4'h8: begin
          expect_word.push_back(word);
          expect_pcm.push_back(1'b0);
          expect_block.push_back(1'b0);
          expect_map.push_back('0);
          expect_count.push_back(0);
        end
        4'h2: begin
          slice_type = word[57:56];
          mbaff      = word[47];
          field_pic  = word[46];
          expect_slices++;
          expect_word.push_back(word);
          expect_pcm.push_back(1'b0);
          expect_block.push_back(1'b0);
          expect_map.push_back('0);
          expect_count.push_back(0);
        end
        4'h4: begin
          int pcm_type;
          field    = word[58];
          pcm_type = (slice_type == 0) ? 30 : (slice_type == 1) ? 48 : 25;
          expect_word.push_back(word);
          expect_pcm.push_back(1'b0);
          expect_block.push_back(1'b0);
          expect_map.push_back('0);
          expect_count.push_back(0);
          if (!word[59] && word[57:52] == 6'(pcm_type)) begin
            for (int w = 0; w < 48; w++) begin
              expect_word.push_back(tokens[position]);
              expect_pcm.push_back(1'b1);
              expect_block.push_back(1'b0);
              expect_map.push_back('0);
              expect_count.push_back(0);
              position++;
            end
          end
        end
        4'h7: begin
          int          cat;
          int          count;
          logic [63:0] zigzag;
          logic [63:0] scanned;
          logic [15:0] by_scan [64];
          int          taken;
          cat    = int'(word[59:56]);
          count  = int'(word[50:44]);
          zigzag = (cat == 5) ? tokens[position] : {48'd0, word[15:0]};
          if (cat == 5) position++;
          scanned = '0;
          taken   = 0;
          for (int i = 0; i < 64; i++) begin
            if (zigzag[i]) begin
              int s;
              s = scan_index(cat, field_pic || (mbaff && field), i);
              scanned[s] = 1'b1;
              by_scan[s] = tokens[position + taken / 4][16 * (taken % 4) +: 16];
              taken++;
            end
          end
          position += (count + 3) / 4;
          expect_word.push_back(word);
          expect_pcm.push_back(1'b0);
          expect_block.push_back(1'b1);
          expect_map.push_back(scanned);
          expect_count.push_back(count);
          for (int s = 63; s >= 0; s--) begin
            if (scanned[s]) expect_level.push_back(by_scan[s]);
          end
        end
        default: begin
        end
      endcase
    end
  endfunction

  // -------------------------------------------------------------------------
  // Checking
  // -------------------------------------------------------------------------

  int errors         = 0;
  int cycles         = 0;
  int elements_seen  = 0;
  int slices_seen    = 0;
  int words_fed      = 0;
  int feed_index     = 0;
  int first_cycle    = -1;
  int last_cycle     = 0;
  int expected_base  = 0;
  bit running        = 1'b0;
  int ring_stalls    = 0;
  int least_free     = 256;

  // reads of the binarizer side: address, expected halves, check mask
  int          read_addr   [$];
  logic [31:0] read_expect [$];
  logic [1:0]  read_check  [$];
  int          read_words  [$];
  logic        pipe_valid  [3];
  logic [31:0] pipe_expect [3];
  logic [1:0]  pipe_check  [3];
  int          release_owed = 0;
  bit          draining     = 1'b0;
  int          stall_run    = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 10) $display("BENCH ERROR at cycle %0d: %s", cycles, text);
  endfunction

  // feeder
  always @(posedge clk) begin
    if (running) begin
      if (syn_valid && syn_ready) begin
        feed_index++;
        words_fed++;
        if (first_cycle < 0) first_cycle = cycles;
      end
      if (syn_valid && !syn_ready) begin
        syn_valid <= 1'b1;
      end else if (feed_index < token_count && $urandom_range(99) >= gap_pct) begin
        syn_valid <= 1'b1;
        syn_data  <= tokens[feed_index];
      end else begin
        syn_valid <= 1'b0;
      end
    end
  end

  // element monitor
  always @(posedge clk) begin
    if (running) begin
      if (elem_valid && elem_ready) begin
        last_cycle = cycles;
        elements_seen++;
        if (expect_word.size() == 0) begin
          fail($sformatf("unexpected element %h", elem_word));
        end else begin
          logic [63:0] word;
          bit          pcm;
          bit          block;
          logic [63:0] map;
          int          count;
          word  = expect_word.pop_front();
          pcm   = expect_pcm.pop_front();
          block = expect_block.pop_front();
          map   = expect_map.pop_front();
          count = expect_count.pop_front();
          if (elem_word !== word || elem_pcm !== pcm) begin
            fail($sformatf("element %0d: word %h pcm %0d, expected %h pcm %0d",
                           elements_seen, elem_word, elem_pcm, word, pcm));
          end
          if (block) begin
            int words;
            words = (count + 1) / 2;
            if (elem_map !== map) begin
              fail($sformatf("element %0d: map %h, expected %h", elements_seen, elem_map, map));
            end
            if (int'(elem_base) != expected_base) begin
              fail($sformatf("element %0d: base %0d, expected %0d",
                             elements_seen, elem_base, expected_base));
            end
            for (int w = 0; w < words; w++) begin
              logic [31:0] value;
              logic [1:0]  check;
              value       = '0;
              check       = 2'b01;
              value[15:0] = expect_level.pop_front();
              if (2 * w + 1 < count) begin
                value[31:16] = expect_level.pop_front();
                check        = 2'b11;
              end
              read_addr.push_back((int'(elem_base) + w) % 256);
              read_expect.push_back(value);
              read_check.push_back(check);
            end
            if (words > 0) read_words.push_back(words);
            expected_base = (expected_base + words) % 256;
          end
        end
      end
      elem_ready <= $urandom_range(99) >= stall_pct;
    end
  end

  always @(posedge clk) begin
    if (running && slice_accepted) slices_seen++;
  end

  // binarizer side of the buffer: one read a cycle, releases in order
  always @(posedge clk) begin
    if (running) begin
      if (pipe_valid[2]) begin
        if (pipe_check[2][0] && coef_rd_data[15:0] !== pipe_expect[2][15:0]) begin
          fail($sformatf("buffer low half %h, expected %h", coef_rd_data[15:0], pipe_expect[2][15:0]));
        end
        if (pipe_check[2][1] && coef_rd_data[31:16] !== pipe_expect[2][31:16]) begin
          fail($sformatf("buffer high half %h, expected %h", coef_rd_data[31:16], pipe_expect[2][31:16]));
        end
        release_owed++;
      end
      pipe_valid[2]  = pipe_valid[1];
      pipe_expect[2] = pipe_expect[1];
      pipe_check[2]  = pipe_check[1];
      pipe_valid[1]  = pipe_valid[0];
      pipe_expect[1] = pipe_expect[0];
      pipe_check[1]  = pipe_check[0];
      pipe_valid[0]  = 1'b0;
      if (read_addr.size() != 0 && $urandom_range(3) != 0) begin
        coef_rd_en     <= 1'b1;
        coef_rd_addr   <= 8'(read_addr.pop_front());
        pipe_valid[0]  = 1'b1;
        pipe_expect[0] = read_expect.pop_front();
        pipe_check[0]  = read_check.pop_front();
      end else begin
        coef_rd_en <= 1'b0;
      end
      // Lazy release holds words until the input stage has waited for ring
      // space for a while.
      if (stall_run >= 8) draining = 1'b1;
      if (release_owed == 0) draining = 1'b0;
      if (release_owed > 0 && (lazy == 0 || draining || feed_index >= token_count)
          && $urandom_range(3) != 0) begin
        coef_release <= 1'b1;
        release_owed--;
      end else begin
        coef_release <= 1'b0;
      end
      if (dut.queue_space && dut.head_valid && !dut.ring_space &&
          ((dut.state == 2'd0 && dut.head_kind == 4'h7 && dut.head[59:56] != 4'd5) ||
           dut.state == 2'd1)) begin
        ring_stalls++;
        stall_run++;
      end else begin
        stall_run = 0;
      end
      if (int'(dut.ring_free) < least_free) least_free = int'(dut.ring_free);
    end
  end

  always @(posedge clk) cycles++;

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  task automatic flush_bench();
    expect_word.delete();
    expect_pcm.delete();
    expect_block.delete();
    expect_map.delete();
    expect_count.delete();
    expect_level.delete();
    read_addr.delete();
    read_expect.delete();
    read_check.delete();
    read_words.delete();
    for (int i = 0; i < 3; i++) pipe_valid[i] = 1'b0;
    release_owed  = 0;
    feed_index    = 0;
    expected_base = 0;
    slices_seen   = 0;
    elements_seen = 0;
  endtask

  // Reset is driven on the falling edge, clear of the rising-edge logic.
  task automatic apply_reset(int length);
    @(negedge clk);
    running      = 1'b0;
    syn_valid    = 1'b0;
    elem_ready   = 1'b0;
    coef_rd_en   = 1'b0;
    coef_release = 1'b0;
    rst_n        = 1'b0;
    repeat (length) begin
      @(posedge clk);
      if (syn_ready !== 1'b0) fail("syn_ready high in reset");
    end
    @(negedge clk);
    rst_n = 1'b1;
    flush_bench();
    build_expectation();
    running = 1'b1;
  endtask

  initial begin
    logic [31:0] info [8];

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("slices=%d", slices));
    void'($value$plusargs("gaps=%d", gap_pct));
    void'($value$plusargs("stalls=%d", stall_pct));
    void'($value$plusargs("lazy=%d", lazy));
    void'($value$plusargs("rate=%d", rate));
    void'($value$plusargs("reset_at=%d", reset_at));
    void'($urandom(seed));

    if ($value$plusargs("case=%s", case_prefix)) begin
      for (int i = 0; i < 8; i++) info[i] = '0;
      $readmemh({case_prefix, ".info"}, info);
      token_count = int'(info[0]);
      if (token_count <= 0 || token_count > MAX_WORDS) begin
        $display("BENCH ERROR: cannot read %s.info", case_prefix);
        $display("BENCH FAIL");
        $finish;
      end
      $readmemh({case_prefix, ".tok"}, tokens, 0, token_count - 1);
    end else if (rate != 0) begin
      generate_rate_tokens();
    end else begin
      generate_tokens();
    end
    $display("tokens: %0d words", token_count);

    repeat (3) @(posedge clk);
    apply_reset(4);

    // ready rises one cycle after reset
    if (reset_at == 0) begin
      @(posedge clk);
      if (syn_ready !== 1'b0) fail("syn_ready high in the first cycle after reset");
      @(posedge clk);
      if (syn_ready !== 1'b1) fail("syn_ready low in the second cycle after reset");
    end

    if (reset_at != 0) begin
      repeat (reset_at) @(posedge clk);
      apply_reset(8);
    end

    while ((feed_index < token_count || expect_word.size() != 0 || read_addr.size() != 0 ||
            pipe_valid[0] || pipe_valid[1] || pipe_valid[2] || release_owed != 0) &&
           cycles < WATCHDOG) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);

    if (cycles >= WATCHDOG) fail("watchdog");
    if (expect_word.size() != 0) fail($sformatf("%0d elements missing", expect_word.size()));
    if (slices_seen != expect_slices) begin
      fail($sformatf("slice_accepted %0d times, expected %0d", slices_seen, expect_slices));
    end
    if (dut.ring_free != 9'd256) fail($sformatf("ring space %0d after the last release", dut.ring_free));

    $display("elements %0d, slices %0d, ring stalls %0d, least free %0d, cycles %0d",
             elements_seen, slices_seen, ring_stalls, least_free, last_cycle - first_cycle + 1);
    if (rate != 0) begin
      $display("word rate %0.3f words a cycle", real'(words_fed) / real'(last_cycle - first_cycle + 1));
      if (real'(words_fed) / real'(last_cycle - first_cycle + 1) < 0.99) fail("word rate below one a cycle");
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
