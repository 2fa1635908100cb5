--- a/rtl/lyssa_binarizer_front.sv
+++ b/rtl/lyssa_binarizer_front.sv
@@ -256,15 +256,15 @@
   logic [1:0]   sl_type;
   logic         sl_mbaff;
   logic         sl_fieldpic;
-  logic [6:0]   sl_width_m1;
+  logic [7:0]   sl_width_m1;
 
   logic         div_busy;
-  logic [12:0]  div_rem;
+  logic [14:0]  div_rem;
   logic [3:0]   div_step;
 
-  logic [6:0]   pos_x;
+  logic [7:0]   pos_x;
   logic         pos_bottom;
-  logic [6:0]   unit_count;
+  logic [7:0]   unit_count;
   logic         first_unit;
   logic         first_mb;
   logic         next_bottom;
@@ -275,15 +275,21 @@
 
   logic         unit_avail_a;
   logic         unit_avail_b;
-  logic [6:0]   next_x;
+  logic [7:0]   next_x;
+  logic         line_wide;
 
-  assign unit_avail_a = (pos_x != 7'd0) && (unit_count != 7'd0);
+  assign unit_avail_a = (pos_x != 8'd0) && (unit_count != 8'd0);
   assign unit_avail_b = (unit_count > sl_width_m1);
-  assign next_x       = (pos_x == sl_width_m1) ? 7'd0 : pos_x + 7'd1;
+  assign next_x       = (pos_x == sl_width_m1) ? 8'd0 : pos_x + 8'd1;
+
+  // A frame picture keeps one record a column in the top line, addressed
+  // {column[7:0], half}; MBAFF and field pictures keep {column[6:0],
+  // member, half}.
+  assign line_wide = !sl_mbaff && !sl_fieldpic;
 
   // first_mb_in_slice modulo PicWidthInMbs, one quotient bit a cycle
-  logic [19:0] div_subtrahend;
-  assign div_subtrahend = {13'd0, sl_width_m1 + 7'd1} << div_step;
+  logic [22:0] div_subtrahend;
+  assign div_subtrahend = {14'd0, sl_width_m1 + 9'd1} << div_step;
 
   // -------------------------------------------------------------------------
   // Current macroblock
@@ -657,12 +663,13 @@
   logic        pf_valid;
   logic        pf_busy;
   logic        pf_lock;
-  logic [6:0]  pf_col;
+  logic [7:0]  pf_col;
   logic [1:0]  pf_row;
   logic        pf_pair;
+  logic        pf_wide;
   logic        pf_stale;
   logic        pf_start;
-  logic [6:0]  pf_want;
+  logic [7:0]  pf_want;
   logic        wr_second;
   logic        wr_busy;
   logic        finalize;
@@ -690,7 +697,8 @@
       rd_tag1      <= 3'd0;
       rd_tag2      <= 3'd0;
     end else begin
-      rd_tag1 <= {line_rd_en, line_rd_addr[1:0]};
+      // the tag is {member, half}, by the address form of the fetch
+      rd_tag1 <= {line_rd_en, line_rd_addr[1] && !pf_wide, line_rd_addr[0]};
       rd_tag2 <= rd_tag1;
       if (pf_start) begin
         pf_busy    <= 1'b1;
@@ -722,10 +730,11 @@
   always_ff @(posedge clk) begin
     if (pf_start) begin
       pf_pair      <= sl_mbaff;
+      pf_wide      <= line_wide;
       pf_col       <= pf_want;
