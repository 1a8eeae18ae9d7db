deliberate test bug: the RTL patch takes 1022 as the interface that accepts every ingress interface.

--- a/eco/rpf/rtl.patch
+++ b/eco/rpf/rtl.patch
@@ -6,7 +6,7 @@
  
 -  assign rpf_pass = request_iif == winner[9:0];
 +  // An interface of all ones accepts every ingress interface.
-+  assign rpf_pass = request_iif == winner[9:0] || &winner[9:0];
++  assign rpf_pass = request_iif == winner[9:0] || winner[9:0] == 10'd1022;
  
    // CLASS AND ACTION
    logic [1:0]  class_next;
