// Window store: fill path, eight window macros, read capture and candidate fetch.
module window_store #(
  parameter int PIXELS_PER_CYCLE = 4
) (
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           scan_en,

  // FILL STREAM
  input  logic                           win_valid,
  output logic                           win_ready,
  input  logic                           win_last,
  input  logic [8:0]                     win_addr,
  input  logic [127:0]                   win_data,

  // LOADED FLAGS
  input  logic                           block_end,
  input  logic                           block_end_ctx,
  output logic [1:0]                     win_loaded,

  // SEARCH READS
  input  logic [3:0]                     fill_allow,      // bank may be written next cycle
  input  logic [3:0]                     rd_bank_en,
  input  logic [15:0]                    rd_row,          // row part of the address, 4 bits per bank
  input  logic [2:0]                     rd_col_even,
  input  logic [2:0]                     rd_col_odd,
  input  logic [1:0]                     fetch_bank,      // bank of row R-1, in candidate fetch
  input  logic [3:0]                     fetch_offset,    // column C mod 16, in candidate fetch

  // CANDIDATES
  output logic [32*PIXELS_PER_CYCLE-1:0] cand_pixels      // lanes up, left, right, down
);

  localparam int P = PIXELS_PER_CYCLE;

  // INPUT BUFFER
  // Two entries let win_ready come from a register and still take a beat every cycle.
  logic         head_valid;
  logic         tail_valid;
  logic [137:0] head_beat;      // last, address, data
  logic [137:0] tail_beat;
  logic [137:0] incoming;
  logic         push;
  logic         pop;
  logic         head_valid_next;
  logic         tail_valid_next;

  assign incoming = {win_last, win_addr, win_data};
  assign push = win_valid && win_ready;

  assign head_valid_next = pop ? (tail_valid || push) : (head_valid || push);
  assign tail_valid_next = pop ? (tail_valid && push) : (tail_valid || (head_valid && push));

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pop && (tail_valid || push)) begin
      head_beat <= tail_valid ? tail_beat : incoming;
    end else if (push && !head_valid) begin
      head_beat <= incoming;
    end
    if (push && (pop ? tail_valid : head_valid)) begin
      tail_beat <= incoming;
    end
  end

  // SEGMENT FLAGS
  // closed is set when win_last is taken at the port and loaded when that beat is granted to the macros.
  logic [1:0] closed;
  logic [1:0] closed_next;
  logic [1:0] loaded;
  logic [1:0] loaded_next;
  logic [1:0] cleared;
  logic       head_last;
  logic       head_ctx;
  logic [5:0] head_row;
  logic [2:0] head_pair;
  logic       grant;

  assign head_last = head_beat[137];
  assign head_ctx = head_beat[136];
  assign head_pair = head_beat[136:134];
  assign head_row = head_beat[133:128];

  for (genvar c = 0; c < 2; c++) begin : g_ctx
    assign cleared[c] = block_end && (block_end_ctx == 1'(c));
    assign closed_next[c] = (closed[c] && !cleared[c]) || (push && win_last && (win_addr[8] == 1'(c)));
    assign loaded_next[c] = (loaded[c] && !cleared[c]) || (grant && head_last && (head_ctx == 1'(c)));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      closed <= 2'd0;
      loaded <= 2'd0;
    end else begin
      closed <= closed_next;
      loaded <= loaded_next;
    end
  end

  assign win_loaded = loaded;

  // READY
  // Ready is registered: it takes the next beat's context to be that of the beat now on the port, and after a last
  // beat or an empty port waits a cycle to see it. So a beat for a loaded context can be taken after a change of
  // context, or after a block end while a last beat waits; it waits in the buffer, as a loaded context gets no grant.
  logic ready_next;

  always_comb begin
    if (push && win_last) begin
      ready_next = 1'b0;
    end else if (win_valid) begin
      ready_next = !tail_valid_next && !closed_next[win_addr[8]];
    end else begin
      ready_next = !tail_valid_next && !closed_next[0] && !closed_next[1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      win_ready <= 1'b0;
    end else begin
      win_ready <= ready_next;
    end
  end

  // FILL GRANT
  // The head beat goes to the macros in the next cycle if its bank is free of search reads then.
  logic         fill_clk;
  logic [127:0] fill_data;
  logic [6:0]   fill_address;
  logic [3:0]   fill_we;

  assign grant = head_valid && !loaded[head_ctx] && fill_allow[head_row[1:0]];
  assign pop = grant;

  clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (grant || reset),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_data <= head_beat[127:0];
    fill_address <= {head_row[5:2], head_pair};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_we <= 4'd0;
    end else begin
      fill_we <= grant ? (4'd1 << head_row[1:0]) : 4'd0;
    end
  end

  // MACROS
  logic [7:0][63:0] read_data;
  logic [7:0][63:0] capture;
  logic [3:0]       read_done;

  for (genvar m = 0; m < 8; m++) begin : g_bank
    localparam int BANK = m / 2;
    localparam bit ODD = (m % 2) == 1;

    logic [6:0] address;

    assign address = fill_we[BANK] ? fill_address : {rd_row[4*BANK +: 4], ODD ? rd_col_odd : rd_col_even};

    window_ram u_ram (
      .clk   (clk),
      .ce    (rd_bank_en[BANK] || fill_we[BANK]),
      .we    (fill_we[BANK]),
      .addr  (address),
      .wdata (ODD ? fill_data[127:64] : fill_data[63:0]),
      .rdata (read_data[m])
    );

    always_ff @(posedge clk) begin
      if (read_done[BANK]) begin
        capture[m] <= read_data[m];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_done <= 4'd0;
    end else begin
      read_done <= rd_bank_en;
    end
  end

  // CANDIDATE FETCH
  // Rows R-1, R and R+1 sit in consecutive banks from fetch_bank. The word that holds column C comes first.
  logic [2:0][127:0] line;
  logic [2:0][127:0] aligned;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      logic [1:0] bank;
      bank = fetch_bank + 2'(k);
      if (fetch_offset[3]) begin
        line[k] = {capture[2*bank], capture[2*bank+1]};
      end else begin
        line[k] = {capture[2*bank+1], capture[2*bank]};
      end
      aligned[k] = line[k] >> {fetch_offset[2:0], 3'd0};
    end
  end

  always_ff @(posedge clk) begin
    cand_pixels[0*8*P +: 8*P] <= aligned[0][8 +: 8*P];
    cand_pixels[1*8*P +: 8*P] <= aligned[1][0 +: 8*P];
    cand_pixels[2*8*P +: 8*P] <= aligned[1][16 +: 8*P];
    cand_pixels[3*8*P +: 8*P] <= aligned[2][8 +: 8*P];
  end

endmodule
