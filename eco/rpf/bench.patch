diff --git a/design.json b/design.json
index 2b6cf5b..f047cdb 100644
--- a/design.json
+++ b/design.json
@@ -43,6 +43,7 @@
       "+test=ecc +phase_ps=2476",
       "+test=probe +phase_ps=2889",
       "+test=rpf +phase_ps=3302",
+      "+test=wildcard +phase_ps=4954",
       "+test=core_reset +phase_ps=3715",
       "+test=core_reset_phases +phase_ps=4128",
       "+test=control_reset_phases +phase_ps=4541",
diff --git a/tb/farad_mle_tb.sv b/tb/farad_mle_tb.sv
index 40c87a2..6b8378f 100644
--- a/tb/farad_mle_tb.sv
+++ b/tb/farad_mle_tb.sv
@@ -1313,6 +1313,7 @@ module farad_mle_tb;
   localparam logic [31:0] OWN_GROUP_OUTSIDE = 32'h01234567;
   localparam logic [9:0]  OWN_IIF = 10'h155;
   localparam logic [9:0]  OWN_STAR_IIF = 10'h0F0;
+  localparam logic [9:0]  OWN_ANY_IIF = 10'h3FF;
   localparam logic [7:0]  OWN_SOURCE_LABEL = 8'h5A;
   localparam logic [7:0]  OWN_GROUP_LABEL = 8'hC3;
   localparam logic [15:0] OWN_WAY_RLP = 16'hD00D;
@@ -1389,7 +1390,8 @@ module farad_mle_tb;
     other_source = entry(1'b1, OWN_SOURCE_LABEL + 8'd1, OWN_GROUP_LABEL, OWN_IIF, 16'h1111, 1'b0);
     other_group = entry(1'b1, OWN_SOURCE_LABEL, OWN_GROUP_LABEL ^ 8'h01, OWN_IIF, 16'h2222, 1'b1);
     match_way0 = entry(1'b1, OWN_SOURCE_LABEL, OWN_GROUP_LABEL, OWN_IIF, OWN_WAY_RLP, 1'b0);
-    match_way1 = entry(1'b1, OWN_SOURCE_LABEL, OWN_GROUP_LABEL, OWN_IIF, 16'hBAD1, 1'b0);
+    // The later matches accept every interface, and must still lose to the strict first match.
+    match_way1 = entry(1'b1, OWN_SOURCE_LABEL, OWN_GROUP_LABEL, OWN_ANY_IIF, 16'hBAD1, 1'b0);
     if (!overflow) begin
       set_path(15, 15, way0, bucket_word(other_source, match_way0, '0, other_group, 1'b1, 8'hC1));
       set_path(16, 16, way1, bucket_word(match_way1, '0, '0, '0, 1'b1, 8'hC2));
@@ -1399,7 +1401,7 @@ module farad_mle_tb;
     end
     set_path(17, 17, 8'hC1, overflow_word(other_source,
                                          entry(1'b1, OWN_SOURCE_LABEL, OWN_GROUP_LABEL, OWN_IIF, OWN_OVERFLOW_RLP, 1'b1)));
-    set_path(18, 18, 8'hC2, overflow_word(entry(1'b1, OWN_SOURCE_LABEL, OWN_GROUP_LABEL, OWN_IIF, 16'hBAD2, 1'b0), '0));
+    set_path(18, 18, 8'hC2, overflow_word(entry(1'b1, OWN_SOURCE_LABEL, OWN_GROUP_LABEL, OWN_ANY_IIF, 16'hBAD2, 1'b0), '0));
     set_path(19, 8, OWN_GROUP_EMPTY[27:20], first_level_word(1'b0, 8'h00, 1'b0, 8'h00));
   endtask
 
@@ -1875,6 +1877,10 @@ module farad_mle_tb;
     own_probe_lookups();
   endtask
 
+  task automatic run_wildcard();
+    run_case("wildcard");
+  endtask
+
   // RESET HELPERS
   localparam int PHASE_REQUEST = 0;
   localparam int PHASE_WAITING = 1;
@@ -2943,6 +2949,8 @@ module farad_mle_tb;
       run_probe();
     else if (test_name == "rpf")
       run_rpf();
+    else if (test_name == "wildcard")
+      run_wildcard();
     else if (test_name == "core_reset")
       run_core_reset();
     else if (test_name == "core_reset_phases")
