diff --git a/rtl/gpe_config.sv b/rtl/gpe_config.sv
index ffb77d4..2b048ba 100644
--- a/rtl/gpe_config.sv
+++ b/rtl/gpe_config.sv
@@ -239,7 +239,8 @@ module gpe_config
 
   // Report
   assign report_valid = end_pending;
-  assign report_flags = {end_in_frame, out_of_range, end_wrong_length, accepted};
+  // A packet of the wrong length is not judged for range, whatever beats it carried
+  assign report_flags = {end_in_frame, out_of_range & !end_wrong_length, end_wrong_length, accepted};
   assign report_config_id = accepted ? config_id + 8'd1 : config_id;
 
 endmodule
