module lp_nbr_motion_miter (
  input logic        clk,
  input logic        reset,
  input logic        scan_en,
  input logic        fmv_valid,
  input logic [39:0] fmv_data,
  input logic        res_fire,
  input logic        lookup_request,
  input logic [8:0]  block_x,
  input logic [2:0]  block_y_low,
  input logic [1:0]  block_wcode,
  input logic [1:0]  block_hcode,
  input logic        block_ctx,
  input logic        block_above_avail,
  input logic        block_left_avail,
  input logic [5:0]  block_tag,
  input logic [67:0] bank_read_data   // both copies' bank read data, connected by the proof script
);

  localparam int OUTPUT_BITS = 3 + 2 * 4 * 34;

  logic [OUTPUT_BITS-1:0] reference_outputs;
  logic [OUTPUT_BITS-1:0] mutant_outputs;

  nbr_motion reference (
    .clk, .reset, .scan_en, .fmv_valid, .fmv_data, .res_fire, .lookup_request, .block_x, .block_y_low,
    .block_wcode, .block_hcode, .block_ctx, .block_above_avail, .block_left_avail, .block_tag,
    .fmv_ready       (reference_outputs[0]),
    .fmv_dropped_set (reference_outputs[1]),
    .lookup_done     (reference_outputs[2]),
    .above_motion    (reference_outputs[138:3]),
    .left_motion     (reference_outputs[274:139])
  );

  nbr_motion_mutant mutant (
    .clk, .reset, .scan_en, .fmv_valid, .fmv_data, .res_fire, .lookup_request, .block_x, .block_y_low,
    .block_wcode, .block_hcode, .block_ctx, .block_above_avail, .block_left_avail, .block_tag,
    .fmv_ready       (mutant_outputs[0]),
    .fmv_dropped_set (mutant_outputs[1]),
    .lookup_done     (mutant_outputs[2]),
    .above_motion    (mutant_outputs[138:3]),
    .left_motion     (mutant_outputs[274:139])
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

  // MOTION BANKS
  // Both copies read the same free bank data. That stands for two real banks only while the copies enable them in
  // the same cycles and, when enabled, give the same write flag, address and write data, which is asserted here.
  always_comb begin
    for (int line = 0; line < 2; line++) begin
      assert (mutant.line_enable[line] == reference.line_enable[line]);
      if (reference.line_enable[line]) begin
        assert (mutant.line_write[line] == reference.line_write[line]);
        assert (mutant.line_address[line] == reference.line_address[line]);
        if (reference.line_write[line]) begin
          assert (mutant.line_write_data == reference.line_write_data);
        end
      end
    end
  end

endmodule
