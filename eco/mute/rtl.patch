diff -ruN a/rtl/mykonos_sfb.sv b/rtl/mykonos_sfb.sv
--- a/rtl/mykonos_sfb.sv
+++ b/rtl/mykonos_sfb.sv
@@ -98,6 +98,7 @@
   logic             coef_done;
   logic             coef_error;
   logic [63:0]      coef_read_data;
+  logic [7:0]       stream_mute;
 
   sfb_regs regs (
     .s_axi_aclk      (s_axi_aclk),
@@ -140,7 +141,8 @@
     .coef_write_data (coef_write_data),
     .coef_done       (coef_done),
     .coef_error      (coef_error),
-    .coef_read_data  (coef_read_data)
+    .coef_read_data  (coef_read_data),
+    .stream_mute     (stream_mute)
   );
 
   // INGRESS
@@ -304,37 +306,45 @@
   logic [2:0]  ordered_stream;
   logic [15:0] ordered_i;
   logic [15:0] ordered_q;
+  logic        next_start;
+  logic [7:0]  next_select;
 
   sfb_commutator commutator (
-    .clk        (clk),
-    .reset      (core_rst),
-    .in_valid   (filtered_valid),
-    .in_start   (filtered_start),
-    .in_stream  (filtered_stream),
-    .in_i       (filtered_i),
-    .in_q       (filtered_q),
-    .out_valid  (ordered_valid),
-    .out_start  (ordered_start),
-    .out_stream (ordered_stream),
-    .out_i      (ordered_i),
-    .out_q      (ordered_q)
+    .clk             (clk),
+    .reset           (core_rst),
+    .in_valid        (filtered_valid),
+    .in_start        (filtered_start),
+    .in_stream       (filtered_stream),
+    .in_i            (filtered_i),
+    .in_q            (filtered_q),
+    .out_valid       (ordered_valid),
+    .out_start       (ordered_start),
+    .out_stream      (ordered_stream),
+    .out_i           (ordered_i),
+    .out_q           (ordered_q),
+    .upcoming_start  (next_start),
+    .upcoming_select (next_select)
   );
 
   // EGRESS
   sfb_egress egress (
-    .clk       (clk),
-    .reset     (core_rst),
-    .scan_en   (scan_en),
-    .in_valid  (ordered_valid),
-    .in_start  (ordered_start),
-    .in_stream (ordered_stream),
-    .in_i      (ordered_i),
-    .in_q      (ordered_q),
-    .td_valid  (td_valid),
-    .td_start  (td_start),
-    .td_stream (td_stream),
-    .td_i      (td_i),
-    .td_q      (td_q)
+    .clk          (clk),
+    .reset        (core_rst),
+    .scan_en      (scan_en),
+    .in_valid     (ordered_valid),
+    .in_start     (ordered_start),
+    .in_stream    (ordered_stream),
+    .in_i         (ordered_i),
+    .in_q         (ordered_q),
+    .axi_in_reset (axi_in_reset),
+    .stream_mute  (stream_mute),
+    .next_start   (next_start),
+    .next_select  (next_select),
+    .td_valid     (td_valid),
+    .td_start     (td_start),
+    .td_stream    (td_stream),
+    .td_i         (td_i),
+    .td_q         (td_q)
   );
 
 endmodule
diff -ruN a/rtl/sfb_commutator.sv b/rtl/sfb_commutator.sv
--- a/rtl/sfb_commutator.sv
+++ b/rtl/sfb_commutator.sv
@@ -15,7 +15,11 @@
   output logic        out_start,
   output logic [2:0]  out_stream,
   output logic [15:0] out_i,
-  output logic [15:0] out_q
+  output logic [15:0] out_q,
+
+  // Next block, one cycle ahead of its first sample
+  output logic        upcoming_start,
+  output logic [7:0]  upcoming_select          // one-hot stream index
 );
 
   // WRITE SIDE
@@ -105,6 +109,9 @@
   // OUTPUT
   logic read_high;
 
+  assign upcoming_start = !reset && read_active && read_count == 6'd0;
+  assign upcoming_select = 8'd1 << read_stream;
+
   always_ff @(posedge clk) begin
     if (reset) begin
       out_valid <= 1'b0;
diff -ruN a/rtl/sfb_egress.sv b/rtl/sfb_egress.sv
--- a/rtl/sfb_egress.sv
+++ b/rtl/sfb_egress.sv
@@ -11,6 +11,12 @@
   input  logic [15:0] in_i,
   input  logic [15:0] in_q,
 
