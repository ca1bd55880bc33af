package forktail_model;

  localparam int COST_MAX = 20'hFFFFF;
  localparam int ABOVE = 0;
  localparam int LEFT = 1;

  typedef struct packed {
    logic        last;
    logic [63:0] data;
  } beat64_t;

  typedef struct packed {
    logic         last;
    logic [8:0]   addr;
    logic [127:0] data;
  } window_beat_t;

  typedef struct packed {
    logic [1:0]  zero;
    logic [5:0]  tag;
    logic        ctx;
    logic        overlapped;
    logic [19:0] cost;
    logic [16:0] mv_y;
    logic [16:0] mv_x;
  } result_t;

  // OBMC RAMPS
  localparam int RAMP_4[4] = '{39, 50, 59, 64};
  localparam int RAMP_8[8] = '{36, 42, 48, 53, 57, 61, 64, 64};
  localparam int RAMP_16[16] = '{34, 37, 40, 43, 46, 49, 52, 54, 56, 58, 60, 61, 64, 64, 64, 64};

  function automatic int ramp_weight(int overlap, int index);
    case (overlap)
      4: return RAMP_4[index];
      8: return RAMP_8[index];
      default: return RAMP_16[index];
    endcase
  endfunction

  function automatic int size_of_code(int code);
    return code == 0 ? 8 : code == 1 ? 16 : 32;
  endfunction

  function automatic int clamp_pixel(int value);
    return value < 0 ? 0 : value > 255 ? 255 : value;
  endfunction

  function automatic int magnitude(longint value);
    return int'(value < 0 ? -value : value);
  endfunction

  // SEARCH CONFIGURATION
  class forktail_config;
    int steps;
    int lambda;
    int bias;
    int rate[16];

    function new();
      reset();
    endfunction

    function void reset();
      steps = 8;
      lambda = 4;
      bias = 0;
      foreach (rate[e]) rate[e] = e;
    endfunction

    function forktail_config copy();
      forktail_config other = new();
      other.steps = steps;
      other.lambda = lambda;
      other.bias = bias;
      other.rate = rate;
      return other;
    endfunction

    function bit same(forktail_config other);
      return steps == other.steps && lambda == other.lambda && bias == other.bias && rate == other.rate;
    endfunction

    // Register side effects of a write to index 1, 2 or 4 to 7.
    function void write(int index, logic [31:0] data);
      case (index)
        1: begin
          steps = data[3:0] == 0 ? 1 : int'(data[3:0]);
          lambda = int'(data[15:8]);
        end
        2: bias = int'(data[15:0]);
        4, 5, 6, 7: for (int k = 0; k < 4; k++) rate[4 * (index - 4) + k] = int'(data[8 * k +: 8]);
        default: ;
      endcase
    endfunction

    function logic [31:0] read(int index);
      logic [31:0] data = 0;
      case (index)
        1: begin
          data[3:0] = steps[3:0];
          data[15:8] = lambda[7:0];
        end
        2: data[15:0] = bias[15:0];
        4, 5, 6, 7: for (int k = 0; k < 4; k++) data[8 * k +: 8] = rate[4 * (index - 4) + k][7:0];
        default: ;
      endcase
      return data;
    endfunction

    function string describe();
      return $sformatf("steps %0d lambda %0d bias %0d rate %p", steps, lambda, bias, rate);
    endfunction
  endclass

  // REFERENCE PATCH
  class forktail_tile;
    int side;
    int entry;                        // position i or j among the block's entries
    int half;
    int unit_index;
    int rows;                         // t
    int pixel[9][9];
    logic [16:0] header_vx;
    logic [16:0] header_vy;
    logic        header_side;
    logic        header_half;
    logic [8:0]  header_unit;

    function void expect_header(logic [33:0] motion);
      header_vx = motion[16:0];
      header_vy = motion[33:17];
      header_side = side[0];
      header_half = half[0];
      header_unit = unit_index[8:0];
    endfunction

    function bit header_matches(logic [33:0] motion);
      return header_vx == motion[16:0] && header_vy == motion[33:17] && header_side == side[0]
             && header_half == half[0] && header_unit == unit_index[8:0];
    endfunction

    function void beats(ref beat64_t stream[$]);
      beat64_t beat;
      int column_beats = (rows + 8) / 8;
      beat.last = 0;
      beat.data = 0;
      beat.data[16:0] = header_vx;
      beat.data[33:17] = header_vy;
      beat.data[34] = header_side;
      beat.data[35] = header_half;
      beat.data[44:36] = header_unit;
      stream.push_back(beat);
      for (int r = 0; r <= rows; r++) begin
        beat.data = 0;
        for (int k = 0; k < 8; k++) beat.data[8 * k +: 8] = pixel[r][k][7:0];
        stream.push_back(beat);
      end
      for (int q = 0; q < column_beats; q++) begin
        beat.data = 0;
        for (int k = 0; k < 8 && 8 * q + k <= rows; k++) beat.data[8 * k +: 8] = pixel[8 * q + k][8][7:0];
        beat.last = q == column_beats - 1;
        stream.push_back(beat);
      end
    endfunction

    function int predict(logic [33:0] motion, int r, int c);
      int fx = int'(motion[2:0]);
      int fy = int'(motion[19:17]);
      return ((8 - fx) * (8 - fy) * pixel[r][c] + fx * (8 - fy) * pixel[r][c + 1]
              + (8 - fx) * fy * pixel[r + 1][c] + fx * fy * pixel[r + 1][c + 1] + 32) >> 6;
    endfunction
  endclass

  // BLOCK
  class forktail_block;
    int x;
    int y;
    int wcode;
    int hcode;
    int width;
    int height;
    bit ctx;
    bit above_avail;
    bit left_avail;
    int px;
    int py;
    int plain_cost;
    int start_x;
    int start_y;
    int pred_x;
    int pred_y;
    int source[32][32];
    int window[64][64];
    forktail_tile tiles[$];
    logic [33:0] above_entry[4];      // motion as the unit reads it
    logic [33:0] left_entry[4];
    int serial;
    int tag;

    function void set_size(int width_code, int height_code);
      wcode = width_code;
      hcode = height_code;
      width = size_of_code(wcode);
      height = size_of_code(hcode);
    endfunction

    function int above_unit(int i);
      return (x + i) % 512;
    endfunction

    function int left_unit(int j);
      return (y + j) % 8;
    endfunction

    // Tiles in stream order, pixels left at zero.
    function void make_tiles();
      tiles.delete();
      if (above_avail) begin
        for (int i = 0; i < width / 8; i++) begin
          for (int half = 0; half < (height == 32 ? 2 : 1); half++) begin
            forktail_tile tile = new();
            tile.side = ABOVE;
            tile.entry = i;
            tile.half = half;
            tile.unit_index = above_unit(i);
            tile.rows = height / 2 < 8 ? height / 2 : 8;
            tiles.push_back(tile);
          end
        end
      end
      if (left_avail) begin
        for (int j = 0; j < height / 8; j++) begin
          for (int half = 0; half < (width == 32 ? 2 : 1); half++) begin
            forktail_tile tile = new();
            tile.side = LEFT;
            tile.entry = j;
            tile.half = half;
            tile.unit_index = left_unit(j);
            tile.rows = 8;
            tiles.push_back(tile);
          end
        end
      end
    endfunction

    function logic [33:0] tile_motion(forktail_tile tile);
      return tile.side == ABOVE ? above_entry[tile.entry] : left_entry[tile.entry];
    endfunction

    function logic [63:0] header0();
      logic [63:0] beat = 0;
      beat[8:0] = x[8:0];
      beat[17:9] = y[8:0];
      beat[19:18] = wcode[1:0];
      beat[21:20] = hcode[1:0];
      beat[22] = ctx;
      beat[23] = above_avail;
      beat[24] = left_avail;
      beat[30:25] = px[5:0];
      beat[36:31] = py[5:0];
      beat[56:37] = plain_cost[19:0];
      return beat;
    endfunction

    function logic [63:0] header1();
      logic [63:0] beat = 0;
      beat[13:0] = start_x[13:0];
      beat[27:14] = start_y[13:0];
      beat[41:28] = pred_x[13:0];
      beat[55:42] = pred_y[13:0];
      return beat;
    endfunction

    function void source_beats(ref beat64_t stream[$]);
      beat64_t beat;
      beat.last = 0;
      beat.data = header0();
      stream.push_back(beat);
      beat.data = header1();
      stream.push_back(beat);
      for (int r = 0; r < height; r++) begin
        for (int q = 0; q < width / 8; q++) begin
          for (int k = 0; k < 8; k++) beat.data[8 * k +: 8] = source[r][8 * q + k][7:0];
          beat.last = r == height - 1 && q == width / 8 - 1;
          stream.push_back(beat);
        end
      end
    endfunction

    function window_beat_t window_beat(int row, int pair);
      window_beat_t beat;
      beat.last = 0;
      beat.addr = {ctx, pair[1:0], row[5:0]};
      for (int k = 0; k < 16; k++) beat.data[8 * k +: 8] = window[row][16 * pair + k][7:0];
      return beat;
    endfunction

    function int above_weight(int row);
      return above_avail && row < height / 2 ? ramp_weight(height / 2, row) : 64;
    endfunction

    function int left_weight(int column);
      return left_avail && column < width / 2 ? ramp_weight(width / 2, column) : 64;
    endfunction
  endclass

  // OVERLAPPED SEARCH AND DECISION
  class forktail_outcome;
    result_t result;
    int      final_dx;
    int      final_dy;
    int      final_cost;
    int      step_cost[$];            // center cost after each step
  endclass

  class forktail_evaluator;
    longint target[32][32];
    int     mask[32][32];
    int     cost_cache[int];
    forktail_block block;
    forktail_config settings;

    function void form_target(forktail_block b);
      int above_prediction[32][32];
      int left_prediction[32][32];
      block = b;

      foreach (b.tiles[n]) begin
        forktail_tile tile = b.tiles[n];
        logic [33:0] motion = b.tile_motion(tile);
        if (tile.side == ABOVE) begin
          for (int r = 0; r < tile.rows; r++)
            for (int c = 0; c < 8; c++)
              above_prediction[8 * tile.half + r][8 * tile.entry + c] = tile.predict(motion, r, c);
        end else begin
          for (int r = 0; r < 8; r++)
            for (int c = 0; c < (b.width / 2 < 8 ? b.width / 2 : 8); c++)
              left_prediction[8 * tile.entry + r][8 * tile.half + c] = tile.predict(motion, r, c);
        end
      end

      for (int r = 0; r < b.height; r++) begin
        for (int c = 0; c < b.width; c++) begin
          int a = b.above_weight(r);
          int l = b.left_weight(c);
          target[r][c] = 4096 * longint'(b.source[r][c]) - longint'(l * (64 - a) * above_prediction[r][c])
                         - longint'(64 * (64 - l) * left_prediction[r][c]);
          mask[r][c] = a * l;
        end
      end
    endfunction

    function int rate_of(int displacement, int predictor);
      int difference = displacement - predictor;
      if (difference < 0) difference = -difference;
      return settings.rate[difference > 15 ? 15 : difference];
    endfunction

    function int candidate_cost(int dx, int dy);
      int key = (dy + 64) * 256 + dx + 64;
      int column = block.px + dx;
      int row = block.py + dy;
      longint sum = 0;
      int distortion;
      int rate;
      if (cost_cache.exists(key)) return cost_cache[key];
      if (column < 0 || row < 0 || column + block.width > 64 || row + block.height > 64) begin
        cost_cache[key] = COST_MAX;
        return COST_MAX;
      end
      for (int r = 0; r < block.height; r++)
        for (int c = 0; c < block.width; c++)
          sum += magnitude(target[r][c] - longint'(mask[r][c]) * block.window[row + r][column + c]);
      distortion = int'((sum + 2048) >>> 12);
      rate = rate_of(block.start_x + dx, block.pred_x) + rate_of(block.start_y + dy, block.pred_y);
      cost_cache[key] = distortion + settings.lambda * rate;
      return cost_cache[key];
    endfunction

    // The target must have been formed for the same block.
    function forktail_outcome search(forktail_config search_config);
      forktail_outcome outcome = new();
      int center_x = 0;
      int center_y = 0;
      int center_cost = COST_MAX;
      int step_x[4] = '{0, -1, 1, 0};
      int step_y[4] = '{-1, 0, 0, 1};
      logic [16:0] vector_x;
      logic [16:0] vector_y;
      settings = search_config;
      cost_cache.delete();

      for (int step = 0; step < settings.steps; step++) begin
        int best = COST_MAX;
        int best_direction = -1;
        for (int d = 0; d < 4; d++) begin
          int cost = candidate_cost(center_x + step_x[d], center_y + step_y[d]);
          if (cost < best) begin
            best = cost;
            best_direction = d;
          end
        end
        if (best_direction >= 0 && best < center_cost) begin
          center_x += step_x[best_direction];
          center_y += step_y[best_direction];
          center_cost = best;
        end
        outcome.step_cost.push_back(center_cost);
      end

      outcome.final_dx = center_x;
      outcome.final_dy = center_y;
      outcome.final_cost = center_cost;
      outcome.result = 0;
      outcome.result.tag = block.tag[5:0];
      outcome.result.ctx = block.ctx;
      if (center_cost + settings.bias < block.plain_cost) begin
        vector_x = 17'((block.start_x + center_x) * 8);
        vector_y = 17'((block.start_y + center_y) * 8);
        outcome.result.overlapped = 1;
        outcome.result.cost = center_cost[19:0];
      end else begin
        vector_x = 17'(block.start_x * 8);
        vector_y = 17'(block.start_y * 8);
        outcome.result.overlapped = 0;
        outcome.result.cost = block.plain_cost[19:0];
      end
      outcome.result.mv_x = vector_x;
      outcome.result.mv_y = vector_y;
      return outcome;
    endfunction
  endclass

  // MOTION LINE AND LEFT COLUMNS
  class forktail_motion;
    logic [33:0] above[512];
    bit          above_written[512];
    logic [33:0] left[2][8];
    bit          left_written[2][8];

    function new();
      forget();
    endfunction

    function void forget();
      foreach (above_written[e]) above_written[e] = 0;
      foreach (left_written[c, e]) left_written[c][e] = 0;
    endfunction

    function void write(forktail_block b, logic [33:0] motion);
      for (int i = 0; i < b.width / 8; i++) begin
        above[b.above_unit(i)] = motion;
        above_written[b.above_unit(i)] = 1;
      end
      for (int j = 0; j < b.height / 8; j++) begin
        left[b.ctx][b.left_unit(j)] = motion;
        left_written[b.ctx][b.left_unit(j)] = 1;
      end
    endfunction

    // Copy the entries that the block reads into it, as the front end does.
    function void read(forktail_block b);
      for (int i = 0; i < 4; i++) begin
        b.above_entry[i] = i < b.width / 8 ? above[b.above_unit(i)] : 'x;
        b.left_entry[i] = i < b.height / 8 ? left[b.ctx][b.left_unit(i)] : 'x;
      end
    endfunction
  endclass

endpackage
