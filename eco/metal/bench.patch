Release 1.3: testbench checks of status counters 2 and 9

diff -ru a/tb/pricing_engine_tb.sv b/tb/pricing_engine_tb.sv
--- a/tb/pricing_engine_tb.sv
+++ b/tb/pricing_engine_tb.sv
@@ -299,9 +299,10 @@
   int event_uid;
   real counter_lag_ns;
 
-  // counters 2 and 9 at the end of the last error window, which a main reset closes
+  // counters 1, 2 and 9 at the start of the last error window, which a main reset closes
   bit error_window_open;
-  longint error_window_errors;
+  longint error_window_quotes;
+  longint error_window_ranges;
   longint error_window_terms;
 
   function automatic int count_event(input int counter, input real earliest, input real latest, input bit from_tick);
@@ -429,6 +430,7 @@
   int quote_ready_hold;
   longint requests_accepted;
   longint quotes_seen;
+  longint range_quotes_seen;
   longint terms_quotes_seen;
   bit main_armed;
   bit quote_watch;
@@ -738,8 +740,10 @@
       check_quote(quote_data, now);
       quotes_seen++;
       void'(count_event(1, now, now + counter_lag_ns, 1'b0));
-      if (quote_data[13:12] != PRICED)
+      if (quote_data[13:12] == PRICE_RANGE || quote_data[13:12] == YIELD_RANGE) begin
+        range_quotes_seen++;
         void'(count_event(2, now, now + counter_lag_ns, 1'b0));
+      end
       if (quote_data[13:12] == TERMS_ERROR) begin
         terms_quotes_seen++;
         void'(count_event(9, now, now + counter_lag_ns, 1'b0));
@@ -936,13 +940,13 @@
 
   task automatic finish_run();
     if (mismatches == 0 && checks > 0) begin
-      progress($sformatf("%0d checks, %0d requests, %0d quotes (%0d terms errors), %0d cycles with a quote held", checks,
-                         requests_accepted, quotes_seen, terms_quotes_seen, quote_held_cycles));
+      progress($sformatf("%0d checks, %0d requests, %0d quotes (%0d range errors, %0d terms errors), %0d cycles with a quote held",
+                         checks, requests_accepted, quotes_seen, range_quotes_seen, terms_quotes_seen, quote_held_cycles));
       $display("BENCH PASS");
     end
     else begin
-      progress($sformatf("%0d checks, %0d requests, %0d quotes (%0d terms errors), %0d cycles with a quote held; the first mismatches:",
-                         checks, requests_accepted, quotes_seen, terms_quotes_seen, quote_held_cycles));
+      progress($sformatf("%0d checks, %0d requests, %0d quotes (%0d range errors, %0d terms errors), %0d cycles with a quote held; the first mismatches:",
+                         checks, requests_accepted, quotes_seen, range_quotes_seen, terms_quotes_seen, quote_held_cycles));
       foreach (first_mismatches[k])
         $display("  %s", first_mismatches[k]);
       $display("BENCH FAIL: %0d mismatches", mismatches);
@@ -964,7 +968,8 @@
     version_uid = 0;
     counter_lag_ns = 0.0;
     error_window_open = 1'b0;
-    error_window_errors = 0;
+    error_window_quotes = 0;
+    error_window_ranges = 0;
     error_window_terms = 0;
     release_slack_ns = 60.0;
     tag_cursor = 0;
@@ -977,6 +982,7 @@
     quote_ready_hold = 0;
     requests_accepted = 0;
     quotes_seen = 0;
+    range_quotes_seen = 0;
     terms_quotes_seen = 0;
     main_armed = 1'b0;
     quote_watch = 1'b0;
diff -ru a/tb/test_resets.svh b/tb/test_resets.svh
--- a/tb/test_resets.svh
+++ b/tb/test_resets.svh
@@ -293,6 +293,7 @@
     logic [63:0] entry;
     int benchmark;
     longint count;
+    longint ranges_before;
     longint terms_before;
     int waited;
     benchmark = tick_benchmarks[7];
@@ -321,9 +322,12 @@
     main_reset(48.0);
     wait_main_open(20);
 
-    // no quote can leave yet, so counter 9 must read zero
+    // no quote can leave yet, so counters 2 and 9 must read zero
+    read_counter(2, count);
+    check(count == 0, $sformatf("counter 2 read %0d after the main reset, not cleared", count));
     read_counter(9, count);
     check(count == 0, $sformatf("counter 9 read %0d after the main reset, not cleared", count));
