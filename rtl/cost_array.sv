// Cost array: four candidate lanes of weighted absolute differences.
module cost_array #(
  parameter int PIXELS_PER_CYCLE = 4
) (
  input  logic                           clk,
  input  logic                           reset,

  // GROUP CONTROL, CANDIDATE FETCH CYCLE
  input  logic                           fetch_valid,
  input  logic                           fetch_first,     // first group of a step
  input  logic                           fetch_part,      // half of the target word at P = 2
  input  logic [127:0]                   tgt_rd_data,

  // CANDIDATES
  input  logic [32*PIXELS_PER_CYCLE-1:0] cand_pixels,

  // LANE SUMS
  output logic [4*31-1:0]                lane_sum
);

  localparam int P = PIXELS_PER_CYCLE;

  // TARGET AND MASK
  // A target slot holds T in bits 20:0 and the above and left weight codes (weight - 33) in 25:21 and 30:26.
  logic [P-1:0][20:0] target;
  logic [P-1:0][12:0] mask;
  logic               fetched_valid;
  logic               fetched_first;

  // (a + 33)(l + 33) is expanded to a l + 33 (a + l) + 1089 to form a single adder tree.
  always_ff @(posedge clk) begin
    for (int k = 0; k < P; k++) begin
      logic [30:0] slot;
      logic [12:0] above;
      logic [12:0] left;
      slot = tgt_rd_data[32*(k + ((P == 2) && fetch_part ? 2 : 0)) +: 31];
      above = {8'd0, slot[25:21]};
      left = {8'd0, slot[30:26]};
      target[k] <= slot[20:0];
      mask[k] <= (above * left) + ((above + left) << 5) + above + left + 13'd1089;
    end
  end

  // MASK TIMES PREDICTION
  // The product is split by pixel nibble across cycles 3 and 4 to balance the two stages.
  logic [3:0][P-1:0][16:0] product_low;
  logic [3:0][P-1:0][3:0]  pixel_high;
  logic [P-1:0][12:0]      product_mask;
  logic [P-1:0][20:0]      product_target;
  logic                    product_valid;
  logic                    product_first;

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      for (int k = 0; k < P; k++) begin
        product_low[n][k] <= 17'(mask[k] * cand_pixels[8*(n*P + k) +: 4]);
        pixel_high[n][k] <= cand_pixels[8*(n*P + k) + 4 +: 4];
      end
    end
    product_mask <= mask;
    product_target <= target;
  end

  // DIFFERENCE
  logic [3:0][P-1:0][21:0] difference;
  logic                    difference_valid;
  logic                    difference_first;

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      for (int k = 0; k < P; k++) begin
        logic [21:0] high;
        high = 22'(product_mask[k] * pixel_high[n][k]) << 4;
        difference[n][k] <= {product_target[k][20], product_target[k]} - {5'd0, product_low[n][k]} - high;
      end
    end
  end

  // ABSOLUTE VALUE AND LANE SUM
  // A negative difference is inverted and its +1 is added as a count, so no incrementer sits in series.
  logic [3:0][22:0] group_sum;
  logic             group_valid;
  logic             group_first;

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      logic [22:0] sum;
      logic [2:0]  negative;
      sum = 23'd0;
      negative = 3'd0;
      for (int k = 0; k < P; k++) begin
        sum = sum + {1'b0, difference[n][k] ^ {22{difference[n][k][21]}}};
        negative = negative + {2'd0, difference[n][k][21]};
      end
      group_sum[n] <= sum + {20'd0, negative};
    end
  end

  // ACCUMULATE
  logic [3:0][30:0] accumulator;

  always_ff @(posedge clk) begin
    if (group_valid) begin
      for (int n = 0; n < 4; n++) begin
        accumulator[n] <= (group_first ? 31'd0 : accumulator[n]) + {8'd0, group_sum[n]};
      end
    end
  end

  assign lane_sum = accumulator;

  // GROUP TOKENS
  always_ff @(posedge clk) begin
    if (reset) begin
      fetched_valid <= 1'b0;
      product_valid <= 1'b0;
      difference_valid <= 1'b0;
      group_valid <= 1'b0;
    end else begin
      fetched_valid <= fetch_valid;
      product_valid <= fetched_valid;
      difference_valid <= product_valid;
      group_valid <= difference_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetched_first <= fetch_first;
    product_first <= fetched_first;
    difference_first <= product_first;
    group_first <= difference_first;
  end

endmodule
