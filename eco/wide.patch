diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -67,7 +67,7 @@
   "spec": "doc/plan.rst",
   "model": "tb/forktail_model.sv",
   "macros": [
-    "fakeram7_128x64",
+    "fakeram_256x64",
     "fakeram_256x128",
     "fakeram7_256x34"
   ],
diff -ruN a/rtl/forktail.sv b/rtl/forktail.sv
--- a/rtl/forktail.sv
+++ b/rtl/forktail.sv
@@ -1,53 +1,54 @@
 // Forktail-OMS, the overlapped-block motion search and decision unit.
 module forktail #(
-  parameter int PIXELS_PER_CYCLE = 4
+  parameter int PIXELS_PER_CYCLE = 4,
+  parameter int SEGMENT_WIDTH = 128
 ) (
-  input  logic         clk,
-  input  logic         rst_n,
-  input  logic         reg_clk,
-  input  logic         reg_rst_n,
+  input  logic                             clk,
+  input  logic                             rst_n,
+  input  logic                             reg_clk,
+  input  logic                             reg_rst_n,
 
   // SOURCE PACKETS
-  input  logic         src_valid,
-  output logic         src_ready,
-  input  logic         src_last,
-  input  logic [63:0]  src_data,
+  input  logic                             src_valid,
+  output logic                             src_ready,
+  input  logic                             src_last,
+  input  logic [63:0]                      src_data,
 
   // WINDOW FILL
-  input  logic         win_valid,
-  output logic         win_ready,
-  input  logic         win_last,
-  input  logic [8:0]   win_addr,
-  input  logic [127:0] win_data,
+  input  logic                             win_valid,
+  output logic                             win_ready,
+  input  logic                             win_last,
+  input  logic [$clog2(SEGMENT_WIDTH)+2:0] win_addr,
+  input  logic [127:0]                     win_data,
 
   // REFERENCE PATCHES
-  input  logic         patch_valid,
-  output logic         patch_ready,
-  input  logic         patch_last,
-  input  logic [63:0]  patch_data,
+  input  logic                             patch_valid,
+  output logic                             patch_ready,
+  input  logic                             patch_last,
+  input  logic [63:0]                      patch_data,
 
   // FINALIZED MOTION
-  input  logic         fmv_valid,
-  output logic         fmv_ready,
-  input  logic [39:0]  fmv_data,
+  input  logic                             fmv_valid,
+  output logic                             fmv_ready,
+  input  logic [39:0]                      fmv_data,
 
   // RESULT
-  output logic         res_valid,
-  input  logic         res_ready,
-  output logic [63:0]  res_data,
+  output logic                             res_valid,
+  input  logic                             res_ready,
+  output logic [63:0]                      res_data,
 
   // REGISTER PORT
-  input  logic         reg_req,
-  input  logic         reg_we,
-  input  logic [7:0]   reg_addr,
-  input  logic [31:0]  reg_wdata,
-  output logic         reg_ack,
-  output logic [31:0]  reg_rdata,
+  input  logic                             reg_req,
+  input  logic                             reg_we,
+  input  logic [7:0]                       reg_addr,
+  input  logic [31:0]                      reg_wdata,
+  output logic                             reg_ack,
+  output logic [31:0]                      reg_rdata,
 
   // SCAN
-  input  logic         scan_en,
-  input  logic [7:0]   scan_in,
-  output logic [7:0]   scan_out
+  input  logic                             scan_en,
+  input  logic [7:0]                       scan_in,
+  output logic [7:0]                       scan_out
 );
 
   // An undefined module stops elaboration in every tool, where an elaboration $fatal
@@ -56,6 +57,12 @@
     pixels_per_cycle_must_be_2_or_4 u_check ();
   end
 
+  if (SEGMENT_WIDTH != 64 && SEGMENT_WIDTH != 128) begin : g_segment_width_check
+    segment_width_must_be_64_or_128 u_check ();
+  end
+
+  localparam int COLUMN_BITS = $clog2(SEGMENT_WIDTH);
+
   // Chains are stitched after placement.
   assign scan_out = 8'd0;
 
@@ -108,24 +115,24 @@
   logic             patch_mismatch_set;
   logic             front_busy;
 
