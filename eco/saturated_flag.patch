diff --git a/rtl/gpe_result_out.sv b/rtl/gpe_result_out.sv
index ab3df00..0ac3963 100644
--- a/rtl/gpe_result_out.sv
+++ b/rtl/gpe_result_out.sv
@@ -2,6 +2,7 @@
 // eight plane beats and the sixteen column beats. Beats pass through a two-entry skid buffer whose first entry is
 // the port register. A status beat takes the aborted-frame and dropped-packet counts as it enters the buffer, and
 // they restart there, so events while it waits under back-pressure go to the next status beat.
+// Its saturation flag is formed after the port register.
 module gpe_result_out
   import gpe_pkg::*;
 (
@@ -292,7 +293,13 @@ module gpe_result_out
     end
   end
 
-  assign m_axis_res_tdata = out_data;
+  // Saturation flag, bit 6 of a status beat
+  // It is taken from the counts that the port register holds, between that register and the port, because no spare
+  // flop exists for a metal-only change. A held status beat therefore keeps its own flag.
+  logic saturated;
+
+  assign saturated = out_user[1] & ((&out_data[23:16]) | (&out_data[31:24]) | (&out_data[47:32]) | (&out_data[63:48]));
+  assign m_axis_res_tdata = {out_data[63:7], out_data[6] | saturated, out_data[5:0]};
   assign m_axis_res_tuser = out_user;
   assign m_axis_res_tlast = out_last;
   assign m_axis_res_tvalid = out_valid;
