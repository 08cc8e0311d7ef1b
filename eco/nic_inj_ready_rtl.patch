diff --git a/rtl/top/rtr_nic_inject.sv b/rtl/top/rtr_nic_inject.sv
index 49f8751..63c81c9 100644
--- a/rtl/top/rtr_nic_inject.sv
+++ b/rtl/top/rtr_nic_inject.sv
@@ -238,7 +238,7 @@ module rtr_nic_inject
         wr_ptr[c] <= wr_ptr_next;
         start_ptr[c] <= start_ptr_next;
         rd_ptr[c] <= rd_ptr_next;
-        ready_held[c] <= (used_count <= 8'd124);
+        ready_held[c] <= (used_count <= 8'd123);
       end
     end
 
