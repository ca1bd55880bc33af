module lp_nbr_pred_miter (
  input logic             clk,
  input logic             reset,
  input logic             scan_en,
  input logic             patch_valid,
  input logic             patch_last,
  input logic [63:0]      patch_data,
  input logic             tiles_start,
  input logic [8:0]       block_x,
  input logic [2:0]       block_y_low,
  input logic [1:0]       block_wcode,
  input logic [1:0]       block_hcode,
  input logic             block_above_avail,
  input logic             block_left_avail,
  input logic [3:0][33:0] above_motion,
  input logic [3:0][33:0] left_motion,
  input logic             pred_ready
);

  localparam int OUTPUT_BITS = 1 + 1 + 1 + 64 + 1 + 5 + 2 + 1;

  logic [OUTPUT_BITS-1:0] reference_outputs;
  logic [OUTPUT_BITS-1:0] mutant_outputs;

  nbr_pred reference (
    .clk, .reset, .scan_en, .patch_valid, .patch_last, .patch_data, .tiles_start, .block_x, .block_y_low, .block_wcode,
    .block_hcode, .block_above_avail, .block_left_avail, .above_motion, .left_motion, .pred_ready,
    .patch_ready        (reference_outputs[0]),
    .patch_mismatch_set (reference_outputs[1]),
    .pred_valid         (reference_outputs[2]),
    .pred_pixels        (reference_outputs[66:3]),
    .pred_side          (reference_outputs[67]),
    .pred_row           (reference_outputs[72:68]),
    .pred_column        (reference_outputs[74:73]),
    .pred_last          (reference_outputs[75])
  );

  nbr_pred_mutant mutant (
    .clk, .reset, .scan_en, .patch_valid, .patch_last, .patch_data, .tiles_start, .block_x, .block_y_low, .block_wcode,
    .block_hcode, .block_above_avail, .block_left_avail, .above_motion, .left_motion, .pred_ready,
    .patch_ready        (mutant_outputs[0]),
    .patch_mismatch_set (mutant_outputs[1]),
    .pred_valid         (mutant_outputs[2]),
    .pred_pixels        (mutant_outputs[66:3]),
    .pred_side          (mutant_outputs[67]),
    .pred_row           (mutant_outputs[72:68]),
    .pred_column        (mutant_outputs[74:73]),
    .pred_last          (mutant_outputs[75])
  );

  // RESET IN THE FIRST CYCLE
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (reset);
    end
    assert (reference_outputs == mutant_outputs);
  end

  // HELD BEAT
  // The copies hold different skid data while the skid is empty, so the output comparison alone is not inductive.
  // Asserting that they agree whenever it is full lets signal correspondence merge every register behind it.
  always_comb begin
    if (reference.patch_main_valid) begin
      assert (mutant.patch_main_data == reference.patch_main_data);
      assert (mutant.patch_main_last == reference.patch_main_last);
    end
  end

endmodule
