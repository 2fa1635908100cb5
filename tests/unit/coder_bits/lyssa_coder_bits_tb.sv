// ---------------------------------------------------------------------------
// lyssa_coder_bits_tb.sv: unit testbench of the coder resolve stage
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module lyssa_coder_bits_tb;

  // -------------------------------------------------------------------------
  // Settings
  // -------------------------------------------------------------------------

  localparam real PERIOD_NS   = 13.333;
  localparam int  STUCK       = 200;
  localparam int  SETTLE      = 40;
  localparam int  DRAIN_SLACK = 16;

  localparam logic [2:0] KIND_BINS  = 3'd0;
  localparam logic [2:0] KIND_SLICE = 3'd1;
  localparam logic [2:0] KIND_RAW   = 3'd3;
  localparam logic [2:0] KIND_ALIGN = 3'd4;
  localparam logic [2:0] KIND_INIT  = 3'd5;
  localparam logic [2:0] KIND_END   = 3'd6;

  localparam logic [1:0] PACK_BITS  = 2'd0;
  localparam logic [1:0] PACK_ALIGN = 2'd1;
  localparam logic [1:0] PACK_START = 2'd2;
  localparam logic [1:0] PACK_END   = 2'd3;

  // last bit is the rbsp_stop_one_bit
  localparam logic [9:0] FLUSH_BITS = 10'b1100100111;

  string  test      = "";
  string  closing   = "zero";
  longint ones      = -1;
  longint seed      = 1;
  longint chunks    = 3000;
  longint ready_pct = 100;
  longint gap_pct   = 0;
  longint timeout   = 0;

  // -------------------------------------------------------------------------
  // Design under test
  // -------------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [2:0]   in_kind = '0;
  logic [22:0]  in_chunk = '0;
  logic [4:0]   in_shift = '0;
  logic         in_flush = 1'b0;
  logic [6:0]   in_raw_count = '0;
  logic [63:0]  in_data = '0;
  logic         in_fill = 1'b0;
  logic         pk_valid;
  logic         pk_ready = 1'b0;
  logic [1:0]   pk_kind;
  logic [6:0]   pk_count;
  logic [63:0]  pk_bits;
  logic         pk_fill;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  lyssa_coder_bits dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_kind      (in_kind),
    .in_chunk     (in_chunk),
    .in_shift     (in_shift),
    .in_flush     (in_flush),
    .in_raw_count (in_raw_count),
    .in_data      (in_data),
    .in_fill      (in_fill),
    .pk_valid     (pk_valid),
    .pk_ready     (pk_ready),
    .pk_kind      (pk_kind),
    .pk_count     (pk_count),
    .pk_bits      (pk_bits),
    .pk_fill      (pk_fill)
  );

  // -------------------------------------------------------------------------
  // Errors
  // -------------------------------------------------------------------------

  int     errors = 0;
  longint cycles = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 10) $display("BENCH ERROR at cycle %0d: %s", cycles, text);
  endfunction

  // -------------------------------------------------------------------------
  // Reference stream
  // -------------------------------------------------------------------------

  typedef struct {
    bit     value;
    longint length;
  } run_t;

  typedef struct {
    logic [1:0] kind;
    logic       fill;
    longint     position;
  } mark_t;

  // Written bits are kept as runs of equal bits, since one group may hold
  // over a hundred million of them.
  run_t   expect_runs  [$];
  mark_t  expect_marks [$];
  longint committed     = 0;
  longint received      = 0;
  longint checked       = 0;
  longint first_wrong   = -1;
  bit     first_due     = 1'b0;
  bit     group_open    = 1'b0;
  longint group_ones    = 0;
  longint longest_group = 0;
  int     carries       = 0;
  int     flushes       = 0;

  function automatic void commit(bit value, longint length);
    int last;
    if (length <= 0) return;
    committed += length;
    last = expect_runs.size() - 1;
    if (last >= 0 && expect_runs[last].value == value) begin
      expect_runs[last].length += length;
    end else begin
      expect_runs.push_back('{value, length});
    end
  endfunction

  function automatic void note_group();
    if (group_ones + 1 > longest_group) longest_group = group_ones + 1;
  endfunction

  function automatic void resolve_group();
    if (!group_open) return;
    note_group();
    commit(1'b0, 1);
    commit(1'b1, group_ones);
    group_open = 1'b0;
    group_ones = 0;
  endfunction

  function automatic void take_carry();
    if (!group_open) begin
      fail("bench: carry with no pending group");
      return;
    end
    note_group();
    commit(1'b1, 1);
    commit(1'b0, group_ones);
    group_open = 1'b0;
    group_ones = 0;
    carries++;
  endfunction

  function automatic void take_bit(bit value);
    if (first_due) begin
      first_due = 1'b0;
      if (value) fail("bench: first bit after SLICE or INIT is 1");
    end else if (!value) begin
      resolve_group();
      group_open = 1'b1;
    end else if (group_open) begin
      group_ones++;
    end else begin
      commit(1'b1, 1);
    end
  endfunction

  function automatic void take_chunk(logic [22:0] chunk, int shift, bit flush);
    logic [22:0] mask;
    mask = ~(23'h7fffff << shift);
    if (chunk[shift]) take_carry();
    if (shift > 0 && !first_due && (chunk & mask) == mask) begin
      if (group_open) group_ones += shift;
      else commit(1'b1, shift);
    end else begin
      for (int i = shift - 1; i >= 0; i--) take_bit(chunk[i]);
    end
    if (flush) begin
      resolve_group();
      flushes++;
    end
  endfunction

  // -------------------------------------------------------------------------
  // Bundles
  // -------------------------------------------------------------------------

  typedef struct {
    logic [2:0]  kind;
    logic [22:0] chunk;
    logic [4:0]  shift;
    logic        flush;
    logic [6:0]  raw_count;
    logic [63:0] data;
    logic        fill;
    bit          closes_run;
  } bundle_t;

  bundle_t plan [$];
  bit      plan_done = 1'b0;

  function automatic bundle_t make(logic [2:0] kind);
    bundle_t bundle;
    bundle.kind       = kind;
    bundle.chunk      = '0;
    bundle.shift      = '0;
    bundle.flush      = 1'b0;
    bundle.raw_count  = '0;
    bundle.data       = '0;
    bundle.fill       = 1'b0;
    bundle.closes_run = 1'b0;
    return bundle;
  endfunction

  function automatic bundle_t chunk_bundle(logic [22:0] bits, int shift, bit carry, bit flush);
    bundle_t bundle;
    bundle        = make(KIND_BINS);
    bundle.chunk  = (bits & ~(23'h7fffff << shift)) | (23'(carry) << shift);
    bundle.shift  = 5'(shift);
    bundle.flush  = flush;
    return bundle;
  endfunction

  function automatic bundle_t align(bit fill);
    bundle_t bundle;
    bundle      = make(KIND_ALIGN);
    bundle.fill = fill;
    return bundle;
  endfunction

  // The reference takes a bundle when it is first shown, because the stage
  // may write a resolved group while it holds that bundle.
  function automatic void take(bundle_t bundle);
    case (bundle.kind)
      KIND_SLICE: begin
        if (group_open) fail("bench: SLICE with a pending group");
        expect_marks.push_back('{PACK_START, 1'b0, committed});
        first_due  = 1'b1;
        group_open = 1'b0;
        group_ones = 0;
      end
      KIND_INIT: begin
        if (group_open) fail("bench: INIT with a pending group");
        first_due  = 1'b1;
        group_open = 1'b0;
        group_ones = 0;
      end
      KIND_BINS: take_chunk(bundle.chunk, int'(bundle.shift), bundle.flush);
      KIND_RAW: begin
        for (int i = 0; i < int'(bundle.raw_count); i++) commit(bundle.data[63 - i], 1);
      end
      KIND_ALIGN: expect_marks.push_back('{PACK_ALIGN, bundle.fill, committed});
      KIND_END: expect_marks.push_back('{PACK_END, 1'b0, committed});
      default: fail($sformatf("bench: bundle kind %0d", bundle.kind));
    endcase
  endfunction

  // -------------------------------------------------------------------------
  // Long run
  // -------------------------------------------------------------------------

  int     step      = 0;
  longint ones_left = 0;

  function automatic void refill_run();
    bundle_t bundle;
    int      width;
    case (step)
      0: begin
        plan.push_back(make(KIND_SLICE));
        step = 1;
      end
      1: begin
        plan.push_back(chunk_bundle(23'b0, 2, 1'b0, 1'b0));
        ones_left = ones;
        step = (ones > 0) ? 2 : 3;
      end
      2: begin
        width = (ones_left > 22) ? 22 : int'(ones_left);
        plan.push_back(chunk_bundle(23'h7fffff, width, 1'b0, 1'b0));
        ones_left -= width;
        if (ones_left == 0) step = 3;
      end
      3: begin
        bundle = chunk_bundle(23'b0, 1, closing == "carry", 1'b0);
        bundle.closes_run = 1'b1;
        plan.push_back(bundle);
        step = 4;
      end
      4: begin
        plan.push_back(chunk_bundle(23'(FLUSH_BITS), 10, 1'b0, 1'b1));
        step = 5;
      end
      5: begin
        plan.push_back(align(1'b0));
        step = 6;
      end
      6: begin
        plan.push_back(make(KIND_END));
        step = 7;
      end
      default: plan_done = 1'b1;
    endcase
  endfunction

  // -------------------------------------------------------------------------
  // Random slices
  // -------------------------------------------------------------------------

  int chunks_left = 0;
  int burst_left  = 0;
  bit plan_first  = 1'b0;
  bit plan_open   = 1'b0;

  // A carry needs a 0 out since the last carry, flush, SLICE or INIT, as in
  // a real coder, so the plan tracks the pending group as it goes.
  function automatic bundle_t random_chunk(bit flush);
    logic [22:0] bits;
    int          shift;
    int          pick;
    bit          carry;

    pick = $urandom_range(99);
    bits = 23'($urandom());
    if (flush) begin
      shift = $urandom_range(22, 10);
    end else if (burst_left > 0) begin
      burst_left--;
      shift = (pick < 60) ? 22 : $urandom_range(22, 1);
      bits  = 23'h7fffff;
    end else if (pick < 4) begin
      burst_left = $urandom_range(30, 1);
      shift = 22;
      bits  = 23'h7fffff;
    end else if (pick < 12) begin
      shift = 0;
    end else begin
      shift = $urandom_range(22, 1);
      if (pick < 40) bits |= 23'($urandom());
      if (pick >= 85) bits &= 23'($urandom());
    end

    if (flush) bits[0] = 1'b1;
    if (plan_first && shift > 0) bits[shift - 1] = 1'b0;
    carry = plan_open && shift > 0 && $urandom_range(99) < 12;

    if (carry) plan_open = 1'b0;
    for (int i = shift - 1; i >= 0; i--) begin
      if (plan_first) plan_first = 1'b0;
      else if (!bits[i]) plan_open = 1'b1;
    end
    if (flush) plan_open = 1'b0;

    return chunk_bundle(bits, shift, carry, flush);
  endfunction

  function automatic bundle_t random_raw();
    bundle_t bundle;
    int      count;
    count            = $urandom_range(64, 1);
    bundle           = make(KIND_RAW);
    bundle.raw_count = 7'(count);
    bundle.data      = {$urandom(), $urandom()} & ~(64'hffff_ffff_ffff_ffff >> count);
    return bundle;
  endfunction

  function automatic void restart_plan(logic [2:0] kind);
    plan.push_back(make(kind));
    plan_first = 1'b1;
    plan_open  = 1'b0;
    burst_left = 0;
  endfunction

  function automatic void refill_random();
    int length;
    bit pcm;

    if (chunks_left <= 0) begin
      plan_done = 1'b1;
      return;
    end

    restart_plan(KIND_SLICE);

    // slice header and cabac_alignment_one_bit
    if ($urandom_range(1)) begin
      repeat ($urandom_range(3, 1)) plan.push_back(random_raw());
      plan.push_back(align(1'b1));
      restart_plan(KIND_INIT);
    end

    do begin
      length = $urandom_range(300, 1);
      repeat (length) plan.push_back(random_chunk(1'b0));
      chunks_left -= length;
      plan.push_back(random_chunk(1'b1));
      plan.push_back(align(1'b0));

      // I_PCM samples, then the coder starts again
      pcm = chunks_left > 0 && $urandom_range(99) < 30;
      if (pcm) begin
        repeat ($urandom_range(6, 1)) plan.push_back(random_raw());
        restart_plan(KIND_INIT);
      end
    end while (pcm);

    plan.push_back(make(KIND_END));
  endfunction

  function automatic void refill();
    if (test == "run") refill_run();
    else refill_random();
  endfunction

  // -------------------------------------------------------------------------
  // Records
  // -------------------------------------------------------------------------

  longint records      = 0;
  longint drain_mark   = -1;
  longint drain_start  = -1;
  longint drain_end    = -1;

  function automatic string pack_name(logic [1:0] kind);
    case (kind)
      PACK_BITS:  return "BITS";
      PACK_ALIGN: return "ALIGN";
      PACK_START: return "START";
      PACK_END:   return "END";
      default:    return $sformatf("kind %b", kind);
    endcase
  endfunction

  function automatic void compare_bits(logic [63:0] bits, int count);
    int          offset;
    int          length;
    logic [63:0] seen;
    logic [63:0] want;
    int          j;

    offset = 0;
    while (offset < count) begin
      if (expect_runs.size() == 0) begin
        fail($sformatf("%0d bits from bit %0d written before they are resolved or past the stream",
                       count - offset, received + offset));
        if (first_wrong < 0) first_wrong = received + offset;
        return;
      end

      length = (expect_runs[0].length < longint'(count - offset)) ? int'(expect_runs[0].length) : count - offset;
      seen   = (bits << offset) >> (64 - length);
      want   = expect_runs[0].value ? (64'hffff_ffff_ffff_ffff >> (64 - length)) : 64'd0;
      if (seen !== want) begin
        j = 0;
        while (j < length - 1 && bits[63 - offset - j] === logic'(expect_runs[0].value)) j++;
        if (first_wrong < 0) first_wrong = received + offset + j;
        fail($sformatf("bit %0d written as %b, expected %b with %0d more of that value to come",
                       received + offset + j, bits[63 - offset - j], expect_runs[0].value,
                       expect_runs[0].length - j - 1));
      end

      checked += length;
      expect_runs[0].length -= length;
      if (expect_runs[0].length == 0) void'(expect_runs.pop_front());
      offset += length;
    end
  endfunction

  function automatic void take_record();
    mark_t mark;
    int    count;

    records++;
    if (pk_kind == PACK_BITS) begin
      count = int'(pk_count);
      if (count < 1 || count > 64) begin
        fail($sformatf("BITS record with count %0d", count));
        return;
      end
      if (expect_marks.size() != 0 && received + count > expect_marks[0].position) begin
        fail($sformatf("BITS record of %0d bits at bit %0d passes the %s record due at bit %0d",
                       count, received, pack_name(expect_marks[0].kind), expect_marks[0].position));
      end
      compare_bits(pk_bits, count);
      received += count;
      if (drain_mark >= 0 && drain_end < 0 && received >= drain_mark) drain_end = cycles;
    end else if (expect_marks.size() == 0) begin
      fail($sformatf("%s record at bit %0d with none due", pack_name(pk_kind), received));
    end else begin
      mark = expect_marks.pop_front();
      if (pk_kind !== mark.kind) begin
        fail($sformatf("%s record at bit %0d, expected %s", pack_name(pk_kind), received, pack_name(mark.kind)));
      end else if (received != mark.position) begin
        fail($sformatf("%s record after %0d bits, expected after %0d", pack_name(pk_kind), received, mark.position));
      end else if (pk_kind == PACK_ALIGN && pk_fill !== mark.fill) begin
        fail($sformatf("ALIGN record with fill %b, expected %b", pk_fill, mark.fill));
      end
    end
  endfunction

  // -------------------------------------------------------------------------
  // Handshakes
  // -------------------------------------------------------------------------

  bit          running     = 1'b0;
  bit          offer_live  = 1'b0;
  bundle_t     offer;
  longint      shown       = 0;
  longint      taken       = 0;
  longint      in_stalls   = 0;
  longint      out_stalls  = 0;
  longint      idle_ready  = 0;
  bit          stuck       = 1'b0;
  bit          out_waiting = 1'b0;
  logic [73:0] held_record = '0;

  function automatic logic [73:0] record_of();
    logic [63:0] kept;
    kept = (pk_kind == PACK_BITS && pk_count >= 1 && pk_count <= 64)
         ? pk_bits & ~(64'hffff_ffff_ffff_ffff >> pk_count) : '0;
    return {pk_kind, pk_count, pk_fill, kept};
  endfunction

  always @(posedge clk) begin
    longint outstanding;

    cycles++;
    if (!rst_n) begin
      if (cycles > 2 && pk_valid !== 1'b0) fail("pk_valid high in reset");
    end else if (running) begin

      // unknowns
      if ($isunknown({in_ready, pk_valid})) fail($sformatf("unknown in_ready %b pk_valid %b", in_ready, pk_valid));
      if (pk_valid === 1'b1 && $isunknown({pk_kind, pk_count, pk_fill})) begin
        fail($sformatf("unknown pk_kind %b pk_count %b pk_fill %b", pk_kind, pk_count, pk_fill));
      end

      // record held while waiting
      if (out_waiting && pk_valid !== 1'b1) begin
        fail($sformatf("pk_valid fell before record %0d was taken", records));
      end else if (out_waiting && record_of() !== held_record) begin
        fail($sformatf("record %0d changed while waiting", records));
      end

      // record
      if (pk_valid === 1'b1 && pk_ready) take_record();
      out_waiting = pk_valid === 1'b1 && !pk_ready;
      held_record = record_of();
      if (out_waiting) out_stalls++;

      // input
      if (in_valid && in_ready !== 1'b1) in_stalls++;
      if (in_valid && in_ready === 1'b1) begin
        offer_live = 1'b0;
        taken++;
      end
      if (!offer_live) begin
        if (plan.size() == 0 && !plan_done) refill();
        if (plan.size() != 0 && (gap_pct == 0 || $urandom_range(99) >= gap_pct)) begin
          offer = plan.pop_front();
          in_valid     <= 1'b1;
          in_kind      <= offer.kind;
          in_chunk     <= offer.chunk;
          in_shift     <= offer.shift;
          in_flush     <= offer.flush;
          in_raw_count <= offer.raw_count;
          in_data      <= offer.data;
          in_fill      <= offer.fill;
          take(offer);
          offer_live = 1'b1;
          shown++;
          if (offer.closes_run) begin
            drain_start = cycles;
            drain_mark  = committed;
          end
        end else begin
          in_valid     <= 1'b0;
          in_kind      <= 3'($urandom());
          in_chunk     <= 23'($urandom());
          in_shift     <= 5'($urandom());
          in_flush     <= 1'($urandom());
          in_raw_count <= 7'($urandom());
          in_data      <= {$urandom(), $urandom()};
          in_fill      <= 1'($urandom());
        end
      end

      // output stuck
      outstanding = committed - received + longint'(expect_marks.size());
      if (pk_valid === 1'b1 && pk_ready) begin
        idle_ready = 0;
      end else if (pk_ready && outstanding > 0) begin
        idle_ready++;
      end
      if (idle_ready >= STUCK && !stuck) begin
        stuck = 1'b1;
        fail($sformatf("no record in %0d cycles of pk_ready with %0d bits and %0d records due",
                       idle_ready, committed - received, expect_marks.size()));
      end

      pk_ready <= (ready_pct >= 100) || ($urandom_range(99) < ready_pct);
    end
  end

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  string bad_plusargs = "";

  // A number that does not parse stops the run, so a mistyped value never
  // falls back to a default.
  function automatic void number_plusarg(string name, inout longint value);
    string text;
    if (!$value$plusargs({name, "=%s"}, text)) return;
    if (text.len() == 0 || text.len() > 18) begin
      bad_plusargs = {bad_plusargs, " ", name};
      return;
    end
    foreach (text[i]) begin
      if (text[i] < "0" || text[i] > "9") begin
        bad_plusargs = {bad_plusargs, " ", name};
        return;
      end
    end
    void'($sscanf(text, "%d", value));
  endfunction

  initial begin
    longint drain_limit;

    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("close=%s", closing));
    number_plusarg("ones", ones);
    number_plusarg("seed", seed);
    number_plusarg("chunks", chunks);
    number_plusarg("ready_pct", ready_pct);
    number_plusarg("gaps", gap_pct);
    number_plusarg("timeout", timeout);

    if (bad_plusargs != "") begin
      $display("BENCH ERROR: plusargs not read as numbers:%s", bad_plusargs);
      $display("BENCH FAIL");
      $finish;
    end else if (test == "run") begin
      if (ones < 0 || !(closing inside {"zero", "carry"})) begin
        $display("BENCH ERROR: run of %0d ones closed by %s", ones, closing);
        $display("BENCH FAIL");
        $finish;
      end
      if (timeout == 0) timeout = 2 * (ones / 22 + ones / 32) + 100_000;
    end else if (test == "random") begin
      if (chunks < 1 || chunks > 1_000_000) begin
        $display("BENCH ERROR: %0d chunks", chunks);
        $display("BENCH FAIL");
        $finish;
      end
      chunks_left = int'(chunks);
      if (timeout == 0) timeout = 2_000_000;
    end else begin
      $display("BENCH ERROR: unknown test \"%s\"", test);
      $display("BENCH FAIL");
      $finish;
    end
    if (ready_pct < 1 || ready_pct > 100 || gap_pct < 0 || gap_pct > 90) begin
      $display("BENCH ERROR: ready %0d%%, gaps %0d%%", ready_pct, gap_pct);
      $display("BENCH FAIL");
      $finish;
    end
    void'($urandom(int'(seed)));

    if (test == "run") $display("run of %0d ones closed by %s, pk_ready %0d%%", ones, closing, ready_pct);
    else $display("random slices of %0d chunks, seed %0d, pk_ready %0d%%, gaps %0d%%", chunks, seed, ready_pct, gap_pct);

    // Reset changes on the falling edge, away from the edge that samples it.
    @(negedge clk);
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n   = 1'b1;
    running = 1'b1;

    while (!(plan_done && plan.size() == 0 && !offer_live) && !stuck && cycles < timeout) @(posedge clk);
    while (committed - received + longint'(expect_marks.size()) > 0 && !stuck && cycles < timeout) @(posedge clk);
    repeat (SETTLE) @(posedge clk);

    // stream
    if (cycles >= timeout) begin
      fail($sformatf("time-out after %0d cycles, %0d of %0d bundles shown, %0d taken",
                     cycles, shown, shown + plan.size(), taken));
    end
    if (offer_live) fail($sformatf("bundle %0d shown and never taken", shown));
    if (received != committed) fail($sformatf("%0d bits written, expected %0d", received, committed));
    if (expect_marks.size() != 0) begin
      fail($sformatf("%0d records missing, the first %s after bit %0d",
                     expect_marks.size(), pack_name(expect_marks[0].kind), expect_marks[0].position));
    end
    if (group_open) fail("bench: stream left with a pending group");

    $display("bits %0d checked, %0d expected, %0d written, first wrong bit %s, records %0d, bundles %0d, cycles %0d",
             checked, committed, received, (first_wrong < 0) ? "none" : $sformatf("%0d", first_wrong),
             records, taken, cycles);
    $display("longest group %0d bits, carries %0d, flushes %0d, input stalls %0d, output stalls %0d",
             longest_group, carries, flushes, in_stalls, out_stalls);

    // drain rate of the long group
    if (test == "run" && ready_pct >= 100 && gap_pct == 0) begin
      drain_limit = (ones + 1 + 31) / 32 + DRAIN_SLACK;
      if (drain_end < 0) begin
        fail("resolved group never fully written");
      end else begin
        $display("drain: %0d bits in %0d cycles, limit %0d", ones + 1, drain_end - drain_start, drain_limit);
        if (drain_end - drain_start > drain_limit) begin
          fail($sformatf("group of %0d bits took %0d cycles, limit %0d", ones + 1, drain_end - drain_start, drain_limit));
        end
      end
    end

    // coverage of the random slices
    if (test == "random") begin
      if (carries == 0) fail("no carry");
      if (longest_group <= 64) fail($sformatf("longest group %0d bits", longest_group));
      if (ready_pct < 100 && out_stalls == 0) fail("pk_ready never held a record");
      if (in_stalls == 0) fail("in_ready never held a bundle");
    end

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
