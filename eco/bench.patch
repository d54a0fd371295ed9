--- a/tb/mpdtc_tb.sv
+++ b/tb/mpdtc_tb.sv
@@ -165,8 +165,8 @@
       stim[i] = {4'hE, 60'h0};
       expected[i] = {4'hE, 60'h0};
     end
-    stim_file = {"tests/cases/", test_name, ".stim"};
-    expect_file = {"tests/cases/", test_name, ".expect"};
+    stim_file = {"tests/cases/eco/", test_name, ".stim"};
+    expect_file = {"tests/cases/eco/", test_name, ".expect"};
     $readmemh(stim_file, stim);
     $readmemh(expect_file, expected);
 
--- a/tb/mpdtc_lane_tb.sv
+++ b/tb/mpdtc_lane_tb.sv
@@ -254,7 +254,7 @@
     if (!$value$plusargs("test=%s", test_name))
       test_name = "";
     if (!$value$plusargs("cases=%s", case_folder))
-      case_folder = "tests/lane_cases";
+      case_folder = "tests/lane_cases/eco";
     // Every variable is set here, because gate-level runs fill uninitialised ones at random
     rst_n = 1'b1;
     bcast_valid = 1'b0;
