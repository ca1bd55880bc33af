diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -56,12 +56,12 @@
       "+test=random +seed=3",
       "+test=adjacent,edges",
       "+test=window,extremes",
-      "+test=regs",
+      "+test=b0_regs,regs",
       "+test=reset_core,reset_reg",
       "+test=reset_both +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
       "+test=wide_columns,wide_contexts,wide_anywhere",
-      "+test=wide_fill,wide_fill_search",
-      "+test=full_window"
+      "+test=b0_margin,wide_fill,wide_fill_search",
+      "+test=b0_stop,full_window"
     ]
   },
   "spec": "doc/plan.rst",
diff -ruN a/tb/forktail_tb.sv b/tb/forktail_tb.sv
--- a/tb/forktail_tb.sv
+++ b/tb/forktail_tb.sv
@@ -1000,7 +1000,7 @@
     function bench_block flat_block(int wcode, int hcode, bit ctx, int x, int distance, bit exact);
       bench_block b = make_block(wcode, hcode, ctx, x, 0, 0, 0, CONTENT_FLAT);
       if (exact) paint(b, AREA_SOURCE, PAINT_LEVEL, b.window[0][0]);
-      b.px = random_range(1, 63 - b.width - distance);
+      b.px = random_range(1, segment_width - 1 - b.width - distance);
       b.py = random_range(1, 63 - b.height);
       b.pred_x = b.start_x + distance;
       b.pred_y = b.start_y;
@@ -1010,16 +1010,28 @@
       return b;
     endfunction
 
-    // The start lies partly outside the segment, so no candidate of step 1 is valid.
+    // The start lies partly outside the segment, past its right edge, so no candidate of step 1 is valid.
     function bench_block stranded_block(int wcode, int hcode, bit ctx, int x);
       bench_block b = make_block(wcode, hcode, ctx, x, 0, 0, 0, CONTENT_SMOOTH);
-      b.px = random_range(66 - b.width, 63);
+      b.px = random_range(segment_width + 2 - b.width, segment_width - 1);
       b.partial_window = 1;
       b.reach = 1;
       b.plain_cost = random_range(0, 1) ? COST_MAX : random_range(0, 60000);
       return b;
     endfunction
 
+    // Flat content with the predictor STEPS pels along the row, so that the block moves in every step and takes as
+    // long as in A0.
+    function void walk_every_step(bench_block b);
+      int level = random_range(0, 255);
+      int reach = current_config.steps;
+      paint(b, AREA_WINDOW, PAINT_LEVEL, level);
+      paint(b, AREA_SOURCE, PAINT_LEVEL, level);
+      paint(b, AREA_PATCHES, PAINT_LEVEL, level);
+      b.pred_x = b.px + b.width + reach <= segment_width ? b.start_x + reach : b.start_x - reach;
+      b.pred_y = b.start_y;
+    endfunction
+
     // The source is the window at the start position, so the start is the best position.
     function bench_block start_best_block(int wcode, int hcode, bit ctx, int x);
       bench_block b = make_block(wcode, hcode, ctx, x, 0, 0, 0, CONTENT_SMOOTH);
@@ -2179,6 +2191,10 @@
           b.area_pair = 0;
           b.area_pairs = SEGMENT_PAIRS;
           b.fill_order = orders[k];
+
+          // Each block moves in every step, so that the interval sets the fill against a whole search as in A0. After
+          // blocks that end early a long block waits for its segment, and the interval then shows the fill alone.
+          env.walk_every_step(b);
           issue_when_room(b);
         end
       drain("full segments");
@@ -2216,6 +2232,9 @@
       "wide_fill": run_wide_fill();
       "wide_fill_search": run_wide_fill_search();
       "full_window": run_full_window();
+      "b0_margin": run_b0_margin();
+      "b0_stop": run_b0_stop();
+      "b0_regs": run_b0_regs();
       default: env.fail($sformatf("unknown test %s", name));
     endcase
   endtask
@@ -2224,7 +2243,8 @@
     int first = 0;
     for (int i = 0; i <= list.len(); i++)
       if (i == list.len() || list[i] == ",") begin
-        run_test(list.substr(first, i - 1));
+        test_name = list.substr(first, i - 1);
+        run_test(test_name);
         first = i + 1;
       end
   endtask