-  logic             next_valid;
-  logic             next_half;
-  logic             next_ctx;
-  logic [1:0]       next_wcode;
-  logic [1:0]       next_hcode;
-  logic [5:0]       next_px;
-  logic [5:0]       next_py;
-  logic [13:0]      next_start_x;
-  logic [13:0]      next_start_y;
-  logic [13:0]      next_pred_x;
-  logic [13:0]      next_pred_y;
-  logic [19:0]      next_plain_cost;
-  logic [5:0]       next_tag;
-  logic             next_take;
-  logic             tgt_rd_en;
-  logic             tgt_rd_half;
-  logic [7:0]       tgt_rd_addr;
-  logic [127:0]     tgt_rd_data;
+  logic                   next_valid;
+  logic                   next_half;
+  logic                   next_ctx;
+  logic [1:0]             next_wcode;
+  logic [1:0]             next_hcode;
+  logic [COLUMN_BITS-1:0] next_px;
+  logic [5:0]             next_py;
+  logic [13:0]            next_start_x;
+  logic [13:0]            next_start_y;
+  logic [13:0]            next_pred_x;
+  logic [13:0]            next_pred_y;
+  logic [19:0]            next_plain_cost;
+  logic [5:0]             next_tag;
+  logic                   next_take;
+  logic                   tgt_rd_en;
+  logic                   tgt_rd_half;
+  logic [7:0]             tgt_rd_addr;
+  logic [127:0]           tgt_rd_data;
 
   assign res_fire = res_valid && res_ready;
 
@@ -179,7 +186,9 @@
     .pred_last          (pred_last)
   );
 
-  target_former u_target_former (
+  target_former #(
+    .SEGMENT_WIDTH (SEGMENT_WIDTH)
+  ) u_target_former (
     .clk               (clk),
     .reset             (reset),
     .scan_en           (scan_en),
@@ -234,8 +243,8 @@
   logic [3:0]                     fill_allow;
   logic [3:0]                     rd_bank_en;
   logic [15:0]                    rd_row;
-  logic [2:0]                     rd_col_even;
-  logic [2:0]                     rd_col_odd;
+  logic [COLUMN_BITS-4:0]         rd_col_even;
+  logic [COLUMN_BITS-4:0]         rd_col_odd;
   logic [1:0]                     fetch_bank;
   logic [3:0]                     fetch_offset;
   logic [32*PIXELS_PER_CYCLE-1:0] cand_pixels;
@@ -254,7 +263,8 @@
   logic                           rate_wr_grant;
 
   window_store #(
-    .PIXELS_PER_CYCLE (PIXELS_PER_CYCLE)
+    .PIXELS_PER_CYCLE (PIXELS_PER_CYCLE),
+    .SEGMENT_WIDTH    (SEGMENT_WIDTH)
   ) u_window_store (
     .clk           (clk),
     .reset         (reset),
@@ -291,7 +301,8 @@
   );
 
   search_ctrl #(
