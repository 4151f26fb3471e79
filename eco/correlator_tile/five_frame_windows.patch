Five-frame windows in the R5 test

--- a/tb/correlator_tests.svh
+++ b/tb/correlator_tests.svh
@@ -886,6 +886,14 @@
     acquisition(6);
     expect_checked(earlier, 3, "two-frame windows");
 
+    // Windows end in frames 4, 9 and 14. Their restarts fall in frames 5,
+    // 10 and 15, and frame 10 is neither a level-1 nor a level-2 frame.
+    phase("five-frame windows");
+    set_length(5);
+    earlier = windows_checked;
+    acquisition(16);
+    expect_checked(earlier, 4, "five-frame windows");
+
     phase("core reset in acquisition frame 5, where level 2 is idle");
     set_length(4);
     earlier = windows_checked;
