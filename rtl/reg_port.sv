// Register port: request/acknowledge handshake from reg_clk into the core register file.
module reg_port #(
  parameter int PIXELS_PER_CYCLE = 4
) (
  // CORE DOMAIN
  input  logic         clk,
  input  logic         reset,

  // REGISTER PORT DOMAIN
  input  logic         reg_clk,
  input  logic         reg_reset,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // CONFIGURATION
  output logic [3:0]   cfg_steps,
  output logic [7:0]   cfg_lambda,
  output logic [15:0]  cfg_bias,
  output logic [7:0]   cfg_margin,
  output logic [127:0] rate_table,
  output logic         rate_wr_pending,
  input  logic         rate_wr_grant,

  // STATUS
  input  logic         search_busy,
  input  logic         front_busy,
  input  logic         patch_mismatch_set,
  input  logic         fmv_dropped_set,
  input  logic [1:0]   win_loaded,
  input  logic         res_fire
);

  localparam logic [7:0] INDEX_ID          = 8'd0;
  localparam logic [7:0] INDEX_SEARCH_CTRL = 8'd1;
  localparam logic [7:0] INDEX_BIAS        = 8'd2;
  localparam logic [7:0] INDEX_STATUS      = 8'd3;
  localparam logic [31:0] ID_VALUE = {16'h4654, 8'hA0, 4'd0, 4'(PIXELS_PER_CYCLE)};

  // REQUEST SIDE, REG_CLK

  typedef enum logic [1:0] {
    REQUEST_IDLE,
    REQUEST_WAIT,
    REQUEST_DONE,
    REQUEST_RELEASE
  } request_state_t;

  request_state_t request_state;
  logic           request;        // forwarded to the core
  logic           held_we;
  logic [7:0]     held_addr;
  logic [31:0]    held_wdata;
  logic           core_in_reset;  // core reset seen in reg_clk
  logic           ack_seen;       // core acknowledge seen in reg_clk
  logic           core_ack;
  logic [31:0]    core_rdata;

  sync_2ff u_core_reset_sync (
    .clk (reg_clk),
    .d   (reset),
    .q   (core_in_reset)
  );

  sync_2ff u_ack_sync (
    .clk (reg_clk),
    .d   (core_ack),
    .q   (ack_seen)
  );

  // A request that the core reset catches before its acknowledge is withdrawn and raised again
  // once the core is out of reset, so that the access lands in the reset register file.
  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      request_state <= REQUEST_IDLE;
      request <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      case (request_state)
        REQUEST_IDLE: begin
          if (reg_req && !core_in_reset && !ack_seen) begin
            request_state <= REQUEST_WAIT;
            request <= 1'b1;
          end
        end
        REQUEST_WAIT: begin
          if (core_in_reset) begin
            request_state <= REQUEST_IDLE;
            request <= 1'b0;
          end else if (ack_seen) begin
            request_state <= REQUEST_DONE;
            reg_rdata <= core_rdata;
          end
        end
        REQUEST_DONE: begin
          request_state <= REQUEST_RELEASE;
          reg_ack <= 1'b1;
        end
        default: begin
          if (!reg_req) begin
            request <= 1'b0;
          end
          if (!request && !ack_seen) begin
            request_state <= REQUEST_IDLE;
            reg_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // held while the request is up
  always_ff @(posedge reg_clk) begin
    if (request_state == REQUEST_IDLE) begin
      held_we <= reg_we;
      held_addr <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  // CORE SIDE, CLK

  logic request_seen;
  logic reg_reset_seen;
  logic handshake_reset;
  logic armed;
  logic access_start;
  logic rate_write;
  logic rate_write_done;

  sync_2ff u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  sync_2ff u_reg_reset_sync (
    .clk (clk),
    .d   (reg_reset),
    .q   (reg_reset_seen)
  );

  assign handshake_reset = reset || reg_reset_seen;

  // A request is taken only after the core has seen it low, so a request that was already up
  // when the core left reset is not performed twice.
  assign access_start = armed && request_seen;
  assign rate_write = held_we && (held_addr[7:2] == 6'd1);
  assign rate_write_done = rate_wr_pending && rate_wr_grant;

  always_ff @(posedge clk) begin
    if (handshake_reset) begin
      armed <= 1'b0;
      core_ack <= 1'b0;
      rate_wr_pending <= 1'b0;
    end else begin
      if (!request_seen) begin
        armed <= 1'b1;
        core_ack <= 1'b0;
      end
      if (access_start) begin
        armed <= 1'b0;
        if (rate_write) begin
          rate_wr_pending <= 1'b1;
        end else begin
          core_ack <= 1'b1;
        end
      end
      if (rate_write_done) begin
        rate_wr_pending <= 1'b0;
        core_ack <= 1'b1;
      end
    end
  end

  // REGISTER FILE

  logic        patch_mismatch;
  logic        fmv_dropped;
  logic [7:0]  result_count;
  logic        write_now;
  logic [31:0] read_value;
  logic [31:0] status_value;

  assign write_now = access_start && held_we && !rate_write;
  assign cfg_margin = 8'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_steps <= 4'd8;
      cfg_lambda <= 8'd4;
      cfg_bias <= 16'd0;
    end else if (write_now) begin
      if (held_addr == INDEX_SEARCH_CTRL) begin
        cfg_steps <= (held_wdata[3:0] == 4'd0) ? 4'd1 : held_wdata[3:0];
        cfg_lambda <= held_wdata[15:8];
      end
      if (held_addr == INDEX_BIAS) begin
        cfg_bias <= held_wdata[15:0];
      end
    end
  end

  // rate table
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int entry = 0; entry < 16; entry++) begin
        rate_table[8*entry +: 8] <= 8'(entry);
      end
    end else if (rate_write_done) begin
      case (held_addr[1:0])
        2'd0: rate_table[31:0] <= held_wdata;
        2'd1: rate_table[63:32] <= held_wdata;
        2'd2: rate_table[95:64] <= held_wdata;
        default: rate_table[127:96] <= held_wdata;
      endcase
    end
  end

  // sticky status bits, a set wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      patch_mismatch <= 1'b0;
      fmv_dropped <= 1'b0;
    end else begin
      if (write_now && held_addr == INDEX_STATUS && held_wdata[2]) begin
        patch_mismatch <= 1'b0;
      end
      if (write_now && held_addr == INDEX_STATUS && held_wdata[3]) begin
        fmv_dropped <= 1'b0;
      end
      if (patch_mismatch_set) begin
        patch_mismatch <= 1'b1;
      end
      if (fmv_dropped_set) begin
        fmv_dropped <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      result_count <= 8'd0;
    end else if (res_fire) begin
      result_count <= result_count + 8'd1;
    end
  end

  // read mux
  assign status_value = {16'd0, result_count, 2'd0, win_loaded, fmv_dropped, patch_mismatch, front_busy, search_busy};

  always_comb begin
    read_value = 32'd0;
    case (held_addr)
      INDEX_ID:          read_value = ID_VALUE;
      INDEX_SEARCH_CTRL: read_value = {16'd0, cfg_lambda, 4'd0, cfg_steps};
      INDEX_BIAS:        read_value = {16'd0, cfg_bias};
      INDEX_STATUS:      read_value = status_value;
      8'd4:              read_value = rate_table[31:0];
      8'd5:              read_value = rate_table[63:32];
      8'd6:              read_value = rate_table[95:64];
      8'd7:              read_value = rate_table[127:96];
      default:           read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (access_start && !held_we) begin
      core_rdata <= read_value;
    end
  end

endmodule
