Release 1.1: testbench checks of status counter 9

diff -ru a/tb/pricing_engine_tb.sv b/tb/pricing_engine_tb.sv
--- a/tb/pricing_engine_tb.sv
+++ b/tb/pricing_engine_tb.sv
@@ -292,10 +292,18 @@
     bit maybe;
   } count_event_t;
 
+  // indices from COUNTERS up read zero
+  localparam int COUNTERS = 10;
+
   count_event_t count_events [int];
   int event_uid;
   real counter_lag_ns;
 
+  // counters 2 and 9 at the end of the last error window, which a main reset closes
+  bit error_window_open;
+  longint error_window_errors;
+  longint error_window_terms;
+
   function automatic int count_event(input int counter, input real earliest, input real latest, input bit from_tick);
     count_event_t entry;
     entry.counter = counter;
@@ -421,6 +429,7 @@
   int quote_ready_hold;
   longint requests_accepted;
   longint quotes_seen;
+  longint terms_quotes_seen;
   bit main_armed;
   bit quote_watch;
   longint quote_watch_count;
@@ -731,6 +740,10 @@
       void'(count_event(1, now, now + counter_lag_ns, 1'b0));
       if (quote_data[13:12] != PRICED)
         void'(count_event(2, now, now + counter_lag_ns, 1'b0));
+      if (quote_data[13:12] == TERMS_ERROR) begin
+        terms_quotes_seen++;
+        void'(count_event(9, now, now + counter_lag_ns, 1'b0));
+      end
     end
 
     // hold a quote that quote_ready kept back, unless a main reset closes the port
@@ -909,6 +922,7 @@
     end
     in_flight.delete();
     clear_counts();
+    error_window_open = 1'b0;
     ticks_open.delete();
     accepted_event = -1;
   endfunction
@@ -922,13 +936,13 @@
 
   task automatic finish_run();
     if (mismatches == 0 && checks > 0) begin
-      progress($sformatf("%0d checks, %0d requests, %0d quotes, %0d cycles with a quote held", checks, requests_accepted,
-                         quotes_seen, quote_held_cycles));
+      progress($sformatf("%0d checks, %0d requests, %0d quotes (%0d terms errors), %0d cycles with a quote held", checks,
+                         requests_accepted, quotes_seen, terms_quotes_seen, quote_held_cycles));
       $display("BENCH PASS");
     end
     else begin
-      progress($sformatf("%0d checks, %0d requests, %0d quotes, %0d cycles with a quote held; the first mismatches:", checks,
-                         requests_accepted, quotes_seen, quote_held_cycles));
+      progress($sformatf("%0d checks, %0d requests, %0d quotes (%0d terms errors), %0d cycles with a quote held; the first mismatches:",
+                         checks, requests_accepted, quotes_seen, terms_quotes_seen, quote_held_cycles));
       foreach (first_mismatches[k])
         $display("  %s", first_mismatches[k]);
       $display("BENCH FAIL: %0d mismatches", mismatches);
@@ -949,6 +963,9 @@
     ring_cycle = 0;
     version_uid = 0;
     counter_lag_ns = 0.0;
+    error_window_open = 1'b0;
+    error_window_errors = 0;
+    error_window_terms = 0;
     release_slack_ns = 60.0;
     tag_cursor = 0;
     request_gap_min = 0;
@@ -960,6 +977,7 @@
     quote_ready_hold = 0;
     requests_accepted = 0;
     quotes_seen = 0;
+    terms_quotes_seen = 0;
     main_armed = 1'b0;
     quote_watch = 1'b0;
     quote_watch_count = 0;
diff -ru a/tb/ring_host.svh b/tb/ring_host.svh
--- a/tb/ring_host.svh
+++ b/tb/ring_host.svh
@@ -528,7 +528,7 @@
       5: begin
         frames[id].expect_kind = EXPECT_COUNTER;
         frames[id].expect_slot = accepted_address;
-        if (accepted_address <= 8) begin
+        if (accepted_address < COUNTERS) begin
           frames[id].expect_low = count_lower(accepted_address, accepted_header_time);
           frames[id].expect_high = count_upper(accepted_address, frames[id].window_stop);
         end
