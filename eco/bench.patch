diff -Nru a/design.json b/design.json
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
+      "+test=b0_margin",
+      "+test=b0_stop",
+      "+test=b0_regs"
     ]
   },
   "spec": "doc/plan.rst",
diff -Nru a/tb/forktail_model.sv b/tb/forktail_model.sv
--- a/tb/forktail_model.sv
+++ b/tb/forktail_model.sv
@@ -55,6 +55,7 @@
     int steps;
     int lambda;
     int bias;
+    int margin;
     int rate[16];
 
     function new();
@@ -65,6 +66,7 @@
       steps = 8;
       lambda = 4;
       bias = 0;
+      margin = 0;
       foreach (rate[e]) rate[e] = e;
     endfunction
 
@@ -73,12 +75,14 @@
       other.steps = steps;
       other.lambda = lambda;
       other.bias = bias;
+      other.margin = margin;
       other.rate = rate;
       return other;
     endfunction
 
     function bit same(forktail_config other);
-      return steps == other.steps && lambda == other.lambda && bias == other.bias && rate == other.rate;
+      return steps == other.steps && lambda == other.lambda && bias == other.bias && margin == other.margin
+             && rate == other.rate;
     endfunction
 
     // Register side effects of a write to index 1, 2 or 4 to 7.
@@ -87,6 +91,7 @@
         1: begin
           steps = data[3:0] == 0 ? 1 : int'(data[3:0]);
           lambda = int'(data[15:8]);
+          margin = int'(data[23:16]);
         end
         2: bias = int'(data[15:0]);
         4, 5, 6, 7: for (int k = 0; k < 4; k++) rate[4 * (index - 4) + k] = int'(data[8 * k +: 8]);
@@ -100,6 +105,7 @@
         1: begin
           data[3:0] = steps[3:0];
           data[15:8] = lambda[7:0];
+          data[23:16] = margin[7:0];
         end
         2: data[15:0] = bias[15:0];
         4, 5, 6, 7: for (int k = 0; k < 4; k++) data[8 * k +: 8] = rate[4 * (index - 4) + k][7:0];
@@ -109,7 +115,7 @@
     endfunction
 
     function string describe();
-      return $sformatf("steps %0d lambda %0d bias %0d rate %p", steps, lambda, bias, rate);
+      return $sformatf("steps %0d lambda %0d bias %0d margin %0d rate %p", steps, lambda, bias, margin, rate);
     endfunction
   endclass
 
@@ -311,7 +317,15 @@
     int      final_dx;
     int      final_dy;
     int      final_cost;
+    int      steps_run;
+    bit      stopped_early;
     int      step_cost[$];            // center cost after each step
+
+    // A block that stops early is taken 8 cycles after the compare in which its center stayed, one that runs every
+    // step in its last compare.
+    function int search_cycles(int step_cycles);
+      return steps_run * step_cycles + (stopped_early ? 8 : 0);
+    endfunction
   endclass
 
   class forktail_evaluator;
@@ -378,12 +392,16 @@
       return cost_cache[key];
     endfunction
 
-    // The target must have been formed for the same block.
-    function forktail_outcome search(forktail_config search_config);
+    // The target must have been formed for the same block. With stop_early clear the search runs every step and
+    // ignores the margin, as revision A0 does.
+    function forktail_outcome search(forktail_config search_config, bit stop_early = 1);
       forktail_outcome outcome = new();
       int center_x = 0;
       int center_y = 0;
       int center_cost = COST_MAX;
+      int bound = COST_MAX;
+      int margin = stop_early ? search_config.margin : 0;
+      bit moved;
       int step_x[4] = '{0, -1, 1, 0};
       int step_y[4] = '{-1, 0, 0, 1};
       logic [16:0] vector_x;
@@ -401,12 +419,19 @@
             best_direction = d;
           end
         end
-        if (best_direction >= 0 && best < center_cost) begin
+        moved = best_direction >= 0 && best < bound;
+        if (moved) begin
           center_x += step_x[best_direction];
           center_y += step_y[best_direction];
           center_cost = best;
+          bound = best > margin ? best - margin : 0;
         end
         outcome.step_cost.push_back(center_cost);
+        outcome.steps_run = step + 1;
+        if (stop_early && !moved && step < settings.steps - 1) begin
+          outcome.stopped_early = 1;
+          break;
+        end
       end
 
       outcome.final_dx = center_x;
diff -Nru a/tb/forktail_tb.sv b/tb/forktail_tb.sv
--- a/tb/forktail_tb.sv
+++ b/tb/forktail_tb.sv
@@ -57,6 +57,12 @@
   localparam int  PLAIN_MIXED = 0;
   localparam int  PLAIN_NEVER = 1;
   localparam int  PLAIN_ALWAYS = 2;
+  localparam int  TIMING_OFF = 0;
+  localparam int  TIMING_LOOSE = 1;
+  localparam int  TIMING_STRICT = 2;
+  localparam int  TIMING_LATE_WINDOW = 3;
+  localparam int  FRONT_END_CYCLES = 64;
+  localparam int  LOADED_FLAG_CYCLES = 16;
 
   // BENCH OBJECTS
   class bench_block extends forktail_block;
