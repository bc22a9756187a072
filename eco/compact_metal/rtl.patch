diff -ruN a/rtl/sfb_regs.sv b/rtl/sfb_regs.sv
--- a/rtl/sfb_regs.sv
+++ b/rtl/sfb_regs.sv
@@ -51,7 +51,7 @@
   input  logic [63:0]       coef_read_data
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5346_4201;
+  localparam logic [31:0] ID_VALUE = 32'h5346_4205;
 
   typedef enum logic [2:0] {
     IDLE,
@@ -385,9 +385,10 @@
         .gated_clk (outer_clk)
       );
 
+      // Self weights reset to 1.0 (0x4000), the rest to zero
       always_ff @(posedge inner_clk) begin
         if (axi_rst) begin
-          inner_byte <= '0;
+          inner_byte <= lane == 1 ? 8'h40 : 8'h00;
         end else begin
           inner_byte <= write_data[8 * lane +: 8];
         end
@@ -395,7 +396,7 @@
 
       always_ff @(posedge outer_clk) begin
         if (axi_rst) begin
-          outer_byte <= '0;
+          outer_byte <= lane == 1 ? 8'h40 : 8'h00;
         end else begin
           outer_byte <= write_data[8 * lane +: 8];
         end
@@ -424,9 +425,9 @@
       group_en <= '0;
       group_first <= '0;
       group_last <= '0;
-      inner_self <= '0;
+      inner_self <= {4{16'h4000}};
       inner_nb <= '0;
-      outer_self <= '0;
+      outer_self <= {4{16'h4000}};
       outer_nb <= '0;
     end else begin
       idft_shift <= shift_shadow;
@@ -488,6 +489,12 @@
     end else begin
       s_axi_rdata <= '0;
     end
+
+    // Bit 2 of the ID is set from the address alone, as the metal-only change builds it. Only
+    // a settings read can load this register with address zero, so no response differs.
+    if (address == 10'd0) begin
+      s_axi_rdata[2] <= 1'b1;
+    end
   end
 
 endmodule
