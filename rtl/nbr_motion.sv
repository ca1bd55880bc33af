// Neighbor motion fetch: above-row and left-column motion, finalized-motion writes and the pending interlock.
module nbr_motion (
  input  logic             clk,
  input  logic             reset,

  // FINALIZED MOTION
  input  logic             fmv_valid,
  output logic             fmv_ready,
  input  logic [39:0]      fmv_data,
  input  logic             res_fire,
  output logic             fmv_dropped_set,

  // BLOCK LOOKUP
  input  logic             lookup_request,
  input  logic [8:0]       block_x,
  input  logic [2:0]       block_y_low,
  input  logic [1:0]       block_wcode,
  input  logic [1:0]       block_hcode,
  input  logic             block_ctx,
  input  logic             block_above_avail,
  input  logic             block_left_avail,
  input  logic [5:0]       block_tag,
  output logic             lookup_done,
  output logic [3:0][33:0] above_motion,
  output logic [3:0][33:0] left_motion
);

  localparam int QUEUE_DEPTH = 8;

  // FINALIZED-MOTION SKID

  logic        fmv_main_valid;
  logic [39:0] fmv_main_data;
  logic        fmv_spare_valid;
  logic [39:0] fmv_spare_data;
  logic        fmv_push;
  logic        fmv_pop;

  assign fmv_push = fmv_valid && fmv_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      fmv_main_valid <= 1'b0;
      fmv_spare_valid <= 1'b0;
      fmv_ready <= 1'b0;
    end else begin
      if (fmv_pop) begin
        fmv_main_valid <= fmv_spare_valid || fmv_push;
        fmv_spare_valid <= 1'b0;
        fmv_ready <= 1'b1;
      end else if (fmv_push) begin
        fmv_main_valid <= 1'b1;
        fmv_spare_valid <= fmv_main_valid;
        fmv_ready <= !fmv_main_valid;
      end else begin
        fmv_ready <= !fmv_spare_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fmv_pop) begin
      fmv_main_data <= fmv_spare_valid ? fmv_spare_data : fmv_data;
    end else if (fmv_push && !fmv_main_valid) begin
      fmv_main_data <= fmv_data;
    end
    if (fmv_push && fmv_main_valid && !fmv_pop) begin
      fmv_spare_data <= fmv_data;
    end
  end

  // PENDING QUEUE

  logic [QUEUE_DEPTH-1:0]      pending_valid;
  logic [QUEUE_DEPTH-1:0]      pending_ctx;
  logic [QUEUE_DEPTH-1:0][8:0] pending_x;
  logic [QUEUE_DEPTH-1:0][2:0] pending_count;   // above entries, 1, 2 or 4
  logic [QUEUE_DEPTH-1:0][7:0] pending_left;    // left entries as a mask
  logic [QUEUE_DEPTH-1:0][5:0] pending_tag;
  logic [2:0]                  queue_head;
  logic [2:0]                  queue_tail;
  logic [3:0]                  results_waiting; // results sent, beat not yet written
  logic                        queue_push;
  logic                        queue_pop;

  logic [2:0] block_count;
  logic [2:0] block_rows;
  logic [7:0] block_left;

  assign block_count = block_wcode[1] ? 3'd4 : block_wcode[0] ? 3'd2 : 3'd1;
  assign block_rows = block_hcode[1] ? 3'd4 : block_hcode[0] ? 3'd2 : 3'd1;

  // left entries (Y mod 8) onwards, wrapping
  always_comb begin
    logic [7:0] run;
    run = (8'd1 << block_rows) - 8'd1;
    block_left = (run << block_y_low) | (run >> (4'd8 - {1'b0, block_y_low}));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= '0;
      queue_head <= '0;
      queue_tail <= '0;
    end else begin
      if (queue_push) begin
        pending_valid[queue_tail] <= 1'b1;
        queue_tail <= queue_tail + 3'd1;
      end
      if (queue_pop) begin
        pending_valid[queue_head] <= 1'b0;
        queue_head <= queue_head + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      pending_ctx[queue_tail] <= block_ctx;
      pending_x[queue_tail] <= block_x;
      pending_count[queue_tail] <= block_count;
      pending_left[queue_tail] <= block_left;
      pending_tag[queue_tail] <= block_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      results_waiting <= '0;
    end else if (res_fire && !queue_pop) begin
      results_waiting <= results_waiting + 4'd1;
    end else if (queue_pop && !res_fire) begin
      results_waiting <= results_waiting - 4'd1;
    end
  end

  // interlock check
  logic [QUEUE_DEPTH-1:0] covers;
  logic                   blocked;

  always_comb begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      logic [8:0] ahead;
      logic [8:0] behind;
      logic       above_hit;
      logic       left_hit;
      ahead = block_x - pending_x[entry];
      behind = pending_x[entry] - block_x;
      above_hit = (ahead < {6'd0, pending_count[entry]}) || (behind < {6'd0, block_count});
      left_hit = (pending_ctx[entry] == block_ctx) && ((pending_left[entry] & block_left) != 8'd0);
      covers[entry] = pending_valid[entry] && (above_hit || left_hit);
    end
  end

  // Registered to keep the queue compare off the state path. The header fields are stable a cycle
  // before the check, and a result a cycle old is safe because only this lookup adds entries.
  always_ff @(posedge clk) begin
    blocked <= (covers != '0) || pending_valid[queue_tail];
  end

  // MOTION STORES

  logic [1:0]        line_enable;
  logic [1:0]        line_write;
  logic [1:0][7:0]   line_address;
  logic [1:0][33:0]  line_read_data;
  logic [33:0]       line_write_data;

  for (genvar L = 0; L < 2; L++) begin : g_line
    motion_ram u_ram (
      .clk          (clk),
      .enable       (line_enable[L]),
      .write_enable (line_write[L]),
      .address      (line_address[L]),
      .write_data   (line_write_data),
      .read_data    (line_read_data[L])
    );
  end

  logic [1:0][7:0][33:0] left_store;

  // FINALIZED-MOTION WRITES

  logic       fmv_writing;      // second cycle of a four-entry write
  logic       fmv_accept;
  logic       fmv_match;
  logic       fmv_line_busy;
  logic       fmv_phase;
  logic [8:0] head_x;
  logic [2:0] head_count;

  assign head_x = pending_x[queue_head];
  assign head_count = pending_count[queue_head];
  assign fmv_match = (results_waiting != 4'd0) && pending_valid[queue_head] && (pending_tag[queue_head] == fmv_main_data[39:34]);
  assign fmv_accept = fmv_main_valid && !fmv_writing;
  assign fmv_pop = fmv_accept;
  assign fmv_line_busy = (fmv_accept && fmv_match) || fmv_writing;
  assign fmv_phase = fmv_writing;
  assign queue_pop = (fmv_accept && fmv_match && head_count != 3'd4) || fmv_writing;

  logic [33:0] fmv_entry;

  always_ff @(posedge clk) begin
    if (reset) begin
      fmv_writing <= 1'b0;
      fmv_dropped_set <= 1'b0;
    end else begin
      fmv_writing <= fmv_accept && fmv_match && head_count == 3'd4;
      fmv_dropped_set <= fmv_accept && !fmv_match;
    end
  end

  always_ff @(posedge clk) begin
    if (fmv_accept) begin
      fmv_entry <= fmv_main_data[33:0];
    end
  end

  // left column
  always_ff @(posedge clk) begin
    if (fmv_accept && fmv_match) begin
      for (int entry = 0; entry < 8; entry++) begin
        if (pending_left[queue_head][entry]) begin
          left_store[pending_ctx[queue_head]][entry] <= fmv_main_data[33:0];
        end
      end
    end
  end

  // NEIGHBOR LOOKUP

  typedef enum logic [2:0] {
    LOOKUP_IDLE,
    LOOKUP_CHECK,
    LOOKUP_READ,
    LOOKUP_MARK,
    LOOKUP_DONE
  } lookup_state_t;

  lookup_state_t lookup_state;
  logic          read_phase;
  logic          read_now;
  logic          read_issued;
  logic          read_issued_phase;

  assign read_now = (lookup_state == LOOKUP_READ) && !fmv_line_busy;
  assign queue_push = (lookup_state == LOOKUP_MARK);
  assign lookup_done = (lookup_state == LOOKUP_DONE);

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_state <= LOOKUP_IDLE;
      read_phase <= 1'b0;
      read_issued <= 1'b0;
    end else begin
      read_issued <= read_now && block_above_avail;
      case (lookup_state)
        LOOKUP_IDLE: begin
          if (lookup_request) begin
            lookup_state <= LOOKUP_CHECK;
          end
        end
        LOOKUP_CHECK: begin
          if (!blocked) begin
            lookup_state <= LOOKUP_READ;
            read_phase <= 1'b0;
          end
        end
        LOOKUP_READ: begin
          if (read_now) begin
            if (block_above_avail && block_count == 3'd4 && !read_phase) begin
              read_phase <= 1'b1;
            end else begin
              lookup_state <= LOOKUP_MARK;
            end
          end
        end
        LOOKUP_MARK: begin
          lookup_state <= LOOKUP_DONE;
        end
        default: begin
          lookup_state <= LOOKUP_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    read_issued_phase <= read_phase;
  end

  // Entry X + i sits in macro (X + i) mod 2, so a cycle reads or writes two adjacent
  // entries, one in each macro. Phase 1 takes entries 2 and 3 of a four-entry block.
  always_comb begin
    logic [8:0] base;
    logic [2:0] count;
    logic       phase;
    if (fmv_line_busy) begin
      base = head_x;
      count = head_count;
      phase = fmv_phase;
    end else begin
      base = block_x;
      count = block_count;
      phase = read_phase;
    end
    line_write_data = fmv_writing ? fmv_entry : fmv_main_data[33:0];
    for (int line = 0; line < 2; line++) begin
      logic [2:0] index;
      index = {1'b0, phase, 1'(line) ^ base[0]};
      line_address[line] = 8'((base + {6'd0, index}) >> 1);
      line_write[line] = fmv_line_busy;
      line_enable[line] = (fmv_line_busy || (read_now && block_above_avail)) && (index < count);
    end
  end

  // neighbor capture
  always_ff @(posedge clk) begin
    if (read_issued) begin
      for (int line = 0; line < 2; line++) begin
        logic [1:0] index;
        index = {read_issued_phase, 1'(line) ^ block_x[0]};
        if ({1'b0, index} < block_count) begin
          above_motion[index] <= line_read_data[line];
        end
      end
    end
    if (read_now && !read_phase && block_left_avail) begin
      for (int row = 0; row < 4; row++) begin
        left_motion[row] <= left_store[block_ctx][3'(block_y_low + 3'(row))];
      end
    end
  end

endmodule