@@ -75,6 +81,12 @@
     int          refine_x = 0;
     int          refine_y = 0;
     logic [33:0] final_motion;
+    longint      source_done = -1;    // cycles of the last source, window and patch beats
+    longint      window_done = -1;
+    longint      patch_done = -1;
+    longint      result_shown = -1;   // first cycle with its result valid
+    int          timing = TIMING_LOOSE;
+    int          required_margin = -1;
   endclass
 
   class fmv_item;
@@ -144,6 +156,7 @@
     random_stream motion_random;
     random_stream result_random;
     random_stream register_random;
+    random_stream refine_random;
 
     // stream queues
     beat64_t      src_queue[$];
@@ -153,6 +166,8 @@
     bench_block   issued[$];
     bench_block   src_order[$];
     bench_block   patch_order[$];
+    bench_block   window_order[2][$];
+    bench_block   patch_owner[$];     // one entry for each beat in patch_queue
 
     // counts since the core reset
     int     issued_count = 0;
@@ -168,6 +183,15 @@
     longint last_fmv_time = 0;
     longint result_cycles[$];
     bit     src_packet_start = 1;
+    longint result_offered = -1;
+    longint previous_shown = -1;
+    longint previous_taken = -1;
+    int     blocks_timed = 0;
+    int     stopped_total = 0;
+    int     walked_total = 0;
+    int     stopped_at[16];
+    int     early_stops = 0;
+    longint worst_timing_slack = 1 << 30;
     int     above_cover[512];
     int     left_cover[2][8];
 
@@ -194,6 +218,12 @@
     int  plain_mode = PLAIN_MIXED;
     int  watchdog_cycles = 40000;
     bit  check_early_fill = 0;
+    bit  window_hold = 0;
+    bit  result_hold = 0;
+    bit  margin_zero = 0;
+    bit  fixed_settings = 0;
+    logic [7:0] revision = 8'hB0;     // 0xA0 runs the bench against A0's RTL
+    bit  time_blocks = 0;
 
     // window fill
     int  segments_done[2];
@@ -217,6 +247,7 @@
       motion_random = new(seed, 4);
       result_random = new(seed, 5);
       register_random = new(seed, 6);
+      refine_random = new(seed, 7);
     endfunction
 
     function int unsigned random_word();
@@ -296,7 +327,7 @@
     endfunction
 
     function logic [31:0] expected_register(int index);
-      if (index == 0) return {16'h4654, 8'hA0, 4'h0, 4'(pixels_per_cycle)};
+      if (index == 0) return {16'h4654, revision, 4'h0, 4'(pixels_per_cycle)};
       return current_config.read(index);
     endfunction
 
@@ -304,6 +335,12 @@
       issued.delete();
       src_order.delete();
       patch_order.delete();
+      window_order[0].delete();
+      window_order[1].delete();
+      patch_owner.delete();
+      result_offered = -1;
+      previous_shown = -1;
+      previous_taken = -1;
       fmv_queue.delete();
       src_queue.delete();
       win_queue.delete();
@@ -329,7 +366,11 @@
         headers_since_reset++;
       end
       src_packet_start = beat.last;
-      if (beat.last && src_order.size() > 0) void'(src_order.pop_front());
+      if (beat.last && src_order.size() > 0) begin
+        src_order[0].source_done = cycle;
+        if (src_order[0].tiles.size() == 0) src_order[0].patch_done = cycle;
+        void'(src_order.pop_front());
+      end
     endfunction
 
     function void window_taken(window_beat_t beat);
@@ -344,9 +385,18 @@
       if (beat.last) begin
         segments_done[context_index]++;
         early_beats = 0;
+        if (window_order[context_index].size() > 0) window_order[context_index].pop_front().window_done = cycle;
       end
     endfunction
 
+    function void patch_taken();
+      bench_block owner;
+      void'(patch_queue.pop_front());
+      if (patch_owner.size() == 0) return;
+      owner = patch_owner.pop_front();
+      owner.patch_done = cycle;
+    endfunction
+
     function void motion_taken(fmv_item item);
       if (item.block == null) begin
         bogus_taken++;
@@ -371,6 +421,7 @@
           if (n == b.corrupt_tile) corrupt_header(b.tiles[n], b.corrupt_field);
           b.tiles[n].beats(patch_queue);
         end
+        while (patch_owner.size() < patch_queue.size()) patch_owner.push_back(b);
         void'(patch_order.pop_front());
       end
     endfunction
@@ -398,7 +449,15 @@
       end
       b = issued.pop_front();
       b.result_time = $realtime;
+      b.result_shown = result_offered < 0 ? cycle : result_offered;
+      result_offered = -1;
       outcome = check_result(b, seen);
+      check_block_time(b, outcome);
+      if (outcome.stopped_early) stopped_at[outcome.steps_run]++;
+      stopped_total += outcome.stopped_early;
+      walked_total += !outcome.stopped_early;
+      previous_shown = b.result_shown;
+      previous_taken = cycle;
       results_since_reset++;
       results_total++;
       plain_results += !seen.overlapped;
@@ -406,11 +465,7 @@
       result_cycles.push_back(cycle);
       last_progress = cycle;
 
-      // finalized motion with a 1/8-pel refinement
-      if (!b.fixed_refine) begin
-        b.refine_x = result_random.chance(10) ? result_random.range(-64, 64) : result_random.range(-7, 7);
-        b.refine_y = result_random.chance(10) ? result_random.range(-64, 64) : result_random.range(-7, 7);
-      end
+      // finalized motion with its 1/8-pel refinement
       b.final_motion[16:0] = 17'(int'($signed(outcome.result.mv_x)) + b.refine_x);
       b.final_motion[33:17] = 17'(int'($signed(outcome.result.mv_y)) + b.refine_y);
       delay = b.fmv_delay >= 0 ? b.fmv_delay : result_random.range(fmv_delay_min, fmv_delay_max);
