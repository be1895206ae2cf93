--- a/tb/duxbury_fec_tb.sv
+++ b/tb/duxbury_fec_tb.sv
@@ -1683,7 +1683,7 @@
           apb_read(ID_ADDR, id);
         end
       join
-      if (id !== 32'hD0FEC001)
+      if (id !== 32'hD0FEC131)
         fail($sformatf("first read after presetn gives ID %h", id));
       apb_read(INJECT_LO_ADDR, data);
       if (data !== 32'h100 + round && data !== ((round == 0) ? 32'h0 : 32'h100 + round - 1))
@@ -2341,7 +2341,11 @@
     check_encoder();
     check_mapper();
     reset_all();
-    apb_check(ID_ADDR, 32'hD0FEC001);
+    apb_check(ID_ADDR, 32'hD0FEC131);
+
+    // write to the read-only ID
+    apb_write(ID_ADDR, ~32'hD0FEC131);
+    apb_check(ID_ADDR, 32'hD0FEC131);
     bench_started = 1;
   end
 