-    .PIXELS_PER_CYCLE (PIXELS_PER_CYCLE)
+    .PIXELS_PER_CYCLE (PIXELS_PER_CYCLE),
+    .SEGMENT_WIDTH    (SEGMENT_WIDTH)
   ) u_search_ctrl (
     .clk             (clk),
     .reset           (reset),
diff -ruN a/rtl/search_ctrl.sv b/rtl/search_ctrl.sv
--- a/rtl/search_ctrl.sv
+++ b/rtl/search_ctrl.sv
@@ -1,81 +1,88 @@
 // Search control: step sequencing, compare-select, window addressing and results.
 module search_ctrl #(
-  parameter int PIXELS_PER_CYCLE = 4
+  parameter int PIXELS_PER_CYCLE = 4,
+  parameter int SEGMENT_WIDTH = 64
 ) (
-  input  logic         clk,
-  input  logic         reset,
+  input  logic                             clk,
+  input  logic                             reset,
 
   // NEXT BLOCK
-  input  logic         next_valid,
-  input  logic         next_half,
-  input  logic         next_ctx,
-  input  logic [1:0]   next_wcode,
-  input  logic [1:0]   next_hcode,
-  input  logic [5:0]   next_px,
-  input  logic [5:0]   next_py,
-  input  logic [13:0]  next_start_x,
-  input  logic [13:0]  next_start_y,
-  input  logic [13:0]  next_pred_x,
-  input  logic [13:0]  next_pred_y,
-  input  logic [19:0]  next_plain_cost,
-  input  logic [5:0]   next_tag,
-  output logic         next_take,
+  input  logic                             next_valid,
+  input  logic                             next_half,
+  input  logic                             next_ctx,
+  input  logic [1:0]                       next_wcode,
+  input  logic [1:0]                       next_hcode,
+  input  logic [$clog2(SEGMENT_WIDTH)-1:0] next_px,
+  input  logic [5:0]                       next_py,
+  input  logic [13:0]                      next_start_x,
+  input  logic [13:0]                      next_start_y,
+  input  logic [13:0]                      next_pred_x,
+  input  logic [13:0]                      next_pred_y,
+  input  logic [19:0]                      next_plain_cost,
+  input  logic [5:0]                       next_tag,
+  output logic                             next_take,
 
   // TARGET READS
-  output logic         tgt_rd_en,
-  output logic         tgt_rd_half,
-  output logic [7:0]   tgt_rd_addr,
+  output logic                             tgt_rd_en,
+  output logic                             tgt_rd_half,
+  output logic [7:0]                       tgt_rd_addr,
 
   // WINDOW STORE
-  output logic         block_end,
-  output logic         block_end_ctx,
-  input  logic [1:0]   win_loaded,
-  output logic [3:0]   fill_allow,
-  output logic [3:0]   rd_bank_en,
-  output logic [15:0]  rd_row,
-  output logic [2:0]   rd_col_even,
-  output logic [2:0]   rd_col_odd,
-  output logic [1:0]   fetch_bank,
-  output logic [3:0]   fetch_offset,
+  output logic                             block_end,
+  output logic                             block_end_ctx,
+  input  logic [1:0]                       win_loaded,
+  output logic [3:0]                       fill_allow,
+  output logic [3:0]                       rd_bank_en,
+  output logic [15:0]                      rd_row,
+  output logic [$clog2(SEGMENT_WIDTH)-4:0] rd_col_even,
+  output logic [$clog2(SEGMENT_WIDTH)-4:0] rd_col_odd,
+  output logic [1:0]                       fetch_bank,
+  output logic [3:0]                       fetch_offset,
 
   // COST ARRAY
-  output logic         fetch_valid,
-  output logic         fetch_first,
-  output logic         fetch_part,
-  input  logic [123:0] lane_sum,
+  output logic                             fetch_valid,
+  output logic                             fetch_first,
+  output logic                             fetch_part,
+  input  logic [123:0]                     lane_sum,
 
   // RESULT
-  output logic         res_valid,
-  input  logic         res_ready,
-  output logic [63:0]  res_data,
+  output logic                             res_valid,
+  input  logic                             res_ready,
+  output logic [63:0]                      res_data,
 
   // REGISTERS
-  input  logic [3:0]   cfg_steps,
-  input  logic [7:0]   cfg_lambda,
-  input  logic [15:0]  cfg_bias,
-  input  logic [7:0]   cfg_margin,
-  input  logic [127:0] rate_table,
-  input  logic         rate_wr_pending,
-  output logic         rate_wr_grant,
-  output logic         search_busy
+  input  logic [3:0]                       cfg_steps,
+  input  logic [7:0]                       cfg_lambda,
+  input  logic [15:0]                      cfg_bias,
+  input  logic [7:0]                       cfg_margin,
+  input  logic [127:0]                     rate_table,
+  input  logic                             rate_wr_pending,
+  output logic                             rate_wr_grant,
+  output logic                             search_busy
 );
 
   localparam int P = PIXELS_PER_CYCLE;
   localparam int GROUP_SHIFT = (P == 4) ? 2 : 1;
   localparam int WORD_SHIFT = (P == 4) ? 0 : 1;
   localparam logic [19:0] COST_MAX = 20'hfffff;
+  localparam int COLUMN_BITS = $clog2(SEGMENT_WIDTH);    // column in the segment
+  localparam int WORD_BITS = COLUMN_BITS - 3;            // 8-pixel word in the segment
+  localparam int PART_BITS = WORD_BITS;                  // column part of an address, context and pair
+  localparam int SET_BITS = 16 + 2 * PART_BITS;
+  localparam logic signed [8:0] SEGMENT_END = 9'(SEGMENT_WIDTH);
 
   // ADDRESS SETS
-  // A set is one group's read address: the row part of each bank (bits 21:6), then the odd and even column parts.
-  function automatic logic [21:0] read_set(input logic [5:0] top_row, input logic [2:0] word, input logic ctx);
-    logic [21:0] set;
-    logic [1:0]  even_word;
+  // A set is one group's read address: the row part of each bank (top 16 bits), then the odd and even column parts.
+  // The pair wraps inside the segment, so a read never leaves the block's context.
+  function automatic logic [SET_BITS-1:0] read_set(input logic [5:0] top_row, input logic [WORD_BITS-1:0] word, input logic ctx);
+    logic [SET_BITS-1:0]  set;
+    logic [WORD_BITS-2:0] even_word;
     for (int bank = 0; bank < 4; bank++) begin
-      set[6+4*bank +: 4] = top_row[5:2] + {3'd0, (2'(bank) < top_row[1:0])};
+      set[2*PART_BITS+4*bank +: 4] = top_row[5:2] + {3'd0, (2'(bank) < top_row[1:0])};
     end
