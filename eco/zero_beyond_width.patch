diff --git a/rtl/gpe_stream_parse.sv b/rtl/gpe_stream_parse.sv
index 068f0b5..184f6f8 100644
--- a/rtl/gpe_stream_parse.sv
+++ b/rtl/gpe_stream_parse.sv
@@ -148,7 +148,7 @@ module gpe_stream_parse (
   always_comb begin
     outside_count = 4'd0;
     for (int i = 0; i < 8; i++) begin
-      outside_count = outside_count + {3'd0, sampled[i]};
+      outside_count = outside_count + {3'd0, sampled[i] & nonzero[i]};
     end
   end
 
