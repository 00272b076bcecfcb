--- a/rtl/penticton_pkg.sv
+++ b/rtl/penticton_pkg.sv
@@ -15,7 +15,7 @@
 
   // IDENTITY
   localparam logic [23:0] DEVICE_ID = 24'h4E5345;
-  localparam logic [7:0] METAL_REVISION = 8'h31;  // set in metal by the revision tie pairs
+  localparam logic [7:0] METAL_REVISION = 8'h32;  // set in metal by the revision tie pairs
 
   // ROOT CLOCK GATE
   localparam int CORE_IDLE_CYCLES = 8;          // cycles with no wake source before the core clock stops