-    even_word = word[2:1] + {1'b0, word[0]};
-    set[5:3] = {ctx, word[2:1]};
-    set[2:0] = {ctx, even_word};
+    even_word = word[WORD_BITS-1:1] + {{(WORD_BITS-2){1'b0}}, word[0]};
+    set[2*PART_BITS-1:PART_BITS] = {ctx, word[WORD_BITS-1:1]};
+    set[PART_BITS-1:0] = {ctx, even_word};
     return set;
   endfunction
 
@@ -108,13 +115,13 @@
     return (magnitude > 16'd15) ? 4'd15 : magnitude[3:0];
   endfunction
 
-  // Whole block inside the 64 x 64 segment with its top-left pixel at (x + dx, y + dy).
-  function automatic logic within_segment(input logic [5:0] x, input logic [5:0] y, input logic signed [1:0] dx, input logic signed [1:0] dy, input logic [6:0] width, input logic [6:0] height);
+  // Whole block inside the segment, SEGMENT_WIDTH columns by 64 rows, with its top-left pixel at (x + dx, y + dy).
+  function automatic logic within_segment(input logic [COLUMN_BITS-1:0] x, input logic [5:0] y, input logic signed [1:0] dx, input logic signed [1:0] dy, input logic [6:0] width, input logic [6:0] height);
     logic signed [8:0] left;
     logic signed [8:0] top;
-    left = signed'({3'd0, x}) + 9'(dx);
+    left = signed'(9'(x)) + 9'(dx);
     top = signed'({3'd0, y}) + 9'(dy);
-    return (left >= 0) && (left + signed'({2'd0, width}) <= 9'sd64) && (top >= 0) && (top + signed'({2'd0, height}) <= 9'sd64);
+    return (left >= 0) && (left + signed'({2'd0, width}) <= SEGMENT_END) && (top >= 0) && (top + signed'({2'd0, height}) <= 9'sd64);
   endfunction
 
   // Candidate offsets in the order up, left, right, down.
@@ -208,14 +215,14 @@
   end
 
   // CENTER
-  logic [5:0]  center_left;    // center column - 1, the first column a group reads
+  logic [COLUMN_BITS-1:0] center_left;    // center column - 1, the first column a group reads
   logic [5:0]  center_top;     // center row - 1, the first row a group reads
   logic [13:0] center_vx;
   logic [13:0] center_vy;
   logic [19:0] center_cost;   // compare-select operand
 
   logic [19:0] best_cost;
-  logic [5:0]  best_left;
+  logic [COLUMN_BITS-1:0] best_left;
   logic [5:0]  best_top;
   logic [13:0] best_vx;
   logic [13:0] best_vy;
@@ -223,7 +230,7 @@
 
   always_ff @(posedge clk) begin
     if (start) begin
-      center_left <= next_px - 6'd1;
+      center_left <= next_px - COLUMN_BITS'(1);
       center_top <= next_py - 6'd1;
       center_vx <= next_start_x;
       center_vy <= next_start_y;
@@ -239,27 +246,27 @@
 
   // STEP PREPARATION
   // First and second group addresses for each center that compare-select can pick: stay, up, left, right, down.
-  logic [4:0][21:0] first_set;
-  logic [4:0][21:0] second_set;
-  logic [3:0]       candidate_ok;
-  logic [21:0]      block_first_set;
-  logic [21:0]      block_second_set;
+  logic [4:0][SET_BITS-1:0] first_set;
+  logic [4:0][SET_BITS-1:0] second_set;
+  logic [3:0]               candidate_ok;
+  logic [SET_BITS-1:0]      block_first_set;
+  logic [SET_BITS-1:0]      block_second_set;
 
   always_ff @(posedge clk) begin
     if (prepare_now) begin
-      first_set[0] <= read_set(center_top, center_left[5:3], block_ctx);
-      second_set[0] <= read_set(center_top, 3'((center_left + 6'(P)) >> 3), block_ctx);
+      first_set[0] <= read_set(center_top, center_left[COLUMN_BITS-1:3], block_ctx);
+      second_set[0] <= read_set(center_top, WORD_BITS'((center_left + COLUMN_BITS'(P)) >> 3), block_ctx);
       for (int n = 0; n < 4; n++) begin
