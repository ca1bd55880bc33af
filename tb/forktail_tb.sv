`timescale 1ns/1ps

module forktail_tb;
  import forktail_model::*;

  // PINS
  logic         clk = 0;
  logic         rst_n = 0;
  logic         reg_clk = 0;
  logic         reg_rst_n = 0;
  logic         src_valid = 0;
  logic         src_ready;
  logic         src_last = 0;
  logic [63:0]  src_data = 0;
  logic         win_valid = 0;
  logic         win_ready;
  logic         win_last = 0;
  logic [8:0]   win_addr = 0;
  logic [127:0] win_data = 0;
  logic         patch_valid = 0;
  logic         patch_ready;
  logic         patch_last = 0;
  logic [63:0]  patch_data = 0;
  logic         fmv_valid = 0;
  logic         fmv_ready;
  logic [39:0]  fmv_data = 0;
  logic         res_valid;
  logic         res_ready = 0;
  logic [63:0]  res_data;
  logic         reg_req = 0;
  logic         reg_we = 0;
  logic [7:0]   reg_addr = 0;
  logic [31:0]  reg_wdata = 0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 0;
  logic [7:0]   scan_in = 0;
  logic [7:0]   scan_out;

  forktail dut (.*);

  localparam real REG_PERIOD_NS = 10.0;
  localparam real RESET_MIN_NS = 40.0;
  localparam int  CONTENT_RANDOM = 0;
  localparam int  CONTENT_SMOOTH = 1;
  localparam int  CONTENT_FLAT = 2;
  localparam int  CONTENT_EXTREME = 3;
  localparam int  AREA_WINDOW = 0;
  localparam int  AREA_SOURCE = 1;
  localparam int  AREA_PATCHES = 2;
  localparam int  PAINT_LEVEL = 0;
  localparam int  PAINT_RANDOM = 1;
  localparam int  PAINT_CHECKER = 2;
  localparam int  PAINT_COIN = 3;
  localparam int  PAINT_THIRDS = 4;
  localparam int  PAINT_NEAR = 5;
  localparam int  PLAIN_MIXED = 0;
  localparam int  PLAIN_NEVER = 1;
  localparam int  PLAIN_ALWAYS = 2;

  // BENCH OBJECTS
  class bench_block extends forktail_block;
    int          dependency = -1;     // last earlier block whose motion this one reads
    longint      patch_release = -1;
    realtime     header_time = 0;
    realtime     result_time = 0;
    int          corrupt_tile = -1;
    int          corrupt_field = 0;
    bit          partial_window = 0;
    int          reach = 15;
    bit          shuffle_window = 0;
    int          fmv_delay = -1;
    bit          bogus_fmv = 0;
    bit          fixed_refine = 0;
    int          refine_x = 0;
    int          refine_y = 0;
    logic [33:0] final_motion;
  endclass

  class fmv_item;
    logic [39:0] data;
    longint      not_before;
    bench_block  block;               // null for a beat that the unit must drop
  endclass

  class config_point;
    forktail_config settings;
    realtime        from_time;
    realtime        until_time;
  endclass

  class register_request;
    bit          write;
    int          index;
    logic [31:0] data;
    bit          at_once;
    bit          tracked;             // the requester keeps the settings history
    int          point;
    logic [31:0] read_data;
    bit          completed;
    bit          done;
    realtime     request_time;
    realtime     ack_time;
  endclass

  // A private generator keeps a seed's stimulus fixed whatever the simulator does with $urandom.
  class random_stream;
    longint unsigned state;

    function new(int seed, int stream);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D) ^ (64'(stream) * 64'hBF58_476D_1CE4_E5B9);
      repeat (8) void'(word());
    endfunction

    function int unsigned word();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int range(int low, int high);
      return low + int'(word() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return word() % 100 < percent;
    endfunction
  endclass

  // Stimulus, bookkeeping and checks live in one class, because the simulator would inline module functions at every call.
  class bench_environment;
    bit     keep_going = 0;
    int     errors = 0;
    longint cycle = 0;
    int     pixels_per_cycle = 4;
    int     segment_size = 64;        // loop bound held in a variable so that pixel loops are not unrolled

    // random streams
    random_stream main_random;
    random_stream source_random;
    random_stream window_random;
    random_stream patch_random;
    random_stream motion_random;
    random_stream result_random;
    random_stream register_random;

    // stream queues
    beat64_t      src_queue[$];
    window_beat_t win_queue[$];
    beat64_t      patch_queue[$];
    fmv_item      fmv_queue[$];
    bench_block   issued[$];
    bench_block   src_order[$];
    bench_block   patch_order[$];

    // counts since the core reset
    int     issued_count = 0;
    int     fmv_done = 0;
    int     results_since_reset = 0;
    int     headers_since_reset = 0;
    int     results_total = 0;
    int     plain_results = 0;
    int     bogus_taken = 0;
    int     both_neighbors = 0;
    int     fill_waits = 0;
    longint last_progress = 0;
    longint last_fmv_time = 0;
    longint result_cycles[$];
    bit     src_packet_start = 1;
    int     above_cover[512];
    int     left_cover[2][8];

    // model
    forktail_motion    motion = new();
    forktail_evaluator evaluator = new();
    forktail_config    current_config = new();
    config_point       history[$];
    int                matched_point = 0;

    // knobs
    int  src_stall = 0;
    int  win_stall = 0;
    int  patch_stall = 0;
    int  fmv_stall = 0;
    int  res_stall = 0;
    int  fmv_delay_min = 1;
    int  fmv_delay_max = 8;
    int  patch_delay_min = 0;
    int  patch_delay_max = 0;
    bit  fmv_hold = 0;
    bit  patch_hold = 0;
    int  lookahead = 4;
    int  plain_mode = PLAIN_MIXED;
    int  watchdog_cycles = 40000;
    bit  check_early_fill = 0;

    // window fill
    int  segments_done[2];
    int  ctx_results[2];
    int  early_beats = 0;
    int  early_beats_worst = 0;

    function new();
      seed_random(1);
    endfunction

    // RANDOM NUMBERS
    // Each process that can draw in the same time step as another has a stream of its own, because the simulator may
    // order those processes differently in another build of the design, and a shared stream would then hand them other
    // numbers.
    function void seed_random(int seed);
      main_random = new(seed, 0);
      source_random = new(seed, 1);
      window_random = new(seed, 2);
      patch_random = new(seed, 3);
      motion_random = new(seed, 4);
      result_random = new(seed, 5);
      register_random = new(seed, 6);
    endfunction

    function int unsigned random_word();
      return main_random.word();
    endfunction

    function int random_range(int low, int high);
      return main_random.range(low, high);
    endfunction

    function bit chance(int percent);
      return main_random.chance(percent);
    endfunction

    // FAILURE
    function void fail(string reason);
      errors++;
      $display("[%0t] ERROR %s", $realtime, reason);
      if (!keep_going) begin
        $display("BENCH FAIL %s", reason);
        $error("%s", reason);
        $finish;
      end
    endfunction

    // SETTINGS HISTORY
    function void push_config(forktail_config settings, realtime from_time, realtime now);
      config_point point = new();
      if (history.size() > 0) history[history.size() - 1].until_time = now;
      point.settings = settings;
      point.from_time = from_time;
      point.until_time = 1.0e18;
      history.push_back(point);
      current_config = settings;
    endfunction

    function void reset_config(realtime now);
      forktail_config settings = new();
      push_config(settings, now, now);
      matched_point = history.size() - 1;
    endfunction

    function void apply_write(int index, logic [31:0] data, realtime request_time, realtime ack_time);
      forktail_config settings;
      if (index inside {1, 2, 4, 5, 6, 7}) begin
        settings = current_config.copy();
        settings.write(index, data);
        push_config(settings, request_time, ack_time);
      end
    endfunction

    // A write may land any time between its request and its acknowledge, so its point opens at the request and the
    // previous one closes only at the acknowledge.
    function int open_write(int index, logic [31:0] data, realtime request_time);
      forktail_config settings;
      config_point point;
      if (!(index inside {1, 2, 4, 5, 6, 7})) return -1;
      settings = current_config.copy();
      settings.write(index, data);
      point = new();
      point.settings = settings;
      point.from_time = request_time;
      point.until_time = 1.0e18;
      history.push_back(point);
      current_config = settings;
      return history.size() - 1;
    endfunction

    function void close_write(int point, realtime ack_time);
      if (point > 0) history[point - 1].until_time = ack_time;
    endfunction

    function void retract_last_write();
      int last = history.size() - 1;
      history[last].settings = history[last - 1].settings.copy();
      current_config = history[last].settings;
    endfunction

    function logic [31:0] expected_register(int index);
      if (index == 0) return {16'h4654, 8'hA0, 4'h0, 4'(pixels_per_cycle)};
      return current_config.read(index);
    endfunction

    function void clear_bookkeeping();
      issued.delete();
      src_order.delete();
      patch_order.delete();
      fmv_queue.delete();
      src_queue.delete();
      win_queue.delete();
      patch_queue.delete();
      issued_count = 0;
      fmv_done = 0;
      results_since_reset = 0;
      headers_since_reset = 0;
      src_packet_start = 1;
      last_fmv_time = 0;
      foreach (above_cover[e]) above_cover[e] = -1;
      foreach (left_cover[c, e]) left_cover[c][e] = -1;
      segments_done = '{0, 0};
      ctx_results = '{0, 0};
      early_beats = 0;
      motion.forget();
    endfunction

    // STREAM BOOKKEEPING
    function void source_taken(beat64_t beat);
      if (src_packet_start) begin
        if (src_order.size() > 0) src_order[0].header_time = $realtime;
        headers_since_reset++;
      end
      src_packet_start = beat.last;
      if (beat.last && src_order.size() > 0) void'(src_order.pop_front());
    endfunction

    function void window_taken(window_beat_t beat);
      int context_index = beat.addr[8];
      if (check_early_fill && segments_done[context_index] > ctx_results[context_index]) begin
        early_beats++;
        if (early_beats > early_beats_worst) early_beats_worst = early_beats;
        if (early_beats > 8)
          fail($sformatf("window beat %h for context %0d taken while its loaded segment waits for its search",
                         beat.addr, context_index));
      end
      if (beat.last) begin
        segments_done[context_index]++;
        early_beats = 0;
      end
    endfunction

    function void motion_taken(fmv_item item);
      if (item.block == null) begin
        bogus_taken++;
        return;
      end
      if (item.block.serial != fmv_done)
        fail($sformatf("bench: finalized motion of block %0d sent out of order", item.block.serial));
      motion.write(item.block, item.data[33:0]);
      fmv_done++;
    endfunction

    // Patches are fetched only once the finalized motion they depend on has been sent, as a real fetch side must.
    function void release_patches();
      while (patch_order.size() > 0) begin
        bench_block b = patch_order[0];
        if (patch_hold || b.dependency >= fmv_done) return;
        if (b.patch_release < 0) b.patch_release = cycle + patch_random.range(patch_delay_min, patch_delay_max);
        if (cycle < b.patch_release) return;
        motion.read(b);
        foreach (b.tiles[n]) begin
          b.tiles[n].expect_header(b.tile_motion(b.tiles[n]));
          if (n == b.corrupt_tile) corrupt_header(b.tiles[n], b.corrupt_field);
          b.tiles[n].beats(patch_queue);
        end
        void'(patch_order.pop_front());
      end
    endfunction

    function void corrupt_header(forktail_tile tile, int field);
      case (field)
        0: tile.header_vx = tile.header_vx ^ 17'h5;
        1: tile.header_vy = tile.header_vy ^ 17'h3;
        2: tile.header_side = !tile.header_side;
        3: tile.header_half = !tile.header_half;
        default: tile.header_unit = tile.header_unit ^ 9'h1;
      endcase
    endfunction

    // RESULTS
    function void take_result(logic [63:0] data);
      bench_block b;
      forktail_outcome outcome;
      fmv_item item;
      int delay;
      result_t seen = data;
      if (issued.size() == 0) begin
        fail($sformatf("result %h with no block outstanding", data));
        return;
      end
      b = issued.pop_front();
      b.result_time = $realtime;
      outcome = check_result(b, seen);
      results_since_reset++;
      results_total++;
      plain_results += !seen.overlapped;
      ctx_results[b.ctx]++;
      result_cycles.push_back(cycle);
      last_progress = cycle;

      // finalized motion with a 1/8-pel refinement
      if (!b.fixed_refine) begin
        b.refine_x = result_random.chance(10) ? result_random.range(-64, 64) : result_random.range(-7, 7);
        b.refine_y = result_random.chance(10) ? result_random.range(-64, 64) : result_random.range(-7, 7);
      end
      b.final_motion[16:0] = 17'(int'($signed(outcome.result.mv_x)) + b.refine_x);
      b.final_motion[33:17] = 17'(int'($signed(outcome.result.mv_y)) + b.refine_y);
      delay = b.fmv_delay >= 0 ? b.fmv_delay : result_random.range(fmv_delay_min, fmv_delay_max);
      if (last_fmv_time < cycle + delay) last_fmv_time = cycle + delay;
      if (b.bogus_fmv) begin
        item = new();
        item.data = {6'(b.tag + 1), ~b.final_motion};
        item.not_before = last_fmv_time;
        item.block = null;
        fmv_queue.push_back(item);
      end
      item = new();
      item.data = {b.tag[5:0], b.final_motion};
      item.not_before = last_fmv_time;
      item.block = b;
      fmv_queue.push_back(item);
    endfunction

    function string describe_result(result_t r);
      return $sformatf("mv (%0d, %0d)/8 cost %0d overlapped %0d ctx %0d tag %0d", $signed(r.mv_x), $signed(r.mv_y),
                       r.cost, r.overlapped, r.ctx, r.tag);
    endfunction

    // Settings points near the block, and the cost split of the expected position
    function void describe_mismatch(bench_block b, forktail_outcome expected, result_t seen);
      forktail_config probe = current_config.copy();
      int distortion;
      for (int i = 0; i < history.size(); i++)
        if (history[i].from_time <= b.result_time && history[i].until_time >= b.header_time - 3000.0)
          $display("  settings %0d from %0.1f to %0.1f ns: %s gives %s", i, history[i].from_time, history[i].until_time,
                   history[i].settings.describe(), describe_result(evaluator.search(history[i].settings).result));
      $display("  header at %0.1f ns, result at %0.1f ns, start %0d,%0d, predictor %0d,%0d, plain cost %0d, %0d tiles",
               b.header_time, b.result_time, b.start_x, b.start_y, b.pred_x, b.pred_y, b.plain_cost, b.tiles.size());
      probe.lambda = 0;
      void'(evaluator.search(probe));
      distortion = evaluator.candidate_cost(expected.final_dx, expected.final_dy);
      probe.lambda = 1;
      void'(evaluator.search(probe));
      $display("  expected position: distortion %0d, rate %0d; seen displacement %0d,%0d", distortion,
               evaluator.candidate_cost(expected.final_dx, expected.final_dy) - distortion,
               int'($signed(seen.mv_x)) / 8 - b.start_x, int'($signed(seen.mv_y)) / 8 - b.start_y);
    endfunction

    // A block copies its settings when it starts, so it must match one point in force between its header and its
    // result, and never one older than its predecessor's.
    function forktail_outcome check_result(bench_block b, result_t seen);
      forktail_outcome outcome;
      forktail_outcome first = null;
      forktail_config tried = null;
      evaluator.form_target(b);
      for (int i = matched_point; i < history.size(); i++) begin
        if (history[i].from_time > b.result_time || history[i].until_time < b.header_time) continue;
        if (tried != null && tried.same(history[i].settings)) continue;
        tried = history[i].settings;
        outcome = evaluator.search(history[i].settings);
        if (first == null) first = outcome;
        if (outcome.result == seen) begin
          matched_point = i;
          return outcome;
        end
      end
      if (first == null) begin
        fail($sformatf("bench: no settings in force for block %0d", b.serial));
        return evaluator.search(current_config);
      end
      describe_mismatch(b, first, seen);
      fail($sformatf("block %0d (%0dx%0d at %0d,%0d ctx %0d avail %0d%0d position %0d,%0d) result %s, expected %s (displacement %0d,%0d, %s)",
                     b.serial, b.width, b.height, b.x, b.y, b.ctx, b.above_avail, b.left_avail, b.px, b.py,
                     describe_result(seen), describe_result(first.result), first.final_dx, first.final_dy,
                     tried.describe()));
      return first;
    endfunction

    // CONTENT
    function int paint_value(int pattern, int level, int r, int c);
      case (pattern)
        PAINT_LEVEL: return level;
        PAINT_RANDOM: return random_range(0, 255);
        PAINT_CHECKER: return ((r + c) % 2) * 255;
        PAINT_COIN: return chance(50) * 255;
        PAINT_THIRDS: return (r + c) % 3 == 0 ? 255 : 0;
        default: return clamp_pixel(level + random_range(-1, 1));
      endcase
    endfunction

    function void paint(bench_block b, int area, int pattern, int level = 0);
      forktail_tile tile;
      case (area)
        AREA_WINDOW:
          for (int r = 0; r < segment_size; r++)
            for (int c = 0; c < segment_size; c++) b.window[r][c] = paint_value(pattern, level, r, c);
        AREA_SOURCE:
          for (int r = 0; r < b.height; r++)
            for (int c = 0; c < b.width; c++) b.source[r][c] = paint_value(pattern, level, r, c);
        default:
          foreach (b.tiles[n]) begin
            tile = b.tiles[n];
            for (int r = 0; r <= tile.rows; r++)
              for (int c = 0; c < 9; c++) tile.pixel[r][c] = paint_value(pattern, level, r, c);
          end
      endcase
    endfunction

    // The source is copied from near the start position, so that the search has a minimum to find.
    function void fill_smooth(bench_block b);
      int grid[9][9];
      int offset_x = random_range(-3, 3);
      int offset_y = random_range(-3, 3);
      int base;
      forktail_tile tile;
      for (int r = 0; r < segment_size / 8 + 1; r++)
        for (int c = 0; c < 9; c++) grid[r][c] = random_range(20, 235);
      for (int r = 0; r < segment_size; r++)
        for (int c = 0; c < segment_size; c++) begin
          int gr = r / 8;
          int gc = c / 8;
          int fr = r % 8;
          int fc = c % 8;
          b.window[r][c] = clamp_pixel(((8 - fr) * (8 - fc) * grid[gr][gc] + (8 - fr) * fc * grid[gr][gc + 1]
                                        + fr * (8 - fc) * grid[gr + 1][gc] + fr * fc * grid[gr + 1][gc + 1] + 32) / 64
                                       + random_range(-2, 2));
        end

      if (b.px + offset_x < 0 || b.px + offset_x + b.width > 64) offset_x = 0;
      if (b.py + offset_y < 0 || b.py + offset_y + b.height > 64) offset_y = 0;
      for (int r = 0; r < b.height; r++)
        for (int c = 0; c < b.width; c++)
          b.source[r][c] = clamp_pixel(b.window[b.py + offset_y + r][b.px + offset_x + c] + random_range(-4, 4));

      foreach (b.tiles[n]) begin
        tile = b.tiles[n];
        base = random_range(40, 215);
        for (int r = 0; r <= tile.rows; r++)
          for (int c = 0; c < 9; c++) tile.pixel[r][c] = clamp_pixel(base + 3 * r - 2 * c + random_range(-6, 6));
      end
    endfunction

    function void fill_extreme(bench_block b, int pattern);
      case (pattern)
        0: begin
          paint(b, AREA_WINDOW, PAINT_LEVEL, 255);
          paint(b, AREA_SOURCE, PAINT_LEVEL, 0);
          paint(b, AREA_PATCHES, PAINT_LEVEL, 255);
        end
        1: begin
          paint(b, AREA_WINDOW, PAINT_LEVEL, 0);
          paint(b, AREA_SOURCE, PAINT_LEVEL, 255);
          paint(b, AREA_PATCHES, PAINT_LEVEL, 0);
        end
        2: begin
          paint(b, AREA_WINDOW, PAINT_CHECKER);
          paint(b, AREA_SOURCE, PAINT_COIN);
          paint(b, AREA_PATCHES, PAINT_CHECKER);
        end
        default: begin
          paint(b, AREA_WINDOW, PAINT_COIN);
          paint(b, AREA_SOURCE, PAINT_COIN);
          paint(b, AREA_PATCHES, PAINT_COIN);
        end
      endcase
    endfunction

    function void fill_content(bench_block b, int content);
      case (content)
        CONTENT_SMOOTH: fill_smooth(b);
        CONTENT_FLAT: begin
          int level = random_range(0, 255);
          paint(b, AREA_WINDOW, PAINT_LEVEL, level);
          paint(b, AREA_SOURCE, PAINT_NEAR, level);
          paint(b, AREA_PATCHES, PAINT_LEVEL, level);
        end
        CONTENT_EXTREME: fill_extreme(b, random_range(0, 3));
        default: begin
          paint(b, AREA_WINDOW, PAINT_RANDOM);
          paint(b, AREA_SOURCE, PAINT_RANDOM);
          paint(b, AREA_PATCHES, PAINT_RANDOM);
        end
      endcase
    endfunction

    // BLOCK GENERATION
    function bit entries_covered(int width, int height, bit ctx, int x, int y, bit above);
      if (above) begin
        for (int i = 0; i < width / 8; i++) if (above_cover[(x + i) % 512] < 0) return 0;
      end else begin
        for (int j = 0; j < height / 8; j++) if (left_cover[ctx][(y + j) % 8] < 0) return 0;
      end
      return 1;
    endfunction

    // Availability is dropped where an entry has not been written since the core reset.
    function bench_block make_block(int wcode, int hcode, bit ctx, int x, int y, bit want_above, bit want_left,
                                    int content);
      bench_block b = new();
      b.set_size(wcode, hcode);
      b.ctx = ctx;
      b.x = x % 512;
      b.y = y % 512;
      b.above_avail = want_above && entries_covered(b.width, b.height, ctx, b.x, b.y, 1);
      b.left_avail = want_left && entries_covered(b.width, b.height, ctx, b.x, b.y, 0);
      case (random_range(0, 4))
        0: b.px = 0;
        1: b.px = 64 - b.width;
        default: b.px = random_range(0, 64 - b.width);
      endcase
      case (random_range(0, 4))
        0: b.py = 0;
        1: b.py = 64 - b.height;
        default: b.py = random_range(0, 64 - b.height);
      endcase
      b.start_x = random_range(-8000, 8000);
      b.start_y = random_range(-8000, 8000);
      b.pred_x = chance(80) ? b.start_x + random_range(-12, 12) : random_range(-8000, 8000);
      b.pred_y = chance(80) ? b.start_y + random_range(-12, 12) : random_range(-8000, 8000);
      case (plain_mode)
        PLAIN_NEVER: b.plain_cost = COST_MAX;
        PLAIN_ALWAYS: b.plain_cost = random_range(0, 50);
        default: begin
          case (random_range(0, 3))
            0: b.plain_cost = random_range(0, 200);
            1: b.plain_cost = COST_MAX;
            default: b.plain_cost = random_range(0, 60000);
          endcase
        end
      endcase
      b.make_tiles();
      fill_content(b, content);
      return b;
    endfunction

    // Each context codes its own superblock column in raster order, so most blocks have both neighbors.
    function bench_block workload_block(int index, bit ctx);
      int superblock_row = index / 16;
      int column = index % 4;
      int row = (index % 16) / 4;
      return make_block(1, 1, ctx, 8 * ctx + 2 * column, 8 * superblock_row + 2 * row, 1, column > 0, CONTENT_SMOOTH);
    endfunction

    // Only the part of the segment that the search can reach is sent.
    function bench_block short_block(int index, int steps);
      bench_block b = make_block(random_range(0, 1), random_range(0, 1), index % 2, 4 * index, 0, 0, 0, CONTENT_SMOOTH);
      b.partial_window = 1;
      b.reach = steps;
      return b;
    endfunction

    function void push_window(bench_block b);
      window_beat_t beats[$];
      window_beat_t swap;
      int row_first = 0;
      int row_end = segment_size;
      int pair_first = 0;
      int pair_end = 4;
      int other;
      if (b.partial_window) begin
        row_first = b.py - b.reach < 0 ? 0 : b.py - b.reach;
        row_end = b.py + b.height + b.reach > 64 ? 64 : b.py + b.height + b.reach;
        pair_first = (b.px - b.reach < 0 ? 0 : b.px - b.reach) / 16;
        pair_end = ((b.px + b.width + b.reach > 64 ? 64 : b.px + b.width + b.reach) + 15) / 16;
      end
      for (int row = row_first; row < row_end; row++)
        for (int pair = pair_first; pair < pair_end; pair++) beats.push_back(b.window_beat(row, pair));
      if (b.shuffle_window) begin
        for (int n = beats.size() - 1; n > 0; n--) begin
          other = random_range(0, n);
          swap = beats[n];
          beats[n] = beats[other];
          beats[other] = swap;
        end
      end
      beats[beats.size() - 1].last = 1;
      foreach (beats[n]) win_queue.push_back(beats[n]);
    endfunction

    function int dependency_of(bench_block b);
      int dependency = -1;
      if (b.above_avail)
        for (int i = 0; i < b.width / 8; i++)
          if (above_cover[b.above_unit(i)] > dependency) dependency = above_cover[b.above_unit(i)];
      if (b.left_avail)
        for (int j = 0; j < b.height / 8; j++)
          if (left_cover[b.ctx][b.left_unit(j)] > dependency) dependency = left_cover[b.ctx][b.left_unit(j)];
      return dependency;
    endfunction

    function void issue(bench_block b);
      b.serial = issued_count;
      b.tag = issued_count % 64;
      issued_count++;
      b.dependency = dependency_of(b);
      for (int i = 0; i < b.width / 8; i++) above_cover[b.above_unit(i)] = b.serial;
      for (int j = 0; j < b.height / 8; j++) left_cover[b.ctx][b.left_unit(j)] = b.serial;
      if (issued.size() == 0) last_progress = cycle;
      if (b.above_avail && b.left_avail) both_neighbors++;
      issued.push_back(b);
      src_order.push_back(b);
      patch_order.push_back(b);
      b.source_beats(src_queue);
      push_window(b);
    endfunction

    // plain cost from the block's own cost
    function void decide_plain(bench_block b, int margin);
      forktail_outcome outcome;
      motion.read(b);
      b.tag = issued_count % 64;
      evaluator.form_target(b);
      outcome = evaluator.search(current_config);
      b.plain_cost = outcome.final_cost + current_config.bias + margin;
      if (b.plain_cost > COST_MAX) b.plain_cost = COST_MAX;
      if (b.plain_cost < 0) b.plain_cost = 0;
    endfunction

    function bit traffic_idle();
      return issued.size() == 0 && fmv_queue.size() == 0 && src_queue.size() == 0 && win_queue.size() == 0
             && patch_queue.size() == 0;
    endfunction

    function longint worst_interval();
      longint worst = 0;
      for (int i = 3; i < result_cycles.size(); i++)
        if (result_cycles[i] - result_cycles[i - 1] > worst) worst = result_cycles[i] - result_cycles[i - 1];
      return worst;
    endfunction

    // KNOBS
    function void quiet_knobs();
      src_stall = 0;
      win_stall = 0;
      patch_stall = 0;
      fmv_stall = 0;
      res_stall = 0;
      fmv_delay_min = 1;
      fmv_delay_max = 8;
      patch_delay_min = 0;
      patch_delay_max = 0;
      fmv_hold = 0;
      patch_hold = 0;
      lookahead = 4;
      plain_mode = PLAIN_MIXED;
      check_early_fill = 0;
    endfunction

    function void busy_knobs();
      src_stall = random_range(0, 40);
      win_stall = random_range(0, 30);
      patch_stall = random_range(0, 40);
      fmv_stall = random_range(0, 40);
      res_stall = random_range(0, 50);
      fmv_delay_min = 1;
      fmv_delay_max = random_range(8, 400);
      patch_delay_min = 0;
      patch_delay_max = random_range(0, 300);
      lookahead = random_range(2, 8);
    endfunction
  endclass

  bench_environment env = new();

  // RUN OPTIONS
  string test_name = "workload";
  int    seed = 1;
  real   power_up_ns = 100.0;
  int    block_total = 0;
  real   period_ns = 1.0;
  real   reg_phase_ns = 2.37;

  // reset bookkeeping
  realtime core_reset_fall = 0;
  realtime reg_reset_fall = 0;
  int      core_reset_edges = 0;
  int      reg_reset_edges = 0;
  bit      outputs_judged = 0;

  // CLOCK COUNT AND RESET EDGES
  // The count and the patch release move on the falling edge, so that every process at a rising edge sees the same
  // cycle and the same released patches, in whatever order the simulator runs them.
  always @(negedge clk) begin
    env.cycle++;
    if (rst_n) env.release_patches();
  end

  always @(posedge clk) begin
    core_reset_edges <= rst_n ? 0 : core_reset_edges + 1;
  end

  always @(posedge reg_clk) begin
    reg_reset_edges <= reg_rst_n ? 0 : reg_reset_edges + 1;
  end

  // SOURCE DRIVER
  always @(posedge clk) begin
    if (src_valid && src_ready) env.source_taken(env.src_queue.pop_front());
    if (!src_valid || src_ready) begin
      if (env.src_queue.size() > 0 && !env.source_random.chance(env.src_stall)) begin
        src_valid <= 1;
        src_data <= env.src_queue[0].data;
        src_last <= env.src_queue[0].last;
      end else begin
        src_valid <= 0;
      end
    end
  end

  // WINDOW DRIVER
  always @(posedge clk) begin
    if (win_valid && !win_ready && rst_n) env.fill_waits++;
    if (win_valid && win_ready) env.window_taken(env.win_queue.pop_front());
    if (!win_valid || win_ready) begin
      if (env.win_queue.size() > 0 && !env.window_random.chance(env.win_stall)) begin
        win_valid <= 1;
        win_addr <= env.win_queue[0].addr;
        win_data <= env.win_queue[0].data;
        win_last <= env.win_queue[0].last;
      end else begin
        win_valid <= 0;
      end
    end
  end

  // PATCH DRIVER
  always @(posedge clk) begin
    if (patch_valid && patch_ready) void'(env.patch_queue.pop_front());
    if (!patch_valid || patch_ready) begin
      if (env.patch_queue.size() > 0 && !env.patch_random.chance(env.patch_stall)) begin
        patch_valid <= 1;
        patch_data <= env.patch_queue[0].data;
        patch_last <= env.patch_queue[0].last;
      end else begin
        patch_valid <= 0;
      end
    end
  end

  // FINALIZED MOTION DRIVER
  always @(posedge clk) begin
    if (fmv_valid && fmv_ready) env.motion_taken(env.fmv_queue.pop_front());
    if (!fmv_valid || fmv_ready) begin
      if (env.fmv_queue.size() > 0 && !env.fmv_hold && env.cycle >= env.fmv_queue[0].not_before
          && !env.motion_random.chance(env.fmv_stall)) begin
        fmv_valid <= 1;
        fmv_data <= env.fmv_queue[0].data;
      end else begin
        fmv_valid <= 0;
      end
    end
  end

  // RESULT CONSUMER
  always @(posedge clk) begin
    if (res_valid && res_ready && rst_n) env.take_result(res_data);
    res_ready <= rst_n && !env.result_random.chance(env.res_stall);
  end

  // PROTOCOL MONITORS
  logic        res_valid_before = 0;
  logic        res_ready_before = 0;
  logic [63:0] res_data_before = 0;

  always @(posedge clk) begin
    if (outputs_judged && rst_n) begin
      if ($isunknown({src_ready, win_ready, patch_ready, fmv_ready, res_valid}))
        env.fail("a ready or valid output is unknown");
      if (res_valid && $isunknown(res_data)) env.fail("res_data is unknown while res_valid is high");
      if (res_valid_before && !res_ready_before && core_reset_edges == 0) begin
        if (!res_valid) env.fail("res_valid fell without a transfer");
        else if (res_data != res_data_before) env.fail("res_data changed while res_ready was low");
      end
    end
    if (!rst_n && core_reset_edges >= 5) begin
      if (src_ready !== 0 || win_ready !== 0 || patch_ready !== 0 || fmv_ready !== 0)
        env.fail("a stream ready is high while the core is in reset");
      if (res_valid !== 0) env.fail("res_valid is high while the core is in reset");
    end
    res_valid_before <= res_valid;
    res_ready_before <= res_ready;
    res_data_before <= res_data;
  end

  // The bench's own streams keep the same rules.
  logic [65:0]  src_held = 0;
  logic [138:0] win_held = 0;
  logic [65:0]  patch_held = 0;
  logic [40:0]  fmv_held = 0;
  logic [3:0]   stalled = 0;

  always @(posedge clk) begin
    if (rst_n && core_reset_edges == 0) begin
      if (stalled[0] && {src_valid, src_last, src_data} != src_held) env.fail("bench: src_ changed while stalled");
      if (stalled[1] && {win_valid, win_last, win_addr, win_data} != win_held) env.fail("bench: win_ changed while stalled");
      if (stalled[2] && {patch_valid, patch_last, patch_data} != patch_held) env.fail("bench: patch_ changed while stalled");
      if (stalled[3] && {fmv_valid, fmv_data} != fmv_held) env.fail("bench: fmv_ changed while stalled");
    end
    stalled <= {fmv_valid && !fmv_ready, patch_valid && !patch_ready, win_valid && !win_ready, src_valid && !src_ready};
    src_held <= {src_valid, src_last, src_data};
    win_held <= {win_valid, win_last, win_addr, win_data};
    patch_held <= {patch_valid, patch_last, patch_data};
    fmv_held <= {fmv_valid, fmv_data};
  end

  logic        ack_before = 0;
  logic        req_before = 0;
  logic [31:0] rdata_before = 0;

  always @(posedge reg_clk) begin
    if (outputs_judged && reg_rst_n && reg_reset_edges == 0) begin
      if ($isunknown(reg_ack)) env.fail("reg_ack is unknown");
      if (reg_ack && !ack_before && !req_before) env.fail("reg_ack rose with no request");
      if (!reg_ack && ack_before && req_before && reg_req) env.fail("reg_ack fell while reg_req was high");
      if (reg_ack && ack_before && reg_rdata != rdata_before) env.fail("reg_rdata changed while reg_ack was high");
      if (reg_ack && !ack_before && !rst_n && $realtime - core_reset_fall > 50.0)
        env.fail("reg_ack rose while the core was in reset");
    end
    if (!reg_rst_n && reg_reset_edges >= 5 && reg_ack !== 0) env.fail("reg_ack is high while the register port is in reset");
    ack_before <= reg_ack;
    req_before <= reg_req;
    rdata_before <= reg_rdata;
  end

  // OUTPUT TRACE
  bit     trace_outputs = 0;
  longint trace_reg_cycle = 0;

  always @(posedge clk) begin
    if (trace_outputs && outputs_judged)
      $display("TRACE C %0d %h%h%h%h %h %h %h", env.cycle, src_ready, win_ready, patch_ready, fmv_ready, res_valid, res_data,
               scan_out);
  end

  always @(posedge reg_clk) begin
    trace_reg_cycle++;
    if (trace_outputs && outputs_judged) $display("TRACE R %0d %h %h", trace_reg_cycle, reg_ack, reg_rdata);
  end

  // WATCHDOG
  always @(posedge clk) begin
    if (env.issued.size() == 0) env.last_progress = env.cycle;
    else if (env.cycle - env.last_progress > env.watchdog_cycles)
      env.fail($sformatf("watchdog: no result for %0d cycles with %0d blocks outstanding", env.watchdog_cycles,
                         env.issued.size()));
  end

  // REGISTER REQUESTER
  register_request register_requests[$];
  event            register_request_posted;
  event            register_request_finished;
  event            reg_request_raised;
  realtime         reg_request_time = 0;
  realtime         reg_ack_time = 0;

  // A register reset also resets the requester, so it ends the access in progress. The requester drives and samples
  // the port on the falling edge of reg_clk, because a timed process that writes an input on the sampling edge races
  // the port's flops, and the simulator resolves that race differently from one build of the design to the next.
  initial begin : requester
    register_request request;
    realtime started;
    forever begin
      while (register_requests.size() == 0) @(register_request_posted);
      request = register_requests[0];
      if (request.at_once) begin
        reg_req = 1;
        reg_we = request.write;
        reg_addr = 8'(request.index);
        reg_wdata = request.data;
      end else begin
        @(negedge reg_clk);
        while (!reg_rst_n) @(negedge reg_clk);
        reg_req = 1;
        reg_we = request.write;
        reg_addr = 8'(request.index);
        reg_wdata = request.data;
      end
      started = $realtime;
      request.request_time = started;
      request.point = request.tracked && request.write ? env.open_write(request.index, request.data, started) : -1;
      ->reg_request_raised;
      forever begin
        @(negedge reg_clk);
        if (!reg_rst_n) break;
        if (reg_ack) begin
          request.completed = 1;
          request.read_data = reg_rdata;
          break;
        end
        if ($realtime - started > 40000.0) begin
          env.fail($sformatf("register %0d access not acknowledged within 40 us", request.index));
          break;
        end
      end
      request.ack_time = $realtime;
      if (request.completed) env.close_write(request.point, request.ack_time);
      if (reg_rst_n) reg_req = 0;
      if (request.completed) begin
        forever begin
          @(negedge reg_clk);
          if (!reg_ack || !reg_rst_n) break;
          if ($realtime - request.ack_time > 1000.0) begin
            env.fail("reg_ack did not fall after reg_req fell");
            break;
          end
        end
      end
      request.done = 1;
      void'(register_requests.pop_front());
      ->register_request_finished;
    end
  end

  task automatic reg_access(input bit write, input int index, input logic [31:0] data, output logic [31:0] read_data,
                            output bit completed, input bit at_once = 0, input bit tracked = 0);
    register_request request = new();
    request.tracked = tracked;
    request.write = write;
    request.index = index;
    request.data = data;
    request.at_once = at_once;
    register_requests.push_back(request);
    ->register_request_posted;
    while (!request.done) @(register_request_finished);
    read_data = request.read_data;
    completed = request.completed;
    reg_request_time = request.request_time;
    reg_ack_time = request.ack_time;
  endtask

  task automatic reg_write(input int index, input logic [31:0] data);
    logic [31:0] ignored;
    bit completed;
    reg_access(1, index, data, ignored, completed, 0, 1);
  endtask

  task automatic reg_read(input int index, output logic [31:0] data);
    bit completed;
    reg_access(0, index, 0, data, completed);
  endtask

  task automatic expect_register(input int index, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(index, data);
    if (data !== expected) env.fail($sformatf("%s: register %0d reads %h, expected %h", what, index, data, expected));
  endtask

  task automatic check_settings(input string what);
    for (int index = 1; index < 8; index++)
      if (index != 3) expect_register(index, env.expected_register(index), what);
  endtask

  task automatic read_id();
    logic [31:0] data;
    reg_read(0, data);
    if (data[31:8] !== 24'h4654A0 || data[7:4] !== 0 || !(data[3:0] inside {2, 4})) env.fail($sformatf("ID reads %h", data));
    else env.pixels_per_cycle = data[3:0];
  endtask

  task automatic check_status_idle(input bit mismatch, input bit dropped, input string what);
    logic [31:0] data;
    logic [31:0] expected;
    reg_read(3, data);
    expected = {16'h0, 8'(env.results_since_reset), 4'h0, dropped, mismatch, 2'b00};
    if (data !== expected) env.fail($sformatf("%s: STATUS reads %h, expected %h", what, data, expected));
    else check_ready_idle(what);
  endtask

  // With no block anywhere in the unit and no segment loaded, a header, a fill beat or a finalized-motion beat has
  // nothing to wait for, so its ready must already be high before the beat is offered.
  task automatic check_ready_idle(input string what);
    if (src_valid || win_valid || fmv_valid) return;
    if ({src_ready, win_ready, fmv_ready} !== 3'b111)
      env.fail($sformatf("%s: readies src %b win %b fmv %b with the unit idle", what, src_ready, win_ready, fmv_ready));
  endtask

  // TRAFFIC
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic issue_when_room(bench_block b);
    while (env.issued.size() >= env.lookahead) @(posedge clk);
    env.issue(b);
  endtask

  task automatic drain(input string what);
    longint start = env.cycle;
    while (!env.traffic_idle() || fmv_valid || src_valid || win_valid || patch_valid) begin
      @(posedge clk);
      if (env.cycle - start > 100000) begin
        env.fail($sformatf("%s: traffic did not drain (%0d blocks outstanding)", what, env.issued.size()));
        return;
      end
    end
    repeat (40) @(posedge clk);
  endtask

  task automatic issue_decided(bench_block b, int margin);
    int dependency = env.dependency_of(b);
    while (dependency >= env.fmv_done) @(posedge clk);
    env.decide_plain(b, margin);
    env.issue(b);
  endtask

  // RESETS
  // The neighbor restarts with the core, so every stream is dropped at once.
  task automatic core_reset_assert();
    rst_n = 0;
    core_reset_fall = $realtime;
    src_valid = 0;
    win_valid = 0;
    patch_valid = 0;
    fmv_valid = 0;
    res_ready = 0;
    env.clear_bookkeeping();
    env.reset_config($realtime);
  endtask

  task automatic core_reset_release();
    rst_n = 1;
  endtask

  task automatic register_reset_assert();
    reg_rst_n = 0;
    reg_req = 0;
    reg_reset_fall = $realtime;
  endtask

  task automatic register_reset_release();
    reg_rst_n = 1;
  endtask

  task automatic step_off_edges();
    #(0.31);
  endtask

  // WORKLOAD
  task automatic run_workload();
    int blocks_per_context = block_total > 0 ? block_total / 2 : 24;
    longint worst;
    int goal;
    env.quiet_knobs();
    env.lookahead = 6;
    env.plain_mode = PLAIN_NEVER;
    env.check_early_fill = 1;
    env.result_cycles.delete();
    for (int index = 0; index < blocks_per_context; index++)
      for (int ctx = 0; ctx < 2; ctx++) issue_when_room(env.workload_block(index, ctx));
    drain("workload");
    worst = env.worst_interval();
    goal = 8 * (256 / env.pixels_per_cycle + 9);
    $display("FIGURE block_cycles %0d", worst);
    $display("FIGURE pixels_per_cycle %0d", env.pixels_per_cycle);
    $display("workload: %0d blocks, %0d with both neighbors, block_cycles %0d against %0d, early window beats at most %0d",
             env.result_cycles.size(), env.both_neighbors, worst, goal, env.early_beats_worst);
    check_status_idle(0, 0, "workload");
  endtask

  // RANDOM
  bit register_traffic_on = 0;
  bit register_traffic_done = 1;

  task automatic register_traffic();
    random_stream draw = env.register_random;
    logic [31:0] data;
    int choice;
    int index;
    int low;
    register_traffic_done = 0;
    while (register_traffic_on) begin
      choice = draw.range(0, 99);
      #(draw.range(20, 1500) * 1.0);
      if (!register_traffic_on) break;
      if (choice < 30) begin
        int steps = draw.chance(30) ? 0 : draw.chance(30) ? 15 : draw.range(1, 15);
        int lambda = draw.chance(30) ? draw.range(0, 8) : draw.range(0, 255);
        reg_write(1, {8'(draw.word()), 8'(draw.word()), 8'(lambda), 4'(draw.word()), 4'(steps)});
      end else if (choice < 45) begin
        reg_write(2, {16'(draw.word()), 16'(draw.chance(50) ? draw.range(0, 300) : draw.word())});
      end else if (choice < 65) begin
        reg_write(draw.range(4, 7), draw.word());
      end else if (choice < 80) begin
        low = env.results_since_reset;
        reg_read(3, data);
        if (data[31:16] !== 0 || data[7:6] !== 0 || data[3:2] !== 0) env.fail($sformatf("STATUS reads %h under traffic", data));
        if (8'(data[15:8] - 8'(low)) > 8'(env.results_since_reset - low))
          env.fail($sformatf("STATUS RESULT_COUNT %0d outside %0d to %0d", data[15:8], low % 256, env.results_since_reset % 256));
      end else if (choice < 92) begin
        index = draw.range(1, 7);
        if (index != 3) expect_register(index, env.expected_register(index), "read back under traffic");
      end else if (choice < 96) begin
        index = draw.chance(50) ? 0 : draw.range(8, 255);
        reg_write(index, draw.word());
        expect_register(index, index == 0 ? env.expected_register(0) : 0, "write to a read-only or unlisted index");
      end else begin
        read_id();
      end
    end
    register_traffic_done = 1;
  endtask

  task automatic run_random();
    int blocks = block_total > 0 ? block_total : 100;
    bit last_ctx = 0;
    bit ctx;
    int content;
    bench_block b;
    env.quiet_knobs();
    env.busy_knobs();
    $display("random: stalls src %0d win %0d patch %0d fmv %0d res %0d, fmv delay up to %0d, patch delay up to %0d, lookahead %0d",
             env.src_stall, env.win_stall, env.patch_stall, env.fmv_stall, env.res_stall, env.fmv_delay_max,
             env.patch_delay_max, env.lookahead);
    register_traffic_on = 1;
    fork
      register_traffic();
    join_none
    for (int n = 0; n < blocks; n++) begin
      ctx = env.chance(70) ? !last_ctx : last_ctx;
      content = env.random_range(0, 9);
      content = content < 5 ? CONTENT_SMOOTH : content < 8 ? CONTENT_RANDOM : content < 9 ? CONTENT_FLAT : CONTENT_EXTREME;
      b = env.make_block(env.random_range(0, 3), env.random_range(0, 3), ctx,
                         env.chance(6) ? env.random_range(506, 511) : env.random_range(0, 31), env.random_range(0, 15),
                         env.chance(80), env.chance(80), content);
      b.shuffle_window = env.chance(20);
      if (n % 10 == 9) env.busy_knobs();
      issue_when_room(b);
      last_ctx = ctx;
    end
    drain("random");
    register_traffic_on = 0;
    wait (register_traffic_done);
    check_settings("random end");
    check_status_idle(0, 0, "random end");
  endtask

  // ADJACENT BLOCKS IN ONE CONTEXT
  task automatic run_adjacent();
    bench_block a;
    bench_block b;
    int held;
    int results_before;
    int headers_before;
    env.quiet_knobs();

    // neighbors in one context, late motion
    env.lookahead = 8;
    env.fmv_delay_min = 200;
    env.fmv_delay_max = 1500;
    for (int row = 0; row < 2; row++)
      for (int column = 0; column < 6; column++)
        issue_when_room(env.make_block(1, 1, 0, 32 + 2 * column, 2 * row, 1, column > 0, CONTENT_SMOOTH));
    drain("adjacent row");

    // B's header during A's search, C reads B
    for (int variant = 0; variant < 4; variant++) begin
      env.fmv_delay_min = 1;
      env.fmv_delay_max = 8;
      a = env.make_block(1, 1, 0, 48, 8 + 2 * variant, 0, 0, CONTENT_SMOOTH);
      a.fmv_delay = variant[0] ? 700 : 2;
      a.fixed_refine = 1;
      a.refine_x = 1;
      a.refine_y = 2;
      env.issue(a);
      if (variant >= 2) env.issue(env.make_block(0, 0, 1, 100, 8, 0, 0, CONTENT_RANDOM));
      b = env.make_block(1, 1, 0, 50, 8 + 2 * variant, 0, 1, CONTENT_SMOOTH);
      b.fmv_delay = variant[0] ? 3 : 600;
      b.fixed_refine = 1;
      b.refine_x = 5;
      b.refine_y = 6;
      env.issue(b);
      env.issue(env.make_block(1, 1, 0, 52, 8 + 2 * variant, 0, 1, CONTENT_SMOOTH));
      drain("A, B, C");
    end

    // mixed sizes, slow consumer
    env.fmv_delay_min = 50;
    env.fmv_delay_max = 900;
    env.res_stall = 30;
    env.lookahead = 6;
    for (int n = 0; n < 16; n++)
      issue_when_room(env.make_block(env.random_range(0, 2), env.random_range(0, 2), 0, 64 + 2 * (n % 4), 2 * (n / 4), 1, 1,
                                     CONTENT_SMOOTH));
    drain("mixed sizes in one context");
    env.res_stall = 0;

    // full pending queue
    env.fmv_hold = 1;
    results_before = env.results_since_reset;
    headers_before = env.headers_since_reset;
    for (int n = 0; n < 11; n++) env.issue(env.make_block(0, 0, n % 2, 200 + 4 * n, n / 2, 0, 0, CONTENT_RANDOM));
    wait_cycles(6000);
    held = env.results_since_reset - results_before;
    $display("adjacent: %0d results and %0d headers taken with finalized motion held", held,
             env.headers_since_reset - headers_before);
    if (held != 8) env.fail($sformatf("%0d results with all finalized motion held, expected 8 pending blocks", held));
    if (env.headers_since_reset - headers_before > 9)
      env.fail($sformatf("%0d headers taken with eight blocks pending", env.headers_since_reset - headers_before));
    env.fmv_hold = 0;
    drain("pending queue full");

    for (int n = 0; n < 4; n++) env.issue(env.make_block(0, 0, n % 2, 200 + 4 * n, n / 2 + 1, 1, 1, CONTENT_SMOOTH));
    drain("after queue full");
    check_status_idle(0, 0, "adjacent end");
  endtask

  // WINDOW FILL WITH LATE PATCHES
  task automatic run_window();
    bench_block b;
    env.quiet_knobs();
    env.check_early_fill = 1;
    env.patch_delay_min = 300;
    env.patch_delay_max = 900;
    for (int n = 0; n < 8; n++) issue_when_room(env.make_block(1, 1, 0, 2 * (n % 4), 2 * (n / 4), 1, 1, CONTENT_SMOOTH));
    drain("one context, late patches");

    for (int n = 0; n < 10; n++) begin
      b = env.make_block(env.random_range(0, 2), env.random_range(0, 2), n % 2, 16 * (n % 2) + 4 * (n / 2), 4, 1, 1,
                         CONTENT_SMOOTH);
      b.shuffle_window = 1;
      issue_when_room(b);
    end
    drain("two contexts, late patches, shuffled fill");

    env.patch_delay_min = 0;
    env.patch_delay_max = 0;
    for (int n = 0; n < 10; n++) begin
      b = env.make_block(env.random_range(0, 3), env.random_range(0, 3), n % 2, 40 + 4 * n, 6, 0, 0, CONTENT_SMOOTH);
      b.partial_window = 1;
      b.reach = env.current_config.steps;
      b.shuffle_window = env.chance(50);
      issue_when_room(b);
    end
    drain("partial segments");
    $display("window: the fill waited %0d cycles, early window beats at most %0d", env.fill_waits, env.early_beats_worst);
    check_status_idle(0, 0, "window end");
  endtask

  // EXTREME PIXELS
  task automatic run_extremes();
    bench_block b;
    env.quiet_knobs();
    env.plain_mode = PLAIN_NEVER;
    env.lookahead = 3;
    reg_write(1, 32'h0000_0403);

    // entries for the test position
    env.issue(env.make_block(2, 2, 0, 60, 4, 0, 0, CONTENT_RANDOM));
    env.issue(env.make_block(2, 2, 0, 56, 8, 0, 0, CONTENT_RANDOM));
    drain("extremes primer");

    for (int wcode = 0; wcode < 3; wcode++)
      for (int hcode = 0; hcode < 3; hcode++)
        for (int pattern = 0; pattern < 4; pattern++) begin
          b = env.make_block(wcode, hcode, 0, 60, 8, 1, 1, CONTENT_RANDOM);
          if (pattern == 3) begin
            b.above_avail = 0;
            b.left_avail = 0;
            b.make_tiles();
            env.paint(b, AREA_WINDOW, PAINT_LEVEL, 0);
            env.paint(b, AREA_SOURCE, PAINT_LEVEL, 255);
          end else begin
            env.fill_extreme(b, pattern);
          end
          issue_when_room(b);
        end
    drain("extreme pixels");

    // range end at the 8x8 corner
    b = env.make_block(0, 0, 0, 60, 8, 1, 1, CONTENT_RANDOM);
    env.paint(b, AREA_SOURCE, PAINT_LEVEL, 0);
    env.paint(b, AREA_WINDOW, PAINT_THIRDS);
    env.paint(b, AREA_PATCHES, PAINT_LEVEL, 255);
    b.px = 28;
    b.py = 28;
    env.issue(b);
    drain("range end");

    // largest cost, then lambda zero
    reg_write(1, 32'h0000_FF08);
    for (int index = 4; index < 8; index++) reg_write(index, 32'hFFFF_FFFF);
    for (int n = 0; n < 3; n++) begin
      b = env.make_block(2, 2, n % 2, 120 + 4 * n, 0, 0, 0, CONTENT_RANDOM);
      env.paint(b, AREA_SOURCE, PAINT_LEVEL, 255);
      env.paint(b, AREA_WINDOW, PAINT_LEVEL, 0);
      b.pred_x = b.start_x > 0 ? b.start_x - 4000 : b.start_x + 4000;
      b.pred_y = b.start_y > 0 ? b.start_y - 4000 : b.start_y + 4000;
      issue_when_room(b);
    end
    drain("largest cost");
    reg_write(1, 32'h0000_0008);
    for (int n = 0; n < 3; n++)
      issue_when_room(env.make_block(env.random_range(0, 2), env.random_range(0, 2), n % 2, 140 + 4 * n, 0, 0, 0,
                                     CONTENT_EXTREME));
    drain("lambda zero");
    $display("extremes: %0d blocks with both neighbors", env.both_neighbors);
    check_status_idle(0, 0, "extremes end");
  endtask

  // REGISTERS AND THE DECISION
  realtime worst_rate_ack = 0;
  realtime worst_status_ack = 0;
  bit      busy_seen = 0;

  task automatic rate_writes_under_traffic();
    random_stream draw = env.register_random;
    logic [31:0] data;
    realtime started;
    wait (env.results_since_reset >= 2);
    for (int n = 0; n < 14; n++) begin
      #(draw.range(100, 900) * 1.0);
      started = $realtime;
      reg_write(4 + n % 4, draw.word() & 32'h0F0F_0F0F);
      if (reg_ack_time - started > worst_rate_ack) worst_rate_ack = reg_ack_time - started;
      started = $realtime;
      reg_read(3, data);
      if (reg_ack_time - started > worst_status_ack) worst_status_ack = reg_ack_time - started;
      if (data[0]) busy_seen = 1;
    end
  endtask

  task automatic settings_under_traffic();
    random_stream draw = env.register_random;
    for (int n = 0; n < 16; n++) begin
      #(draw.range(50, 700) * 1.0);
      case (n % 4)
        0: reg_write(1, {16'h0, 8'(draw.range(0, 20)), 8'h00});
        1: reg_write(1, {16'h0, 8'(draw.range(0, 20)), 8'h0F});
        2: reg_write(1, {16'h0, 8'(draw.range(0, 20)), 8'(draw.range(1, 14))});
        default: reg_write(2, 32'(draw.range(0, 5000)));
      endcase
    end
  endtask

  task automatic run_regs();
    bench_block b;
    logic [31:0] data;
    longint start;
    longint worst;
    int goal;
    env.quiet_knobs();

    // reset values and fields
    check_settings("reset values");
    check_status_idle(0, 0, "reset values");
    for (int index = 8; index < 256; index += 37) expect_register(index, 0, "unlisted index");
    reg_write(1, 32'hFFFF_FF00);
    expect_register(1, 32'h0000_FF01, "SEARCH_CTRL with STEPS 0 and MARGIN set");
    reg_write(1, 32'h0000_200F);
    expect_register(1, 32'h0000_200F, "SEARCH_CTRL with STEPS 15");
    reg_write(2, 32'hFFFF_1234);
    expect_register(2, 32'h0000_1234, "BIAS");
    reg_write(0, 32'h0);
    read_id();
    reg_write(3, 32'hFFFF_FFFF);
    check_status_idle(0, 0, "STATUS after a write of ones");
    reg_write(200, 32'hFFFF_FFFF);
    expect_register(200, 0, "unlisted index after a write");
    for (int index = 4; index < 8; index++) reg_write(index, env.random_word());
    check_settings("rate table");
    for (int index = 4; index < 8; index++) reg_write(index, {8'(4 * index - 13), 8'(4 * index - 14), 8'(4 * index - 15), 8'(4 * index - 16)});
    reg_write(1, 32'h0000_0408);
    reg_write(2, 32'h0);

    // rate-table writes under traffic
    env.lookahead = 6;
    env.plain_mode = PLAIN_NEVER;
    env.result_cycles.delete();
    fork
      for (int index = 0; index < 24; index++)
        for (int ctx = 0; ctx < 2; ctx++) issue_when_room(env.workload_block(index, ctx));
      rate_writes_under_traffic();
    join
    drain("rate writes under traffic");
    goal = 8 * (256 / env.pixels_per_cycle + 9);
    worst = env.worst_interval();
    $display("regs: rate-table write acknowledged within %0.1f ns, STATUS within %0.1f ns, block interval %0d",
             worst_rate_ack, worst_status_ack, worst);
    if (worst_rate_ack > goal * period_ns + 100.0)
      env.fail($sformatf("a rate-table write took %0.1f ns under traffic, more than one block time", worst_rate_ack));
    if (worst_status_ack > 100.0) env.fail($sformatf("a STATUS read took %0.1f ns while a block ran", worst_status_ack));
    if (!busy_seen) env.fail("STATUS.SEARCH_BUSY never read high while blocks ran");
    if (worst > goal) env.fail($sformatf("block interval %0d over %0d while rate-table writes waited", worst, goal));

    // settings written during blocks
    env.plain_mode = PLAIN_MIXED;
    fork
      for (int n = 0; n < 20; n++)
        issue_when_room(env.make_block(env.random_range(0, 2), env.random_range(0, 2), n % 2, 300 + 4 * n, 0, 0, 0,
                                       CONTENT_SMOOTH));
      settings_under_traffic();
    join
    drain("settings under traffic");

    // decision ties and margins
    reg_write(1, 32'h0000_0308);
    reg_write(2, 32'h0000_0100);
    for (int n = 0; n < 12; n++) begin
      b = env.make_block(env.random_range(0, 2), env.random_range(0, 2), n % 2, 340 + 4 * (n / 2), 0, 1, 1, CONTENT_SMOOTH);
      issue_decided(b, n % 3 == 0 ? 0 : n % 3 == 1 ? 1 : -5000);
      drain("decision");
    end
    reg_write(2, 32'h0);
    b = env.make_block(1, 1, 0, 380, 0, 0, 0, CONTENT_SMOOTH);
    b.plain_cost = 0;
    env.issue(b);

    // one step, then fifteen
    reg_write(1, 32'h0000_0501);
    for (int n = 0; n < 6; n++)
      issue_when_room(env.make_block(env.random_range(0, 2), env.random_range(0, 2), n % 2, 390 + 4 * n, 0, 0, 0,
                                     CONTENT_SMOOTH));
    drain("STEPS 1");
    reg_write(1, 32'h0000_040F);
    for (int n = 0; n < 4; n++) issue_when_room(env.make_block(n % 2, 1, n % 2, 420 + 4 * n, 0, 0, 0, CONTENT_SMOOTH));
    drain("STEPS 15");

    // rate-table write during a lone block
    b = env.make_block(2, 2, 0, 440, 0, 0, 0, CONTENT_SMOOTH);
    env.issue(b);
    start = env.cycle;
    data = 0;
    while (!data[0] && env.cycle - start < 5000) reg_read(3, data);
    reg_write(4, 32'h0906_0300);
    if (!data[0]) env.fail("STATUS.SEARCH_BUSY never read high for a lone 32x32 block");
    else if (b.result_time == 0 || b.result_time > reg_ack_time)
      env.fail($sformatf("a rate-table write was acknowledged at %0.1f ns while its block searched", reg_ack_time));
    drain("rate-table write during a block");
    check_settings("regs end");
    check_status_idle(0, 0, "regs end");
  endtask

  // TILE EDGES, STATUS FLAGS AND WRAPPING
  task automatic run_edges();
    bench_block b;
    fmv_item item;
    logic [31:0] data;
    longint start;
    env.quiet_knobs();

    // left tile edge
    env.issue(env.make_block(1, 1, 0, 0, 0, 0, 0, CONTENT_SMOOTH));
    env.issue(env.make_block(1, 1, 0, 2, 0, 0, 1, CONTENT_SMOOTH));
    env.issue(env.make_block(1, 1, 1, 16, 0, 0, 0, CONTENT_SMOOTH));
    drain("left column written");
    env.issue(env.make_block(1, 1, 0, 8, 8, 0, 0, CONTENT_SMOOTH));
    env.issue(env.make_block(1, 1, 0, 0, 2, 1, 0, CONTENT_SMOOTH));
    env.issue(env.make_block(1, 1, 0, 2, 2, 1, 1, CONTENT_SMOOTH));
    drain("tile edge");
    check_status_idle(0, 0, "tile edge");

    // patch header mismatch
    for (int field = 0; field < 5; field++) begin
      b = env.make_block(1, 1, 0, 2, 4, 1, 1, CONTENT_SMOOTH);
      b.corrupt_tile = env.random_range(0, b.tiles.size() - 1);
      b.corrupt_field = field;
      env.issue(b);
      drain("patch mismatch");
      check_status_idle(1, 0, "patch mismatch");
      reg_write(3, 32'h0000_0008);
      check_status_idle(1, 0, "PATCH_MISMATCH after a write to bit 3");
      reg_write(3, 32'h0000_0004);
      check_status_idle(0, 0, "PATCH_MISMATCH cleared");
    end

    // finalized motion with a wrong tag
    b = env.make_block(1, 1, 0, 4, 4, 1, 1, CONTENT_SMOOTH);
    b.bogus_fmv = 1;
    env.issue(b);
    drain("wrong tag");
    if (env.bogus_taken != 1) env.fail("the wrong-tag finalized-motion beat was not taken");
    check_status_idle(0, 1, "wrong tag");
    env.issue(env.make_block(1, 1, 0, 6, 4, 1, 1, CONTENT_SMOOTH));
    env.issue(env.make_block(1, 1, 0, 4, 6, 1, 1, CONTENT_SMOOTH));
    drain("after wrong tag");
    check_status_idle(0, 1, "after wrong tag");
    reg_write(3, 32'h0000_0004);
    check_status_idle(0, 1, "FMV_DROPPED after a write to bit 2");
    reg_write(3, 32'h0000_0008);
    check_status_idle(0, 0, "FMV_DROPPED cleared");

    // finalized motion with no result waiting
    item = new();
    item.data = {6'd33, 34'h1_2345_6789};
    item.not_before = env.cycle;
    item.block = null;
    env.fmv_queue.push_back(item);
    start = env.cycle;
    while (env.fmv_queue.size() > 0 && env.cycle - start < 2000) @(posedge clk);
    if (env.bogus_taken != 2) env.fail("a finalized-motion beat with no result waiting was not taken");
    drain("stray finalized motion");
    check_status_idle(0, 1, "stray finalized motion");
    reg_write(3, 32'h0000_0008);

    // loaded flags are read-only
    env.issue(env.make_block(1, 1, 1, 40, 6, 0, 0, CONTENT_SMOOTH));
    drain("loaded flag primer");
    env.patch_hold = 1;
    b = env.make_block(1, 1, 1, 40, 8, 1, 0, CONTENT_SMOOTH);
    env.issue(b);
    while (env.win_queue.size() > 0 || win_valid) @(posedge clk);
    wait_cycles(50);
    reg_read(3, data);
    if (data[5:4] !== 2'b10 || data[0] !== 0)
      env.fail($sformatf("STATUS reads %h with a segment loaded for a block waiting on its patches", data));
    reg_write(3, 32'h0000_0033);
    reg_read(3, data);
    if (data[5:4] !== 2'b10) env.fail($sformatf("STATUS reads %h after a write to the loaded flags", data));
    env.patch_hold = 0;
    drain("loaded flag");

    // wrapping entries
    env.issue(env.make_block(2, 2, 1, 510, 6, 0, 0, CONTENT_SMOOTH));
    env.issue(env.make_block(2, 2, 0, 508, 6, 0, 0, CONTENT_SMOOTH));
    env.issue(env.make_block(1, 2, 1, 0, 0, 1, 1, CONTENT_SMOOTH));
    env.issue(env.make_block(2, 0, 1, 511, 7, 1, 1, CONTENT_SMOOTH));
    env.issue(env.make_block(2, 2, 0, 510, 6, 1, 1, CONTENT_SMOOTH));
    drain("wrapping entries");

    // start at the segment corners
    for (int corner = 0; corner < 8; corner++) begin
      b = env.make_block(corner % 3, (corner + 1) % 3, corner % 2, 100 + 4 * corner, 0, 0, 0, CONTENT_SMOOTH);
      b.px = corner[0] ? 64 - b.width : 0;
      b.py = corner[1] ? 64 - b.height : 0;
      env.fill_content(b, CONTENT_SMOOTH);
      issue_when_room(b);
    end
    drain("segment corners");

    // every candidate tied
    for (int index = 4; index < 8; index++) reg_write(index, 32'h0505_0505);
    for (int n = 0; n < 4; n++) begin
      b = env.make_block(n % 3, 1, n % 2, 140 + 4 * n, 0, 0, 0, CONTENT_FLAT);
      b.plain_cost = COST_MAX;
      issue_when_room(b);
    end
    drain("ties");
    check_status_idle(0, 0, "edges end");
  endtask

  // CORE RESET ALONE
  int states_reached = 0;

  task automatic wait_for_state(input int state);
    longint start = env.cycle;
    bit reached = 0;
    while (!reached && env.cycle - start < 20000) begin
      @(posedge clk);
      case (state)
        0: reached = src_valid && !env.src_packet_start;
        1: reached = patch_valid && env.patch_queue.size() > 3;
        2: reached = win_valid && env.win_queue.size() > 10;
        3: reached = env.fmv_queue.size() > 0;
        4: reached = res_valid && !res_ready;
        default: reached = env.results_since_reset > 0;
      endcase
    end
    states_reached += reached;
  endtask

  task automatic run_reset_core();
    logic [31:0] data;
    bit completed;
    fmv_item stale;
    env.quiet_knobs();

    // core reset in each stream state
    for (int state = 0; state < 6; state++) begin
      env.busy_knobs();
      env.fmv_delay_max = 300;
      env.res_stall = state == 4 ? 60 : 20;
      for (int n = 0; n < 6; n++)
        env.issue(env.make_block(env.random_range(0, 2), env.random_range(0, 2), n % 2, 8 * n, 2 * (n / 2), 0,
                                 env.chance(60), CONTENT_SMOOTH));
      wait_for_state(state);
      wait_cycles(env.random_range(0, 3));
      step_off_edges();
      core_reset_assert();
      #(RESET_MIN_NS + env.random_range(0, 160));
      env.quiet_knobs();
      env.issue(env.short_block(0, 8));
      env.issue(env.short_block(1, 8));
      // A beat for a result sent before the reset matches no result since, so it must be dropped.
      if (state == 3) begin
        stale = new();
        stale.data = {6'd63, 34'h2_AAAA_5555};
        stale.not_before = 0;
        stale.block = null;
        env.fmv_queue.push_front(stale);
      end
      core_reset_release();
      drain("after core reset");
      check_settings("after core reset");
      check_status_idle(0, state == 3, "after core reset");
      if (state == 3) reg_write(3, 32'h0000_0008);
    end

    // write across the core reset
    reg_write(2, 32'h0000_0077);
    fork
      reg_access(1, 1, 32'h0000_0A03, data, completed);
      begin
        @(reg_request_raised);
        #(3.0);
        core_reset_assert();
        #(RESET_MIN_NS);
        core_reset_release();
      end
    join
    if (completed) env.apply_write(1, 32'h0000_0A03, reg_request_time, reg_ack_time);
    check_settings("write across the core reset");

    // access in the first cycle
    step_off_edges();
    core_reset_assert();
    #(RESET_MIN_NS);
    env.issue(env.short_block(0, 8));
    env.issue(env.short_block(1, 8));
    core_reset_release();
    reg_access(1, 2, 32'h0000_0155, data, completed, 1, 1);
    drain("first cycle after the core reset");
    check_settings("request in the first cycle after the core reset");

    // reset with the target former stalled
    for (int variant = 0; variant < 2; variant++) begin
      env.quiet_knobs();
      env.fmv_hold = variant == 0;
      env.issue(env.make_block(1, 1, 0, 2, 2, 0, 0, CONTENT_SMOOTH));
      env.issue(env.make_block(1, 1, 0, 4, 2, 0, 1, CONTENT_SMOOTH));
      if (variant == 0) begin
        while (env.results_since_reset < 1) @(posedge clk);
      end else begin
        while (env.patch_queue.size() == 0) @(posedge clk);
        wait_cycles(12);
        env.patch_hold = 1;
        env.patch_stall = 100;
      end
      wait_cycles(300);
      step_off_edges();
      core_reset_assert();
      #(RESET_MIN_NS + 20);
      env.quiet_knobs();
      env.issue(env.make_block(1, 1, 0, 2, 2, 0, 0, CONTENT_RANDOM));
      core_reset_release();
      env.issue(env.make_block(1, 1, 0, 4, 2, 0, 1, CONTENT_RANDOM));
      env.issue(env.make_block(1, 1, 0, 4, 4, 1, 1, CONTENT_RANDOM));
      drain("after R5 reset");
    end
    $display("reset_core: %0d of 6 stream states reached before the core reset", states_reached);
    check_status_idle(0, 0, "reset_core end");
  endtask

  // RESET SWEEPS
  task automatic transfer_length(output real length_ns);
    realtime started = $realtime;
    reg_write(2, 32'h0000_0001);
    length_ns = $realtime - started;
  endtask

  // Kind 0 pulls the core reset, 1 the register reset and 2 both, at each offset into a BIAS write.
  task automatic reset_sweep(input int kind, input real step_ns, input real limit_ns);
    logic [31:0] data;
    logic [31:0] previous;
    logic [31:0] value;
    logic [31:0] lost;
    bit completed;
    bit maybe;
    realtime ack_time;
    int iterations = 0;
    int lost_count = 0;
    real lost_latest = 0;
    real offset;
    for (int n = 0; n * step_ns <= limit_ns; n++) begin
      offset = n * step_ns + 0.13;
      iterations++;
      previous = env.current_config.read(2);
      value = {16'h0, previous[15:0] ^ 16'hA5C3};
      if (kind == 1) env.issue(env.short_block(0, 8));
      fork
        reg_access(1, 2, value, data, completed, 0, kind == 1);
        begin
          @(reg_request_raised);
          #(offset);
          if (kind != 1) core_reset_assert();
          if (kind != 0) register_reset_assert();
          #(RESET_MIN_NS);
          if (kind != 1) env.issue(env.short_block(0, 8));
          if (kind != 1) core_reset_release();
          if (kind != 0) register_reset_release();
        end
      join
      ack_time = reg_ack_time;
      maybe = 0;
      lost = kind == 1 ? previous : 0;
      // A write that the core performed just before its reset is lost, though its acknowledge can still reach the
      // requester up to 50 ns after the reset fell.
      case (kind)
        0: if (completed && ack_time > core_reset_fall) begin
          env.apply_write(2, value, reg_request_time, ack_time);
          maybe = ack_time < core_reset_fall + 50.0;
        end
        1: maybe = !completed;
        default: ;
      endcase
      reg_read(2, data);
      if (data !== env.current_config.read(2)) begin
        if (maybe && data === lost) begin
          env.retract_last_write();
          if (kind == 0) begin
            lost_count++;
            if (ack_time - core_reset_fall > lost_latest) lost_latest = ack_time - core_reset_fall;
          end
        end else env.fail($sformatf("reset sweep %0d, offset %0.2f ns: BIAS reads %h, expected %h%s (acknowledged %0.2f ns after the reset)",
                                kind, offset, data, env.current_config.read(2), maybe ? $sformatf(" or %h", lost) : "",
                                ack_time - (kind == 1 ? reg_reset_fall : core_reset_fall)));
      end
      expect_register(1, env.current_config.read(1), $sformatf("reset sweep %0d, offset %0.2f ns", kind, offset));
      drain("reset sweep");
    end
    check_settings($sformatf("reset sweep %0d", kind));
    $display("reset sweep %0d: %0d offsets from 0 to %0.1f ns", kind, iterations, limit_ns);
    if (lost_count > 0)
      $display("reset sweep %0d: %0d writes lost to the core reset though acknowledged up to %0.2f ns after it fell",
               kind, lost_count, lost_latest);
  endtask

  // REGISTER RESET ALONE
  task automatic register_resets_under_traffic();
    random_stream draw = env.register_random;
    logic [31:0] data;
    logic [31:0] previous;
    logic [31:0] value;
    bit completed;
    bit written;
    int index;
    for (int n = 0; n < 6; n++) begin
      index = 4 + n % 4;
      previous = env.current_config.read(index);
      value = draw.word();
      #(draw.range(100, 900) * 1.0);
      fork
        reg_access(1, index, value, data, completed, 0, 1);
        begin
          @(reg_request_raised);
          #(draw.range(0, 60) * 1.0 + 0.31);
          register_reset_assert();
        end
      join
      written = completed;
      #(RESET_MIN_NS + draw.range(0, 100));
      register_reset_release();
      reg_access(0, index, 0, data, completed, 1);
      if (!completed) env.fail("a read in the first cycle after the register reset was not acknowledged");
      else if (data !== value) begin
        if (data === previous && !written) env.retract_last_write();
        else env.fail($sformatf("RATE%0d reads %h after a register reset, neither %h nor %h", index - 4, data, previous, value));
      end
    end
  endtask

  task automatic run_reset_reg();
    real length;
    env.quiet_knobs();
    transfer_length(length);
    $display("reset_reg: an undisturbed write takes %0.1f ns", length);
    reset_sweep(1, period_ns, length + 10.0);

    env.busy_knobs();
    fork
      for (int n = 0; n < 12; n++)
        issue_when_room(env.make_block(env.random_range(0, 2), env.random_range(0, 2), n % 2, 4 * n, 2, env.chance(50),
                                       env.chance(50), CONTENT_SMOOTH));
      register_resets_under_traffic();
    join
    drain("register resets under traffic");
    check_settings("reset_reg end");
    check_status_idle(0, 0, "reset_reg end");
  endtask

  // BOTH RESETS AT THEIR MINIMUM LENGTH
  task automatic run_reset_both();
    real length;
    env.quiet_knobs();
    check_settings("after a minimum power-up reset");
    check_status_idle(0, 0, "after a minimum power-up reset");
    env.issue(env.short_block(0, 8));
    env.issue(env.short_block(1, 8));
    drain("after power-up");
    transfer_length(length);
    $display("reset_both: an undisturbed write takes %0.1f ns", length);
    reset_sweep(0, period_ns, length + 10.0);
    reset_sweep(1, 3.0 * period_ns, length + 10.0);
    reset_sweep(2, period_ns, length + 10.0);
    check_status_idle(0, 0, "reset_both end");
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("blocks=%d", block_total));
    void'($value$plusargs("period_ns=%f", period_ns));
    env.keep_going = $test$plusargs("keep_going");
    trace_outputs = $test$plusargs("trace");
    env.segment_size = 64;
    env.seed_random(seed);
    reg_phase_ns = env.random_range(0, 9) + 0.05 + 0.1 * env.random_range(0, 3);
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(reg_phase_ns);
        forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
      end
      begin
        #(5.0e6);
        env.fail("time limit");
      end
    join_none

    // power-up
    if (test_name == "reset_both") power_up_ns = RESET_MIN_NS;
    rst_n = 0;
    reg_rst_n = 0;
    env.clear_bookkeeping();
    env.reset_config(0);
    #(power_up_ns);
    rst_n = 1;
    reg_rst_n = 1;
    outputs_judged = 1;
    wait_cycles(4);
    read_id();
    $display("test %s seed %0d period %0.3f ns, P = %0d", test_name, seed, period_ns, env.pixels_per_cycle);

    case (test_name)
      "workload": run_workload();
      "random": run_random();
      "adjacent": run_adjacent();
      "window": run_window();
      "extremes": run_extremes();
      "regs": run_regs();
      "edges": run_edges();
      "reset_core": run_reset_core();
      "reset_reg": run_reset_reg();
      "reset_both": run_reset_both();
      default: env.fail($sformatf("unknown test %s", test_name));
    endcase

    $display("%0d results checked, %0d of them plain, in %0d cycles", env.results_total, env.plain_results, env.cycle);
    if (env.errors > 0) $display("BENCH FAIL %0d errors", env.errors);
    else $display("BENCH PASS");
    $finish;
  end

endmodule
