--- a/tb/eder_sre_tb.sv
+++ b/tb/eder_sre_tb.sv
@@ -177,9 +177,15 @@
     32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0
   };
 
+  // Directed empty records from empty_orders.hex, one for each pair of up and down model orders that
+  // gives one. The record's [3:2] and [1:0] hold the two orders.
+  localparam int EMPTY_CASE = WEAK_CASE + 1;
+  localparam int EMPTY_CASE_COUNT = 5;
+  localparam logic [3:0] EMPTY_ORDERS [EMPTY_CASE_COUNT] = '{4'b00_00, 4'b00_01, 4'b00_10, 4'b01_00, 4'b10_00};
+
   // test vectors
   logic [63:0] frame_beat [FRAME_COUNT * FRAME_BEATS];
-  logic [31:0] case_word [(WEAK_CASE + 1) * CASE_WORDS];
+  logic [31:0] case_word [(EMPTY_CASE + EMPTY_CASE_COUNT) * CASE_WORDS];
 
   function automatic logic [31:0] case_line(int index, int line);
     return case_word[index * CASE_WORDS + line];
@@ -226,22 +232,38 @@
     end
   endfunction
 
+  function automatic void check_empty_case(int order_pair);
+    int index;
+    logic [63:0] expected;
+    index = EMPTY_CASE + order_pair;
+    expected = {1'b1, REC_EMPTY, 4'd0, 53'd0, EMPTY_ORDERS[order_pair]};
+    if (case_record_count(index) != 1 || case_record(index, 0) != expected || !case_has_reset_config(index))
+      fail($sformatf("empty_orders.hex case %0d: expected one record %016h at the reset configuration, found %0d, %016h",
+                     order_pair, expected, case_record_count(index), case_record(index, 0)));
+  endfunction
+
   task automatic load_cases();
     string frames_file;
     string peaks_file;
+    string empty_file;
     frames_file = {cases_dir, "/frames.hex"};
     peaks_file = {cases_dir, "/peaks.hex"};
+    empty_file = {cases_dir, "/empty_orders.hex"};
     foreach (frame_beat[i]) frame_beat[i] = UNREAD_BEAT;
     foreach (case_word[i]) case_word[i] = UNREAD_WORD;
     $readmemh(frames_file, frame_beat);
     $readmemh(peaks_file, case_word, 0, CASE_COUNT * CASE_WORDS - 1);
     foreach (WEAK_CASE_WORDS[line]) case_word[WEAK_CASE * CASE_WORDS + line] = WEAK_CASE_WORDS[line];
+    $readmemh(empty_file, case_word, EMPTY_CASE * CASE_WORDS, (EMPTY_CASE + EMPTY_CASE_COUNT) * CASE_WORDS - 1);
     if (frame_beat[FRAME_COUNT * FRAME_BEATS - 1] == UNREAD_BEAT)
       fail({frames_file, " is missing or short"});
     if (case_word[CASE_COUNT * CASE_WORDS - 1] == UNREAD_WORD)
       fail({peaks_file, " is missing or short"});
+    if (case_word[(EMPTY_CASE + EMPTY_CASE_COUNT) * CASE_WORDS - 1] == UNREAD_WORD)
+      fail({empty_file, " is missing or short"});
     if (error_count == 0) begin
-      for (int index = 0; index <= WEAK_CASE; index++) check_case(index);
+      for (int index = 0; index < EMPTY_CASE + EMPTY_CASE_COUNT; index++) check_case(index);
+      for (int order_pair = 0; order_pair < EMPTY_CASE_COUNT; order_pair++) check_empty_case(order_pair);
     end
   endtask
 
@@ -1235,6 +1257,27 @@
     $display("FIGURE lanes %0d", LANES);
   endtask
 
+  // One peak for each pair of model orders that gives an empty record, each record compared whole.
+  task automatic test_empty_orders();
+    logic [31:0] number;
+    int index;
+    watchdog_cycles = lane_scaled(200000);
+    power_up();
+    synchronize(16'(random_word()));
+
+    for (int order_pair = 0; order_pair < EMPTY_CASE_COUNT; order_pair++) begin
+      index = EMPTY_CASE + order_pair;
+      wait_free_buffer();
+      frame_with_peaks(case_content(index), 1, index, index, number);
+      note($sformatf("peak %0d, frame %0d: empty record for up order %0d and down order %0d", peaks_accepted - 1,
+                     number, EMPTY_ORDERS[order_pair][3:2], EMPTY_ORDERS[order_pair][1:0]));
+    end
+    wait_all_checked();
+
+    if (computed_count != EMPTY_CASE_COUNT)
+      fail($sformatf("%0d of %0d empty records arrived equal to their cases", computed_count, EMPTY_CASE_COUNT));
+  endtask
+
   // A compute reset in mid-frame, several peaks a frame, and a frame dropped with both buffers busy
   task automatic test_frames();
     logic [31:0] number;
@@ -2037,6 +2080,7 @@
 
     case (test_name)
       "workload": test_workload();
+      "empty_orders": test_empty_orders();
       "frames": test_frames();
       "capture_errors": test_capture_errors();
       "backpressure": test_backpressure();