@@ -429,6 +484,48 @@
       fmv_queue.push_back(item);
     endfunction
 
+    function void result_waiting();
+      if (result_offered < 0) result_offered = cycle;
+    endfunction
+
+    // A block that was ready when the previous result came out must deliver no sooner than its search time, steps of
+    // N/P + 8 cycles and 8 more if it stopped early, and no later than the boundary allowance of 8 after that. Ready
+    // means its last window beat at least LOADED_FLAG_CYCLES and its last source and patch beats at least
+    // FRONT_END_CYCLES before that result.
+    function void check_block_time(bench_block b, forktail_outcome outcome);
+      longint start = previous_shown;
+      longint allowed;
+      longint taken;
+      bit ready;
+      int step_cycles = b.width * b.height / pixels_per_cycle + 8;
+      int search_cycles = outcome.search_cycles(step_cycles);
+      if (b.timing == TIMING_OFF || (b.timing == TIMING_LOOSE && !time_blocks)) return;
+      // A segment that came after the previous result starts the block.
+      if (b.timing == TIMING_LATE_WINDOW && b.window_done > start) start = b.window_done;
+      ready = start >= 0 && previous_taken == previous_shown && b.window_done >= 0 && b.source_done >= 0
+              && b.patch_done >= 0 && b.source_done + FRONT_END_CYCLES <= start && b.patch_done + FRONT_END_CYCLES <= start;
+      if (b.timing != TIMING_LATE_WINDOW && b.window_done + LOADED_FLAG_CYCLES > start) ready = 0;
+      if (!ready) begin
+        if (b.timing != TIMING_LOOSE)
+          fail($sformatf("bench: block %0d was not ready at the boundary (source %0d, window %0d, patches %0d, previous result %0d shown, %0d taken)",
+                         b.serial, b.source_done, b.window_done, b.patch_done, previous_shown, previous_taken));
+        return;
+      end
+      taken = b.result_shown - start;
+      allowed = search_cycles + 8;
+      blocks_timed++;
+      early_stops += outcome.stopped_early;
+      if (allowed - taken < worst_timing_slack) worst_timing_slack = allowed - taken;
+      if (taken > allowed)
+        fail($sformatf("block %0d (%0dx%0d) ran %0d steps%s and its result came %0d cycles after the block could start, allowed %0d",
+                       b.serial, b.width, b.height, outcome.steps_run, outcome.stopped_early ? ", stopping early," : "",
+                       taken, allowed));
+      else if (taken < search_cycles)
+        fail($sformatf("block %0d (%0dx%0d) ran %0d steps%s but its result came %0d cycles after the block could start, at least %0d",
+                       b.serial, b.width, b.height, outcome.steps_run, outcome.stopped_early ? ", stopping early," : "",
+                       taken, search_cycles));
+    endfunction
+
     function string describe_result(result_t r);
       return $sformatf("mv (%0d, %0d)/8 cost %0d overlapped %0d ctx %0d tag %0d", $signed(r.mv_x), $signed(r.mv_y),
                        r.cost, r.overlapped, r.ctx, r.tag);
@@ -463,12 +560,15 @@
       evaluator.form_target(b);
       for (int i = matched_point; i < history.size(); i++) begin
         if (history[i].from_time > b.result_time || history[i].until_time < b.header_time) continue;
+        if (b.required_margin >= 0 && history[i].settings.margin != b.required_margin) continue;
         if (tried != null && tried.same(history[i].settings)) continue;
         tried = history[i].settings;
