// Target former: block headers, source and blending passes into the ping-pong target store.
module target_former (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  // SOURCE PACKETS
  input  logic             src_valid,
  output logic             src_ready,
  input  logic             src_last,
  input  logic [63:0]      src_data,
  output logic             front_busy,

  // NEIGHBOR MOTION LOOKUP
  output logic             lookup_request,
  input  logic             lookup_done,
  output logic [8:0]       block_x,
  output logic [2:0]       block_y_low,
  output logic [1:0]       block_wcode,
  output logic [1:0]       block_hcode,
  output logic             block_ctx,
  output logic             block_above_avail,
  output logic             block_left_avail,
  output logic [5:0]       block_tag,

  // NEIGHBOR PREDICTION ROWS
  output logic             tiles_start,
  input  logic             pred_valid,
  output logic             pred_ready,
  input  logic [63:0]      pred_pixels,
  input  logic             pred_side,
  input  logic [4:0]       pred_row,
  input  logic [1:0]       pred_column,
  input  logic             pred_last,

  // NEXT-BLOCK SLOT
  output logic             next_valid,
  output logic             next_half,
  output logic             next_ctx,
  output logic [1:0]       next_wcode,
  output logic [1:0]       next_hcode,
  output logic [5:0]       next_px,
  output logic [5:0]       next_py,
  output logic [13:0]      next_start_x,
  output logic [13:0]      next_start_y,
  output logic [13:0]      next_pred_x,
  output logic [13:0]      next_pred_y,
  output logic [19:0]      next_plain_cost,
  output logic [5:0]       next_tag,
  input  logic             next_take,

  // SEARCH READ PORT
  input  logic             tgt_rd_en,
  input  logic             tgt_rd_half,
  input  logic [7:0]       tgt_rd_addr,
  output logic [127:0]     tgt_rd_data
);

  // AV1 OBMC ramps, 64 outside the overlap
  function automatic logic [6:0] ramp_weight(input logic available, input logic [1:0] size_code, input logic [4:0] index);
    logic [6:0] weight;
    weight = 7'd64;
    if (available) begin
      if (size_code == 2'd0) begin
        case (index)
          5'd0: weight = 7'd39;
          5'd1: weight = 7'd50;
          5'd2: weight = 7'd59;
          default: weight = 7'd64;
        endcase
      end else if (size_code == 2'd1) begin
        case (index)
          5'd0: weight = 7'd36;
          5'd1: weight = 7'd42;
          5'd2: weight = 7'd48;
          5'd3: weight = 7'd53;
          5'd4: weight = 7'd57;
          5'd5: weight = 7'd61;
          default: weight = 7'd64;
        endcase
      end else begin
        case (index)
          5'd0: weight = 7'd34;
          5'd1: weight = 7'd37;
          5'd2: weight = 7'd40;
          5'd3: weight = 7'd43;
          5'd4: weight = 7'd46;
          5'd5: weight = 7'd49;
          5'd6: weight = 7'd52;
          5'd7: weight = 7'd54;
          5'd8: weight = 7'd56;
          5'd9: weight = 7'd58;
          5'd10: weight = 7'd60;
          5'd11: weight = 7'd61;
          default: weight = 7'd64;
        endcase
      end
    end
    return weight;
  endfunction

  // SOURCE SKID

  logic        src_main_valid;
  logic        src_main_last;
  logic [63:0] src_main_data;
  logic        src_spare_valid;
  logic        src_spare_last;
  logic [63:0] src_spare_data;
  logic        src_push;
  logic        src_pop;

  assign src_push = src_valid && src_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      src_main_valid <= 1'b0;
      src_spare_valid <= 1'b0;
      src_ready <= 1'b0;
    end else begin
      if (src_pop) begin
        src_main_valid <= src_spare_valid || src_push;
        src_spare_valid <= 1'b0;
        src_ready <= 1'b1;
      end else if (src_push) begin
        src_main_valid <= 1'b1;
        src_spare_valid <= src_main_valid;
        src_ready <= !src_main_valid;
      end else begin
        src_ready <= !src_spare_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (src_pop) begin
      src_main_data <= src_spare_valid ? src_spare_data : src_data;
      src_main_last <= src_spare_valid ? src_spare_last : src_last;
    end else if (src_push && !src_main_valid) begin
      src_main_data <= src_data;
      src_main_last <= src_last;
    end
    if (src_push && src_main_valid && !src_pop) begin
      src_spare_data <= src_data;
      src_spare_last <= src_last;
    end
  end

  // BLOCK SEQUENCE

  typedef enum logic [2:0] {
    FRONT_HEADER0,
    FRONT_HEADER1,
    FRONT_LOOKUP,
    FRONT_WAIT_HALF,
    FRONT_SOURCE,
    FRONT_BLEND,
    FRONT_DONE
  } front_state_t;

  front_state_t front_state;
  logic         fill_half;      // half that the front end writes
  logic [5:0]   header_count;
  logic         source_phase;   // word of the beat being written
  logic [1:0]   source_column;  // beat within the row
  logic [4:0]   source_row;
  logic         blend_done;
  logic         has_tiles;

  logic [5:0]   block_px;
  logic [5:0]   block_py;
  logic [19:0]  block_plain_cost;
  logic [13:0]  block_start_x;
  logic [13:0]  block_start_y;
  logic [13:0]  block_pred_x;
  logic [13:0]  block_pred_y;

  logic [1:0] last_column;

  assign has_tiles = block_above_avail || block_left_avail;
  assign last_column = block_wcode[1] ? 2'd3 : {1'b0, block_wcode[0]};
  assign src_pop = src_main_valid
                   && (front_state == FRONT_HEADER0 || front_state == FRONT_HEADER1
                       || (front_state == FRONT_SOURCE && source_phase));
  assign lookup_request = front_state == FRONT_LOOKUP;
  assign tiles_start = front_state == FRONT_LOOKUP && lookup_done;
  assign front_busy = front_state != FRONT_HEADER0;

  always_ff @(posedge clk) begin
    if (reset) begin
      front_state <= FRONT_HEADER0;
      header_count <= 6'd0;
      source_phase <= 1'b0;
      source_column <= 2'd0;
      source_row <= 5'd0;
    end else begin
      case (front_state)
        FRONT_HEADER0: begin
          if (src_pop) begin
            front_state <= FRONT_HEADER1;
          end
        end
        FRONT_HEADER1: begin
          if (src_pop) begin
            front_state <= FRONT_LOOKUP;
            header_count <= header_count + 6'd1;
          end
        end
        FRONT_LOOKUP: begin
          if (lookup_done) begin
            front_state <= FRONT_WAIT_HALF;
          end
        end
        FRONT_WAIT_HALF: begin
          if (!next_valid) begin
            front_state <= FRONT_SOURCE;
            source_phase <= 1'b0;
            source_column <= 2'd0;
            source_row <= 5'd0;
          end
        end
        FRONT_SOURCE: begin
          if (src_main_valid) begin
            source_phase <= !source_phase;
          end
          if (src_pop) begin
            if (source_column == last_column) begin
              source_column <= 2'd0;
              source_row <= source_row + 5'd1;
            end else begin
              source_column <= source_column + 2'd1;
            end
            if (src_main_last) begin
              front_state <= has_tiles ? FRONT_BLEND : FRONT_DONE;
            end
          end
        end
        FRONT_BLEND: begin
          if (blend_done) begin
            front_state <= FRONT_DONE;
          end
        end
        default: begin
          front_state <= FRONT_HEADER0;
        end
      endcase
    end
  end

  // header fields, held until the block is complete
  always_ff @(posedge clk) begin
    if (front_state == FRONT_HEADER0 && src_pop) begin
      block_x <= src_main_data[8:0];
      block_y_low <= src_main_data[11:9];
      block_wcode <= (src_main_data[19:18] == 2'd3) ? 2'd2 : src_main_data[19:18];
      block_hcode <= (src_main_data[21:20] == 2'd3) ? 2'd2 : src_main_data[21:20];
      block_ctx <= src_main_data[22];
      block_above_avail <= src_main_data[23];
      block_left_avail <= src_main_data[24];
      block_px <= src_main_data[30:25];
      block_py <= src_main_data[36:31];
      block_plain_cost <= src_main_data[56:37];
    end
    if (front_state == FRONT_HEADER1 && src_pop) begin
      block_start_x <= src_main_data[13:0];
      block_start_y <= src_main_data[27:14];
      block_pred_x <= src_main_data[41:28];
      block_pred_y <= src_main_data[55:42];
      block_tag <= header_count;
    end
  end

  // NEXT-BLOCK SLOT

  always_ff @(posedge clk) begin
    if (reset) begin
      next_valid <= 1'b0;
      fill_half <= 1'b0;
    end else begin
      if (front_state == FRONT_DONE) begin
        next_valid <= 1'b1;
      end else if (next_take) begin
        next_valid <= 1'b0;
      end
      if (next_take) begin
        fill_half <= !next_half;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (front_state == FRONT_DONE) begin
      next_half <= fill_half;
      next_ctx <= block_ctx;
      next_wcode <= block_wcode;
      next_hcode <= block_hcode;
      next_px <= block_px;
      next_py <= block_py;
      next_start_x <= block_start_x;
      next_start_y <= block_start_y;
      next_pred_x <= block_pred_x;
      next_pred_y <= block_pred_y;
      next_plain_cost <= block_plain_cost;
      next_tag <= block_tag;
    end
  end

  // SOURCE PASS

  // two words a beat, T = 4096 S
  logic [7:0]   source_address;
  logic [127:0] source_word;

  always_comb begin
    logic [7:0] row_base;
    logic [4:0] above_code;
    row_base = {3'd0, source_row} << (block_wcode + 2'd1);
    source_address = row_base + {5'd0, source_column, source_phase};
    above_code = 5'(ramp_weight(block_above_avail, block_hcode, source_row) - 7'd33);
    for (int slot = 0; slot < 4; slot++) begin
      logic [4:0] left_code;
      logic [4:0] column;
      logic [7:0] pixel;
      column = {source_column, source_phase, 2'(slot)};
      left_code = 5'(ramp_weight(block_left_avail, block_wcode, column) - 7'd33);
      pixel = src_main_data[32*source_phase + 8*slot +: 8];
      source_word[32*slot +: 32] = {1'b0, left_code, above_code, 1'b0, pixel, 12'd0};
    end
  end

  // BLENDING PASS

  // read A, read B, write A, write B for each row
  logic       blend_active;
  logic [1:0] blend_phase;
  logic       blend_last;
  logic       row_accept;
  logic       datapath_clk;

  assign pred_ready = front_state == FRONT_BLEND && (!blend_active || blend_phase == 2'd3);
  assign row_accept = pred_valid && pred_ready;
  assign blend_done = blend_active && blend_phase == 2'd3 && blend_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      blend_active <= 1'b0;
      blend_phase <= 2'd0;
      blend_last <= 1'b0;
    end else begin
      if (row_accept) begin
        blend_active <= 1'b1;
        blend_phase <= 2'd0;
        blend_last <= pred_last;
      end else if (blend_active) begin
        blend_phase <= blend_phase + 2'd1;
        if (blend_phase == 2'd3) begin
          blend_active <= 1'b0;
        end
      end
    end
  end

  clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (row_accept || blend_active || reset),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  logic [7:0][7:0]   row_pixels;
  logic [7:0][4:0]   row_first;      // 64 - a above, 64 - l left
  logic [7:0][6:0]   row_second;     // l above, 64 left
  logic [7:0]        row_address;
  logic [3:0][12:0]  partial_terms;
  logic [3:0][18:0]  row_terms;
  logic [127:0]      read_word;
  logic [127:0]      blend_word;
  logic [1:0][127:0] ram_read_data;

  // The term l (64 - a) A or 64 (64 - l) L takes two products, word A's four pixels one cycle ahead
  // of word B's, so that each product has a cycle of its own.
  always_ff @(posedge datapath_clk) begin
    if (row_accept) begin
      logic [6:0] above_weight;
      above_weight = ramp_weight(block_above_avail, block_hcode, pred_row);
      for (int column = 0; column < 8; column++) begin
        logic [6:0] left_weight;
        left_weight = ramp_weight(block_left_avail, block_wcode, {pred_column, 3'(column)});
        row_first[column] <= 5'(7'd64 - (pred_side ? left_weight : above_weight));
        row_second[column] <= pred_side ? 7'd64 : left_weight;
      end
      row_pixels <= pred_pixels;
      row_address <= ({3'd0, pred_row} << (block_wcode + 2'd1)) + {5'd0, pred_column, 1'b0};
    end
    if (blend_active && blend_phase[1] == 1'b0) begin
      for (int lane = 0; lane < 4; lane++) begin
        partial_terms[lane] <= {8'd0, row_first[4*blend_phase[0] + lane]} * {5'd0, row_pixels[4*blend_phase[0] + lane]};
      end
    end
    if (blend_active && blend_phase[0] != blend_phase[1]) begin
      for (int lane = 0; lane < 4; lane++) begin
        row_terms[lane] <= {6'd0, partial_terms[lane]} * {12'd0, row_second[4*blend_phase[1] + lane]};
      end
    end
    if (blend_active && blend_phase[0] != blend_phase[1]) begin
      read_word <= ram_read_data[fill_half];
    end
  end

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      logic [20:0] target;
      target = read_word[32*slot +: 21];
      blend_word[32*slot +: 32] = {read_word[32*slot+21 +: 11], target - {2'd0, row_terms[slot]}};
    end
  end

  // TARGET STORE

  logic         front_enable;
  logic         front_write;
  logic [7:0]   front_address;
  logic [127:0] front_data;

  always_comb begin
    front_enable = 1'b0;
    front_write = 1'b0;
    front_address = row_address + {7'd0, blend_phase[0]};
    front_data = blend_word;
    if (front_state == FRONT_SOURCE) begin
      front_enable = src_main_valid;
      front_write = 1'b1;
      front_address = source_address;
      front_data = source_word;
    end else if (blend_active) begin
      front_enable = 1'b1;
      front_write = blend_phase[1];
    end
  end

  // The search reads its own half, the front end writes the other one.
  for (genvar H = 0; H < 2; H++) begin : g_half
    logic search_select;
    assign search_select = tgt_rd_en && tgt_rd_half == 1'(H);
    target_ram u_ram (
      .clk          (clk),
      .enable       (search_select || (front_enable && fill_half == 1'(H))),
      .write_enable (!search_select && front_write),
      .address      (search_select ? tgt_rd_addr : front_address),
      .write_data   (front_data),
      .read_data    (ram_read_data[H])
    );
  end

  logic search_issued;
  logic search_issued_half;

  always_ff @(posedge clk) begin
    if (reset) begin
      search_issued <= 1'b0;
    end else begin
      search_issued <= tgt_rd_en;
    end
  end

  always_ff @(posedge clk) begin
    search_issued_half <= tgt_rd_half;
    if (search_issued) begin
      tgt_rd_data <= ram_read_data[search_issued_half];
    end
  end

endmodule
