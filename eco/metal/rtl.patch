Release 1.3: status counter 2 counts quotes sent with status PRICE_RANGE or YIELD_RANGE

diff -ru a/rtl/quote_output.sv b/rtl/quote_output.sv
--- a/rtl/quote_output.sv
+++ b/rtl/quote_output.sv
@@ -37,6 +37,7 @@
 
   localparam logic [1:0] PRICED = 2'd0;
   localparam logic [1:0] PRICE_RANGE = 2'd1;
+  localparam logic [1:0] YIELD_RANGE = 2'd2;
   localparam logic [1:0] TERMS_ERROR = 2'd3;
 
   typedef struct packed {
@@ -294,7 +295,7 @@
   // count quotes as they leave
   always_ff @(posedge clk) begin
     count_quote <= quote_valid & quote_ready;
-    count_quote_error <= quote_valid & quote_ready & (out.status != PRICED);
+    count_quote_error <= quote_valid & quote_ready & ((out.status == PRICE_RANGE) | (out.status == YIELD_RANGE));
     count_quote_terms <= quote_valid & quote_ready & (out.status == TERMS_ERROR);
   end
 
