diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -54,14 +54,14 @@
       "+test=random +seed=1",
       "+test=random +seed=2",
       "+test=random +seed=3",
-      "+test=adjacent",
-      "+test=window",
-      "+test=extremes",
+      "+test=adjacent,edges",
+      "+test=window,extremes",
       "+test=regs",
-      "+test=edges",
-      "+test=reset_core",
-      "+test=reset_reg",
-      "+test=reset_both +seed=4 +verilator+rand+reset+2 +verilator+seed+4"
+      "+test=reset_core,reset_reg",
+      "+test=reset_both +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
+      "+test=wide_columns,wide_contexts,wide_anywhere",
+      "+test=wide_fill,wide_fill_search",
+      "+test=full_window"
     ]
   },
   "spec": "doc/plan.rst",
diff -ruN a/tb/forktail_model.sv b/tb/forktail_model.sv
--- a/tb/forktail_model.sv
+++ b/tb/forktail_model.sv
@@ -1,6 +1,9 @@
 package forktail_model;
 
   localparam int COST_MAX = 20'hFFFFF;
+  localparam int SEGMENT_WIDTH = 128;
+  localparam int SEGMENT_PAIRS = SEGMENT_WIDTH / 16;
+  localparam int WINDOW_ADDRESS_BITS = $clog2(SEGMENT_PAIRS) + 7;    // row, pair and context
   localparam int ABOVE = 0;
   localparam int LEFT = 1;
 
@@ -11,7 +14,7 @@
 
   typedef struct packed {
     logic         last;
-    logic [8:0]   addr;
+    logic [WINDOW_ADDRESS_BITS-1:0] addr;
     logic [127:0] data;
   } window_beat_t;
 
@@ -191,7 +194,7 @@
     int pred_x;
     int pred_y;
     int source[32][32];
-    int window[64][64];
+    int window[64][SEGMENT_WIDTH];
     forktail_tile tiles[$];
     logic [33:0] above_entry[4];      // motion as the unit reads it
     logic [33:0] left_entry[4];
@@ -258,6 +261,7 @@
       beat[23] = above_avail;
       beat[24] = left_avail;
       beat[30:25] = px[5:0];
+      beat[57] = px[6];
       beat[36:31] = py[5:0];
       beat[56:37] = plain_cost[19:0];
       return beat;
@@ -291,7 +295,7 @@
     function window_beat_t window_beat(int row, int pair);
       window_beat_t beat;
       beat.last = 0;
-      beat.addr = {ctx, pair[1:0], row[5:0]};
+      beat.addr = WINDOW_ADDRESS_BITS'((SEGMENT_PAIRS * int'(ctx) + pair) * 64 + row);
       for (int k = 0; k < 16; k++) beat.data[8 * k +: 8] = window[row][16 * pair + k][7:0];
       return beat;
     endfunction
@@ -365,7 +369,7 @@
       int distortion;
       int rate;
       if (cost_cache.exists(key)) return cost_cache[key];
-      if (column < 0 || row < 0 || column + block.width > 64 || row + block.height > 64) begin
+      if (column < 0 || row < 0 || column + block.width > SEGMENT_WIDTH || row + block.height > 64) begin
         cost_cache[key] = COST_MAX;
         return COST_MAX;
       end
diff -ruN a/tb/forktail_tb.sv b/tb/forktail_tb.sv
--- a/tb/forktail_tb.sv
+++ b/tb/forktail_tb.sv
@@ -15,7 +15,7 @@
   logic         win_valid = 0;
   logic         win_ready;
   logic         win_last = 0;
-  logic [8:0]   win_addr = 0;
+  logic [WINDOW_ADDRESS_BITS-1:0] win_addr = 0;
   logic [127:0] win_data = 0;
   logic         patch_valid = 0;
   logic         patch_ready;
@@ -54,6 +54,11 @@
   localparam int  PAINT_COIN = 3;
   localparam int  PAINT_THIRDS = 4;
   localparam int  PAINT_NEAR = 5;