+    ranges_before = range_quotes_seen;
     terms_before = terms_quotes_seen;
     quote_ready_mode = 1;
     quote_ready_percent = 60;
@@ -348,8 +352,18 @@
     drain(40000);
     check_counters();
     check_error_counts();
-    progress($sformatf("traffic after the main reset checked; %0d quotes with a terms error since the reset",
-                       terms_quotes_seen - terms_before));
+
+    // every error quote since the reset in exactly one of counters 2 and 9
+    read_counter(2, count);
+    check(count > 0 && count == range_quotes_seen - ranges_before,
+          $sformatf("counter 2 read %0d after the traffic drained; the bench saw %0d quotes with a range error since the main reset",
+                    count, range_quotes_seen - ranges_before));
+    read_counter(9, count);
+    check(count == terms_quotes_seen - terms_before,
+          $sformatf("counter 9 read %0d after the traffic drained; the bench saw %0d quotes with a terms error since the main reset",
+                    count, terms_quotes_seen - terms_before));
+    progress($sformatf("traffic after the main reset checked; %0d quotes with a range error and %0d with a terms error since the reset",
+                       range_quotes_seen - ranges_before, terms_quotes_seen - terms_before));
   endtask
 
   task automatic ring_reset_in_traffic();
diff -ru a/tb/test_ring.svh b/tb/test_ring.svh
--- a/tb/test_ring.svh
+++ b/tb/test_ring.svh
@@ -168,7 +168,11 @@
     join
     quote_ready_mode = 0;
 
-    // counter 9 once the traffic has drained
+    // counters 2 and 9 once the traffic has drained
+    read_counter(2, count);
+    check(count > 0 && count == range_quotes_seen,
+          $sformatf("counter 2 read %0d after the traffic drained; the bench saw %0d quotes with a range error", count,
+                    range_quotes_seen));
     read_counter(9, count);
     check(count > 0 && count == terms_quotes_seen,
           $sformatf("counter 9 read %0d after the traffic drained; the bench saw %0d quotes with a terms error", count,
diff -ru a/tb/tests.svh b/tb/tests.svh
--- a/tb/tests.svh
+++ b/tb/tests.svh
@@ -171,23 +171,29 @@
     read_refused(value);
   endtask
 
-  // Counter 2 counts every quote that counter 9 counts. Counter 9 is read before and after
-  // counter 2, so that its window between two calls lies inside counter 2's window.
+  // Counters 2 and 9 count no quote in common, and counter 1 counts each of theirs in the same
+  // cycle. Counter 1 is read before and after them, so that its window between two calls holds
+  // both of theirs.
   task automatic check_error_counts();
-    longint terms_before;
-    longint errors;
-    longint terms_after;
-    read_counter(9, terms_before);
-    read_counter(2, errors);
-    read_counter(9, terms_after);
-    check(errors >= terms_before, $sformatf("counter 9 read %0d, above the %0d that counter 2 read after it", terms_before, errors));
+    longint quotes_before;
+    longint ranges;
+    longint terms;
+    longint quotes_after;
+    read_counter(1, quotes_before);
+    read_counter(2, ranges);
+    read_counter(9, terms);
+    read_counter(1, quotes_after);
+    check(quotes_after >= ranges + terms,
+          $sformatf("counters 2 and 9 read %0d and %0d, above the %0d that counter 1 read after them", ranges, terms,
+                    quotes_after));
     if (error_window_open)
-      check(errors - error_window_errors >= terms_before - error_window_terms,
-            $sformatf("counter 9 rose by %0d inside a window in which counter 2 rose by %0d", terms_before - error_window_terms,
-                      errors - error_window_errors));
+      check(quotes_after - error_window_quotes >= (ranges - error_window_ranges) + (terms - error_window_terms),
+            $sformatf("counters 2 and 9 rose by %0d and %0d inside a window in which counter 1 rose by %0d",
+                      ranges - error_window_ranges, terms - error_window_terms, quotes_after - error_window_quotes));
     error_window_open = 1'b1;
-    error_window_errors = errors;
-    error_window_terms = terms_after;
+    error_window_quotes = quotes_before;
+    error_window_ranges = ranges;
+    error_window_terms = terms;
   endtask
 
   task automatic read_all_bench(input int benchmarks [$]);
