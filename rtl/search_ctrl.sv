// Search control: step sequencing, compare-select, window addressing and results.
module search_ctrl #(
  parameter int PIXELS_PER_CYCLE = 4
) (
  input  logic         clk,
  input  logic         reset,

  // NEXT BLOCK
  input  logic         next_valid,
  input  logic         next_half,
  input  logic         next_ctx,
  input  logic [1:0]   next_wcode,
  input  logic [1:0]   next_hcode,
  input  logic [5:0]   next_px,
  input  logic [5:0]   next_py,
  input  logic [13:0]  next_start_x,
  input  logic [13:0]  next_start_y,
  input  logic [13:0]  next_pred_x,
  input  logic [13:0]  next_pred_y,
  input  logic [19:0]  next_plain_cost,
  input  logic [5:0]   next_tag,
  output logic         next_take,

  // TARGET READS
  output logic         tgt_rd_en,
  output logic         tgt_rd_half,
  output logic [7:0]   tgt_rd_addr,

  // WINDOW STORE
  output logic         block_end,
  output logic         block_end_ctx,
  input  logic [1:0]   win_loaded,
  output logic [3:0]   fill_allow,
  output logic [3:0]   rd_bank_en,
  output logic [15:0]  rd_row,
  output logic [2:0]   rd_col_even,
  output logic [2:0]   rd_col_odd,
  output logic [1:0]   fetch_bank,
  output logic [3:0]   fetch_offset,

  // COST ARRAY
  output logic         fetch_valid,
  output logic         fetch_first,
  output logic         fetch_part,
  input  logic [123:0] lane_sum,

  // RESULT
  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,

  // REGISTERS
  input  logic [3:0]   cfg_steps,
  input  logic [7:0]   cfg_lambda,
  input  logic [15:0]  cfg_bias,
  input  logic [7:0]   cfg_margin,
  input  logic [127:0] rate_table,
  input  logic         rate_wr_pending,
  output logic         rate_wr_grant,
  output logic         search_busy
);

  localparam int P = PIXELS_PER_CYCLE;
  localparam int GROUP_SHIFT = (P == 4) ? 2 : 1;
  localparam int WORD_SHIFT = (P == 4) ? 0 : 1;
  localparam logic [19:0] COST_MAX = 20'hfffff;

  // ADDRESS SETS
  // A set is one group's read address: the row part of each bank (bits 21:6), then the odd and even column parts.
  function automatic logic [21:0] read_set(input logic [5:0] top_row, input logic [2:0] word, input logic ctx);
    logic [21:0] set;
    logic [1:0]  even_word;
    for (int bank = 0; bank < 4; bank++) begin
      set[6+4*bank +: 4] = top_row[5:2] + {3'd0, (2'(bank) < top_row[1:0])};
    end
    even_word = word[2:1] + {1'b0, word[0]};
    set[5:3] = {ctx, word[2:1]};
    set[2:0] = {ctx, even_word};
    return set;
  endfunction

  function automatic logic [6:0] block_size(input logic [1:0] code);
    if (code[1]) begin
      return 7'd32;
    end
    if (code[0]) begin
      return 7'd16;
    end
    return 7'd8;
  endfunction

  function automatic logic [3:0] size_log2(input logic [1:0] code);
    if (code[1]) begin
      return 4'd5;
    end
    if (code[0]) begin
      return 4'd4;
    end
    return 4'd3;
  endfunction

  // Rate index of one vector component: min(|value - predictor|, 15).
  function automatic logic [3:0] rate_index(input logic [13:0] value, input logic [13:0] predictor, input logic signed [1:0] offset);
    logic signed [15:0] distance;
    logic [15:0]        magnitude;
    distance = signed'({{2{value[13]}}, value}) - signed'({{2{predictor[13]}}, predictor}) + 16'(offset);
    magnitude = distance[15] ? 16'(-distance) : 16'(distance);
    return (magnitude > 16'd15) ? 4'd15 : magnitude[3:0];
  endfunction

  // Whole block inside the 64 x 64 segment with its top-left pixel at (x + dx, y + dy).
  function automatic logic within_segment(input logic [5:0] x, input logic [5:0] y, input logic signed [1:0] dx, input logic signed [1:0] dy, input logic [6:0] width, input logic [6:0] height);
    logic signed [8:0] left;
    logic signed [8:0] top;
    left = signed'({3'd0, x}) + 9'(dx);
    top = signed'({3'd0, y}) + 9'(dy);
    return (left >= 0) && (left + signed'({2'd0, width}) <= 9'sd64) && (top >= 0) && (top + signed'({2'd0, height}) <= 9'sd64);
  endfunction

  // Candidate offsets in the order up, left, right, down.
  localparam logic signed [1:0] OFFSET_X [4] = '{2'sd0, -2'sd1, 2'sd1, 2'sd0};
  localparam logic signed [1:0] OFFSET_Y [4] = '{-2'sd1, 2'sd0, 2'sd0, 2'sd1};

  // BLOCK STATE
  logic        active;
  logic        start;          // a block's first addresses go out this cycle
  logic        compare;        // compare-select cycle
  logic [9:0]  phase;          // cycle within the step, 1 to groups + 8
  logic [3:0]  step_count;     // steps left, including the current one
  logic        last_step;
  logic        block_ctx;
  logic [6:0]  block_width;
  logic [6:0]  block_height;
  logic [9:0]  block_groups;
  logic [13:0] block_start_x;
  logic [13:0] block_start_y;
  logic [13:0] block_pred_x;
  logic [13:0] block_pred_y;
  logic [19:0] block_plain_cost;
  logic [5:0]  block_tag;
  logic [7:0]  block_lambda;
  logic [15:0] block_bias;

  logic        eligible;
  logic        active_next;
  logic        start_next;
  logic        rank_now;
  logic        totals_now;
  logic        prepare_now;
  logic        more_groups;    // a group after the first is issued next cycle

  assign last_step = (step_count == 4'd1);
  assign rank_now = active && (phase == block_groups + 10'd7);
  assign totals_now = active && (phase == block_groups + 10'd6);
  assign prepare_now = active && (phase == 10'd1);

  // ELIGIBILITY OF THE NEXT BLOCK
  // The running block's own segment keeps the loaded flag of its context, so a next block in that context waits for it.
  logic queue_valid;

  assign eligible = next_valid && win_loaded[next_ctx] && !(active && (block_ctx == next_ctx)) && !queue_valid && !rate_wr_pending;
  assign active_next = start || (active && !(compare && last_step));
  assign start_next = (rank_now && last_step && eligible) || (!active_next && eligible);

  // SEQUENCING
  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      start <= 1'b0;
      compare <= 1'b0;
      phase <= 10'd0;
      step_count <= 4'd1;
      more_groups <= 1'b0;
    end else begin
      active <= active_next;
      start <= start_next;
      compare <= rank_now;
      more_groups <= (start || (compare && !last_step)) || (active_next && (phase + 10'd2 < block_groups));
      if (start || (compare && !last_step)) begin
        phase <= 10'd1;
      end else if (active) begin
        phase <= phase + 10'd1;
      end
      if (start) begin
        step_count <= cfg_steps;
      end else if (compare) begin
        step_count <= step_count - 4'd1;
      end
    end
  end

  // PER-BLOCK COPIES
  always_ff @(posedge clk) begin
    if (start) begin
      block_ctx <= next_ctx;
      block_width <= block_size(next_wcode);
      block_height <= block_size(next_hcode);
      block_groups <= 10'd1 << (size_log2(next_wcode) + size_log2(next_hcode) - 4'(GROUP_SHIFT));
      block_start_x <= next_start_x;
      block_start_y <= next_start_y;
      block_pred_x <= next_pred_x;
      block_pred_y <= next_pred_y;
      block_plain_cost <= next_plain_cost;
      block_tag <= next_tag;
      block_lambda <= cfg_lambda;
      block_bias <= cfg_bias;
    end
  end

  // CENTER
  logic [5:0]  center_left;    // center column - 1, the first column a group reads
  logic [5:0]  center_top;     // center row - 1, the first row a group reads
  logic [13:0] center_vx;
  logic [13:0] center_vy;
  logic [19:0] center_cost;   // compare-select operand

  logic [19:0] best_cost;
  logic [5:0]  best_left;
  logic [5:0]  best_top;
  logic [13:0] best_vx;
  logic [13:0] best_vy;
  logic        move;

  always_ff @(posedge clk) begin
    if (start) begin
      center_left <= next_px - 6'd1;
      center_top <= next_py - 6'd1;
      center_vx <= next_start_x;
      center_vy <= next_start_y;
      center_cost <= COST_MAX;
    end else if (compare && move) begin
      center_left <= best_left;
      center_top <= best_top;
      center_vx <= best_vx;
      center_vy <= best_vy;
      center_cost <= best_cost;
    end
  end

  // STEP PREPARATION
  // First and second group addresses for each center that compare-select can pick: stay, up, left, right, down.
  logic [4:0][21:0] first_set;
  logic [4:0][21:0] second_set;
  logic [3:0]       candidate_ok;
  logic [21:0]      block_first_set;
  logic [21:0]      block_second_set;

  always_ff @(posedge clk) begin
    if (prepare_now) begin
      first_set[0] <= read_set(center_top, center_left[5:3], block_ctx);
      second_set[0] <= read_set(center_top, 3'((center_left + 6'(P)) >> 3), block_ctx);
      for (int n = 0; n < 4; n++) begin
        first_set[n+1] <= read_set(center_top + 6'(OFFSET_Y[n]), 3'((center_left + 6'(OFFSET_X[n])) >> 3), block_ctx);
        second_set[n+1] <= read_set(center_top + 6'(OFFSET_Y[n]), 3'((center_left + 6'(OFFSET_X[n]) + 6'(P)) >> 3), block_ctx);
        candidate_ok[n] <= within_segment(center_left + 6'd1, center_top + 6'd1, OFFSET_X[n], OFFSET_Y[n], block_width, block_height);
      end
    end
  end

  always_ff @(posedge clk) begin
    block_first_set <= read_set(next_py - 6'd1, 3'((next_px - 6'd1) >> 3), next_ctx);
    block_second_set <= read_set(next_py - 6'd1, 3'((next_px - 6'd1 + 6'(P)) >> 3), next_ctx);
  end

  // RATES
  // One candidate a cycle in phases 1 to 4: index, table sum, then the product with lambda.
  logic        rate_index_valid;
  logic [1:0]  rate_index_lane;
  logic [3:0]  rate_index_x;
  logic [3:0]  rate_index_y;
  logic        rate_sum_valid;
  logic [1:0]  rate_sum_lane;
  logic [8:0]  rate_sum;
  logic [3:0][16:0] lambda_rate;
  logic [1:0]  rate_lane;

  assign rate_lane = 2'(phase - 10'd1);

  always_ff @(posedge clk) begin
    if (reset) begin
      rate_index_valid <= 1'b0;
      rate_sum_valid <= 1'b0;
    end else begin
      rate_index_valid <= active && (phase >= 10'd1) && (phase <= 10'd4);
      rate_sum_valid <= rate_index_valid;
    end
  end

  always_ff @(posedge clk) begin
    rate_index_lane <= rate_lane;
    rate_index_x <= rate_index(center_vx, block_pred_x, OFFSET_X[rate_lane]);
    rate_index_y <= rate_index(center_vy, block_pred_y, OFFSET_Y[rate_lane]);
    rate_sum_lane <= rate_index_lane;
    rate_sum <= {1'b0, rate_table[8*rate_index_x +: 8]} + {1'b0, rate_table[8*rate_index_y +: 8]};
    if (rate_sum_valid) begin
      lambda_rate[rate_sum_lane] <= block_lambda * rate_sum;
    end
  end

  // TOTALS
  // (sum + 2048) >> 12 is the upper bits plus bit 11 as a carry in.
  logic [3:0][19:0] total;

  always_ff @(posedge clk) begin
    if (totals_now) begin
      for (int n = 0; n < 4; n++) begin
        if (candidate_ok[n]) begin
          total[n] <= {1'b0, lane_sum[31*n+12 +: 19]} + {19'd0, lane_sum[31*n+11]} + {3'd0, lambda_rate[n]};
        end else begin
          total[n] <= COST_MAX;
        end
      end
    end
  end

  // RANK
  // Ties go to the first neighbor in the order up, left, right, down.
  logic [3:0]  rank;
  logic [19:0] rank_cost;
  logic [3:0]  select_neighbor;
  logic        select_stay;

  assign rank[0] = (total[0] <= total[1]) && (total[0] <= total[2]) && (total[0] <= total[3]);
  assign rank[1] = (total[1] < total[0]) && (total[1] <= total[2]) && (total[1] <= total[3]);
  assign rank[2] = (total[2] < total[0]) && (total[2] < total[1]) && (total[2] <= total[3]);
  assign rank[3] = (total[3] < total[0]) && (total[3] < total[1]) && (total[3] < total[2]);

  always_comb begin
    rank_cost = 20'd0;
    for (int n = 0; n < 4; n++) begin
      rank_cost = rank_cost | (total[n] & {20{rank[n]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rank_now) begin
      best_cost <= rank_cost;
      best_left <= center_left + {{5{rank[1]}}, rank[1] | rank[2]};
      best_top <= center_top + {{5{rank[0]}}, rank[0] | rank[3]};
      best_vx <= center_vx + {{13{rank[1]}}, rank[1] | rank[2]};
      best_vy <= center_vy + {{13{rank[0]}}, rank[0] | rank[3]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      select_neighbor <= 4'd0;
      select_stay <= 1'b0;
    end else begin
      select_neighbor <= rank & {4{rank_now && !last_step}};
      select_stay <= rank_now && !last_step;
    end
  end

  // COMPARE-SELECT
  // This is the loop. The neighbors were ranked a cycle earlier, so one comparator against the center register decides
  // the move, and the pick drives an AND-OR mux of registered address sets straight to the macro pins.
  logic [4:0]  pick;
  logic [21:0] step_set;       // running group address
  logic        step_select;
  logic [21:0] read_first;
  logic [21:0] read_second;

  assign move = best_cost < center_cost;
  assign pick[0] = select_stay && !move;
  assign pick[4:1] = select_neighbor & {4{move}};

  always_comb begin
    read_first = (step_set & {22{step_select}}) | (block_first_set & {22{start}});
    read_second = block_second_set & {22{start}};
    for (int c = 0; c < 5; c++) begin
      read_first = read_first | (first_set[c] & {22{pick[c]}});
      read_second = read_second | (second_set[c] & {22{pick[c]}});
    end
  end

  assign rd_row = read_first[21:6];
  assign rd_col_odd = read_first[5:3];
  assign rd_col_even = read_first[2:0];

  // GROUP ADDRESSES
  // step_set holds the address of the group issued this cycle. The group after it is known a cycle ahead, so that
  // its address is a single add from registers.
  logic [1:0] group_row;         // group issued this cycle, low bits
  logic [3:0] group_column;
  logic [4:0] ahead_row;         // group issued next cycle
  logic [4:0] ahead_column;
  logic [4:0] following_row;
  logic [4:0] following_column;
  logic [6:0] start_width;
  logic [1:0] ahead_free_bank;
  logic       first_group;
  logic       issue;

  always_comb begin
    if (7'(ahead_column) + 7'(P) == block_width) begin
      following_row = ahead_row + 5'd1;
      following_column = 5'd0;
    end else begin
      following_row = ahead_row;
      following_column = ahead_column + 5'(P);
    end
  end

  assign start_width = start ? block_size(next_wcode) : block_width;
  assign ahead_free_bank = center_top[1:0] + ahead_row[1:0] + 2'd3;
  assign first_group = start || (compare && !last_step);
  assign issue = first_group || step_select;

  always_ff @(posedge clk) begin
    if (first_group) begin
      group_row <= 2'd0;
      group_column <= 4'(P);
      ahead_row <= (start_width == 7'(2 * P)) ? 5'd1 : 5'd0;
      ahead_column <= (start_width == 7'(2 * P)) ? 5'd0 : 5'(2 * P);
      step_set <= read_second;
    end else begin
      group_row <= ahead_row[1:0];
      group_column <= ahead_column[3:0];
      ahead_row <= following_row;
      ahead_column <= following_column;
      step_set <= read_set(center_top + 6'(ahead_row), 3'((center_left + 6'(ahead_column)) >> 3), block_ctx);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      step_select <= 1'b0;
      rd_bank_en <= 4'd0;
    end else begin
      step_select <= first_group || more_groups;
      if (start_next || (rank_now && !last_step) || first_group) begin
        rd_bank_en <= 4'b1111;
      end else if (more_groups) begin
        rd_bank_en <= ~(4'd1 << ahead_free_bank);
      end else begin
        rd_bank_en <= 4'd0;
      end
    end
  end

  // FILL SLOTS
  // Banks that the next cycle leaves free; none around a compare-select or block start, whose rows are not known yet.
  always_comb begin
    if (start_next || rank_now || start || compare) begin
      fill_allow = 4'd0;
    end else if (more_groups) begin
      fill_allow = 4'd1 << ahead_free_bank;
    end else begin
      fill_allow = 4'b1111;
    end
  end

  // TARGET READS
  logic [9:0] target_group;

  assign target_group = first_group ? 10'd1 : phase + 10'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      tgt_rd_en <= 1'b0;
      tgt_rd_half <= 1'b0;
      tgt_rd_addr <= 8'd0;
    end else begin
      tgt_rd_en <= start_next || (rank_now && !last_step) || first_group || more_groups;
      if (start_next) begin
        tgt_rd_half <= next_half;
      end
      if (start_next || rank_now) begin
        tgt_rd_addr <= 8'd0;
      end else begin
        tgt_rd_addr <= 8'(target_group >> WORD_SHIFT);
      end
    end
  end

  // CANDIDATE FETCH CONTROL
  logic       issue_valid;
  logic       issue_first;
  logic [1:0] issue_row;
  logic [3:0] issue_column;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
      fetch_valid <= 1'b0;
    end else begin
      issue_valid <= issue;
      fetch_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_first <= first_group;
    issue_row <= first_group ? 2'd0 : group_row;
    issue_column <= first_group ? 4'd0 : group_column;
    fetch_first <= issue_first;
    fetch_part <= (P == 2) && issue_column[1];
    fetch_bank <= center_top[1:0] + issue_row;
    fetch_offset <= center_left[3:0] + issue_column;
  end

  // BLOCK END
  always_ff @(posedge clk) begin
    if (reset) begin
      block_end <= 1'b0;
      rate_wr_grant <= 1'b0;
    end else begin
      block_end <= rank_now && last_step;
      rate_wr_grant <= !active_next && !eligible;
    end
  end

  assign block_end_ctx = block_ctx;
  assign next_take = start;
  assign search_busy = active;

  // RESULT
  logic        decide;
  logic [13:0] result_vx;
  logic [13:0] result_vy;
  logic [19:0] result_cost;
  logic [13:0] result_start_x;
  logic [13:0] result_start_y;
  logic [19:0] result_plain_cost;
  logic [15:0] result_bias;
  logic        result_ctx;
  logic [5:0]  result_tag;

  always_ff @(posedge clk) begin
    if (compare && last_step) begin
      result_vx <= move ? best_vx : center_vx;
      result_vy <= move ? best_vy : center_vy;
      result_cost <= move ? best_cost : center_cost;
      result_start_x <= block_start_x;
      result_start_y <= block_start_y;
      result_plain_cost <= block_plain_cost;
      result_bias <= block_bias;
      result_ctx <= block_ctx;
      result_tag <= block_tag;
    end
  end

  // DECISION
  logic        overlapped;
  logic [63:0] decided;

  assign overlapped = ({1'b0, result_cost} + {5'd0, result_bias}) < {1'b0, result_plain_cost};
  assign decided[16:0] = overlapped ? {result_vx, 3'd0} : {result_start_x, 3'd0};
  assign decided[33:17] = overlapped ? {result_vy, 3'd0} : {result_start_y, 3'd0};
  assign decided[53:34] = overlapped ? result_cost : result_plain_cost;
  assign decided[54] = overlapped;
  assign decided[55] = result_ctx;
  assign decided[61:56] = result_tag;
  assign decided[63:62] = 2'd0;

  // RESULT QUEUE
  logic        queue_second_valid;
  logic [63:0] queue_second;
  logic        pop;

  assign pop = queue_valid && res_ready;
  assign res_valid = queue_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      decide <= 1'b0;
      queue_valid <= 1'b0;
      queue_second_valid <= 1'b0;
    end else begin
      decide <= compare && last_step;
      if (pop) begin
        queue_valid <= queue_second_valid || decide;
        queue_second_valid <= queue_second_valid && decide;
      end else if (decide) begin
        queue_valid <= 1'b1;
        queue_second_valid <= queue_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop && (queue_second_valid || decide)) begin
      res_data <= queue_second_valid ? queue_second : decided;
    end else if (decide && !queue_valid) begin
      res_data <= decided;
    end
    if (decide && (pop ? queue_second_valid : queue_valid)) begin
      queue_second <= decided;
    end
  end

endmodule
