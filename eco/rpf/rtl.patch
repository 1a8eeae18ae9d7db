--- a/rtl/mle_response.sv
+++ b/rtl/mle_response.sv
@@ -57,7 +57,8 @@
     end
   end
 
-  assign rpf_pass = request_iif == winner[9:0];
+  // An interface of all ones accepts every ingress interface.
+  assign rpf_pass = request_iif == winner[9:0] || &winner[9:0];
 
   // CLASS AND ACTION
   logic [1:0]  class_next;
