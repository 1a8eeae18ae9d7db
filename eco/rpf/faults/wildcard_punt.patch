deliberate test bug: the RTL patch lets the punt bit of an all-ones winner act, so it punts every other ingress interface.

--- a/eco/rpf/rtl.patch
+++ b/eco/rpf/rtl.patch
@@ -6,7 +6,7 @@
  
 -  assign rpf_pass = request_iif == winner[9:0];
 +  // An interface of all ones accepts every ingress interface.
-+  assign rpf_pass = request_iif == winner[9:0] || &winner[9:0];
++  assign rpf_pass = request_iif == winner[9:0] || (&winner[9:0] && !winner[26]);
  
    // CLASS AND ACTION
    logic [1:0]  class_next;