+  localparam int  FILL_ROWS = 0;
+  localparam int  FILL_HALVES = 1;
+  localparam int  FILL_COLUMNS = 2;
+  localparam int  FILL_BANKS = 3;
+  localparam int  FILL_REVERSE = 4;
   localparam int  PLAIN_MIXED = 0;
   localparam int  PLAIN_NEVER = 1;
   localparam int  PLAIN_ALWAYS = 2;
@@ -69,6 +74,9 @@
     bit          partial_window = 0;
     int          reach = 15;
     bit          shuffle_window = 0;
+    int          fill_order = FILL_ROWS;
+    int          area_pair = 0;       // pairs that a segment sent in full covers
+    int          area_pairs = SEGMENT_PAIRS;
     int          fmv_delay = -1;
     bit          bogus_fmv = 0;
     bit          fixed_refine = 0;
@@ -135,6 +143,7 @@
     longint cycle = 0;
     int     pixels_per_cycle = 4;
     int     segment_size = 64;        // loop bound held in a variable so that pixel loops are not unrolled
+    int     segment_width = SEGMENT_WIDTH;
 
     // random streams
     random_stream main_random;
@@ -200,6 +209,10 @@
     int  ctx_results[2];
     int  early_beats = 0;
     int  early_beats_worst = 0;
+    bit  check_loaded = 0;
+    int  port_segments[2];
+    int  port_results[2];
+    longint early_beat_cycle[2];
 
     function new();
       seed_random(1);
@@ -319,6 +332,9 @@
       segments_done = '{0, 0};
       ctx_results = '{0, 0};
       early_beats = 0;
+      port_segments = '{0, 0};
+      port_results = '{0, 0};
+      early_beat_cycle = '{-1, -1};
       motion.forget();
     endfunction
 
@@ -333,7 +349,7 @@
     endfunction
 
     function void window_taken(window_beat_t beat);
-      int context_index = beat.addr[8];
+      int context_index = beat.addr[WINDOW_ADDRESS_BITS-1];
       if (check_early_fill && segments_done[context_index] > ctx_results[context_index]) begin
         early_beats++;
         if (early_beats > early_beats_worst) early_beats_worst = early_beats;
@@ -501,7 +517,7 @@
       case (area)
         AREA_WINDOW:
           for (int r = 0; r < segment_size; r++)
-            for (int c = 0; c < segment_size; c++) b.window[r][c] = paint_value(pattern, level, r, c);
+            for (int c = 0; c < segment_width; c++) b.window[r][c] = paint_value(pattern, level, r, c);
         AREA_SOURCE:
           for (int r = 0; r < b.height; r++)
             for (int c = 0; c < b.width; c++) b.source[r][c] = paint_value(pattern, level, r, c);
@@ -516,15 +532,15 @@
 
     // The source is copied from near the start position, so that the search has a minimum to find.
     function void fill_smooth(bench_block b);
-      int grid[9][9];
+      int grid[9][SEGMENT_WIDTH / 8 + 1];
       int offset_x = random_range(-3, 3);
       int offset_y = random_range(-3, 3);
       int base;
       forktail_tile tile;
       for (int r = 0; r < segment_size / 8 + 1; r++)
-        for (int c = 0; c < 9; c++) grid[r][c] = random_range(20, 235);
+        for (int c = 0; c < segment_width / 8 + 1; c++) grid[r][c] = random_range(20, 235);
       for (int r = 0; r < segment_size; r++)
-        for (int c = 0; c < segment_size; c++) begin
+        for (int c = 0; c < segment_width; c++) begin
           int gr = r / 8;
           int gc = c / 8;
           int fr = r % 8;
@@ -534,7 +550,7 @@
                                        + random_range(-2, 2));
         end
 
-      if (b.px + offset_x < 0 || b.px + offset_x + b.width > 64) offset_x = 0;
+      if (b.px + offset_x < 0 || b.px + offset_x + b.width > segment_width) offset_x = 0;
       if (b.py + offset_y < 0 || b.py + offset_y + b.height > 64) offset_y = 0;
       for (int r = 0; r < b.height; r++)
         for (int c = 0; c < b.width; c++)
