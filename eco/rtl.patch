Release 1.1: status counter 9 counts quotes sent with status TERMS_ERROR

diff -ru a/rtl/control_registers.sv b/rtl/control_registers.sv
--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -36,6 +36,7 @@
   input  logic         count_request,
   input  logic         count_quote,
   input  logic         count_quote_error,
+  input  logic         count_quote_terms,
   input  logic         count_tick_received,
   input  logic         count_tick_solved,
   input  logic         count_tick_dropped,
@@ -47,7 +48,7 @@
   output logic [6:0]   bench_write_index
 );
 
-  localparam int COUNTERS = 9;
+  localparam int COUNTERS = 10;
 
   localparam logic [1:0] STATE_IDLE    = 2'd0;
   localparam logic [1:0] STATE_ACCESS  = 2'd1;
@@ -165,8 +166,9 @@
   logic [COUNTERS-1:0]       count_event;
   logic [COUNTERS-1:0][31:0] counter;
 
-  assign count_event = {bench_write_event, count_tick_failed, count_tick_cancelled, count_tick_dropped,
-                        count_tick_solved, count_tick_received, count_quote_error, count_quote, count_request};
+  assign count_event = {count_quote_terms, bench_write_event, count_tick_failed, count_tick_cancelled,
+                        count_tick_dropped, count_tick_solved, count_tick_received, count_quote_error, count_quote,
+                        count_request};
 
   always_ff @(posedge clk) begin
     for (int index = 0; index < COUNTERS; index++) begin
diff -ru a/rtl/pricing_engine.sv b/rtl/pricing_engine.sv
--- a/rtl/pricing_engine.sv
+++ b/rtl/pricing_engine.sv
@@ -180,6 +180,7 @@
   logic                   count_request;
   logic                   count_quote;
   logic                   count_quote_error;
+  logic                   count_quote_terms;
   logic                   count_tick_received;
   logic                   count_tick_solved;
   logic                   count_tick_dropped;
@@ -505,7 +506,8 @@
     .quote_data           (quote_data),
     .quote_ready          (quote_ready),
     .count_quote          (count_quote),
-    .count_quote_error    (count_quote_error)
+    .count_quote_error    (count_quote_error),
+    .count_quote_terms    (count_quote_terms)
   );
 
   control_registers u_control (
@@ -536,6 +538,7 @@
     .count_request        (count_request),
     .count_quote          (count_quote),
     .count_quote_error    (count_quote_error),
+    .count_quote_terms    (count_quote_terms),
     .count_tick_received  (count_tick_received),
     .count_tick_solved    (count_tick_solved),
     .count_tick_dropped   (count_tick_dropped),
diff -ru a/rtl/quote_output.sv b/rtl/quote_output.sv
--- a/rtl/quote_output.sv
+++ b/rtl/quote_output.sv
@@ -29,13 +29,15 @@
   input  logic                   quote_ready,
 
   output logic                   count_quote,
-  output logic                   count_quote_error
+  output logic                   count_quote_error,
+  output logic                   count_quote_terms
 );
 
   localparam int ENTRIES = 16;
 
   localparam logic [1:0] PRICED = 2'd0;
   localparam logic [1:0] PRICE_RANGE = 2'd1;
+  localparam logic [1:0] TERMS_ERROR = 2'd3;
 
   typedef struct packed {
     logic [35:0] yield;
@@ -293,6 +295,7 @@
   always_ff @(posedge clk) begin
     count_quote <= quote_valid & quote_ready;
     count_quote_error <= quote_valid & quote_ready & (out.status != PRICED);
+    count_quote_terms <= quote_valid & quote_ready & (out.status == TERMS_ERROR);
   end
 
 endmodule
