diff -ruN a/rtl/clock_gate.sv b/rtl/clock_gate.sv
--- a/rtl/clock_gate.sv
+++ b/rtl/clock_gate.sv
@@ -1,16 +1,29 @@
 // Integrated clock gate from the standard cell library.
-module clock_gate (
+module clock_gate #(
+  parameter bit MACRO = 1'b0    // drives one SRAM clock pin, with no tree behind it
+) (
   input  logic clk,
   input  logic enable,
   input  logic test_enable,
   output logic gated_clk
 );
 
-  ICGx1_ASAP7_75t_R u_icg (
-    .CLK  (clk),
-    .ENA  (enable),
-    .SE   (test_enable),
-    .GCLK (gated_clk)
-  );
+  // A gate in front of an SRAM drives its clock pin directly, so it takes the strongest cell to keep that edge
+  // sharp; a gate in front of registers gets a tree of its own.
+  if (MACRO) begin : g_cell
+    ICGx8DC_ASAP7_75t_R u_icg (
+      .CLK  (clk),
+      .ENA  (enable),
+      .SE   (test_enable),
+      .GCLK (gated_clk)
+    );
+  end else begin : g_cell
+    ICGx1_ASAP7_75t_R u_icg (
+      .CLK  (clk),
+      .ENA  (enable),
+      .SE   (test_enable),
+      .GCLK (gated_clk)
+    );
+  end
 
 endmodule
