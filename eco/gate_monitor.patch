--- a/tb/clock_gate_monitor.sv
+++ b/tb/clock_gate_monitor.sv
@@ -221,7 +221,7 @@
   assign gather_window = !first_iteration && window >= LEAD_WINDOW && window <= LAST_GATHER_WINDOW;
   assign weight_window = window >= FIRST_WEIGHT_WINDOW && window <= LAST_WEIGHT_WINDOW;
   assign gather_slot = front_slot >= 6'd3 && front_slot <= 6'd10;
-  assign weight_slot = front_slot == 6'd24 || front_slot == 6'd25 || front_slot == 6'd28;
+  assign weight_slot = front_slot == 6'd24 || front_slot == 6'd25 || front_slot == 6'd30;
 
   assign open_condition = write_correlation
                         | estimate_write
