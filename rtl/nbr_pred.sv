// Neighbor prediction builder: reference patches in, bilinear rows of eight predicted pixels out.
module nbr_pred (
  input  logic             clk,
  input  logic             reset,

  // REFERENCE PATCHES
  input  logic             patch_valid,
  output logic             patch_ready,
  input  logic             patch_last,
  input  logic [63:0]      patch_data,
  output logic             patch_mismatch_set,

  // BLOCK
  input  logic             tiles_start,
  input  logic [8:0]       block_x,
  input  logic [2:0]       block_y_low,
  input  logic [1:0]       block_wcode,
  input  logic [1:0]       block_hcode,
  input  logic             block_above_avail,
  input  logic             block_left_avail,
  input  logic [3:0][33:0] above_motion,
  input  logic [3:0][33:0] left_motion,

  // PREDICTED ROWS
  output logic             pred_valid,
  input  logic             pred_ready,
  output logic [63:0]      pred_pixels,
  output logic             pred_side,     // 0 above, 1 left
  output logic [4:0]       pred_row,      // block row
  output logic [1:0]       pred_column,   // block column / 8
  output logic             pred_last      // last row of the block
);

  // PATCH SKID

  logic        patch_main_valid;
  logic        patch_main_last;
  logic [63:0] patch_main_data;
  logic        patch_spare_valid;
  logic        patch_spare_last;
  logic [63:0] patch_spare_data;
  logic        patch_push;
  logic        patch_pop;

  assign patch_push = patch_valid && patch_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      patch_main_valid <= 1'b0;
      patch_spare_valid <= 1'b0;
      patch_ready <= 1'b0;
    end else begin
      if (patch_pop) begin
        patch_main_valid <= patch_spare_valid || patch_push;
        patch_spare_valid <= 1'b0;
        patch_ready <= 1'b1;
      end else if (patch_push) begin
        patch_main_valid <= 1'b1;
        patch_spare_valid <= patch_main_valid;
        patch_ready <= !patch_main_valid;
      end else begin
        patch_ready <= !patch_spare_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (patch_pop) begin
      patch_main_data <= patch_spare_valid ? patch_spare_data : patch_data;
      patch_main_last <= patch_spare_valid ? patch_spare_last : patch_last;
    end else if (patch_push && !patch_main_valid) begin
      patch_main_data <= patch_data;
      patch_main_last <= patch_last;
    end
    if (patch_push && patch_main_valid && !patch_pop) begin
      patch_spare_data <= patch_data;
      patch_spare_last <= patch_last;
    end
  end

  // TILE SEQUENCE

  typedef enum logic [1:0] {
    TILE_IDLE,
    TILE_RECEIVE,
    TILE_PREDICT
  } tile_state_t;

  tile_state_t tile_state;
  logic        tile_side;
  logic [1:0]  tile_index;
  logic        tile_half;
  logic [3:0]  tile_beat;
  logic [2:0]  tile_row;       // next row for the filter
  logic [3:0]  tile_rows;
  logic [1:0]  last_index;
  logic        last_half;
  logic        last_tile;
  logic        last_row;
  logic        filter_load;
  logic [33:0] tile_motion;

  // tile counts per side
  always_comb begin
    if (tile_side) begin
      last_index = block_hcode[1] ? 2'd3 : {1'b0, block_hcode[0]};
      last_half = block_wcode[1];
      tile_rows = 4'd8;
    end else begin
      last_index = block_wcode[1] ? 2'd3 : {1'b0, block_wcode[0]};
      last_half = block_hcode[1];
      tile_rows = (block_hcode == 2'd0) ? 4'd4 : 4'd8;
    end
  end

  assign last_tile = (tile_side || !block_left_avail) && tile_index == last_index && tile_half == last_half;
  assign last_row = {1'b0, tile_row} == tile_rows - 4'd1;
  assign tile_motion = tile_side ? left_motion[tile_index] : above_motion[tile_index];
  assign patch_pop = patch_main_valid && tile_state == TILE_RECEIVE;

  always_ff @(posedge clk) begin
    if (reset) begin
      tile_state <= TILE_IDLE;
      tile_side <= 1'b0;
      tile_index <= 2'd0;
      tile_half <= 1'b0;
      tile_beat <= 4'd0;
      tile_row <= 3'd0;
    end else begin
      case (tile_state)
        TILE_IDLE: begin
          if (tiles_start && (block_above_avail || block_left_avail)) begin
            tile_state <= TILE_RECEIVE;
            tile_side <= !block_above_avail;
            tile_index <= 2'd0;
            tile_half <= 1'b0;
            tile_beat <= 4'd0;
          end
        end
        TILE_RECEIVE: begin
          if (patch_pop) begin
            tile_beat <= tile_beat + 4'd1;
            if (patch_main_last) begin
              tile_state <= TILE_PREDICT;
              tile_row <= 3'd0;
            end
          end
        end
        default: begin
          if (filter_load) begin
            tile_row <= tile_row + 3'd1;
            if (last_row) begin
              tile_beat <= 4'd0;
              if (last_tile) begin
                tile_state <= TILE_IDLE;
              end else begin
                tile_state <= TILE_RECEIVE;
                if (tile_half != last_half) begin
                  tile_half <= 1'b1;
                end else if (tile_index != last_index) begin
                  tile_half <= 1'b0;
                  tile_index <= tile_index + 2'd1;
                end else begin
                  tile_half <= 1'b0;
                  tile_index <= 2'd0;
                  tile_side <= 1'b1;
                end
              end
            end
          end
        end
      endcase
    end
  end

  // header check
  logic [44:0] expected_header;
  logic [8:0]  expected_unit;

  assign expected_unit = tile_side ? {6'd0, block_y_low + {1'b0, tile_index}} : block_x + {7'd0, tile_index};
  assign expected_header = {expected_unit, tile_half, tile_side, tile_motion};

  always_ff @(posedge clk) begin
    if (reset) begin
      patch_mismatch_set <= 1'b0;
    end else begin
      patch_mismatch_set <= patch_pop && tile_beat == 4'd0 && patch_main_data[44:0] != expected_header;
    end
  end

  // TILE BUFFER

  // rows 0 to t, columns 0 to 8
  logic [8:0][8:0][7:0] tile_pixels;

  always_ff @(posedge clk) begin
    if (patch_pop && tile_beat != 4'd0) begin
      if (tile_beat <= tile_rows + 4'd1) begin
        for (int column = 0; column < 8; column++) begin
          tile_pixels[tile_beat - 4'd1][column] <= patch_main_data[8*column +: 8];
        end
      end else if (tile_beat == tile_rows + 4'd2) begin
        for (int row = 0; row < 8; row++) begin
          tile_pixels[row][8] <= patch_main_data[8*row +: 8];
        end
      end else begin
        tile_pixels[8][8] <= patch_main_data[7:0];
      end
    end
  end

  // BILINEAR FILTER

  // The filter is separable with no rounding between the passes, so a horizontal pass on rows r
  // and r + 1 followed by a vertical pass gives the two-dimensional formula exactly.
  logic                 filter_valid;
  logic [1:0][7:0][10:0] filter_sums;
  logic [2:0]           filter_fy;
  logic                 filter_side;
  logic [4:0]           filter_row;
  logic [1:0]           filter_column;
  logic                 filter_last;
  logic                 output_load;
  logic [2:0]           fx;

  assign fx = tile_motion[2:0];
  assign output_load = filter_valid && (!pred_valid || pred_ready);
  assign filter_load = tile_state == TILE_PREDICT && (!filter_valid || output_load);

  always_ff @(posedge clk) begin
    if (reset) begin
      filter_valid <= 1'b0;
      pred_valid <= 1'b0;
    end else begin
      if (filter_load) begin
        filter_valid <= 1'b1;
      end else if (output_load) begin
        filter_valid <= 1'b0;
      end
      if (output_load) begin
        pred_valid <= 1'b1;
      end else if (pred_ready) begin
        pred_valid <= 1'b0;
      end
    end
  end

  // 8 p + fx (p' - p), exact in 11 bits because the result lies in 0 to 2040
  always_ff @(posedge clk) begin
    if (filter_load) begin
      for (int pair = 0; pair < 2; pair++) begin
        for (int column = 0; column < 8; column++) begin
          logic [10:0] here;
          logic [10:0] right;
          here = {3'd0, tile_pixels[{1'b0, tile_row} + 4'(pair)][column]};
          right = {3'd0, tile_pixels[{1'b0, tile_row} + 4'(pair)][column + 1]};
          filter_sums[pair][column] <= (here << 3) + (right - here) * {8'd0, fx};
        end
      end
      filter_fy <= tile_motion[19:17];
      filter_side <= tile_side;
      filter_row <= tile_side ? {tile_index, tile_row} : {1'b0, tile_half, tile_row};
      filter_column <= tile_side ? {1'b0, tile_half} : tile_index;
      filter_last <= last_tile && last_row;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      for (int column = 0; column < 8; column++) begin
        logic [13:0] upper;
        logic [13:0] lower;
        logic [13:0] sum;
        upper = {3'd0, filter_sums[0][column]};
        lower = {3'd0, filter_sums[1][column]};
        sum = (upper << 3) + (lower - upper) * {11'd0, filter_fy} + 14'd32;
        pred_pixels[8*column +: 8] <= 8'(sum >> 6);
      end
      pred_side <= filter_side;
      pred_row <= filter_row;
      pred_column <= filter_column;
      pred_last <= filter_last;
    end
  end

endmodule
