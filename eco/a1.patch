diff -Nru a/rtl/reg_port.sv b/rtl/reg_port.sv
--- a/rtl/reg_port.sv
+++ b/rtl/reg_port.sv
@@ -38,7 +38,7 @@
   localparam logic [7:0] INDEX_SEARCH_CTRL = 8'd1;
   localparam logic [7:0] INDEX_BIAS        = 8'd2;
   localparam logic [7:0] INDEX_STATUS      = 8'd3;
-  localparam logic [31:0] ID_VALUE = {16'h4654, 8'hB0, 4'd0, 4'(PIXELS_PER_CYCLE)};
+  localparam logic [31:0] ID_VALUE = {16'h4654, 8'hA1, 4'd0, 4'(PIXELS_PER_CYCLE)};
 
   // REQUEST SIDE, REG_CLK
 
diff -Nru a/tb/forktail_tb.sv b/tb/forktail_tb.sv
--- a/tb/forktail_tb.sv
+++ b/tb/forktail_tb.sv
@@ -222,7 +222,7 @@
     bit  result_hold = 0;
     bit  margin_zero = 0;
     bit  fixed_settings = 0;
-    logic [7:0] revision = 8'hB0;     // 0xA0 runs the bench against A0's RTL
+    logic [7:0] revision = 8'hA1;     // 0xA0 runs the bench against A0's RTL
     bit  time_blocks = 0;
 
     // window fill
@@ -2327,7 +2327,7 @@
     // reset value, read back and ID
     expect_register(1, 32'h0000_0408, "SEARCH_CTRL reset value");
     reg_read(0, data);
-    if (data !== {24'h4654B0, 4'h0, 4'(env.pixels_per_cycle)}) env.fail($sformatf("ID reads %h", data));
+    if (data !== {24'h4654A1, 4'h0, 4'(env.pixels_per_cycle)}) env.fail($sformatf("ID reads %h", data));
     reg_write(1, 32'hFFFF_FFFF);
     expect_register(1, 32'h00FF_FF0F, "SEARCH_CTRL after a write of ones");
     for (int bit_index = 0; bit_index < 8; bit_index++) begin
