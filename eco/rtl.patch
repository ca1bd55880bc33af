diff -Nru a/rtl/reg_port.sv b/rtl/reg_port.sv
--- a/rtl/reg_port.sv
+++ b/rtl/reg_port.sv
@@ -38,7 +38,7 @@
   localparam logic [7:0] INDEX_SEARCH_CTRL = 8'd1;
   localparam logic [7:0] INDEX_BIAS        = 8'd2;
   localparam logic [7:0] INDEX_STATUS      = 8'd3;
-  localparam logic [31:0] ID_VALUE = {16'h4654, 8'hA0, 4'd0, 4'(PIXELS_PER_CYCLE)};
+  localparam logic [31:0] ID_VALUE = {16'h4654, 8'hB0, 4'd0, 4'(PIXELS_PER_CYCLE)};
 
   // REQUEST SIDE, REG_CLK
 
@@ -187,17 +187,18 @@
   logic [31:0] status_value;
 
   assign write_now = access_start && held_we && !rate_write;
-  assign cfg_margin = 8'd0;
 
   always_ff @(posedge clk) begin
     if (reset) begin
       cfg_steps <= 4'd8;
       cfg_lambda <= 8'd4;
       cfg_bias <= 16'd0;
+      cfg_margin <= 8'd0;
     end else if (write_now) begin
       if (held_addr == INDEX_SEARCH_CTRL) begin
         cfg_steps <= (held_wdata[3:0] == 4'd0) ? 4'd1 : held_wdata[3:0];
         cfg_lambda <= held_wdata[15:8];
+        cfg_margin <= held_wdata[23:16];
       end
       if (held_addr == INDEX_BIAS) begin
         cfg_bias <= held_wdata[15:0];
@@ -257,7 +258,7 @@
     read_value = 32'd0;
     case (held_addr)
       INDEX_ID:          read_value = ID_VALUE;
-      INDEX_SEARCH_CTRL: read_value = {16'd0, cfg_lambda, 4'd0, cfg_steps};
+      INDEX_SEARCH_CTRL: read_value = {8'd0, cfg_margin, cfg_lambda, 4'd0, cfg_steps};
       INDEX_BIAS:        read_value = {16'd0, cfg_bias};
       INDEX_STATUS:      read_value = status_value;
       8'd4:              read_value = rate_table[31:0];
diff -Nru a/rtl/search_ctrl.sv b/rtl/search_ctrl.sv
--- a/rtl/search_ctrl.sv
+++ b/rtl/search_ctrl.sv
@@ -140,6 +140,12 @@
   logic [5:0]  block_tag;
   logic [7:0]  block_lambda;
   logic [15:0] block_bias;
+  logic [7:0]  block_margin;
+  logic        move;           // the ranked neighbor beats the center
+  logic        center_moved;   // the center moved in the cycle before
+  logic        center_stayed;  // the center stayed in the cycle before, so the block ends
+  logic        bound_due;      // the center moved two cycles before
+  logic        bound_ready;    // the center moved three cycles before
 
   logic        eligible;
   logic        active_next;
@@ -171,6 +177,10 @@
       phase <= 10'd0;
       step_count <= 4'd1;
       more_groups <= 1'b0;
+      center_moved <= 1'b0;
+      center_stayed <= 1'b0;
+      bound_due <= 1'b0;
+      bound_ready <= 1'b0;
     end else begin
       active <= active_next;
       start <= start_next;
@@ -185,7 +195,13 @@
         step_count <= cfg_steps;
       end else if (compare) begin
         step_count <= step_count - 4'd1;
+      end else if (center_stayed) begin
+        step_count <= 4'd1;
       end
+      center_moved <= compare && move && !last_step;
+      center_stayed <= compare && !move && !last_step;
+      bound_due <= center_moved;
+      bound_ready <= bound_due;
     end
   end
 
@@ -204,6 +220,12 @@
       block_tag <= next_tag;
       block_lambda <= cfg_lambda;
       block_bias <= cfg_bias;
+      block_margin <= cfg_margin;
+    end else if (center_stayed) begin
+      // A center that stays ends the block. The step that compare-select has already begun becomes the last one,
+      // with no groups, so that it goes straight to its totals, which the cleared candidate flags force to the
+      // maximum, and keeps the center.
+      block_groups <= 10'd0;
     end
   end
 
@@ -212,14 +234,27 @@
   logic [5:0]  center_top;     // center row - 1, the first row a group reads
   logic [13:0] center_vx;
   logic [13:0] center_vy;
-  logic [19:0] center_cost;   // compare-select operand
+  logic [19:0] center_cost;   // compare-select operand, max(center cost - margin, 0)
+  logic [19:0] center_true_cost;
+  logic [8:0]  bound_low;     // center cost bits 7:0 less the margin, with the borrow in bit 8
+  logic [19:0] center_bound;
 
   logic [19:0] best_cost;
   logic [5:0]  best_left;
   logic [5:0]  best_top;
   logic [13:0] best_vx;
   logic [13:0] best_vy;
-  logic        move;
+
+  // The move loads the ranked cost as in A0. The true cost is kept a cycle later, and the bound, max(C - margin, 0),
+  // is formed over the next two cycles and replaces the compare operand long before the next compare-select.
+  always_ff @(posedge clk) begin
+    if (bound_due) begin
+      bound_low <= {1'b0, center_true_cost[7:0]} - {1'b0, block_margin};
+    end
+  end
+
+  assign center_bound = ((center_true_cost[19:8] == 12'd0) && bound_low[8]) ? 20'd0
+                      : {center_true_cost[19:8] - {11'd0, bound_low[8]}, bound_low[7:0]};
 
   always_ff @(posedge clk) begin
     if (start) begin
@@ -234,6 +269,16 @@
       center_vx <= best_vx;
       center_vy <= best_vy;
       center_cost <= best_cost;
+    end else if (bound_ready) begin
+      center_cost <= center_bound;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (start) begin
+      center_true_cost <= COST_MAX;
+    end else if (center_moved) begin
+      center_true_cost <= center_cost;
     end
   end
 
@@ -255,6 +300,9 @@
         candidate_ok[n] <= within_segment(center_left + 6'd1, center_top + 6'd1, OFFSET_X[n], OFFSET_Y[n], block_width, block_height);
       end
     end
+    if (center_stayed) begin
+      candidate_ok <= 4'd0;
+    end
   end
 
   always_ff @(posedge clk) begin
@@ -531,7 +579,7 @@
     if (compare && last_step) begin
       result_vx <= move ? best_vx : center_vx;
       result_vy <= move ? best_vy : center_vy;
-      result_cost <= move ? best_cost : center_cost;
+      result_cost <= move ? best_cost : center_true_cost;
       result_start_x <= block_start_x;
       result_start_y <= block_start_y;
       result_plain_cost <= block_plain_cost;