@@ -613,8 +629,8 @@
       b.left_avail = want_left && entries_covered(b.width, b.height, ctx, b.x, b.y, 0);
       case (random_range(0, 4))
         0: b.px = 0;
-        1: b.px = 64 - b.width;
-        default: b.px = random_range(0, 64 - b.width);
+        1: b.px = segment_width - b.width;
+        default: b.px = random_range(0, segment_width - b.width);
       endcase
       case (random_range(0, 4))
         0: b.py = 0;
@@ -641,12 +657,35 @@
       return b;
     endfunction
 
-    // Each context codes its own superblock column in raster order, so most blocks have both neighbors.
+    // Each context codes its own superblock column in raster order, so most blocks have both neighbors. Their segments
+    // are filled over 64 columns, as in a 64-pixel segment.
     function bench_block workload_block(int index, bit ctx);
       int superblock_row = index / 16;
       int column = index % 4;
       int row = (index % 16) / 4;
-      return make_block(1, 1, ctx, 8 * ctx + 2 * column, 8 * superblock_row + 2 * row, 1, column > 0, CONTENT_SMOOTH);
+      bench_block b = make_block(1, 1, ctx, 8 * ctx + 2 * column, 8 * superblock_row + 2 * row, 1, column > 0, CONTENT_SMOOTH);
+      place_in_area(b, 4, CONTENT_SMOOTH);
+      return b;
+    endfunction
+
+    // The segment is sent over the given number of pairs only, and the block's column in that area is drawn as for a
+    // segment of that width. Candidates outside the area would read pixels that were never sent, so the area is put
+    // where the search's reach of STEPS pels stays inside it or meets the segment's edge.
+    function void place_in_area(bench_block b, int pairs, int content);
+      int width = 16 * pairs;
+      int reach = current_config.steps;
+      int column;
+      case (random_range(0, 4))
+        0: column = 0;
+        1: column = width - b.width;
+        default: column = random_range(0, width - b.width);
+      endcase
+      b.area_pairs = pairs;
+      if (column < reach) b.area_pair = 0;
+      else if (column + b.width + reach > width) b.area_pair = SEGMENT_PAIRS - pairs;
+      else b.area_pair = random_range(0, SEGMENT_PAIRS - pairs);
+      b.px = 16 * b.area_pair + column;
+      fill_content(b, content);
     endfunction
 
     // Only the part of the segment that the search can reach is sent.
@@ -662,17 +701,38 @@
       window_beat_t swap;
       int row_first = 0;
       int row_end = segment_size;
-      int pair_first = 0;
-      int pair_end = 4;
+      int pair_first = b.area_pair;
+      int pair_end = b.area_pair + b.area_pairs;
       int other;
       if (b.partial_window) begin
         row_first = b.py - b.reach < 0 ? 0 : b.py - b.reach;
         row_end = b.py + b.height + b.reach > 64 ? 64 : b.py + b.height + b.reach;
         pair_first = (b.px - b.reach < 0 ? 0 : b.px - b.reach) / 16;
-        pair_end = ((b.px + b.width + b.reach > 64 ? 64 : b.px + b.width + b.reach) + 15) / 16;
+        pair_end = ((b.px + b.width + b.reach > segment_width ? segment_width : b.px + b.width + b.reach) + 15) / 16;
       end