-        first_set[n+1] <= read_set(center_top + 6'(OFFSET_Y[n]), 3'((center_left + 6'(OFFSET_X[n])) >> 3), block_ctx);
-        second_set[n+1] <= read_set(center_top + 6'(OFFSET_Y[n]), 3'((center_left + 6'(OFFSET_X[n]) + 6'(P)) >> 3), block_ctx);
+        first_set[n+1] <= read_set(center_top + 6'(OFFSET_Y[n]), WORD_BITS'((center_left + COLUMN_BITS'(OFFSET_X[n])) >> 3), block_ctx);
+        second_set[n+1] <= read_set(center_top + 6'(OFFSET_Y[n]), WORD_BITS'((center_left + COLUMN_BITS'(OFFSET_X[n]) + COLUMN_BITS'(P)) >> 3), block_ctx);
         candidate_ok[n] <= within_segment(center_left + 6'd1, center_top + 6'd1, OFFSET_X[n], OFFSET_Y[n], block_width, block_height);
       end
     end
   end
 
   always_ff @(posedge clk) begin
-    block_first_set <= read_set(next_py - 6'd1, 3'((next_px - 6'd1) >> 3), next_ctx);
-    block_second_set <= read_set(next_py - 6'd1, 3'((next_px - 6'd1 + 6'(P)) >> 3), next_ctx);
+    block_first_set <= read_set(next_py - 6'd1, WORD_BITS'((next_px - COLUMN_BITS'(1)) >> 3), next_ctx);
+    block_second_set <= read_set(next_py - 6'd1, WORD_BITS'((next_px - COLUMN_BITS'(1) + COLUMN_BITS'(P)) >> 3), next_ctx);
   end
 
   // RATES
@@ -335,7 +342,7 @@
   always_ff @(posedge clk) begin
     if (rank_now) begin
       best_cost <= rank_cost;
-      best_left <= center_left + {{5{rank[1]}}, rank[1] | rank[2]};
+      best_left <= center_left + {{(COLUMN_BITS-1){rank[1]}}, rank[1] | rank[2]};
       best_top <= center_top + {{5{rank[0]}}, rank[0] | rank[3]};
       best_vx <= center_vx + {{13{rank[1]}}, rank[1] | rank[2]};
       best_vy <= center_vy + {{13{rank[0]}}, rank[0] | rank[3]};
@@ -355,28 +362,28 @@
   // COMPARE-SELECT
   // This is the loop. The neighbors were ranked a cycle earlier, so one comparator against the center register decides
   // the move, and the pick drives an AND-OR mux of registered address sets straight to the macro pins.
-  logic [4:0]  pick;
-  logic [21:0] step_set;       // running group address
-  logic        step_select;
-  logic [21:0] read_first;
-  logic [21:0] read_second;
+  logic [4:0]          pick;
+  logic [SET_BITS-1:0] step_set;       // running group address
+  logic                step_select;
+  logic [SET_BITS-1:0] read_first;
+  logic [SET_BITS-1:0] read_second;
 
   assign move = best_cost < center_cost;
   assign pick[0] = select_stay && !move;
   assign pick[4:1] = select_neighbor & {4{move}};
 
   always_comb begin
-    read_first = (step_set & {22{step_select}}) | (block_first_set & {22{start}});
-    read_second = block_second_set & {22{start}};
+    read_first = (step_set & {SET_BITS{step_select}}) | (block_first_set & {SET_BITS{start}});
+    read_second = block_second_set & {SET_BITS{start}};
     for (int c = 0; c < 5; c++) begin
-      read_first = read_first | (first_set[c] & {22{pick[c]}});
-      read_second = read_second | (second_set[c] & {22{pick[c]}});
+      read_first = read_first | (first_set[c] & {SET_BITS{pick[c]}});
+      read_second = read_second | (second_set[c] & {SET_BITS{pick[c]}});
     end
   end
 
-  assign rd_row = read_first[21:6];
-  assign rd_col_odd = read_first[5:3];
-  assign rd_col_even = read_first[2:0];
+  assign rd_row = read_first[SET_BITS-1:2*PART_BITS];
+  assign rd_col_odd = read_first[2*PART_BITS-1:PART_BITS];
+  assign rd_col_even = read_first[PART_BITS-1:0];
 
   // GROUP ADDRESSES
   // step_set holds the address of the group issued this cycle. The group after it is known a cycle ahead, so that
@@ -419,7 +426,7 @@
       group_column <= ahead_column[3:0];
       ahead_row <= following_row;
       ahead_column <= following_column;
-      step_set <= read_set(center_top + 6'(ahead_row), 3'((center_left + 6'(ahead_column)) >> 3), block_ctx);
+      step_set <= read_set(center_top + 6'(ahead_row), WORD_BITS'((center_left + COLUMN_BITS'(ahead_column)) >> 3), block_ctx);
     end
   end
 
diff -ruN a/rtl/target_former.sv b/rtl/target_former.sv
--- a/rtl/target_former.sv
+++ b/rtl/target_former.sv
@@ -1,61 +1,65 @@
 // Target former: block headers, source and blending passes into the ping-pong target store.
-module target_former (
-  input  logic             clk,
-  input  logic             reset,
-  input  logic             scan_en,
+module target_former #(
+  parameter int SEGMENT_WIDTH = 64
+) (
+  input  logic                             clk,
+  input  logic                             reset,
+  input  logic                             scan_en,
 
   // SOURCE PACKETS
-  input  logic             src_valid,
-  output logic             src_ready,
-  input  logic             src_last,
-  input  logic [63:0]      src_data,
-  output logic             front_busy,
+  input  logic                             src_valid,
+  output logic                             src_ready,
+  input  logic                             src_last,
+  input  logic [63:0]                      src_data,
+  output logic                             front_busy,
 
   // NEIGHBOR MOTION LOOKUP
-  output logic             lookup_request,
-  input  logic             lookup_done,
-  output logic [8:0]       block_x,
-  output logic [2:0]       block_y_low,
-  output logic [1:0]       block_wcode,
-  output logic [1:0]       block_hcode,
-  output logic             block_ctx,
-  output logic             block_above_avail,
-  output logic             block_left_avail,
-  output logic [5:0]       block_tag,
+  output logic                             lookup_request,
+  input  logic                             lookup_done,
+  output logic [8:0]                       block_x,
+  output logic [2:0]                       block_y_low,
+  output logic [1:0]                       block_wcode,
+  output logic [1:0]                       block_hcode,
+  output logic                             block_ctx,
+  output logic                             block_above_avail,
+  output logic                             block_left_avail,
+  output logic [5:0]                       block_tag,
 
   // NEIGHBOR PREDICTION ROWS
-  output logic             tiles_start,
-  input  logic             pred_valid,
-  output logic             pred_ready,
-  input  logic [63:0]      pred_pixels,
-  input  logic             pred_side,
-  input  logic [4:0]       pred_row,
-  input  logic [1:0]       pred_column,
-  input  logic             pred_last,
+  output logic                             tiles_start,
+  input  logic                             pred_valid,
+  output logic                             pred_ready,
+  input  logic [63:0]                      pred_pixels,
+  input  logic                             pred_side,
+  input  logic [4:0]                       pred_row,
+  input  logic [1:0]                       pred_column,
+  input  logic                             pred_last,
 
   // NEXT-BLOCK SLOT
-  output logic             next_valid,
-  output logic             next_half,
-  output logic             next_ctx,
-  output logic [1:0]       next_wcode,
-  output logic [1:0]       next_hcode,
-  output logic [5:0]       next_px,
-  output logic [5:0]       next_py,
-  output logic [13:0]      next_start_x,
-  output logic [13:0]      next_start_y,
-  output logic [13:0]      next_pred_x,
-  output logic [13:0]      next_pred_y,
-  output logic [19:0]      next_plain_cost,
-  output logic [5:0]       next_tag,
-  input  logic             next_take,
+  output logic                             next_valid,
+  output logic                             next_half,
+  output logic                             next_ctx,
+  output logic [1:0]                       next_wcode,
+  output logic [1:0]                       next_hcode,
+  output logic [$clog2(SEGMENT_WIDTH)-1:0] next_px,
+  output logic [5:0]                       next_py,
+  output logic [13:0]                      next_start_x,
+  output logic [13:0]                      next_start_y,
+  output logic [13:0]                      next_pred_x,
+  output logic [13:0]                      next_pred_y,
+  output logic [19:0]                      next_plain_cost,
+  output logic [5:0]                       next_tag,
+  input  logic                             next_take,
 
   // SEARCH READ PORT
-  input  logic             tgt_rd_en,
-  input  logic             tgt_rd_half,
-  input  logic [7:0]       tgt_rd_addr,
-  output logic [127:0]     tgt_rd_data
+  input  logic                             tgt_rd_en,
+  input  logic                             tgt_rd_half,
+  input  logic [7:0]                       tgt_rd_addr,
+  output logic [127:0]                     tgt_rd_data
 );
 
+  localparam int COLUMN_BITS = $clog2(SEGMENT_WIDTH);
+
   // AV1 OBMC ramps, 64 outside the overlap
   function automatic logic [6:0] ramp_weight(input logic available, input logic [1:0] size_code, input logic [4:0] index);
     logic [6:0] weight;
@@ -167,13 +171,13 @@
   logic         blend_done;
   logic         has_tiles;
 
-  logic [5:0]   block_px;
-  logic [5:0]   block_py;
-  logic [19:0]  block_plain_cost;
-  logic [13:0]  block_start_x;
-  logic [13:0]  block_start_y;
-  logic [13:0]  block_pred_x;
-  logic [13:0]  block_pred_y;
+  logic [COLUMN_BITS-1:0] block_px;
+  logic [5:0]             block_py;
+  logic [19:0]            block_plain_cost;
+  logic [13:0]            block_start_x;
+  logic [13:0]            block_start_y;
+  logic [13:0]            block_pred_x;
+  logic [13:0]            block_pred_y;
 
   logic [1:0] last_column;
 
@@ -257,7 +261,8 @@
       block_ctx <= src_main_data[22];
       block_above_avail <= src_main_data[23];
       block_left_avail <= src_main_data[24];
-      block_px <= src_main_data[30:25];
+      // PX bit 6 comes in bit 57, which a 64-pixel segment ignores.
+      block_px <= COLUMN_BITS'({src_main_data[57], src_main_data[30:25]});
       block_py <= src_main_data[36:31];
       block_plain_cost <= src_main_data[56:37];
     end
diff -ruN a/rtl/window_ram.sv b/rtl/window_ram.sv
--- a/rtl/window_ram.sv
+++ b/rtl/window_ram.sv
@@ -1,13 +1,15 @@
-// Window macro wrapper, 128 words of 64 bits.
-module window_ram (
-  input  logic        clk,
-  input  logic        reset,
-  input  logic        scan_en,
-  input  logic        ce,
-  input  logic        we,
-  input  logic [6:0]  addr,
-  input  logic [63:0] wdata,
-  output logic [63:0] rdata
+// Window macro wrapper, 128 or 256 words of 64 bits.
+module window_ram #(
+  parameter int SEGMENT_WIDTH = 64
+) (
+  input  logic                           clk,
+  input  logic                           reset,
+  input  logic                           scan_en,
+  input  logic                           ce,
+  input  logic                           we,
+  input  logic [$clog2(SEGMENT_WIDTH):0] addr,
+  input  logic [63:0]                    wdata,
+  output logic [63:0]                    rdata
 );
 
   logic macro_clk;
@@ -19,13 +21,25 @@
     .gated_clk   (macro_clk)
   );
 
-  fakeram7_128x64 u_macro (
-    .clk     (macro_clk),
-    .ce_in   (ce),
-    .we_in   (we),
-    .addr_in (addr),
-    .wd_in   (wdata),
-    .rd_out  (rdata)
-  );
+  // Both branches carry one block name, so the macro has the same path at either width.
+  if (SEGMENT_WIDTH == 128) begin : g_macro
+    fakeram_256x64 u_macro (
+      .clk     (macro_clk),
+      .ce_in   (ce),
+      .we_in   (we),
+      .addr_in (addr),
+      .wd_in   (wdata),
+      .rd_out  (rdata)
+    );
+  end else begin : g_macro
+    fakeram7_128x64 u_macro (
+      .clk     (macro_clk),
+      .ce_in   (ce),
+      .we_in   (we),
+      .addr_in (addr),
+      .wd_in   (wdata),
+      .rd_out  (rdata)
+    );
+  end
 
 endmodule
diff -ruN a/rtl/window_store.sv b/rtl/window_store.sv
--- a/rtl/window_store.sv
+++ b/rtl/window_store.sv
@@ -1,49 +1,54 @@
 // Window store: fill path, eight window macros, read capture and candidate fetch.
 module window_store #(
-  parameter int PIXELS_PER_CYCLE = 4
+  parameter int PIXELS_PER_CYCLE = 4,
+  parameter int SEGMENT_WIDTH = 64
 ) (
-  input  logic                           clk,
-  input  logic                           reset,
-  input  logic                           scan_en,
+  input  logic                             clk,
+  input  logic                             reset,
+  input  logic                             scan_en,
 
   // FILL STREAM
-  input  logic                           win_valid,
-  output logic                           win_ready,
-  input  logic                           win_last,
-  input  logic [8:0]                     win_addr,
-  input  logic [127:0]                   win_data,
+  input  logic                             win_valid,
+  output logic                             win_ready,
+  input  logic                             win_last,
+  input  logic [$clog2(SEGMENT_WIDTH)+2:0] win_addr,
+  input  logic [127:0]                     win_data,
 
   // LOADED FLAGS
-  input  logic                           block_end,
-  input  logic                           block_end_ctx,
-  output logic [1:0]                     win_loaded,
+  input  logic                             block_end,
+  input  logic                             block_end_ctx,
+  output logic [1:0]                       win_loaded,
 
   // SEARCH READS
-  input  logic [3:0]                     fill_allow,      // bank may be written next cycle
-  input  logic [3:0]                     rd_bank_en,
-  input  logic [15:0]                    rd_row,          // row part of the address, 4 bits per bank
-  input  logic [2:0]                     rd_col_even,
-  input  logic [2:0]                     rd_col_odd,
-  input  logic [1:0]                     fetch_bank,      // bank of row R-1, in candidate fetch
-  input  logic [3:0]                     fetch_offset,    // column C mod 16, in candidate fetch
+  input  logic [3:0]                       fill_allow,      // bank may be written next cycle
+  input  logic [3:0]                       rd_bank_en,
+  input  logic [15:0]                      rd_row,          // row part of the address, 4 bits per bank
+  input  logic [$clog2(SEGMENT_WIDTH)-4:0] rd_col_even,     // context and pair in the segment
+  input  logic [$clog2(SEGMENT_WIDTH)-4:0] rd_col_odd,
+  input  logic [1:0]                       fetch_bank,      // bank of row R-1, in candidate fetch
+  input  logic [3:0]                       fetch_offset,    // column C mod 16, in candidate fetch
 
   // CANDIDATES
-  output logic [32*PIXELS_PER_CYCLE-1:0] cand_pixels      // lanes up, left, right, down
+  output logic [32*PIXELS_PER_CYCLE-1:0]   cand_pixels      // lanes up, left, right, down
 );
 
   localparam int P = PIXELS_PER_CYCLE;
+  localparam int COLUMN_BITS = $clog2(SEGMENT_WIDTH);    // column in the segment
+  localparam int FILL_ADDRESS_BITS = COLUMN_BITS + 3;    // win_addr, context and pair over the row
+  localparam int ADDRESS_BITS = COLUMN_BITS + 1;         // macro word, row div 4 over context and pair
+  localparam int BEAT_BITS = FILL_ADDRESS_BITS + 129;    // last, address, data
 
   // INPUT BUFFER
   // Two entries let win_ready come from a register and still take a beat every cycle.
-  logic         head_valid;
-  logic         tail_valid;
-  logic [137:0] head_beat;      // last, address, data
-  logic [137:0] tail_beat;
-  logic [137:0] incoming;
-  logic         push;
-  logic         pop;
-  logic         head_valid_next;
-  logic         tail_valid_next;
+  logic                 head_valid;
+  logic                 tail_valid;
+  logic [BEAT_BITS-1:0] head_beat;
+  logic [BEAT_BITS-1:0] tail_beat;
+  logic [BEAT_BITS-1:0] incoming;
+  logic                 push;
+  logic                 pop;
+  logic                 head_valid_next;
+  logic                 tail_valid_next;
 
   assign incoming = {win_last, win_addr, win_data};
   assign push = win_valid && win_ready;
@@ -74,25 +79,25 @@
 
   // SEGMENT FLAGS
   // closed is set when win_last is taken at the port and loaded when that beat is granted to the macros.
-  logic [1:0] closed;
-  logic [1:0] closed_next;
-  logic [1:0] loaded;
-  logic [1:0] loaded_next;
-  logic [1:0] cleared;
-  logic       head_last;
-  logic       head_ctx;
-  logic [5:0] head_row;
-  logic [2:0] head_pair;
-  logic       grant;
-
-  assign head_last = head_beat[137];
-  assign head_ctx = head_beat[136];
-  assign head_pair = head_beat[136:134];
+  logic [1:0]             closed;
+  logic [1:0]             closed_next;
+  logic [1:0]             loaded;
+  logic [1:0]             loaded_next;
+  logic [1:0]             cleared;
+  logic                   head_last;
+  logic                   head_ctx;
+  logic [5:0]             head_row;
+  logic [COLUMN_BITS-4:0] head_pair;
+  logic                   grant;
+
+  assign head_last = head_beat[BEAT_BITS-1];
+  assign head_ctx = head_beat[BEAT_BITS-2];
+  assign head_pair = head_beat[BEAT_BITS-2:134];
   assign head_row = head_beat[133:128];
 
   for (genvar c = 0; c < 2; c++) begin : g_ctx
     assign cleared[c] = block_end && (block_end_ctx == 1'(c));
-    assign closed_next[c] = (closed[c] && !cleared[c]) || (push && win_last && (win_addr[8] == 1'(c)));
+    assign closed_next[c] = (closed[c] && !cleared[c]) || (push && win_last && (win_addr[FILL_ADDRESS_BITS-1] == 1'(c)));
     assign loaded_next[c] = (loaded[c] && !cleared[c]) || (grant && head_last && (head_ctx == 1'(c)));
   end
 
@@ -118,7 +123,7 @@
     if (push && win_last) begin
       ready_next = 1'b0;
     end else if (win_valid) begin
-      ready_next = !tail_valid_next && !closed_next[win_addr[8]];
+      ready_next = !tail_valid_next && !closed_next[win_addr[FILL_ADDRESS_BITS-1]];
     end else begin
       ready_next = !tail_valid_next && !closed_next[0] && !closed_next[1];
     end
@@ -134,10 +139,10 @@
 
   // FILL GRANT
   // The head beat goes to the macros in the next cycle if its bank is free of search reads then.
-  logic         fill_clk;
-  logic [127:0] fill_data;
-  logic [6:0]   fill_address;
-  logic [3:0]   fill_we;
+  logic                    fill_clk;
+  logic [127:0]            fill_data;
+  logic [ADDRESS_BITS-1:0] fill_address;
+  logic [3:0]              fill_we;
 
   assign grant = head_valid && !loaded[head_ctx] && fill_allow[head_row[1:0]];
   assign pop = grant;
@@ -171,11 +176,13 @@
     localparam int BANK = m / 2;
     localparam bit ODD = (m % 2) == 1;
 
-    logic [6:0] address;
+    logic [ADDRESS_BITS-1:0] address;
 
     assign address = fill_we[BANK] ? fill_address : {rd_row[4*BANK +: 4], ODD ? rd_col_odd : rd_col_even};
 
-    window_ram u_ram (
+    window_ram #(
+      .SEGMENT_WIDTH (SEGMENT_WIDTH)
+    ) u_ram (
       .clk     (clk),
       .reset   (reset),
       .scan_en (scan_en),