-        outcome = evaluator.search(history[i].settings);
+        outcome = evaluator.search(history[i].settings, revision != 8'hA0);
         if (first == null) first = outcome;
         if (outcome.result == seen) begin
           matched_point = i;
+          if (tried.margin == 0 && evaluator.search(tried, 0).result != outcome.result)
+            fail($sformatf("model: block %0d with margin 0 differs from the search without early stop", b.serial));
           return outcome;
         end
       end
@@ -699,6 +799,12 @@
     function void issue(bench_block b);
       b.serial = issued_count;
       b.tag = issued_count % 64;
+      // The refinement is drawn here and not with the result, so that the content of later blocks does not depend on
+      // when results come, and A0 and B0 see the same blocks.
+      if (!b.fixed_refine) begin
+        b.refine_x = refine_random.chance(10) ? refine_random.range(-64, 64) : refine_random.range(-7, 7);
+        b.refine_y = refine_random.chance(10) ? refine_random.range(-64, 64) : refine_random.range(-7, 7);
+      end
       issued_count++;
       b.dependency = dependency_of(b);
       for (int i = 0; i < b.width / 8; i++) above_cover[b.above_unit(i)] = b.serial;
@@ -708,6 +814,7 @@
       issued.push_back(b);
       src_order.push_back(b);
       patch_order.push_back(b);
+      window_order[b.ctx].push_back(b);
       b.source_beats(src_queue);
       push_window(b);
     endfunction
@@ -752,6 +859,9 @@
       lookahead = 4;
       plain_mode = PLAIN_MIXED;
       check_early_fill = 0;
+      window_hold = 0;
+      result_hold = 0;
+      time_blocks = 0;
     endfunction
 
     function void busy_knobs();
@@ -766,12 +876,70 @@
       patch_delay_max = random_range(0, 300);
       lookahead = random_range(2, 8);
     endfunction
+
+    // Half the margins are 0 to 15, so that blocks still walk.
+    function logic [7:0] spread_margin(logic [7:0] drawn);
+      case (drawn[7:6])
+        0: return 0;
+        1: return {6'h0, drawn[1:0]};
+        2: return {4'h0, drawn[3:0]};
+        default: return drawn;
+      endcase
+    endfunction
+
+    // B0 BLOCKS
+    // A flat window gives every candidate the same distortion, so a candidate costs lambda times its rate plus a
+    // constant, and the search walks one pel a step towards a predictor that lies distance pels to the right.
+    function bench_block flat_block(int wcode, int hcode, bit ctx, int x, int distance, bit exact);
+      bench_block b = make_block(wcode, hcode, ctx, x, 0, 0, 0, CONTENT_FLAT);
+      if (exact) paint(b, AREA_SOURCE, PAINT_LEVEL, b.window[0][0]);
+      b.px = random_range(1, 63 - b.width - distance);
+      b.py = random_range(1, 63 - b.height);
+      b.pred_x = b.start_x + distance;
+      b.pred_y = b.start_y;
+      b.plain_cost = COST_MAX;
+      b.partial_window = 1;
+      b.reach = current_config.steps;
+      return b;
+    endfunction
+
+    // The start lies partly outside the segment, so no candidate of step 1 is valid.
+    function bench_block stranded_block(int wcode, int hcode, bit ctx, int x);
+      bench_block b = make_block(wcode, hcode, ctx, x, 0, 0, 0, CONTENT_SMOOTH);
+      b.px = random_range(66 - b.width, 63);
+      b.partial_window = 1;
+      b.reach = 1;
+      b.plain_cost = random_range(0, 1) ? COST_MAX : random_range(0, 60000);
+      return b;
+    endfunction
+
+    // The source is the window at the start position, so the start is the best position.
+    function bench_block start_best_block(int wcode, int hcode, bit ctx, int x);
+      bench_block b = make_block(wcode, hcode, ctx, x, 0, 0, 0, CONTENT_SMOOTH);
+      for (int r = 0; r < b.height; r++)
+        for (int c = 0; c < b.width; c++) b.source[r][c] = b.window[b.py + r][b.px + c];
+      b.pred_x = b.start_x;
+      b.pred_y = b.start_y;
+      b.plain_cost = COST_MAX;
+      b.partial_window = 1;
+      b.reach = 2;
+      return b;
+    endfunction
+
+    // Outcome of a block without neighbors under given settings, before it is issued.
+    function forktail_outcome predict(bench_block b, forktail_config settings);
+      b.tag = issued_count % 64;
+      evaluator.form_target(b);
+      return evaluator.search(settings);
+    endfunction
   endclass
 
   bench_environment env = new();
 
   // RUN OPTIONS
   string test_name = "workload";
+  string test_list;
+  int    list_start = 0;
   int    seed = 1;
   real   power_up_ns = 100.0;
   int    block_total = 0;
@@ -820,7 +988,7 @@
     if (win_valid && !win_ready && rst_n) env.fill_waits++;
     if (win_valid && win_ready) env.window_taken(env.win_queue.pop_front());
     if (!win_valid || win_ready) begin
-      if (env.win_queue.size() > 0 && !env.window_random.chance(env.win_stall)) begin
+      if (env.win_queue.size() > 0 && !env.window_hold && !env.window_random.chance(env.win_stall)) begin
         win_valid <= 1;
         win_addr <= env.win_queue[0].addr;
         win_data <= env.win_queue[0].data;
@@ -833,7 +1001,7 @@
 
   // PATCH DRIVER
   always @(posedge clk) begin
-    if (patch_valid && patch_ready) void'(env.patch_queue.pop_front());
+    if (patch_valid && patch_ready) env.patch_taken();
     if (!patch_valid || patch_ready) begin
       if (env.patch_queue.size() > 0 && !env.patch_random.chance(env.patch_stall)) begin
         patch_valid <= 1;
@@ -861,8 +1029,9 @@
 
   // RESULT CONSUMER
   always @(posedge clk) begin
+    if (res_valid && rst_n) env.result_waiting();
     if (res_valid && res_ready && rst_n) env.take_result(res_data);
-    res_ready <= rst_n && !env.result_random.chance(env.res_stall);
+    res_ready <= rst_n && !env.result_random.chance(env.res_stall) && !env.result_hold;
   end
 
   // PROTOCOL MONITORS
@@ -1026,6 +1195,7 @@
     request.write = write;
     request.index = index;
     request.data = data;
+    if (env.margin_zero && index == 1) request.data[23:16] = 0;
     request.at_once = at_once;
     register_requests.push_back(request);
     ->register_request_posted;
@@ -1061,7 +1231,7 @@
   task automatic read_id();
     logic [31:0] data;
     reg_read(0, data);
-    if (data[31:8] !== 24'h4654A0 || data[7:4] !== 0 || !(data[3:0] inside {2, 4})) env.fail($sformatf("ID reads %h", data));
+    if (data[31:8] !== {16'h4654, env.revision} || data[7:4] !== 0 || !(data[3:0] inside {2, 4})) env.fail($sformatf("ID reads %h", data));
     else env.pixels_per_cycle = data[3:0];
   endtask
 
@@ -1152,6 +1322,7 @@
     env.lookahead = 6;
     env.plain_mode = PLAIN_NEVER;
     env.check_early_fill = 1;
+    env.time_blocks = 1;
     env.result_cycles.delete();
     for (int index = 0; index < blocks_per_context; index++)
       for (int ctx = 0; ctx < 2; ctx++) issue_when_room(env.workload_block(index, ctx));
@@ -1162,6 +1333,8 @@
     $display("FIGURE pixels_per_cycle %0d", env.pixels_per_cycle);
     $display("workload: %0d blocks, %0d with both neighbors, block_cycles %0d against %0d, early window beats at most %0d",
              env.result_cycles.size(), env.both_neighbors, worst, goal, env.early_beats_worst);
+    $display("workload: %0d blocks timed from the previous result, %0d of them stopped early, least slack %0d cycles",
+             env.blocks_timed, env.early_stops, env.blocks_timed > 0 ? env.worst_timing_slack : 0);
     check_status_idle(0, 0, "workload");
   endtask
 
@@ -1183,11 +1356,19 @@
       if (choice < 30) begin
         int steps = draw.chance(30) ? 0 : draw.chance(30) ? 15 : draw.range(1, 15);
         int lambda = draw.chance(30) ? draw.range(0, 8) : draw.range(0, 255);
-        reg_write(1, {8'(draw.word()), 8'(draw.word()), 8'(lambda), 4'(draw.word()), 4'(steps)});
+        data = {8'(draw.word()), 8'(draw.word()), 8'(lambda), 4'(draw.word()), 4'(steps)};
+        data[23:16] = env.spread_margin(data[23:16]);
+        if (env.fixed_settings) data = env.current_config.read(1);
+        reg_write(1, data);
       end else if (choice < 45) begin
-        reg_write(2, {16'(draw.word()), 16'(draw.chance(50) ? draw.range(0, 300) : draw.word())});
+        data = {16'(draw.word()), 16'(draw.chance(50) ? draw.range(0, 300) : draw.word())};
+        if (env.fixed_settings) data = env.current_config.read(2);
+        reg_write(2, data);
       end else if (choice < 65) begin
-        reg_write(draw.range(4, 7), draw.word());
+        index = draw.range(4, 7);
+        data = draw.word();
+        if (env.fixed_settings) data = env.current_config.read(index);
+        reg_write(index, data);
       end else if (choice < 80) begin
         low = env.results_since_reset;
         reg_read(3, data);
@@ -1453,7 +1634,7 @@
     check_status_idle(0, 0, "reset values");
     for (int index = 8; index < 256; index += 37) expect_register(index, 0, "unlisted index");
     reg_write(1, 32'hFFFF_FF00);
-    expect_register(1, 32'h0000_FF01, "SEARCH_CTRL with STEPS 0 and MARGIN set");
+    expect_register(1, env.expected_register(1), "SEARCH_CTRL with STEPS 0 and MARGIN set");
     reg_write(1, 32'h0000_200F);
     expect_register(1, 32'h0000_200F, "SEARCH_CTRL with STEPS 15");
     reg_write(2, 32'hFFFF_1234);
@@ -1784,6 +1965,10 @@
       previous = env.current_config.read(2);
       value = {16'h0, previous[15:0] ^ 16'hA5C3};
       if (kind == 1) env.issue(env.short_block(0, 8));
+
+      // The result of the block taken right after a core reset is held until the read-back below has settled whether
+      // the write was lost, because a block that stops early can finish before that read.
+      env.result_hold = kind != 1;
       fork
         reg_access(1, 2, value, data, completed, 0, kind == 1);
         begin
@@ -1823,6 +2008,7 @@
                                 ack_time - (kind == 1 ? reg_reset_fall : core_reset_fall)));
       end
       expect_register(1, env.current_config.read(1), $sformatf("reset sweep %0d, offset %0.2f ns", kind, offset));
+      env.result_hold = 0;
       drain("reset sweep");
     end
     check_settings($sformatf("reset sweep %0d", kind));
@@ -1902,14 +2088,291 @@
     check_status_idle(0, 0, "reset_both end");
   endtask
 
+  // B0: MARGIN RULE
+  int b0_column = 0;
+
+  task automatic require_margins();
+    if (env.margin_zero) env.fail($sformatf("%s needs MARGIN and takes no +margin_zero", test_name));
+  endtask
+
+  // Settings are written with no block in the unit, so that every block copies them.
+  task automatic b0_settings(input int steps, input int lambda, input int margin);
+    drain("settings");
+    reg_write(1, {8'h0, 8'(margin), 8'(lambda), 4'h0, 4'(steps)});
+  endtask
+
+  function automatic int next_column();
+    b0_column = (b0_column + 4) % 512;
+    return b0_column;
+  endfunction
+
+  task automatic issue_flat(input int wcode, input int hcode, input int distance, input bit exact);
+    issue_when_room(env.flat_block(wcode, hcode, b0_column[2], next_column(), distance, exact));
+  endtask
+
+  task automatic run_b0_margin();
+    int margins[3] = '{0, 1, 255};
+    int lambdas[4] = '{1, 3, 200, 0};
+    int content;
+    bench_block b;
+    env.quiet_knobs();
+    env.plain_mode = PLAIN_NEVER;
+    require_margins();
+
+    // margins 0, 1 and 255 on ordinary content
+    foreach (margins[m]) begin
+      b0_settings(8, 4, margins[m]);
+      for (int n = 0; n < 12; n++) begin
+        content = n % 3 == 0 ? CONTENT_RANDOM : n % 3 == 1 ? CONTENT_SMOOTH : CONTENT_FLAT;
+        b = env.make_block(env.random_range(0, 2), env.random_range(0, 2), n % 2, next_column(), 0, 0, 0, content);
+        if (n % 4 == 3) b.plain_cost = env.random_range(0, 3000);
+        issue_when_room(b);
+      end
+    end
+
+    // a neighbor that beats the center by exactly the margin, then by one more
+    foreach (lambdas[l]) begin
+      for (int variant = 0; variant < 2; variant++) begin
+        b0_settings(8, lambdas[l], lambdas[l] > 0 ? lambdas[l] - variant : 0);
+        for (int n = 0; n < 6; n++) issue_flat(env.random_range(0, 2), env.random_range(0, 2), 2 + n, n % 2);
+      end
+    end
+
+    // center costs at and below the margin: with lambda 1 and an exact source the center costs its distance
+    foreach (margins[m]) begin
+      b0_settings(8, 1, margins[m] == 0 ? 4 : margins[m]);
+      for (int distance = 0; distance < 8; distance++) issue_flat(env.random_range(0, 2), env.random_range(0, 2), distance, 1);
+    end
+    b0_settings(15, 2, 9);
+    for (int distance = 3; distance < 9; distance++) issue_flat(distance % 3, (distance + 1) % 3, distance, 1);
+
+    // start position already best
+    foreach (margins[m]) begin
+      b0_settings(8, 4, margins[m]);
+      for (int n = 0; n < 4; n++) begin
+        issue_when_room(env.start_best_block(n % 3, (n + 1) % 3, b0_column[2], next_column()));
+        issue_flat(n % 3, n % 2, 0, n % 2);
+      end
+    end
+
+    // rate entries 17 apart at lambda 16, so that every step beats the largest margin
+    for (int index = 4; index < 8; index++)
+      reg_write(index, {8'(68 * index - 221), 8'(68 * index - 238), 8'(68 * index - 255), 8'(68 * index - 272)});
+    b0_settings(15, 16, 255);
+    for (int n = 0; n < 4; n++) issue_flat(n % 3, 1, 3 + 3 * n, 1);
+    for (int n = 0; n < 4; n++) issue_when_room(env.make_block(n % 3, 1, n % 2, next_column(), 0, 0, 0, CONTENT_SMOOTH));
+    drain("rate steps above the margin");
+    for (int index = 4; index < 8; index++)
+      reg_write(index, {8'(4 * index - 13), 8'(4 * index - 14), 8'(4 * index - 15), 8'(4 * index - 16)});
+
+    report_stops();
+    check_settings("b0_margin end");
+    check_status_idle(0, 0, "b0_margin end");
+  endtask
+
+  task automatic report_stops();
+    string counts = "";
+    for (int step = 1; step < 16; step++)
+      if (env.stopped_at[step] > 0) counts = {counts, $sformatf(" %0d at step %0d,", env.stopped_at[step], step)};
+    $display("%s: %0d blocks stopped early (%s), %0d ran every step", test_name, env.stopped_total, counts.substr(1, counts.len() - 2),
+             env.walked_total);
+    if (env.stopped_total == 0 || env.walked_total == 0)
+      env.fail($sformatf("bench: %0d blocks stopped early and %0d ran every step, where both kinds are needed",
+                         env.stopped_total, env.walked_total));
+  endtask
+
+  // A pacer runs long enough for the measured block behind it to be ready when it ends, so that the measured block's
+  // result time counts from the pacer's result.
+  task automatic issue_timed(input bench_block measured, input bit paced = 1);
+    bench_block pacer;
+    if (paced) begin
+      pacer = env.flat_block(2, 2, !measured.ctx, next_column(), 14, 0);
+      pacer.timing = TIMING_OFF;
+      issue_when_room(pacer);
+    end
+    measured.timing = TIMING_STRICT;
+    issue_when_room(measured);
+  endtask
+
+  task automatic run_b0_stop();
+    int steps_list[3] = '{1, 2, 15};
+    int steps;
+    bench_block early;
+    bench_block next;
+    realtime write_ack;
+    env.quiet_knobs();
+    env.plain_mode = PLAIN_NEVER;
+    env.lookahead = 3;
+    require_margins();
+
+    // stops at step 1, 2, STEPS - 1 and STEPS
+    foreach (steps_list[k]) begin
+      steps = steps_list[k];
+      b0_settings(steps, 1, 0);
+      issue_timed(env.stranded_block(k % 3, 1, 1, next_column()));
+      issue_timed(env.stranded_block(2, k % 3, 1, next_column()));
+      issue_timed(env.flat_block(1, 1, 1, next_column(), 0, 1));
+      issue_timed(env.flat_block(0, 2, 1, next_column(), 1, 1));
+      issue_timed(env.flat_block(2, 0, 1, next_column(), steps > 2 ? steps - 2 : 1, 1));
+      issue_timed(env.flat_block(1, 2, 1, next_column(), steps - 1, 1));
+      issue_timed(env.flat_block(0, 0, 1, next_column(), steps, 0));
+      issue_timed(env.flat_block(2, steps > 1 ? 2 : 1, 1, next_column(), steps, 1));
+      issue_timed(env.start_best_block(1, 1, 1, next_column()));
+    end
+
+    // early ends at step 2 that meet the next block's start
+    b0_settings(8, 1, 1);
+    for (int n = 0; n < 3; n++) begin
+      issue_timed(env.flat_block(2, 2, 1, next_column(), 5, 1));
+      issue_timed(env.flat_block(n % 2, n % 3, 0, next_column(), 4, 0), 0);
+    end
+
+    // early end while the next block's segment is held back
+    for (int n = 0; n < 2; n++) begin
+      early = env.flat_block(2, 2, 1, next_column(), 5, 1);
+      issue_timed(early);
+      while (env.win_queue.size() > 0 || win_valid) @(posedge clk);
+      env.window_hold = 1;
+      next = env.flat_block(1, n, 0, next_column(), 3, 1);
+      next.timing = TIMING_LATE_WINDOW;
+      env.issue(next);
+      while (early.result_time == 0) @(posedge clk);
+      wait_cycles(20 + 30 * n);
+      env.window_hold = 0;
+      drain("held segment");
+      if (next.window_done <= early.result_shown)
+        env.fail($sformatf("bench: block %0d had its segment before block %0d ended", next.serial, early.serial));
+    end
+
+    // early end while the next block's target waits for its patches
+    env.issue(env.make_block(1, 1, 0, 200, 0, 0, 0, CONTENT_SMOOTH));
+    drain("neighbor entries");
+    env.patch_delay_min = 700;
+    env.patch_delay_max = 900;
+    early = env.flat_block(2, 2, 1, next_column(), 5, 1);
+    issue_timed(early);
+    next = env.make_block(1, 1, 0, 202, 0, 0, 1, CONTENT_SMOOTH);
+    env.issue(next);
+    env.issue(env.make_block(1, 1, 0, 200, 2, 1, 0, CONTENT_SMOOTH));
+    drain("late target");
+    if (next.tiles.size() == 0 || next.patch_done <= early.result_shown)
+      env.fail($sformatf("bench: block %0d had its patches before block %0d ended", next.serial, early.serial));
+    env.patch_delay_min = 0;
+    env.patch_delay_max = 0;
+
+    // early end while a rate-table write waits
+    for (int n = 0; n < 3; n++) begin
+      early = env.flat_block(2 - n / 2, 2 - n % 2, 1, next_column(), 5, 1);
+      next = env.flat_block(n / 2, n % 2, 0, next_column(), 4, 1);
+      fork
+        begin
+          issue_timed(early);
+          issue_timed(next, 0);
+        end
+        begin
+          while (env.results_since_reset == 0 || env.issued.size() == 0 || env.issued[0] != early) @(posedge clk);
+          reg_write(7, 32'h0F0E_0D0C + n);
+          write_ack = reg_ack_time;
+        end
+      join
+      drain("rate-table write at an early end");
+      if (write_ack < early.result_time)
+        env.fail($sformatf("a rate-table write was acknowledged at %0.1f ns, before block %0d ended at %0.1f ns",
+                           write_ack, early.serial, early.result_time));
+    end
+    reg_write(7, 32'h0F0E_0D0C);
+
+    $display("b0_stop: %0d blocks timed, least slack %0d cycles", env.blocks_timed, env.worst_timing_slack);
+    report_stops();
+    check_settings("b0_stop end");
+    check_status_idle(0, 0, "b0_stop end");
+  endtask
+
+  // A block started before a MARGIN write keeps the old margin and the next block takes the new one.
+  task automatic margin_write_during_block(input int old_margin, input int new_margin);
+    bench_block running;
+    bench_block waiting;
+    forktail_config old_settings;
+    forktail_config new_settings;
+    logic [31:0] data;
+    longint start;
+    b0_settings(15, 1, old_margin);
+    old_settings = env.current_config.copy();
+    new_settings = old_settings.copy();
+    new_settings.margin = new_margin;
+    running = env.flat_block(2, 2, 0, next_column(), 6, 1);
+    waiting = env.flat_block(1, 1, 1, next_column(), 6, 1);
+    if (env.predict(running, old_settings).result == env.predict(running, new_settings).result)
+      env.fail("bench: the running block does not tell the two margins apart");
+    running.required_margin = old_margin;
+    waiting.required_margin = new_margin;
+    env.issue(running);
+    env.issue(waiting);
+    start = env.cycle;
+    data = 0;
+    while (!data[0] && env.cycle - start < 5000) reg_read(3, data);
+    reg_write(1, {8'h0, 8'(new_margin), 8'h01, 8'h0F});
+    if (!data[0] || running.result_time != 0)
+      env.fail($sformatf("bench: the MARGIN write was acknowledged at %0.1f ns, not while block %0d ran", reg_ack_time,
+                         running.serial));
+    drain("MARGIN written during a block");
+  endtask
+
+  task automatic run_b0_regs();
+    logic [31:0] data;
+    env.quiet_knobs();
+    env.plain_mode = PLAIN_NEVER;
+    require_margins();
+
+    // reset value, read back and ID
+    expect_register(1, 32'h0000_0408, "SEARCH_CTRL reset value");
+    reg_read(0, data);
+    if (data !== {24'h4654B0, 4'h0, 4'(env.pixels_per_cycle)}) env.fail($sformatf("ID reads %h", data));
+    reg_write(1, 32'hFFFF_FFFF);
+    expect_register(1, 32'h00FF_FF0F, "SEARCH_CTRL after a write of ones");
+    for (int bit_index = 0; bit_index < 8; bit_index++) begin
+      reg_write(1, {8'hA5, 8'(1 << bit_index), 8'h04, 8'h08});
+      expect_register(1, {8'h00, 8'(1 << bit_index), 8'h04, 8'h08}, "MARGIN with one bit set");
+    end
+    reg_write(1, 32'h0000_0408);
+    expect_register(1, 32'h0000_0408, "MARGIN written back to 0");
+
+    // a register reset keeps MARGIN, a core reset clears it
+    reg_write(1, 32'h0066_0408);
+    register_reset_assert();
+    #(RESET_MIN_NS);
+    register_reset_release();
+    expect_register(1, 32'h0066_0408, "MARGIN after a register reset");
+    step_off_edges();
+    core_reset_assert();
+    #(RESET_MIN_NS);
+    core_reset_release();
+    expect_register(1, 32'h0000_0408, "MARGIN after a core reset");
+    env.issue(env.flat_block(1, 1, 0, next_column(), 3, 1));
+    env.issue(env.flat_block(1, 1, 1, next_column(), 3, 1));
+    drain("after the core reset");
+
+    // writes during a block
+    margin_write_during_block(0, 255);
+    margin_write_during_block(255, 0);
+    margin_write_during_block(0, 1);
+
+    check_settings("b0_regs end");
+    check_status_idle(0, 0, "b0_regs end");
+  endtask
+
   // MAIN
   initial begin
     void'($value$plusargs("test=%s", test_name));
+    test_list = test_name;
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("blocks=%d", block_total));
     void'($value$plusargs("period_ns=%f", period_ns));
     env.keep_going = $test$plusargs("keep_going");
     trace_outputs = $test$plusargs("trace");
+    env.margin_zero = $test$plusargs("margin_zero");
+    env.fixed_settings = $test$plusargs("fixed_settings");
+    if ($test$plusargs("revision_a0")) env.revision = 8'hA0;
     env.segment_size = 64;
     env.seed_random(seed);
     reg_phase_ns = env.random_range(0, 9) + 0.05 + 0.1 * env.random_range(0, 3);
@@ -1939,19 +2402,28 @@
     read_id();
     $display("test %s seed %0d period %0.3f ns, P = %0d", test_name, seed, period_ns, env.pixels_per_cycle);
 
-    case (test_name)
-      "workload": run_workload();
-      "random": run_random();
-      "adjacent": run_adjacent();
-      "window": run_window();
-      "extremes": run_extremes();
-      "regs": run_regs();
-      "edges": run_edges();
-      "reset_core": run_reset_core();
-      "reset_reg": run_reset_reg();
-      "reset_both": run_reset_both();
-      default: env.fail($sformatf("unknown test %s", test_name));
-    endcase
+    // A run may hold several tests, with commas between their names.
+    for (int i = 0; i <= test_list.len(); i++) begin
+      if (i < test_list.len() && test_list[i] != ",") continue;
+      test_name = test_list.substr(list_start, i - 1);
+      list_start = i + 1;
+      case (test_name)
+        "workload": run_workload();
+        "random": run_random();
+        "adjacent": run_adjacent();
+        "window": run_window();
+        "extremes": run_extremes();
+        "regs": run_regs();
+        "edges": run_edges();
+        "reset_core": run_reset_core();
+        "reset_reg": run_reset_reg();
+        "reset_both": run_reset_both();
+        "b0_margin": run_b0_margin();
+        "b0_stop": run_b0_stop();
+        "b0_regs": run_b0_regs();
+        default: env.fail($sformatf("unknown test %s", test_name));
+      endcase
+    end
 
     $display("%0d results checked, %0d of them plain, in %0d cycles", env.results_total, env.plain_results, env.cycle);
     if (env.errors > 0) $display("BENCH FAIL %0d errors", env.errors);
