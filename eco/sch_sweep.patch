--- a/rtl/sch_sweep.v
+++ b/rtl/sch_sweep.v
@@ -1,6 +1,6 @@
 // Frame sweep over the eight credit SRAMs of the slice. From the first cycle of a frame it walks
 // the entries 48p + o in order and, in each phase pair in which ingress p's credit SRAM is free,
-// reads the word and writes back the credit plus the reservation, saturating at +32767.
+// reads the word and writes back the credit plus the reservation, capped at twice the reservation.
 // It is the only datapath of the sweep, so its read data comes from a mux of the eight SRAMs.
 module sch_sweep (
   input clk,
@@ -66,9 +66,12 @@
 
   wire [27:0] word = read_data[28*write_ingress +: 28];
 
-  // Credit plus reservation
-  wire [16:0] sum = {word[27], word[27:12]} + {5'd0, word[11:0]};
-  wire [15:0] credit = (sum[16:15] == 2'b01) ? 16'h7fff : sum[15:0];
+  // Credit plus reservation, capped at twice the reservation
+  // The sum exceeds the cap exactly when the credit exceeds the reservation, which also lowers a
+  // credit banked under a larger reservation. The cap is at most 8190, so the sum cannot overflow.
+  wire [15:0] sum = word[27:12] + {4'd0, word[11:0]};
+  wire over_cap = ~word[27] & (word[26:12] > {3'd0, word[11:0]});
+  wire [15:0] credit = over_cap ? {3'd0, word[11:0], 1'b0} : sum;
 
   assign write_word = {credit, word[11:0]};
 
