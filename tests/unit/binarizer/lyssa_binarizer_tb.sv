// ---------------------------------------------------------------------------
// lyssa_binarizer_tb.sv: binarizer bench against bin traces
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module lyssa_binarizer_tb;

  parameter int BYPASS_BINS = 4;

  localparam int MAX_WORDS = 1 << 21;
  localparam int MAX_ITEMS = 1 << 22;
  localparam int IDLE_LIMIT = 20000;

  // -------------------------------------------------------------------------
  // Clock, reset and the device
  // -------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #6.6665 clk = ~clk;

  logic         elem_valid;
  logic         elem_ready;
  logic [63:0]  elem_word;
  logic         elem_pcm;
  logic [63:0]  elem_map;
  logic [7:0]   elem_base;
  logic         coef_rd_en;
  logic [7:0]   coef_rd_addr;
  logic [31:0]  coef_rd_data;
  logic         coef_release;
  logic         bun_valid;
  logic         bun_ready;
  logic [2:0]   bun_kind;
  logic [1:0]   bun_reg_count;
  logic [9:0]   bun_reg_ctx0;
  logic         bun_reg_bin0;
  logic [9:0]   bun_reg_ctx1;
  logic         bun_reg_bin1;
  logic [3:0]   bun_byp_count;
  logic [7:0]   bun_byp_bins;
  logic         bun_term;
  logic         bun_term_bin;
  logic [1:0]   bun_slice_type;
  logic [5:0]   bun_qp;
  logic [6:0]   bun_raw_count;
  logic [63:0]  bun_raw_bits;
  logic         bun_fill;

  lyssa_binarizer #(
    .BYPASS_BINS (BYPASS_BINS)
  ) u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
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
    .bun_valid      (bun_valid),
    .bun_ready      (bun_ready),
    .bun_kind       (bun_kind),
    .bun_reg_count  (bun_reg_count),
    .bun_reg_ctx0   (bun_reg_ctx0),
    .bun_reg_bin0   (bun_reg_bin0),
    .bun_reg_ctx1   (bun_reg_ctx1),
    .bun_reg_bin1   (bun_reg_bin1),
    .bun_byp_count  (bun_byp_count),
    .bun_byp_bins   (bun_byp_bins),
    .bun_term       (bun_term),
    .bun_term_bin   (bun_term_bin),
    .bun_slice_type (bun_slice_type),
    .bun_qp         (bun_qp),
    .bun_raw_count  (bun_raw_count),
    .bun_raw_bits   (bun_raw_bits),
    .bun_fill       (bun_fill)
  );

  // -------------------------------------------------------------------------
  // Case files
  // -------------------------------------------------------------------------

  logic [63:0] tokens [MAX_WORDS];
  logic [79:0] expected [MAX_ITEMS];
  logic [31:0] info [8];
  string       case_path;
  int          token_count;
  int          item_count;
  int          stall_pct;
  int          gap_pct;
  int          seed;

  initial begin
    if (!$value$plusargs("case=%s", case_path)) begin
      $fatal(1, "no +case=PATH given");
    end
    if (!$value$plusargs("stall=%d", stall_pct)) stall_pct = 0;
    if (!$value$plusargs("gap=%d", gap_pct)) gap_pct = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    for (int i = 0; i < 8; i++) info[i] = 32'hffff_ffff;
    $readmemh({case_path, ".info"}, info);
    token_count = int'(info[0]);
    if ((info[0] == 32'hffff_ffff) || (token_count > MAX_WORDS)) begin
      $fatal(1, "cannot read %s.info", case_path);
    end
    $readmemh({case_path, ".tok"}, tokens, 0, token_count - 1);
    for (int i = 0; i < MAX_ITEMS; i++) expected[i] = '1;
    $readmemh({case_path, ".bins"}, expected);
    item_count = 0;
    while ((item_count < MAX_ITEMS) && (expected[item_count] != '1)) begin
      // ALIGN items may carry the fill bit in the argument instead of the data
      if ((expected[item_count][79:76] == 4'd6) && (expected[item_count][75:65] == 11'd0) &&
          (expected[item_count][63:0] == 64'd0)) begin
        expected[item_count] = {4'd6, 12'd0, 63'd0, expected[item_count][64]};
      end
      item_count++;
    end
    if (item_count == 0) begin
      $fatal(1, "no items in %s.bins", case_path);
    end
    void'($urandom(seed));
  end

  // -------------------------------------------------------------------------
  // Scan tables (ITU-T Rec. H.264, clause 8.5.6): raster index x + 4y or x + 8y
  // -------------------------------------------------------------------------

  int zigzag4 [16] = '{0, 1, 4, 8, 5, 2, 3, 6, 9, 12, 13, 10, 7, 11, 14, 15};
  int field4  [16] = '{0, 4, 1, 8, 12, 5, 9, 13, 2, 6, 10, 14, 3, 7, 11, 15};
  int field8  [64] = '{ 0,  8, 16,  1,  9, 24, 32, 17,  2, 25, 40, 48, 56, 33, 10,  3,
                       18, 41, 49, 57, 26, 11,  4, 19, 34, 42, 50, 58, 27, 12,  5, 20,
                       35, 43, 51, 59, 28, 13,  6, 21, 36, 44, 52, 60, 29, 14, 22, 37,
                       45, 53, 61, 30,  7, 15, 38, 46, 54, 62, 23, 31, 39, 47, 55, 63};
  int zigzag8 [64];
  int field4_inv [16];
  int field8_inv [64];

  initial begin
    int n;
    n = 0;
    for (int s = 0; s < 15; s++) begin
      for (int k = 0; k < 8; k++) begin
        int x;
        int y;
        x = (s % 2 == 0) ? k : s - k;
        y = s - x;
        if ((x >= 0) && (x < 8) && (y >= 0) && (y < 8)) begin
          zigzag8[n] = x + 8 * y;
          n++;
        end
      end
    end
    for (int i = 0; i < 16; i++) field4_inv[field4[i]] = i;
    for (int i = 0; i < 64; i++) field8_inv[field8[i]] = i;
  end

  // -------------------------------------------------------------------------
  // Input stage stand-in
  // -------------------------------------------------------------------------

  logic [31:0] ring [256];
  int          ring_written;
  int          ring_released;
  logic [7:0]  ring_write;

  int          token_index;
  int          pcm_left;
  logic [1:0]  slice_type;
  logic        slice_mbaff;
  logic        slice_field;
  logic        mb_field;
  longint      first_accept;
  longint      cycle;
  int          beats;

  // coefficient read port: data two cycles after the request
  logic        read_stage;
  logic [7:0]  read_addr;

  always @(posedge clk) begin
    read_stage <= coef_rd_en;
    read_addr  <= coef_rd_addr;
    if (read_stage) begin
      coef_rd_data <= ring[read_addr];
    end
    if (rst_n && coef_release) begin
      ring_released <= ring_released + 1;
    end
  end

  function automatic bit is_pcm_type(input logic [63:0] word);
    logic [5:0] pcm_type;
    case (slice_type)
      2'd0:    pcm_type = 6'd30;
      2'd1:    pcm_type = 6'd48;
      default: pcm_type = 6'd25;
    endcase
    return (word[63:60] == 4'h4) && !word[59] && (word[57:52] == pcm_type);
  endfunction

  // BLOCK tokens: significance map in scan order, levels in reverse scan
  // order into the ring. Returns 0 while the ring has no room.
  function automatic bit load_block(input int index, output logic [63:0] map,
                                    output logic [7:0] base, output int words_used);
    logic [63:0] header;
    int          cat;
    int          count;
    int          size;
    logic [63:0] zigzag_map;
    int          level_start;
    logic [15:0] scan_level [64];
    logic [15:0] token_level [64];
    int          k;
    bit          field_scan;
    int          need;

    header      = tokens[index];
    cat         = int'(header[59:56]);
    count       = int'(header[50:44]);
    size        = (cat == 5) ? 64 : ((cat == 3) ? 4 : ((cat == 1) || (cat == 4)) ? 15 : 16);
    zigzag_map  = (cat == 5) ? tokens[index + 1] : {48'd0, header[15:0]};
    level_start = index + 1 + ((cat == 5) ? 1 : 0);
    words_used  = ((cat == 5) ? 1 : 0) + (count + 3) / 4;
    need        = (count + 1) / 2;
    if (256 - (ring_written - ring_released) < need) begin
      return 1'b0;
    end

    field_scan = (slice_field || (slice_mbaff && mb_field)) && (cat != 3);
    map = 64'd0;
    for (int i = 0; i < 64; i++) scan_level[i] = 16'd0;
    k = 0;
    for (int i = 0; i < size; i++) begin
      if (zigzag_map[i]) begin
        int j;
        logic [63:0] lane_word;
        lane_word = tokens[level_start + k / 4];
        token_level[k] = lane_word[16 * (k % 4) +: 16];
        j = i;
        if (field_scan) begin
          if (cat == 5) begin
            j = field8_inv[zigzag8[i]];
          end else if ((cat == 1) || (cat == 4)) begin
            j = field4_inv[zigzag4[i + 1]] - 1;
          end else begin
            j = field4_inv[zigzag4[i]];
          end
        end
        map[j] = 1'b1;
        scan_level[j] = token_level[k];
        k++;
      end
    end

    base = ring_write;
    k = 0;
    for (int j = 63; j >= 0; j--) begin
      if (map[j]) begin
        if (k % 2 == 0) begin
          ring[ring_write + 8'(k / 2)] = {16'd0, scan_level[j]};
        end else begin
          ring[ring_write + 8'(k / 2)][31:16] = scan_level[j];
        end
        k++;
      end
    end
    ring_write    = ring_write + 8'(need);
    ring_written += need;
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      elem_valid    <= 1'b0;
      token_index    = 0;
      pcm_left       = 0;
      ring_write     = 8'd0;
      ring_written   = 0;
      first_accept   = -1;
      beats          = 0;
      slice_type     = 2'd2;
      slice_mbaff    = 1'b0;
      slice_field    = 1'b0;
      mb_field       = 1'b0;
    end else begin
      if (elem_valid && elem_ready) begin
        if (first_accept < 0) first_accept = cycle;
        beats++;
      end
      if ((!elem_valid || elem_ready) && (token_index < token_count)) begin
        logic [63:0] word;
        logic [63:0] map;
        logic [7:0]  base;
        int          used;
        bit          ready_to_send;
        word          = tokens[token_index];
        map           = 64'd0;
        base          = 8'd0;
        used          = 1;
        ready_to_send = ($urandom_range(99) >= gap_pct);
        if (ready_to_send && (pcm_left == 0) && (word[63:60] == 4'h7)) begin
          ready_to_send = load_block(token_index, map, base, used);
          used += 1;
        end
        if (ready_to_send) begin
          elem_valid <= 1'b1;
          elem_word  <= word;
          elem_map   <= map;
          elem_base  <= base;
          elem_pcm   <= (pcm_left != 0);
          if (pcm_left != 0) begin
            pcm_left--;
          end else begin
            case (word[63:60])
              4'h2: begin
                slice_type  = word[57:56];
                slice_mbaff = word[47];
                slice_field = word[46];
              end
              4'h4: begin
                mb_field = word[58];
                if (is_pcm_type(word)) pcm_left = 48;
              end
              default: begin
              end
            endcase
          end
          token_index += used;
        end else begin
          elem_valid <= 1'b0;
        end
      end else if (elem_valid && elem_ready) begin
        elem_valid <= 1'b0;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Bundle check
  // -------------------------------------------------------------------------

  int     item_index;
  longint bins_seen;
  longint last_bundle;
  longint idle;
  bit     done;

  task automatic check_item(input logic [79:0] got);
    if (item_index >= item_count) begin
      $fatal(1, "FAIL %s: item %0d beyond the trace (%020h)", case_path, item_index, got);
    end
    if (got !== expected[item_index]) begin
      $display("FAIL %s: first mismatch at item %0d", case_path, item_index);
      $display("  expected %020h", expected[item_index]);
      $display("  got      %020h", got);
      for (int i = (item_index > 4 ? item_index - 4 : 0); i < item_index; i++) begin
        $display("  before   %0d: %020h", i, expected[i]);
      end
      $fatal(1, "mismatch");
    end
    item_index++;
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      bun_ready  <= 1'b0;
      item_index  = 0;
      bins_seen   = 0;
      idle        = 0;
      done        = 1'b0;
    end else begin
      bun_ready <= ($urandom_range(99) >= stall_pct);
      idle++;
      if (bun_valid && bun_ready) begin
        idle        = 0;
        last_bundle = cycle;
        case (bun_kind)
          3'd0: begin
            if ((bun_reg_count > 2'd2) || (bun_byp_count > 4'(BYPASS_BINS)) ||
                (bun_term && (bun_byp_count != 4'd0))) begin
              $fatal(1, "FAIL %s: malformed bundle at item %0d", case_path, item_index);
            end
            if (bun_reg_count != 2'd0) check_item({4'd0, 2'd0, bun_reg_ctx0, 63'd0, bun_reg_bin0});
            if (bun_reg_count == 2'd2) check_item({4'd0, 2'd0, bun_reg_ctx1, 63'd0, bun_reg_bin1});
            for (int k = 0; k < int'(bun_byp_count); k++) begin
              check_item({4'd1, 12'd0, 63'd0, bun_byp_bins[k]});
            end
            if (bun_term) check_item({4'd2, 12'd0, 63'd0, bun_term_bin});
            bins_seen += longint'(bun_reg_count) + longint'(bun_byp_count) + longint'(bun_term);
          end
          3'd1: check_item({4'd3, 2'd0, bun_slice_type, 2'd0, bun_qp, 64'd0});
          3'd2: check_item({4'd4, 2'd0, bun_slice_type, 2'd0, bun_qp, 64'd0});
          3'd3: check_item({4'd5, 5'd0, bun_raw_count, bun_raw_bits});
          3'd4: check_item({4'd6, 12'd0, 63'd0, bun_fill});
          3'd5: check_item({4'd7, 76'd0});
          3'd6: check_item({4'd8, 76'd0});
          default: $fatal(1, "FAIL %s: bundle kind %0d", case_path, bun_kind);
        endcase
      end
      if (!done && (item_index == item_count)) begin
        done = 1'b1;
        idle = 0;
      end
      if (done && (idle > 200)) begin
        if (token_index != token_count) begin
          $fatal(1, "FAIL %s: %0d of %0d token words sent", case_path, token_index, token_count);
        end
        if (ring_released != ring_written) begin
          $fatal(1, "FAIL %s: %0d ring words released of %0d", case_path, ring_released,
                 ring_written);
        end
        $display("PASS %s items %0d bins %0d cycles %0d bins_per_cycle %0.3f", case_path,
                 item_count, bins_seen, last_bundle - first_accept + 1,
                 real'(bins_seen) / real'(last_bundle - first_accept + 1));
        $finish;
      end
      if (!done && (idle > IDLE_LIMIT)) begin
        $display("  front: element %016h phase %0d, op_valid %0b, job queue %0d, bin queue %0d",
                 u_dut.u_front.el_word, u_dut.u_front.el_phase, u_dut.u_front.op_valid,
                 u_dut.u_emit.q_fill, u_dut.u_pack.q_fill);
        $display("  line: column %0d, fetched %0d, valid %0b, busy %0b, lock %0b",
                 u_dut.u_front.pos_x, u_dut.u_front.pf_col, u_dut.u_front.pf_valid,
                 u_dut.u_front.pf_busy, u_dut.u_front.pf_lock);
        $fatal(1, "FAIL %s: stalled at item %0d of %0d, token word %0d of %0d", case_path,
               item_index, item_count, token_index, token_count);
      end
    end
  end

  initial begin
    cycle = 0;
    ring_released = 0;
    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
  end

endmodule
