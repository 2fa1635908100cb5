// ---------------------------------------------------------------------------
// lyssa_input.sv: token decode and coefficient buffer writer
// ---------------------------------------------------------------------------

module lyssa_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // syntax stream
  input  logic         syn_valid,
  output logic         syn_ready,
  input  logic [63:0]  syn_data,

  // elements to the binarizer
  output logic         elem_valid,
  input  logic         elem_ready,
  output logic [63:0]  elem_word,
  output logic         elem_pcm,
  output logic [63:0]  elem_map,
  output logic [7:0]   elem_base,

  // coefficient buffer read port
  input  logic         coef_rd_en,
  input  logic [7:0]   coef_rd_addr,
  output logic [31:0]  coef_rd_data,
  input  logic         coef_release,

  output logic         slice_accepted
);

  // -------------------------------------------------------------------------
  // Constants
  // -------------------------------------------------------------------------

  localparam logic [3:0] KIND_PREPARE = 4'h1;
  localparam logic [3:0] KIND_SLICE   = 4'h2;
  localparam logic [3:0] KIND_MB      = 4'h4;
  localparam logic [3:0] KIND_BLOCK   = 4'h7;
  localparam logic [3:0] KIND_END     = 4'h8;

  localparam logic [1:0] SCAN_FRAME   = 2'd0;
  localparam logic [1:0] SCAN_4X4     = 2'd1;
  localparam logic [1:0] SCAN_4X4_AC  = 2'd2;
  localparam logic [1:0] SCAN_8X8     = 2'd3;

  localparam int         QUEUE_DEPTH  = 4;

  localparam logic [1:0] STATE_HEADER = 2'd0;
  localparam logic [1:0] STATE_MAP    = 2'd1;
  localparam logic [1:0] STATE_LEVELS = 2'd2;
  localparam logic [1:0] STATE_PCM    = 2'd3;

  // Field scan index of each zigzag index, from ITU-T Rec. H.264 Tables
  // 8-12 and 8-13. The AC table drops the DC position from both scans.
  localparam logic [0:15][5:0] FIELD_4X4 = {
    6'd0,  6'd2,  6'd1,  6'd3,  6'd5,  6'd8,  6'd12, 6'd9,
    6'd6,  6'd4,  6'd7,  6'd10, 6'd13, 6'd14, 6'd11, 6'd15
  };

  localparam logic [0:15][5:0] FIELD_4X4_AC = {
    6'd1,  6'd0,  6'd2,  6'd4,  6'd7,  6'd11, 6'd8,  6'd5,
    6'd3,  6'd6,  6'd9,  6'd12, 6'd13, 6'd10, 6'd14, 6'd15
  };

  localparam logic [0:63][5:0] FIELD_8X8 = {
    6'd0,  6'd3,  6'd1,  6'd2,  6'd4,  6'd8,  6'd15, 6'd14,
    6'd7,  6'd5,  6'd6,  6'd9,  6'd16, 6'd21, 6'd22, 6'd30,
    6'd29, 6'd23, 6'd20, 6'd13, 6'd10, 6'd11, 6'd17, 6'd24,
    6'd28, 6'd31, 6'd37, 6'd38, 6'd52, 6'd45, 6'd39, 6'd36,
    6'd32, 6'd25, 6'd18, 6'd12, 6'd19, 6'd26, 6'd33, 6'd40,
    6'd44, 6'd46, 6'd53, 6'd58, 6'd51, 6'd47, 6'd41, 6'd34,
    6'd27, 6'd35, 6'd42, 6'd48, 6'd54, 6'd59, 6'd60, 6'd55,
    6'd49, 6'd43, 6'd50, 6'd56, 6'd61, 6'd62, 6'd57, 6'd63
  };

  // -------------------------------------------------------------------------
  // Input buffer
  // -------------------------------------------------------------------------

  logic [63:0] in_word0;
  logic [63:0] in_word1;
  logic [1:0]  in_count;
  logic        in_ready;
  logic        in_push;
  logic        in_pop;
  logic [1:0]  in_count_next;

  // Ready comes straight from a register cleared by reset. Gating it with
  // the reset net instead put the whole reset tree into the output path.
  assign syn_ready     = in_ready;
  assign in_push       = syn_valid & syn_ready;
  assign in_count_next = in_count + 2'(in_push) - 2'(in_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_count <= 2'd0;
      in_ready <= 1'b0;
    end else begin
      in_count <= in_count_next;
      in_ready <= in_count_next != 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (in_pop) begin
      in_word0 <= in_word1;
    end
    if (in_push) begin
      if (in_count - 2'(in_pop) == 2'd0) begin
        in_word0 <= syn_data;
      end else begin
        in_word1 <= syn_data;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Decode
  // -------------------------------------------------------------------------

  logic [1:0]  state;
  logic [63:0] head;
  logic        head_valid;
  logic [3:0]  head_kind;
  logic        head_known;
  logic [63:0] block_header;
  logic [63:0] header;
  logic [3:0]  block_cat;
  logic [6:0]  block_count;
  logic [6:0]  block_words;
  logic        field_mb;
  logic [1:0]  scan;
  logic [63:0] zigzag_map;
  logic [63:0] scan_map;
  logic [1:0]  slice_type;
  logic        field_pic;
  logic        mbaff;
  logic        mb_field;
  logic [5:0]  pcm_type;
  logic        pcm_mb;
  logic [5:0]  pcm_count;
  logic [1:0]  lane;
  logic [6:0]  levels_left;
  logic        queue_space;
  logic        ring_space;
  logic        pass;
  logic        block_start;
  logic        feed;
  logic        queue_push;
  logic [7:0]  write_base;
  logic [8:0]  ring_free;
  logic [2:0]  queue_count;
  logic        level_done;
  logic        level_hold;

  assign head       = in_word0;
  assign head_valid = in_count != 2'd0;
  assign head_kind  = head[63:60];
  assign head_known = (head_kind >= KIND_PREPARE) & (head_kind <= KIND_END);

  // block parameters
  assign header      = (state == STATE_MAP) ? block_header : head;
  assign block_cat   = header[59:56];
  assign block_count = header[50:44];
  assign block_words = (block_count + 7'd1) >> 1;
  assign zigzag_map  = (state == STATE_MAP) ? head : {48'd0, head[15:0]};
  assign field_mb    = field_pic | (mbaff & mb_field);

  always_comb begin
    scan = SCAN_FRAME;
    if (field_mb) begin
      case (block_cat)
        4'd0, 4'd2: scan = SCAN_4X4;
        4'd1, 4'd4: scan = SCAN_4X4_AC;
        4'd5:       scan = SCAN_8X8;
        default:    scan = SCAN_FRAME;
      endcase
    end
  end

  // zigzag map to scan order
  always_comb begin
    scan_map = 64'd0;
    case (scan)
      SCAN_4X4: begin
        for (int i = 0; i < 16; i++) begin
          scan_map[FIELD_4X4[i]] = zigzag_map[i];
        end
      end
      SCAN_4X4_AC: begin
        for (int i = 0; i < 15; i++) begin
          scan_map[FIELD_4X4_AC[i]] = zigzag_map[i];
        end
      end
      SCAN_8X8: begin
        for (int i = 0; i < 64; i++) begin
          scan_map[FIELD_8X8[i]] = zigzag_map[i];
        end
      end
      default: begin
        scan_map = zigzag_map;
      end
    endcase
  end

  // I_PCM mb_type of the slice type
  always_comb begin
    case (slice_type)
      2'd0:    pcm_type = 6'd30;
      2'd1:    pcm_type = 6'd48;
      default: pcm_type = 6'd25;
    endcase
  end

  assign pcm_mb = (head_kind == KIND_MB) & ~head[59] & (head[57:52] == pcm_type);

  // handshakes
  assign queue_space = queue_count != 3'(QUEUE_DEPTH);
  assign ring_space  = ring_free >= 9'(block_words);

  assign pass = (state == STATE_HEADER) & head_valid & head_known &
                (head_kind != KIND_BLOCK) & queue_space;

  assign block_start = head_valid & queue_space & ring_space &
                       (((state == STATE_HEADER) & (head_kind == KIND_BLOCK) &
                         (head[59:56] != 4'd5)) |
                        (state == STATE_MAP));

  assign feed = (state == STATE_LEVELS) & head_valid & ~level_hold;

  assign queue_push = pass | block_start |
                      ((state == STATE_PCM) & head_valid & queue_space);

  always_comb begin
    in_pop = 1'b0;
    case (state)
      STATE_HEADER: begin
        in_pop = head_valid & (~head_known | pass | block_start |
                               ((head_kind == KIND_BLOCK) & (head[59:56] == 4'd5)));
      end
      STATE_MAP: begin
        in_pop = block_start;
      end
      STATE_LEVELS: begin
        in_pop = feed & ((lane == 2'd3) | (levels_left == 7'd1));
      end
      default: begin
        in_pop = queue_push;
      end
    endcase
  end

  // token state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= STATE_HEADER;
      pcm_count      <= 6'd0;
      lane           <= 2'd0;
      levels_left    <= 7'd0;
      slice_accepted <= 1'b0;
    end else begin
      slice_accepted <= pass & (head_kind == KIND_SLICE);

      case (state)
        STATE_HEADER: begin
          if (pass & pcm_mb) begin
            state     <= STATE_PCM;
            pcm_count <= 6'd0;
          end
          if (head_valid & (head_kind == KIND_BLOCK) & (head[59:56] == 4'd5)) begin
            state <= STATE_MAP;
          end
        end
        STATE_LEVELS: begin
          if (feed) begin
            lane        <= lane + 2'd1;
            levels_left <= levels_left - 7'd1;
            if (levels_left == 7'd1) begin
              state <= STATE_HEADER;
            end
          end
        end
        STATE_PCM: begin
          if (queue_push) begin
            pcm_count <= pcm_count + 6'd1;
            if (pcm_count == 6'd47) begin
              state <= STATE_HEADER;
            end
          end
        end
        default: begin
        end
      endcase

      if (block_start) begin
        lane        <= 2'd0;
        levels_left <= block_count;
        if (block_count != 7'd0) begin
          state <= STATE_LEVELS;
        end else begin
          state <= STATE_HEADER;
        end
      end
    end
  end

  // slice and macroblock fields
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_type <= 2'd2;
      mbaff      <= 1'b0;
      field_pic  <= 1'b0;
      mb_field   <= 1'b0;
    end else begin
      if (pass & (head_kind == KIND_SLICE)) begin
        slice_type <= head[57:56];
        mbaff      <= head[47];
        field_pic  <= head[46];
      end
      if (pass & (head_kind == KIND_MB)) begin
        mb_field <= head[58];
      end
    end
  end

  logic header_load;
  logic header_clk;

  assign header_load = state == STATE_HEADER;

  // header clock gate
  lyssa_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (header_load),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    block_header <= head;
  end

  // -------------------------------------------------------------------------
  // Coefficient ring space
  // -------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_base <= 8'd0;
      ring_free  <= 9'd256;
    end else begin
      if (block_start) begin
        write_base <= write_base + 8'(block_words);
      end
      ring_free <= ring_free - (block_start ? 9'(block_words) : 9'd0) + 9'(coef_release);
    end
  end

  // -------------------------------------------------------------------------
  // Element queue
  // -------------------------------------------------------------------------

  logic [63:0] queue_word [QUEUE_DEPTH];
  logic        queue_pcm  [QUEUE_DEPTH];
  logic [63:0] queue_map  [QUEUE_DEPTH];
  logic [7:0]  queue_base [QUEUE_DEPTH];
  logic        queue_wait [QUEUE_DEPTH];
  logic        queue_pop;
  logic [2:0]  queue_slot;
  logic [2:0]  blocks_done;

  // A BLOCK element waits at the head until the pipeline has written its
  // last level, so the binarizer never reads a word before its write.
  assign elem_valid = (queue_count != 3'd0) & (~queue_wait[0] | (blocks_done != 3'd0));
  assign elem_word  = queue_word[0];
  assign elem_pcm   = queue_pcm[0];
  assign elem_map   = queue_map[0];
  assign elem_base  = queue_base[0];
  assign queue_pop  = elem_valid & elem_ready;
  assign queue_slot = queue_count - 3'(queue_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 3'd0;
      blocks_done <= 3'd0;
    end else begin
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
      blocks_done <= blocks_done + 3'(level_done) - 3'(queue_pop & queue_wait[0]);
    end
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    // entry registers
    logic [63:0] entry_word;
    logic [63:0] entry_map;
    logic        entry_pcm;
    logic [7:0]  entry_base;
    logic        entry_wait;

    assign queue_word[i] = entry_word;
    assign queue_map[i]  = entry_map;
    assign queue_pcm[i]  = entry_pcm;
    assign queue_base[i] = entry_base;
    assign queue_wait[i] = entry_wait;

    logic entry_push;
    logic entry_load;
    logic word_clk;
    logic map_clk;
    logic tag_clk;

    assign entry_push = queue_push & (queue_slot == 3'(i));

    if (i < QUEUE_DEPTH - 1) begin : g_shift
      assign entry_load = entry_push | queue_pop;
    end else begin : g_last
      assign entry_load = entry_push;
    end

    // queue entry clock gates
    lyssa_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    lyssa_clock_gate u_map_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (map_clk)
    );

    lyssa_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    if (i < QUEUE_DEPTH - 1) begin : g_shift_data
      always_ff @(posedge word_clk) begin
        entry_word <= entry_push ? header : queue_word[i + 1];
      end

      always_ff @(posedge map_clk) begin
        entry_map <= entry_push ? scan_map : queue_map[i + 1];
      end

      always_ff @(posedge tag_clk) begin
        if (entry_push) begin
          entry_pcm  <= state == STATE_PCM;
          entry_base <= write_base;
          entry_wait <= block_start & (block_count != 7'd0);
        end else begin
          entry_pcm  <= queue_pcm[i + 1];
          entry_base <= queue_base[i + 1];
          entry_wait <= queue_wait[i + 1];
        end
      end
    end else begin : g_last_data
      always_ff @(posedge word_clk) begin
        entry_word <= header;
      end

      always_ff @(posedge map_clk) begin
        entry_map <= scan_map;
      end

      always_ff @(posedge tag_clk) begin
        entry_pcm  <= state == STATE_PCM;
        entry_base <= write_base;
        entry_wait <= block_start & (block_count != 7'd0);
      end
    end
  end

  // -------------------------------------------------------------------------
  // Level pipeline
  // -------------------------------------------------------------------------

  logic [1:0]  block_scan;
  logic [63:0] block_scan_map;
  logic [63:0] block_remain;
  logic [6:0]  block_last;
  logic [7:0]  block_base;
  logic [63:0] remain_below;
  logic [63:0] remain_first;
  logic [5:0]  first_index;

  logic block_map_clk;
  logic block_field_clk;
  logic remain_load;
  logic remain_clk;

  assign remain_load = block_start | feed;

  // block register clock gates
  lyssa_clock_gate u_block_map_gate (
    .clk         (clk),
    .enable      (block_start),
    .test_enable (scan_en),
    .gated_clk   (block_map_clk)
  );

  lyssa_clock_gate u_block_field_gate (
    .clk         (clk),
    .enable      (block_start),
    .test_enable (scan_en),
    .gated_clk   (block_field_clk)
  );

  lyssa_clock_gate u_remain_gate (
    .clk         (clk),
    .enable      (remain_load),
    .test_enable (scan_en),
    .gated_clk   (remain_clk)
  );

  always_ff @(posedge block_map_clk) begin
    block_scan_map <= scan_map;
  end

  always_ff @(posedge block_field_clk) begin
    block_scan <= scan;
    block_last <= block_count - 7'd1;
    block_base <= write_base;
  end

  always_ff @(posedge remain_clk) begin
    block_remain <= feed ? block_remain & remain_below : zigzag_map;
  end

  // lowest remaining zigzag index
  always_comb begin
    remain_below = {block_remain[62:0], 1'b0};
    for (int step = 1; step < 64; step = step * 2) begin
      remain_below = remain_below | (remain_below << step);
    end
  end

  assign remain_first = block_remain & ~remain_below;

  always_comb begin
    first_index = 6'd0;
    for (int i = 0; i < 64; i++) begin
      first_index = first_index | (remain_first[i] ? 6'(i) : 6'd0);
    end
  end

  // stage 0: zigzag index and level of a field block
  logic        s0_valid;
  logic [5:0]  s0_index;
  logic [1:0]  s0_scan;
  logic [15:0] s0_level;
  logic        s0_end;
  logic [6:0]  s0_last;
  logic [7:0]  s0_base;

  logic s0_clk;

  // stage 0 clock gate
  lyssa_clock_gate u_s0_gate (
    .clk         (clk),
    .enable      (feed),
    .test_enable (scan_en),
    .gated_clk   (s0_clk)
  );

  always_ff @(posedge s0_clk) begin
    s0_index <= first_index;
    s0_scan  <= block_scan;
    s0_level <= head[16 * lane +: 16];
    s0_end   <= levels_left == 7'd1;
    s0_last  <= block_last;
    s0_base  <= block_base;
  end

  // stage 1: nonzero coefficients ahead of it in field scan order
  logic [5:0]  s0_position;
  logic        s1_valid;
  logic [63:0] s1_ahead;
  logic [15:0] s1_level;
  logic        s1_end;
  logic [6:0]  s1_last;
  logic [7:0]  s1_base;

  always_comb begin
    case (s0_scan)
      SCAN_4X4_AC: s0_position = FIELD_4X4_AC[s0_index[3:0]];
      SCAN_8X8:    s0_position = FIELD_8X8[s0_index];
      default:     s0_position = FIELD_4X4[s0_index[3:0]];
    endcase
  end

  // Stage 1 reads the block registers directly. The next block loads them
  // at the end of the cycle that this block's last level spends here.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 64; i++) begin
      s1_ahead[i] <= block_scan_map[i] & (6'(i) < s0_position);
    end
    s1_level <= s0_level;
    s1_end   <= s0_end;
    s1_last  <= s0_last;
    s1_base  <= s0_base;
  end

  // stage 2: partial counts
  logic        s2_valid;
  logic [4:0]  s2_count [4];
  logic [15:0] s2_level;
  logic        s2_end;
  logic [6:0]  s2_last;
  logic [7:0]  s2_base;

  function automatic logic [4:0] count_ones(input logic [15:0] bits);
    count_ones = 5'd0;
    for (int i = 0; i < 16; i++) begin
      count_ones = count_ones + 5'(bits[i]);
    end
  endfunction

  always_ff @(posedge clk) begin
    for (int part = 0; part < 4; part++) begin
      s2_count[part] <= count_ones(s1_ahead[16 * part +: 16]);
    end
    s2_level <= s1_level;
    s2_end   <= s1_end;
    s2_last  <= s1_last;
    s2_base  <= s1_base;
  end

  // stage 3: scan rank
  logic        s3_valid;
  logic [6:0]  s3_rank;
  logic [15:0] s3_level;
  logic        s3_end;
  logic [6:0]  s3_last;
  logic [7:0]  s3_base;

  always_ff @(posedge clk) begin
    s3_rank  <= 7'(s2_count[0]) + 7'(s2_count[1]) + 7'(s2_count[2]) + 7'(s2_count[3]);
    s3_level <= s2_level;
    s3_end   <= s2_end;
    s3_last  <= s2_last;
    s3_base  <= s2_base;
  end

  // stage 4: buffer write, highest scan position first
  logic        frame_feed;
  logic [6:0]  frame_slot;
  logic [6:0]  s3_slot;
  logic        slot_odd;
  logic        write_en;
  logic [7:0]  write_addr;
  logic [3:0]  write_mask;
  logic [31:0] write_data;
  logic        write_end;

  // A block in zigzag order needs no rank. Its k-th level has slot n-1-k,
  // the count of levels left less one, so it skips stages 0 to 3, and waits
  // while field levels are still in them to keep the writes in order.
  assign level_hold = (block_scan == SCAN_FRAME) & (s0_valid | s1_valid | s2_valid | s3_valid);
  assign frame_feed = feed & (block_scan == SCAN_FRAME);
  assign frame_slot = levels_left - 7'd1;
  assign s3_slot    = s3_last - s3_rank;
  assign slot_odd   = s3_valid ? s3_slot[0] : frame_slot[0];

  always_ff @(posedge clk) begin
    write_mask <= slot_odd ? 4'b1100 : 4'b0011;
    if (s3_valid) begin
      write_addr <= s3_base + 8'(s3_slot[6:1]);
      write_data <= {s3_level, s3_level};
      write_end  <= s3_end;
    end else begin
      write_addr <= block_base + 8'(frame_slot[6:1]);
      write_data <= {2{head[16 * lane +: 16]}};
      write_end  <= levels_left == 7'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      write_en <= 1'b0;
    end else begin
      s0_valid <= feed & ~frame_feed;
      s1_valid <= s0_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      write_en <= s3_valid | frame_feed;
    end
  end

  assign level_done = write_en & write_end;

  // -------------------------------------------------------------------------
  // Coefficient buffer
  // -------------------------------------------------------------------------

  logic [31:0] buffer_rdata;

  lyssa_sram_32x256 u_coef_buffer (
    .clk      (clk),
    .p0_en    (write_en),
    .p0_we    (1'b1),
    .p0_mask  (write_mask),
    .p0_addr  (write_addr),
    .p0_wdata (write_data),
    .p0_rdata (),
    .p1_en    (coef_rd_en),
    .p1_addr  (coef_rd_addr),
    .p1_rdata (buffer_rdata)
  );

  always_ff @(posedge clk) begin
    coef_rd_data <= buffer_rdata;
  end

endmodule
