`timescale 1ns/1ps

module lp_gates #(
  parameter string GATE = "u_gate",
  parameter string CAUSE = "its bank loads"
) (
  input  logic clk,
  input  logic gated_clk,
  input  logic required
);

  string   gate_path;
  string   here;
  int      cut;
  realtime edge_time = -1.0;
  realtime rise_time = -2.0;
  bit      edge_required = 1'b0;
  longint  cycles = 0;
  longint  required_edges = 0;
  longint  misses = 0;

  // gate path beside this checker
  initial begin
    here = $sformatf("%m");
    cut = here.len();
    for (int index = here.len() - 1; index >= 0; index--) begin
      if (here[index] == ".") begin
        cut = index;
        break;
      end
    end
    gate_path = {here.substr(0, cut - 1), ".", GATE};
  end

  // EDGES
  // The condition is taken as it stood before the edge, as the flops and the gate's latch see it, because the
  // bench drops its streams at a reset in mid-cycle. The gated rise is looked for half a cycle later, once every
  // event of the edge's time step has run.
  always @(posedge gated_clk) begin
    rise_time = $realtime;
  end

  always @(posedge clk) begin
    edge_time = $realtime;
    edge_required = $sampled(required) === 1'b1;
  end

  always @(negedge clk) begin
    if (edge_time >= 0.0) begin
      cycles++;
      if (edge_required) begin
        required_edges++;
        if (rise_time != edge_time) begin
          misses++;
          $error("lp_gates: FAIL %s closed at the edge ending cycle %0d (%0.3f ns) while %s", gate_path, cycles,
                 edge_time, CAUSE);
        end
      end
      edge_required = 1'b0;
    end
  end

  // SUMMARY
  final begin
    if (required_edges == 0) begin
      $display("lp_gates: %s %0d cycles checked, never required to open", gate_path, cycles);
    end else begin
      $display("lp_gates: %s %0d cycles checked, %0d edge%s required, %0d missed", gate_path, cycles, required_edges,
               required_edges == 1 ? "" : "s", misses);
    end
  end

endmodule

// MACRO GATES
// Each is checked at its macro's own clock pin.
bind window_ram lp_gates #(.GATE("u_gate"), .CAUSE("its macro is enabled")) u_gate_check (
  .clk       (clk),
  .gated_clk (u_macro.clk),
  .required  (u_macro.ce_in)
);

bind target_ram lp_gates #(.GATE("u_gate"), .CAUSE("its macro is enabled")) u_gate_check (
  .clk       (clk),
  .gated_clk (u_macro.clk),
  .required  (u_macro.ce_in)
);

bind motion_ram lp_gates #(.GATE("u_gate"), .CAUSE("its macro is enabled")) u_gate_check (
  .clk       (clk),
  .gated_clk (u_macro.clk),
  .required  (u_macro.ce_in)
);

// BANK GATES
// Each bank's load condition as the released RTL writes it.
bind nbr_pred lp_gates #(.GATE("u_tile_gate"), .CAUSE("tile_pixels loads")) u_tile_gate_check (
  .clk       (clk),
  .gated_clk (u_tile_gate.gated_clk),
  .required  (patch_pop && tile_beat != 4'd0)
);

bind nbr_pred lp_gates #(.GATE("u_filter_gate"), .CAUSE("filter_sums loads")) u_filter_gate_check (
  .clk       (clk),
  .gated_clk (u_filter_gate.gated_clk),
  .required  (filter_load)
);

bind nbr_motion lp_gates #(.GATE("u_left_store_gate"), .CAUSE("left_store loads")) u_left_store_gate_check (
  .clk       (clk),
  .gated_clk (u_left_store_gate.gated_clk),
  .required  (fmv_accept && fmv_match)
);

bind nbr_motion lp_gates #(.GATE("u_above_gate"), .CAUSE("above_motion loads")) u_above_gate_check (
  .clk       (clk),
  .gated_clk (u_above_gate.gated_clk),
  .required  (read_issued)
);

bind nbr_motion lp_gates #(.GATE("u_left_gate"), .CAUSE("left_motion loads")) u_left_gate_check (
  .clk       (clk),
  .gated_clk (u_left_gate.gated_clk),
  .required  (read_now && !read_phase && block_left_avail)
);

bind reg_port lp_gates #(.GATE("u_rate_gate"), .CAUSE("rate_table loads")) u_rate_gate_check (
  .clk       (clk),
  .gated_clk (u_rate_gate.gated_clk),
  .required  (reset || rate_write_done)
);
