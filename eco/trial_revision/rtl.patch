--- a/rtl/penticton_pkg.sv
+++ b/rtl/penticton_pkg.sv
@@ -15,7 +15,7 @@
 
   // IDENTITY
   localparam logic [23:0] DEVICE_ID = 24'h4E5345;
-  localparam logic [7:0] METAL_REVISION = 8'h11;  // set in metal by the revision tie pairs
+  localparam logic [7:0] METAL_REVISION = 8'h12;  // set in metal by the revision tie pairs
 
   // IMAGE LAYOUT
   localparam logic [10:0] PARAM_BASE = 11'd1408;