+  // Stream muting
+  input  logic        axi_in_reset,
+  input  logic [7:0]  stream_mute,
+  input  logic        next_start,
+  input  logic [7:0]  next_select,
+
   // Time-domain port
   output logic        td_valid,
   output logic        td_start,
@@ -32,6 +38,39 @@
     .gated_clk (output_clk)
   );
 
+  // STREAM MUTE
+  // Blocks that started before an AXI reset carry the old settings and leave up to 148 cycles
+  // after it, so during the reset and for 148 cycles after it a muted stream stays muted.
+  logic [7:0] sticky_count;
+  logic       sticky;
+  logic [7:0] mute_kept;
+  logic [7:0] mute_seen;
+  logic       mute_held;
+
+  assign sticky = axi_in_reset || sticky_count != 8'd0;
+  assign mute_seen = stream_mute | (mute_kept & {8{sticky}});
+
+  always_ff @(posedge clk) begin
+    if (axi_in_reset) begin
+      sticky_count <= 8'd148;
+    end else if (reset) begin
+      sticky_count <= 8'd0;
+    end else if (sticky_count != 8'd0) begin
+      sticky_count <= sticky_count - 8'd1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    mute_kept <= reset ? stream_mute : mute_seen;
+  end
+
+  always_ff @(posedge clk) begin
+    if (next_start) begin
+      mute_held <= |(mute_seen & next_select);
+    end
+  end
+
+  // OUTPUT REGISTERS
   always_ff @(posedge clk) begin
     if (reset) begin
       td_valid <= 1'b0;
@@ -43,8 +82,8 @@
   always_ff @(posedge output_clk) begin
     td_start <= sample_valid && in_start;
     td_stream <= sample_valid ? in_stream : 3'd0;
-    td_i <= sample_valid ? in_i : 16'd0;
-    td_q <= sample_valid ? in_q : 16'd0;
+    td_i <= sample_valid && !mute_held ? in_i : 16'd0;
+    td_q <= sample_valid && !mute_held ? in_q : 16'd0;
   end
 
 endmodule
diff -ruN a/rtl/sfb_regs.sv b/rtl/sfb_regs.sv
--- a/rtl/sfb_regs.sv
+++ b/rtl/sfb_regs.sv
@@ -48,10 +48,13 @@
   output logic [63:0]       coef_write_data,
   input  logic              coef_done,
   input  logic              coef_error,
-  input  logic [63:0]       coef_read_data
+  input  logic [63:0]       coef_read_data,
+
+  // Stream muting
+  output logic [7:0]        stream_mute
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5346_4201;
+  localparam logic [31:0] ID_VALUE = 32'h5346_4202;
 
   typedef enum logic [2:0] {
     IDLE,
@@ -113,9 +116,11 @@
   logic       coef_set;
   logic       coef_high;
   logic       set_blocked;
+  logic       mute_space;
 
   assign settings_space = address[11:6] == 6'd0;
   assign coef_space = address[11:10] == 2'b10;
+  assign mute_space = address == 10'h010;
   assign word = address[5:2];
   assign full_strobe = write_strobe == 4'hF;
   assign coef_set = address[9];
@@ -245,6 +250,19 @@
     end
   end
 
+  // STREAM MUTE
+  logic mute_write;
+
+  assign mute_write = state == EXECUTE && is_write && mute_space && write_strobe[0];
+
+  always_ff @(posedge s_axi_aclk) begin
+    if (axi_rst) begin
+      stream_mute <= 8'd0;
+    end else if (mute_write) begin
+      stream_mute <= write_data[7:0];
+    end
+  end
+
   // SHADOW SETTINGS
   logic [2:0]        shift_shadow;
   logic              set_select_shadow;
@@ -482,7 +500,13 @@
   // A refused or abandoned coefficient read returns zero
   always_ff @(posedge read_clk) begin
     if (state == EXECUTE) begin
-      s_axi_rdata <= settings_space ? settings_value : '0;
+      if (settings_space) begin
+        s_axi_rdata <= settings_value;
+      end else if (mute_space) begin
+        s_axi_rdata <= {24'd0, stream_mute};
+      end else begin
+        s_axi_rdata <= '0;
+      end
     end else if (state == COEF_WAIT && coef_done) begin
       s_axi_rdata <= coef_high ? coef_read_data[63:32] : coef_read_data[31:0];
     end else begin