-      line_rd_addr <= {pf_want, 2'd0};
+      line_rd_addr <= line_wide ? {pf_want, 1'b0} : {pf_want[6:0], 2'd0};
     end else if (pf_busy && line_rd_en) begin
-      line_rd_addr <= {pf_col, pf_row};
+      line_rd_addr <= pf_wide ? {pf_col, pf_row[0]} : {pf_col[6:0], pf_row};
     end
   end
 
@@ -829,7 +838,7 @@
 
   always_ff @(posedge clk) begin
     if (finalize) begin
-      line_wr_addr <= {pos_x, sl_mbaff && pos_bottom, 1'b0};
+      line_wr_addr <= line_wide ? {pos_x, 1'b0} : {pos_x[6:0], sl_mbaff && pos_bottom, 1'b0};
     end else if (wr_second) begin
       line_wr_addr <= {line_wr_addr[8:1], 1'b1};
     end
@@ -914,11 +923,11 @@
       sl_type     <= SLICE_I;
       sl_mbaff    <= 1'b0;
       sl_fieldpic <= 1'b0;
-      sl_width_m1 <= 7'd0;
+      sl_width_m1 <= 8'd0;
       div_busy    <= 1'b0;
       div_step    <= 4'd0;
       pos_bottom  <= 1'b0;
-      unit_count  <= 7'd0;
+      unit_count  <= 8'd0;
       first_unit  <= 1'b1;
       first_mb    <= 1'b1;
       next_bottom <= 1'b0;
@@ -947,9 +956,9 @@
               sl_type     <= el_word[57:56];
               sl_mbaff    <= el_word[47];
               sl_fieldpic <= el_word[46];
-              sl_width_m1 <= el_word[38:32];
+              sl_width_m1 <= el_word[39:32];
               div_busy    <= 1'b1;
-              div_step    <= 4'd12;
+              div_step    <= 4'd14;
               first_unit  <= 1'b1;
               first_mb    <= 1'b1;
               next_bottom <= 1'b0;
@@ -972,9 +981,9 @@
                     pos_bottom <= 1'b0;
                     first_unit <= 1'b0;
                     if (first_unit) begin
-                      unit_count <= 7'd0;
-                    end else if (unit_count != 7'h7f) begin
-                      unit_count <= unit_count + 7'd1;
+                      unit_count <= 8'd0;
+                    end else if (unit_count != 8'hff) begin
+                      unit_count <= unit_count + 8'd1;
                     end
                   end
                   next_bottom <= sl_mbaff && !next_bottom;
@@ -1041,11 +1050,11 @@
 
   // division datapath
   always_ff @(posedge clk) begin
-    if (div_busy && ({7'd0, div_rem} >= div_subtrahend)) begin
-      div_rem <= 13'({7'd0, div_rem} - div_subtrahend);
+    if (div_busy && ({8'd0, div_rem} >= div_subtrahend)) begin
+      div_rem <= 15'({8'd0, div_rem} - div_subtrahend);
     end
     if (go && !el_pcm && (kind == KIND_SLICE)) begin
-      div_rem <= el_word[28:16];
+      div_rem <= el_word[30:16];
     end
   end
 
@@ -1053,10 +1062,10 @@
   // and that column then decides pf_start and pf_needed, so pos_x is reset.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      pos_x <= 7'd0;
+      pos_x <= 8'd0;
     end else if (go && !el_pcm && (kind == KIND_MB) && (el_phase == PH_START0)) begin
       if (!(sl_mbaff && next_bottom)) begin
-        pos_x <= first_unit ? div_rem[6:0] : next_x;
+        pos_x <= first_unit ? div_rem[7:0] : next_x;
       end
     end
   end
--- a/rtl/lyssa_coder_bits.sv
+++ b/rtl/lyssa_coder_bits.sv
@@ -37,7 +37,7 @@
   localparam logic [1:0] PACK_END   = 2'd3;
 
   // longest run of a resolved group written in one cycle
-  localparam logic [24:0] RUN_STEP = 25'd32;
+  localparam logic [26:0] RUN_STEP = 27'd32;
 
   // -------------------------------------------------------------------------
   // Chunk
@@ -71,11 +71,12 @@
   // -------------------------------------------------------------------------
 
   // The group is the last 0 written and the run of 1s after it, which a
-  // carry turns into a 1 and a run of 0s. The run length has no bound, so
-  // a long one leaves in steps while the chunk waits.
+  // carry turns into a 1 and a run of 0s. The run is bounded only by the
+  // 103.7 million bits of a slice of 32,400 macroblocks, so it is counted
+  // in 27 bits, and a long one leaves in steps while the chunk waits.
   logic        group;
   logic        group_mute;
-  logic [24:0] group_run;
+  logic [26:0] group_run;
   logic        first;
 
   logic        is_bins;
@@ -106,7 +107,7 @@
     if (!rst_n) begin
       group      <= 1'b0;
       group_mute <= 1'b0;
-      group_run  <= 25'd0;
+      group_run  <= 27'd0;
       first      <= 1'b1;
     end else if (in_valid && record_ready) begin
       if (in_kind == KIND_SLICE || in_kind == KIND_INIT) begin
@@ -116,12 +117,12 @@
         group_mute <= 1'b1;
         group_run  <= group_run - RUN_STEP;
       end else if (is_bins && keep_run) begin
-        group_run <= group_run + 25'(in_shift);
+        group_run <= group_run + 27'(in_shift);
         first     <= first & (in_shift == 5'd0);
       end else if (is_bins) begin
         group      <= new_group;
         group_mute <= mute_new;
-        group_run  <= 25'(zero_at);
+        group_run  <= 27'(zero_at);
         first      <= first & (in_shift == 5'd0);
       end
     end