diff -ru a/tb/test_random.svh b/tb/test_random.svh
--- a/tb/test_random.svh
+++ b/tb/test_random.svh
@@ -74,6 +74,23 @@
     progress($sformatf("loaded %0d bonds and 16 benchmarks", indices.size()));
   endtask
 
+  // Add bonds with no coupon periods left, so that every request for them quotes as a terms error.
+  task automatic load_spent_bonds(input int count);
+    int indices [$];
+    logic [127:0] values [$];
+    for (int k = 0; k < count; k++) begin
+      logic [127:0] terms;
+      terms = random_bond(1, 255, random_range(0, 15));
+      terms[34:27] = 8'd0;
+      indices.push_back(unused_index());
+      values.push_back(terms);
+    end
+    load_terms(indices, values);
+    foreach (indices[k])
+      traffic_bonds.push_back(indices[k]);
+    progress($sformatf("loaded %0d bonds with no periods left", count));
+  endtask
+
   // ---------------------------------------------------------------------
   // ring traffic
   // ---------------------------------------------------------------------
@@ -133,7 +150,7 @@
     int second;
     int fetch;
     ring_acquire();
-    ring_put_frame(header_word(5, 1, random_range(0, 8)), '0, 1, first);
+    ring_put_frame(header_word(5, 1, random_range(0, COUNTERS - 1)), '0, 1, first);
     ring_idle(gap);
     ring_put_frame(header_word(4, 1, pick(all_benchmarks)), '0, 1, second);
     ring_idle(4);
@@ -148,7 +165,7 @@
     logic [63:0] entry;
     longint count;
     int status;
-    case (random_range(0, 12))
+    case (random_range(0, 13))
       0, 1: write_terms(pick(racing_bonds), random_bond(1, 255, pick(all_benchmarks)));
       2: write_bench(pick(rolled_benchmarks), bench_entry(real'(random_range(30, 700)) / 100.0, pick(traffic_bonds)));
       3: read_counter(random_range(0, 11), count);
@@ -160,7 +177,8 @@
       9: ring_fetch(status, value);
       10: short_frames();
       11: reserved_frames();
-      default: read_counter(random_range(0, 8), count);
+      12: check_error_counts();
+      default: read_counter(random_range(0, COUNTERS - 1), count);
     endcase
   endtask
 
@@ -195,6 +213,7 @@
     watchdog_ns = 160000.0;
     bring_up(64.0, 6);
     load_traffic_tables(40);
+    load_spent_bonds(4);
     traffic_done = 1'b0;
     fork
       begin
@@ -217,6 +236,7 @@
       ring_traffic();
     join
     quote_ready_mode = 0;
+    check(terms_quotes_seen > 0, "the random run sent no quote with a terms error");
     finish_traffic(all_benchmarks);
   endtask
 
@@ -269,6 +289,7 @@
       longint count;
       for (int index = 0; index < 3; index++)
         read_counter(index, count);
+      read_counter(9, count);
     end
     check(req_ready_low_cycles > 0, "req_ready never fell while the store filled");
     check(quotes_seen == quotes_before, "quotes left while quote_ready was low");
diff -ru a/tb/test_resets.svh b/tb/test_resets.svh
--- a/tb/test_resets.svh
+++ b/tb/test_resets.svh
@@ -292,7 +292,20 @@
     int tag;
     logic [63:0] entry;
     int benchmark;
+    longint count;
+    longint terms_before;
+    int waited;
     benchmark = tick_benchmarks[7];
+
+    // terms errors first, so that the reset has a count of them to clear
+    quote_ready_mode = 0;
+    for (int k = 0; k < 40; k++)
+      random_request(traffic_bonds, 40, tag);
+    drain(8000);
+    check_error_counts();
+    read_counter(9, count);
+    check(count > 0, "counter 9 read zero before the main reset; the run sent no terms error");
+
     quote_ready_mode = 2;
     request_gap_max = 0;
     for (int k = 0; k < 340; k++)
@@ -307,15 +320,36 @@
     progress($sformatf("main reset with %0d requests inside and %0d waiting", in_flight.size(), request_queue.size()));
     main_reset(48.0);
     wait_main_open(20);
+
+    // no quote can leave yet, so counter 9 must read zero
+    read_counter(9, count);
+    check(count == 0, $sformatf("counter 9 read %0d after the main reset, not cleared", count));
+    terms_before = terms_quotes_seen;
     quote_ready_mode = 1;
     quote_ready_percent = 60;
     read_bench(benchmark, entry);
     settle_slot(BENCH_BASE + benchmark, {64'd0, entry}, $realtime);
     for (int k = 0; k < 120; k++)
-      random_request(traffic_bonds, 2, tag);
+      random_request(traffic_bonds, 10, tag);
+
+    // counting again from the first terms error after the reset
+    waited = 0;
+    while (terms_quotes_seen == terms_before && waited < 40000) begin
+      @(posedge clk);
+      waited++;
+    end
+    check(terms_quotes_seen > terms_before, "no quote with a terms error left after the main reset");
+    wait_cycles(30);
+    read_counter(9, count);
+    check(count >= 1 && count <= terms_quotes_seen - terms_before,
+          $sformatf("counter 9 read %0d after %0d quotes with a terms error since the main reset", count,
+                    terms_quotes_seen - terms_before));
+    check_error_counts();
     drain(40000);
     check_counters();
-    progress("traffic after the main reset checked");
+    check_error_counts();
+    progress($sformatf("traffic after the main reset checked; %0d quotes with a terms error since the reset",
+                       terms_quotes_seen - terms_before));
   endtask
 
   task automatic ring_reset_in_traffic();
diff -ru a/tb/test_ring.svh b/tb/test_ring.svh
--- a/tb/test_ring.svh
+++ b/tb/test_ring.svh
@@ -159,13 +159,20 @@
             bench_values.push_back(bench_entry(real'(random_range(30, 700)) / 100.0, pick(traffic_bonds)));
           end
           load_bench(bench_indices, bench_values);
-          for (int k = 0; k < 9; k++)
+          for (int k = 0; k < COUNTERS; k++)
             read_counter(k, count);
+          check_error_counts();
         end
       end
       tick_traffic(tick_benchmarks, 10);
     join
     quote_ready_mode = 0;
+
+    // counter 9 once the traffic has drained
+    read_counter(9, count);
+    check(count > 0 && count == terms_quotes_seen,
+          $sformatf("counter 9 read %0d after the traffic drained; the bench saw %0d quotes with a terms error", count,
+                    terms_quotes_seen));
     finish_traffic(all_benchmarks);
   endtask
 
diff -ru a/tb/tests.svh b/tb/tests.svh
--- a/tb/tests.svh
+++ b/tb/tests.svh
@@ -163,14 +163,33 @@
   // every counter against the bench's count, once nothing is moving
   task automatic check_counters();
     longint value;
-    for (int index = 0; index < 9; index++)
+    for (int index = 0; index < COUNTERS; index++)
       read_counter(index, value);
-    read_counter(9, value);
+    read_counter(COUNTERS, value);
     read_counter(15, value);
     read_counter(1023, value);
     read_refused(value);
   endtask
 
+  // Counter 2 counts every quote that counter 9 counts. Counter 9 is read before and after
+  // counter 2, so that its window between two calls lies inside counter 2's window.
+  task automatic check_error_counts();
+    longint terms_before;
+    longint errors;
+    longint terms_after;
+    read_counter(9, terms_before);
+    read_counter(2, errors);
+    read_counter(9, terms_after);
+    check(errors >= terms_before, $sformatf("counter 9 read %0d, above the %0d that counter 2 read after it", terms_before, errors));
+    if (error_window_open)
+      check(errors - error_window_errors >= terms_before - error_window_terms,
+            $sformatf("counter 9 rose by %0d inside a window in which counter 2 rose by %0d", terms_before - error_window_terms,
+                      errors - error_window_errors));
+    error_window_open = 1'b1;
+    error_window_errors = errors;
+    error_window_terms = terms_after;
+  endtask
+
   task automatic read_all_bench(input int benchmarks [$]);
     logic [63:0] value;
     foreach (benchmarks[k])
@@ -181,6 +200,7 @@
     drain(60000);
     settle_ticks(20);
     check_counters();
+    check_error_counts();
     read_all_bench(benchmarks);
     progress("traffic drained, counters and benchmark yields checked");
   endtask
