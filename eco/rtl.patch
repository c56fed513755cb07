diff -ru a/rtl/bru_reduce.sv b/rtl/bru_reduce.sv
--- a/rtl/bru_reduce.sv
+++ b/rtl/bru_reduce.sv
@@ -10,7 +10,8 @@
   input  logic [15:0]                 grad_tile,
   input  logic [LANES-1:0][8:0][18:0] lane_grad,
   output logic                        east_valid,
-  output logic [319:0]                east_data
+  output logic [319:0]                east_data,
+  output logic                        east_not_finite
 );
 
   import bru_pkg::*;
@@ -146,4 +147,20 @@
 
   assign east_valid = east_valid_registered & rst_n;
 
+  // A record leaves with an infinite or NaN sum: one registered pulse, formed
+  // from the east register and its valid, so that it stays off the record path.
+  logic [8:0] sum_not_finite;
+
+  for (genvar g = 0; g < 9; g++) begin : gen_not_finite
+    assign sum_not_finite[g] = &east_data[32*g+30 -: 8];
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      east_not_finite <= 1'b0;
+    end else begin
+      east_not_finite <= east_valid_registered & (|sum_not_finite);
+    end
+  end
+
 endmodule
diff -ru a/rtl/bru_regs.sv b/rtl/bru_regs.sv
--- a/rtl/bru_regs.sv
+++ b/rtl/bru_regs.sv
@@ -20,7 +20,8 @@
   input  logic [1:0]  buffer_full,
   input  logic        count_over,
   input  logic        tile_done,
-  input  logic        record_sent
+  input  logic        record_sent,
+  input  logic        gradient_not_finite
 );
 
   localparam logic [31:0] ID_VALUE = 32'h4252_5501;
@@ -112,6 +113,7 @@
   logic        config_hold;
   logic [1:0]  status_select;
   logic        status_clear;
+  logic        status_clear_gradient;
   logic [31:0] snapshot;
   logic        ready;
 
@@ -202,6 +204,7 @@
     if (access == LAUNCH && !status_request && !status_acknowledge_apb) begin
       status_select <= address_select;
       status_clear <= apb_pwrite & (address_select == SELECT_ERROR) & apb_pwdata[0];
+      status_clear_gradient <= apb_pwrite & (address_select == SELECT_ERROR) & apb_pwdata[1];
     end
   end
 
@@ -254,6 +257,7 @@
 
   // core side: error flag and counters
   logic        error_count_over;
+  logic        error_gradient_not_finite;
   logic [31:0] tiles;
   logic [31:0] records;
   logic        status_serve;
@@ -263,6 +267,7 @@
   always_ff @(posedge clk_core) begin
     if (!rst_core_n) begin
       error_count_over <= 1'b0;
+      error_gradient_not_finite <= 1'b0;
       tiles <= '0;
       records <= '0;
     end else begin
@@ -271,6 +276,11 @@
       end else if (status_serve && status_clear) begin
         error_count_over <= 1'b0;
       end
+      if (gradient_not_finite) begin
+        error_gradient_not_finite <= 1'b1;
+      end else if (status_serve && status_clear_gradient) begin
+        error_gradient_not_finite <= 1'b0;
+      end
       if (tile_done) begin
         tiles <= tiles + 32'd1;
       end
@@ -295,7 +305,7 @@
     if (status_serve) begin
       case (status_select)
         SELECT_STATUS: snapshot <= {29'd0, buffer_full, busy};
-        SELECT_ERROR: snapshot <= {31'd0, error_count_over};
+        SELECT_ERROR: snapshot <= {30'd0, error_gradient_not_finite, error_count_over};
         SELECT_TILES: snapshot <= tiles;
         SELECT_RECORDS: snapshot <= records;
       endcase
diff -ru a/rtl/bru_top.sv b/rtl/bru_top.sv
--- a/rtl/bru_top.sv
+++ b/rtl/bru_top.sv
@@ -353,6 +353,8 @@
   end
 
   // lane reduction and east port
+  logic gradient_not_finite;
+
   bru_reduce #(
     .LANES (LANES)
   ) u_reduce (
@@ -365,7 +367,8 @@
     .grad_tile  (grad_tile[0]),
     .lane_grad  (lane_grad),
     .east_valid (east_valid),
-    .east_data  (east_data)
+    .east_data  (east_data),
+    .east_not_finite (gradient_not_finite)
   );
 
   // registers
@@ -390,7 +393,8 @@
     .buffer_full   (buffer_full),
     .count_over    (count_over),
     .tile_done     (tile_done),
-    .record_sent   (east_valid)
+    .record_sent   (east_valid),
+    .gradient_not_finite (gradient_not_finite)
   );
 
 endmodule