diff -ruN a/rtl/forktail.sv b/rtl/forktail.sv
--- a/rtl/forktail.sv
+++ b/rtl/forktail.sv
@@ -132,6 +132,7 @@
   nbr_motion u_nbr_motion (
     .clk               (clk),
     .reset             (reset),
+    .scan_en           (scan_en),
     .fmv_valid         (fmv_valid),
     .fmv_ready         (fmv_ready),
     .fmv_data          (fmv_data),
@@ -154,6 +155,7 @@
   nbr_pred u_nbr_pred (
     .clk                (clk),
     .reset              (reset),
+    .scan_en            (scan_en),
     .patch_valid        (patch_valid),
     .patch_ready        (patch_ready),
     .patch_last         (patch_last),
@@ -344,6 +346,7 @@
   ) u_reg_port (
     .clk                (clk),
     .reset              (reset),
+    .scan_en            (scan_en),
     .reg_clk            (reg_clk),
     .reg_reset          (reg_reset),
     .reg_req            (reg_req),
diff -ruN a/rtl/motion_ram.sv b/rtl/motion_ram.sv
--- a/rtl/motion_ram.sv
+++ b/rtl/motion_ram.sv
@@ -1,6 +1,8 @@
 // One bank of the above-row motion line, a 256 x 34 single-port SRAM.
 module motion_ram (
   input  logic        clk,
+  input  logic        reset,
+  input  logic        scan_en,
   input  logic        enable,
   input  logic        write_enable,
   input  logic [7:0]  address,
@@ -8,8 +10,17 @@
   output logic [33:0] read_data
 );
 
+  logic macro_clk;
+
+  clock_gate #(.MACRO(1'b1)) u_gate (
+    .clk         (clk),
+    .enable      (enable || reset),
+    .test_enable (scan_en),
+    .gated_clk   (macro_clk)
+  );
+
   fakeram7_256x34 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (enable),
     .we_in   (write_enable),
     .addr_in (address),
diff -ruN a/rtl/nbr_motion.sv b/rtl/nbr_motion.sv
--- a/rtl/nbr_motion.sv
+++ b/rtl/nbr_motion.sv
@@ -2,6 +2,7 @@
 module nbr_motion (
   input  logic             clk,
   input  logic             reset,
+  input  logic             scan_en,
 
   // FINALIZED MOTION
   input  logic             fmv_valid,
@@ -169,6 +170,8 @@
   for (genvar L = 0; L < 2; L++) begin : g_line
     motion_ram u_ram (
       .clk          (clk),
+      .reset        (reset),
+      .scan_en      (scan_en),
       .enable       (line_enable[L]),
       .write_enable (line_write[L]),
       .address      (line_address[L]),
@@ -217,7 +220,16 @@
   end
 
   // left column
-  always_ff @(posedge clk) begin
+  logic left_store_clk;
+
+  clock_gate u_left_store_gate (
+    .clk         (clk),
+    .enable      ((fmv_accept && fmv_match) || reset),
+    .test_enable (scan_en),
+    .gated_clk   (left_store_clk)
+  );
+
+  always_ff @(posedge left_store_clk) begin
     if (fmv_accept && fmv_match) begin
       for (int entry = 0; entry < 8; entry++) begin
         if (pending_left[queue_head][entry]) begin
@@ -315,7 +327,24 @@
   end
 
   // neighbor capture
-  always_ff @(posedge clk) begin
+  logic above_clk;
+  logic left_clk;
+
+  clock_gate u_above_gate (
+    .clk         (clk),
+    .enable      (read_issued || reset),
+    .test_enable (scan_en),
+    .gated_clk   (above_clk)
+  );
+
+  clock_gate u_left_gate (
+    .clk         (clk),
+    .enable      ((read_now && !read_phase && block_left_avail) || reset),
+    .test_enable (scan_en),
+    .gated_clk   (left_clk)
+  );
+
+  always_ff @(posedge above_clk) begin
     if (read_issued) begin
       for (int line = 0; line < 2; line++) begin
         logic [1:0] index;
@@ -325,6 +354,9 @@
         end
       end
     end
+  end
+
+  always_ff @(posedge left_clk) begin
     if (read_now && !read_phase && block_left_avail) begin
       for (int row = 0; row < 4; row++) begin
         left_motion[row] <= left_store[block_ctx][3'(block_y_low + 3'(row))];
diff -ruN a/rtl/nbr_pred.sv b/rtl/nbr_pred.sv
--- a/rtl/nbr_pred.sv
+++ b/rtl/nbr_pred.sv
@@ -2,6 +2,7 @@
 module nbr_pred (
   input  logic             clk,
   input  logic             reset,
+  input  logic             scan_en,
 
   // REFERENCE PATCHES
   input  logic             patch_valid,
@@ -192,8 +193,16 @@
 
   // rows 0 to t, columns 0 to 8
   logic [8:0][8:0][7:0] tile_pixels;
+  logic                 tile_clk;
 
-  always_ff @(posedge clk) begin
+  clock_gate u_tile_gate (
+    .clk         (clk),
+    .enable      ((patch_pop && tile_beat != 4'd0) || reset),
+    .test_enable (scan_en),
+    .gated_clk   (tile_clk)
+  );
+
+  always_ff @(posedge tile_clk) begin
     if (patch_pop && tile_beat != 4'd0) begin
       if (tile_beat <= tile_rows + 4'd1) begin
         for (int column = 0; column < 8; column++) begin
@@ -245,8 +254,17 @@
     end
   end
 
+  logic filter_clk;
+
+  clock_gate u_filter_gate (
+    .clk         (clk),
+    .enable      (filter_load || reset),
+    .test_enable (scan_en),
+    .gated_clk   (filter_clk)
+  );
+
   // 8 p + fx (p' - p), exact in 11 bits because the result lies in 0 to 2040
-  always_ff @(posedge clk) begin
+  always_ff @(posedge filter_clk) begin
     if (filter_load) begin
       for (int pair = 0; pair < 2; pair++) begin
         for (int column = 0; column < 8; column++) begin
diff -ruN a/rtl/reg_port.sv b/rtl/reg_port.sv
--- a/rtl/reg_port.sv
+++ b/rtl/reg_port.sv
@@ -5,6 +5,7 @@
   // CORE DOMAIN
   input  logic         clk,
   input  logic         reset,
+  input  logic         scan_en,
 
   // REGISTER PORT DOMAIN
   input  logic         reg_clk,
@@ -206,7 +207,16 @@
   end
 
   // rate table
-  always_ff @(posedge clk) begin
+  logic rate_clk;
+
+  clock_gate u_rate_gate (
+    .clk         (clk),
+    .enable      (rate_write_done || reset),
+    .test_enable (scan_en),
+    .gated_clk   (rate_clk)
+  );
+
+  always_ff @(posedge rate_clk) begin
     if (reset) begin
       for (int entry = 0; entry < 16; entry++) begin
         rate_table[8*entry +: 8] <= 8'(entry);
diff -ruN a/rtl/target_former.sv b/rtl/target_former.sv
--- a/rtl/target_former.sv
+++ b/rtl/target_former.sv
@@ -444,6 +444,8 @@
     assign search_select = tgt_rd_en && tgt_rd_half == 1'(H);
     target_ram u_ram (
       .clk          (clk),
+      .reset        (reset),
+      .scan_en      (scan_en),
       .enable       (search_select || (front_enable && fill_half == 1'(H))),
       .write_enable (!search_select && front_write),
       .address      (search_select ? tgt_rd_addr : front_address),
diff -ruN a/rtl/target_ram.sv b/rtl/target_ram.sv
--- a/rtl/target_ram.sv
+++ b/rtl/target_ram.sv
@@ -1,6 +1,8 @@
 // One half of the target store, a 256 x 128 single-port SRAM.
 module target_ram (
   input  logic         clk,
+  input  logic         reset,
+  input  logic         scan_en,
   input  logic         enable,
   input  logic         write_enable,
   input  logic [7:0]   address,
@@ -8,8 +10,17 @@
   output logic [127:0] read_data
 );
 
+  logic macro_clk;
+
+  clock_gate #(.MACRO(1'b1)) u_gate (
+    .clk         (clk),
+    .enable      (enable || reset),
+    .test_enable (scan_en),
+    .gated_clk   (macro_clk)
+  );
+
   fakeram_256x128 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (enable),
     .we_in   (write_enable),
     .addr_in (address),
diff -ruN a/rtl/window_ram.sv b/rtl/window_ram.sv
--- a/rtl/window_ram.sv
+++ b/rtl/window_ram.sv
@@ -1,6 +1,8 @@
 // Window macro wrapper, 128 words of 64 bits.
 module window_ram (
   input  logic        clk,
+  input  logic        reset,
+  input  logic        scan_en,
   input  logic        ce,
   input  logic        we,
   input  logic [6:0]  addr,
@@ -8,8 +10,17 @@
   output logic [63:0] rdata
 );
 
+  logic macro_clk;
+
+  clock_gate #(.MACRO(1'b1)) u_gate (
+    .clk         (clk),
+    .enable      (ce || reset),
+    .test_enable (scan_en),
+    .gated_clk   (macro_clk)
+  );
+
   fakeram7_128x64 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
diff -ruN a/rtl/window_store.sv b/rtl/window_store.sv
--- a/rtl/window_store.sv
+++ b/rtl/window_store.sv
@@ -176,12 +176,14 @@
     assign address = fill_we[BANK] ? fill_address : {rd_row[4*BANK +: 4], ODD ? rd_col_odd : rd_col_even};
 
     window_ram u_ram (
-      .clk   (clk),
-      .ce    (rd_bank_en[BANK] || fill_we[BANK]),
-      .we    (fill_we[BANK]),
-      .addr  (address),
-      .wdata (ODD ? fill_data[127:64] : fill_data[63:0]),
-      .rdata (read_data[m])
+      .clk     (clk),
+      .reset   (reset),
+      .scan_en (scan_en),
+      .ce      (rd_bank_en[BANK] || fill_we[BANK]),
+      .we      (fill_we[BANK]),
+      .addr    (address),
+      .wdata   (ODD ? fill_data[127:64] : fill_data[63:0]),
+      .rdata   (read_data[m])
     );
 
     always_ff @(posedge clk) begin