-      for (int row = row_first; row < row_end; row++)
-        for (int pair = pair_first; pair < pair_end; pair++) beats.push_back(b.window_beat(row, pair));
+
+      // Half-line order sends four pairs of every row, then the next four.
+      case (b.fill_order)
+        FILL_HALVES:
+          for (int half = pair_first / 4; half <= (pair_end - 1) / 4; half++)
+            for (int row = row_first; row < row_end; row++)
+              for (int pair = pair_first; pair < pair_end; pair++)
+                if (pair / 4 == half) beats.push_back(b.window_beat(row, pair));
+        FILL_COLUMNS:
+          for (int pair = pair_first; pair < pair_end; pair++)
+            for (int row = row_first; row < row_end; row++) beats.push_back(b.window_beat(row, pair));
+        FILL_BANKS:
+          for (int bank = 0; bank < 4; bank++)
+            for (int row = row_first; row < row_end; row++)
+              for (int pair = pair_first; pair < pair_end; pair++)
+                if (row % 4 == bank) beats.push_back(b.window_beat(row, pair));
+        FILL_REVERSE:
+          for (int row = row_end - 1; row >= row_first; row--)
+            for (int pair = pair_end - 1; pair >= pair_first; pair--) beats.push_back(b.window_beat(row, pair));
+        default:
+          for (int row = row_first; row < row_end; row++)
+            for (int pair = pair_first; pair < pair_end; pair++) beats.push_back(b.window_beat(row, pair));
+      endcase
       if (b.shuffle_window) begin
         for (int n = beats.size() - 1; n > 0; n--) begin
           other = random_range(0, n);
@@ -736,6 +796,52 @@
       return worst;
     endfunction
 
+    // WIDE WINDOW
+    // The source is the window at an offset from the start, so that the candidate there costs only its rate.
+    function void aim_source(bench_block b, int dx, int dy);
+      for (int r = 0; r < b.height; r++)
+        for (int c = 0; c < b.width; c++) b.source[r][c] = b.window[b.py + dy + r][b.px + dx + c];
+    endfunction
+
+    // Outcome of a block without neighbors under the settings now in force, before it is issued.
+    function forktail_outcome expected_outcome(bench_block b);
+      evaluator.form_target(b);
+      return evaluator.search(current_config);
+    endfunction
+
+    // Two blocks of different contexts, one ending at the segment's last column and one starting at its first. Each
+    // source matches its block moved one pel across the edge, reading the pixels that a read across the contexts'
+    // boundary or a column wrapped inside the segment would give, so such a candidate would cost only its rate and win
+    // if it were costed.
+    function void lure_across(bench_block right, bench_block left);
+      int last = segment_width - 1;
+      for (int r = 0; r < segment_size; r++) begin
+        left.window[r][0] = right.window[r][0];
+        right.window[r][last] = left.window[r][last];
+      end
+      for (int r = 0; r < right.height; r++)
+        for (int c = 0; c < right.width; c++)
+          right.source[r][c] = right.window[right.py + r][(right.px + 1 + c) % segment_width];
+      for (int r = 0; r < left.height; r++)
+        for (int c = 0; c < left.width; c++) left.source[r][c] = left.window[left.py + r][(c + last) % segment_width];
+    endfunction
+
+    // A beat of a context whose loaded segment still waits for its search may be taken at the earliest one cycle
+    // before that block's result: the flag clears in the compare-select cycle, and the result reaches the port two
+    // cycles later.
+    function void loaded_beat(bit ctx, bit last);
+      if (port_segments[ctx] > port_results[ctx] && early_beat_cycle[ctx] < 0) early_beat_cycle[ctx] = cycle;
+      if (last) port_segments[ctx]++;
+    endfunction
+
+    function void loaded_result(bit ctx);
+      port_results[ctx]++;
+      if (check_loaded && early_beat_cycle[ctx] >= 0 && early_beat_cycle[ctx] < cycle - 1)
+        fail($sformatf("a window beat for context %0d was taken %0d cycles before the result that frees its segment",
+                       ctx, cycle - early_beat_cycle[ctx]));
+      early_beat_cycle[ctx] = -1;
+    endfunction
+
     // KNOBS
     function void quiet_knobs();
       src_stall = 0;
@@ -743,6 +849,7 @@
       patch_stall = 0;
       fmv_stall = 0;
       res_stall = 0;
+      check_loaded = 0;
       fmv_delay_min = 1;
       fmv_delay_max = 8;
       patch_delay_min = 0;
@@ -892,7 +999,7 @@
 
   // The bench's own streams keep the same rules.
   logic [65:0]  src_held = 0;
-  logic [138:0] win_held = 0;
+  logic [WINDOW_ADDRESS_BITS+129:0] win_held = 0;
   logic [65:0]  patch_held = 0;
   logic [40:0]  fmv_held = 0;
   logic [3:0]   stalled = 0;
