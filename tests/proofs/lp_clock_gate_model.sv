module clock_gate #(
  parameter bit MACRO = 1'b0
) (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The gate cell's latch and AND, written so that the proof script's formalff -declockgate finds them and moves
  // the gated registers onto clk with the latch input as their clock enable. A bitwise AND is needed for that.
  logic enable_latched;

  always_latch begin
    if (!clk) begin
      enable_latched = enable || test_enable;
    end
  end

  assign gated_clk = clk & enable_latched;

endmodule