@@ -911,6 +1018,11 @@
     fmv_held <= {fmv_valid, fmv_data};
   end
 
+  always @(posedge clk) begin
+    if (win_valid && win_ready && rst_n) env.loaded_beat(win_addr[WINDOW_ADDRESS_BITS-1], win_last);
+    if (res_valid && res_ready && rst_n) env.loaded_result(res_data[55]);
+  end
+
   logic        ack_before = 0;
   logic        req_before = 0;
   logic [31:0] rdata_before = 0;
@@ -1628,7 +1740,7 @@
     // start at the segment corners
     for (int corner = 0; corner < 8; corner++) begin
       b = env.make_block(corner % 3, (corner + 1) % 3, corner % 2, 100 + 4 * corner, 0, 0, 0, CONTENT_SMOOTH);
-      b.px = corner[0] ? 64 - b.width : 0;
+      b.px = corner[0] ? env.segment_width - b.width : 0;
       b.py = corner[1] ? 64 - b.height : 0;
       env.fill_content(b, CONTENT_SMOOTH);
       issue_when_room(b);
@@ -1646,6 +1758,311 @@
     check_status_idle(0, 0, "edges end");
   endtask
 
+  // WIDE WINDOW
+  int wide_x = 0;
+
+  function automatic int wide_column();
+    wide_x = (wide_x + 4) % 512;
+    return wide_x;
+  endfunction
+
+  // A block without neighbors whose source is the window at (dx, dy) from its start, kept inside the segment.
+  function automatic bench_block aimed_block(int wcode, int hcode, bit ctx, int px, int dx, int dy, int content);
+    bench_block b = env.make_block(wcode, hcode, ctx, wide_column(), 0, 0, 0, content);
+    b.px = px;
+    if (b.px + dx < 0 || b.px + dx + b.width > SEGMENT_WIDTH) dx = 0;
+    if (b.py + dy < 0 || b.py + dy + b.height > 64) dy = 0;
+    env.aim_source(b, dx, dy);
+    return b;
+  endfunction
+
+  // CANDIDATES BEYOND COLUMN 63
+  int beyond_blocks = 0;
+  int last_column_blocks = 0;
+
+  task automatic issue_counted(input bench_block b);
+    forktail_outcome outcome = env.expected_outcome(b);
+    int last = b.px + outcome.final_dx + b.width - 1;
+    beyond_blocks += last > 63;
+    last_column_blocks += last == SEGMENT_WIDTH - 1;
+    issue_when_room(b);
+  endtask
+
+  task automatic run_wide_columns();
+    bench_block b;
+    int shift;
+    env.quiet_knobs();
+    env.plain_mode = PLAIN_NEVER;
+    reg_write(1, 32'h0000_0408);
+
+    // across columns 63 and 64, both ways
+    for (int n = 0; n < 12; n++) begin
+      shift = env.random_range(3, 6);
+      if (n % 2 == 0)
+        b = aimed_block(n % 3, (n / 3) % 3, n % 2, 64 - size_of_code(n % 3) - env.random_range(0, 2), shift,
+                        env.random_range(-2, 2), CONTENT_SMOOTH);
+      else
+        b = aimed_block(n % 3, (n / 3) % 3, n % 2, 64 + env.random_range(0, 2), -shift, env.random_range(-2, 2),
+                        CONTENT_SMOOTH);
+      issue_counted(b);
+    end
+    drain("across column 64");
+
+    // beyond column 63
+    for (int n = 0; n < 9; n++) begin
+      b = aimed_block(n % 3, n / 3, n % 2, 64 + env.random_range(0, 64 - size_of_code(n % 3)), env.random_range(-4, 4),
+                      env.random_range(-4, 4), n % 3 == 2 ? CONTENT_RANDOM : CONTENT_SMOOTH);
+      issue_counted(b);
+    end
+    drain("beyond column 63");
+
+    // up to column 127
+    for (int n = 0; n < 9; n++) begin
+      shift = env.random_range(0, 5);
+      b = aimed_block(n / 3, n % 3, n % 2, SEGMENT_WIDTH - size_of_code(n / 3) - shift, shift, 0, CONTENT_SMOOTH);
+      if (n % 3 == 0) begin
+        b.py = 64 - b.height;
+        env.aim_source(b, shift, 0);
+      end
+      issue_counted(b);
+    end
+    drain("up to column 127");
+
+    // A flat window leaves the rate to choose, so the search walks one pel a step towards a predictor beyond the edge
+    // and then holds at column 127.
+    for (int n = 0; n < 6; n++) begin
+      b = env.make_block(n % 3, (n + 1) % 3, n % 2, wide_column(), 0, 0, 0, CONTENT_FLAT);
+      b.px = SEGMENT_WIDTH - b.width - env.random_range(1, 5);
+      b.pred_x = b.start_x + 8;
+      b.pred_y = b.start_y;
+      issue_counted(b);
+    end
+    drain("walk to column 127");
+
+    $display("wide_columns: %0d blocks end beyond column 63, %0d of them at column %0d", beyond_blocks,
+             last_column_blocks, SEGMENT_WIDTH - 1);
+    if (beyond_blocks < 18 || last_column_blocks < 6)
+      env.fail("bench: too few final candidates beyond column 63 or at the last column");
+    check_status_idle(0, 0, "wide_columns end");
+  endtask
+
+  // BLOCKS AT THE CONTEXTS' EDGES
+  // The source is held until both segments are in, so that a read across the boundary would find the lure.
+  task automatic edge_pair(input int wcode, input int hcode, input bit right_ctx);
+    bench_block right = env.make_block(wcode, hcode, right_ctx, wide_column(), 0, 0, 0, CONTENT_SMOOTH);
+    bench_block left = env.make_block(hcode, wcode, !right_ctx, wide_column(), 0, 0, 0, CONTENT_SMOOTH);
+    right.px = SEGMENT_WIDTH - right.width;
+    left.px = 0;
+    env.lure_across(right, left);
+    env.src_stall = 100;
+    env.issue(right);
+    env.issue(left);
+    while (env.win_queue.size() > 0 || win_valid) @(posedge clk);
+    env.src_stall = 0;
+    drain("blocks at the contexts' edges");
+  endtask
+
+  task automatic run_wide_contexts();
+    bench_block b;
+    env.quiet_knobs();
+    env.plain_mode = PLAIN_NEVER;
+
+    // lures across the boundary, over eight steps and in one
+    for (int steps = 8; steps > 0; steps -= 7) begin
+      reg_write(1, {16'h0, 8'h04, 8'(steps)});
+      for (int wcode = 0; wcode < 3; wcode++)
+        for (int right_ctx = 0; right_ctx < 2; right_ctx++) edge_pair(wcode, (wcode + right_ctx + steps) % 3, right_ctx);
+    end
+    reg_write(1, 32'h0000_0408);
+
+    // frame neighbors at the edges: context 0 ends at column 127 while context 1 starts at column 0, then the reverse
+    for (int row = 0; row < 2; row++)
+      for (int n = 0; n < 8; n++) begin
+        b = env.make_block(1, 1, n % 2, 40 + 8 * (n % 2) + 2 * (n / 2), 18 + 2 * row, 1, n >= 2, CONTENT_SMOOTH);
+        b.px = (n % 2 == 0) == (n < 4) ? SEGMENT_WIDTH - b.width : 0;
+        env.fill_content(b, CONTENT_SMOOTH);
+        issue_when_room(b);
+      end
+    drain("frame neighbors at the edges");
+    check_status_idle(0, 0, "wide_contexts end");
+  endtask
+
+  // EVERY SIZE ANYWHERE
+  task automatic run_wide_anywhere();
+    bench_block b;
+    int content;
+    env.quiet_knobs();
+    env.lookahead = 5;
+    reg_write(1, 32'h0000_0408);
+    for (int wcode = 0; wcode < 4; wcode++)
+      for (int hcode = 0; hcode < 4; hcode++)
+        for (int n = 0; n < 2; n++) begin
+          content = env.random_range(0, 3);
+          b = env.make_block(wcode, hcode, (wcode + hcode + n) % 2, env.random_range(0, 31), env.random_range(0, 15),
+                             env.chance(60), env.chance(60), content);
+          b.partial_window = n == 1;
+          b.reach = env.current_config.steps;
+          issue_when_room(b);
+        end
+    drain("every size anywhere");
+    check_status_idle(0, 0, "wide_anywhere end");
+  endtask
+
+  // FILL ORDERS
+  task automatic run_wide_fill();
+    bench_block b;
+    int orders[5] = '{FILL_ROWS, FILL_HALVES, FILL_COLUMNS, FILL_BANKS, FILL_REVERSE};
+    int reach;
+    env.quiet_knobs();
+    env.check_early_fill = 1;
+    reg_write(1, 32'h0000_0408);
+    reach = env.current_config.steps;
+
+    // context 1 alone, pairs 8 to 15 of the line
+    foreach (orders[k]) begin
+      b = env.make_block(k % 3, (k + 2) % 3, 1, wide_column(), 0, 0, 0, CONTENT_RANDOM);
+      b.fill_order = orders[k];
+      issue_when_room(b);
+    end
+    drain("context 1 alone");
+
+    // one half of a segment only
+    for (int n = 0; n < 8; n++) begin
+      b = env.make_block(n % 2, (n / 2) % 3, n / 4, wide_column(), 0, 0, 0, CONTENT_SMOOTH);
+      b.area_pairs = SEGMENT_PAIRS / 2;
+      b.area_pair = n % 2 == 0 ? 0 : SEGMENT_PAIRS / 2;
+      if (n % 2 == 0) b.px = env.random_range(0, SEGMENT_WIDTH / 2 - b.width - reach);
+      else b.px = env.random_range(SEGMENT_WIDTH / 2 + reach, SEGMENT_WIDTH - b.width);
+      env.fill_content(b, CONTENT_SMOOTH);
+      b.fill_order = orders[n % 5];
+      issue_when_room(b);
+    end
+    drain("half segments");
+
+    // shuffled, full and partial
+    for (int n = 0; n < 10; n++) begin
+      b = env.make_block(env.random_range(0, 2), env.random_range(0, 2), n % 2, wide_column(), 0, 0, 0,
+                         n % 2 ? CONTENT_RANDOM : CONTENT_SMOOTH);
+      b.shuffle_window = 1;
+      b.partial_window = n % 3 == 2;
+      b.reach = reach;
+      issue_when_room(b);
+    end
+    drain("shuffled segments");
+    $display("wide_fill: early window beats at most %0d", env.early_beats_worst);
+    check_status_idle(0, 0, "wide_fill end");
+  endtask
+
+  // FILL AGAINST SEARCH READS
+  // The fill is offered in every cycle, so each segment arrives while the other context searches.
+  task automatic run_wide_fill_search();
+    bench_block b;
+    int orders[5] = '{FILL_ROWS, FILL_HALVES, FILL_COLUMNS, FILL_BANKS, FILL_REVERSE};
+    int waits = env.fill_waits;
+    int blocks = env.results_total;
+    env.quiet_knobs();
+    env.plain_mode = PLAIN_NEVER;
+    env.check_loaded = 1;
+    reg_write(1, 32'h0000_0408);
+    for (int k = 0; k < 6; k++)
+      for (int n = 0; n < 6; n++) begin
+        b = env.make_block(n % 3, (n + k) % 3, n % 2, wide_column(), 0, 0, 0, n % 2 ? CONTENT_RANDOM : CONTENT_SMOOTH);
+        b.fill_order = orders[k % 5];
+        b.shuffle_window = k == 5;
+        issue_when_room(b);
+      end
+    drain("fill against search reads");
+    waits = env.fill_waits - waits;
+    blocks = env.results_total - blocks;
+    $display("wide_fill_search: %0d blocks, the fill waited %0d cycles", blocks, waits);
+    if (waits == 0) env.fail("bench: the fill never waited");
+    check_status_idle(0, 0, "wide_fill_search end");
+  endtask
+
+  // FULL SEGMENTS
+  task automatic run_full_window();
+    int orders[2] = '{FILL_HALVES, FILL_ROWS};
+    longint interval[2];
+    int bound;
+    bench_block b;
+    env.quiet_knobs();
+    env.lookahead = 6;
+    env.plain_mode = PLAIN_NEVER;
+    env.check_loaded = 1;
+    reg_write(1, 32'h0000_0408);
+    foreach (orders[k]) begin
+      env.result_cycles.delete();
+      for (int index = 0; index < 8; index++)
+        for (int ctx = 0; ctx < 2; ctx++) begin
+          b = env.workload_block(index, ctx);
+          b.area_pair = 0;
+          b.area_pairs = SEGMENT_PAIRS;
+          b.fill_order = orders[k];
+          issue_when_room(b);
+        end
+      drain("full segments");
+      interval[k] = env.worst_interval();
+    end
+    $display("full_window: half-line order block interval %0d cycles; row order %0d cycles", interval[0], interval[1]);
+
+    // Half-line order should keep the search's pace, as the plan puts a full segment at about 530 of the 576 cycles,
+    // but each step's turnaround leaves the fill out of phase with the free bank. The bound therefore allows 36 cycles
+    // over the 584-cycle goal, which a fill at the row-order pace (about 840 cycles) exceeds by far.
+    bound = 8 * (256 / env.pixels_per_cycle + 9) + 36;
+    if (interval[0] > bound)
+      env.fail($sformatf("full segments in half-line order: block interval %0d cycles, over %0d", interval[0], bound));
+    check_status_idle(0, 0, "full_window end");
+  endtask
+
+  // TEST LISTS
+  // A run may name several tests with commas between them. Lists and the wide-window tests run from here, and any
+  // other single test from the case in the main block.
+  task automatic run_test(input string name);
+    case (name)
+      "workload": run_workload();
+      "random": run_random();
+      "adjacent": run_adjacent();
+      "window": run_window();
+      "extremes": run_extremes();
+      "regs": run_regs();
+      "edges": run_edges();
+      "reset_core": run_reset_core();
+      "reset_reg": run_reset_reg();
+      "reset_both": run_reset_both();
+      "wide_columns": run_wide_columns();
+      "wide_contexts": run_wide_contexts();
+      "wide_anywhere": run_wide_anywhere();
+      "wide_fill": run_wide_fill();
+      "wide_fill_search": run_wide_fill_search();
+      "full_window": run_full_window();
+      default: env.fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
+  task automatic run_list(input string list);
+    int first = 0;
+    for (int i = 0; i <= list.len(); i++)
+      if (i == list.len() || list[i] == ",") begin
+        run_test(list.substr(first, i - 1));
+        first = i + 1;
+      end
+  endtask
+
+  function automatic bit runs_here(string list);
+    for (int i = 0; i < list.len(); i++) if (list[i] == ",") return 1;
+    case (list)
+      "wide_columns", "wide_contexts", "wide_anywhere", "wide_fill", "wide_fill_search", "full_window": return 1;
+      default: return 0;
+    endcase
+  endfunction
+
+  task automatic end_run();
+    $display("%0d results checked, %0d of them plain, in %0d cycles", env.results_total, env.plain_results, env.cycle);
+    if (env.errors > 0) $display("BENCH FAIL %0d errors", env.errors);
+    else $display("BENCH PASS");
+    $finish;
+  endtask
+
   // CORE RESET ALONE
   int states_reached = 0;
 
@@ -1936,6 +2353,12 @@
     reg_rst_n = 1;
     outputs_judged = 1;
     wait_cycles(4);
+    if (runs_here(test_name)) begin
+      read_id();
+      $display("test %s seed %0d period %0.3f ns, P = %0d", test_name, seed, period_ns, env.pixels_per_cycle);
+      run_list(test_name);
+      end_run();
+    end
     read_id();
     $display("test %s seed %0d period %0.3f ns, P = %0d", test_name, seed, period_ns, env.pixels_per_cycle);
 
