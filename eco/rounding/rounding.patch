--- a/rtl/lane.v
+++ b/rtl/lane.v
@@ -21,7 +21,8 @@
     input  wire [31:0] tap_rd_data
 );
 
-    // Scale an accumulator by 2^-14 and clamp it to 16 bits
+    // Scale an accumulator by 2^-14 and clamp it to 16 bits; the accumulator holds 2^13 from the
+    // block's first product on, so the shift rounds half up
     function [15:0] saturate_lag;
         input [33:0] value;
         begin
@@ -291,8 +292,12 @@
     assign corr_select = corr_term_valid ? corr_term_lag : corr_idx;
     assign corr_word = corr_words[corr_select*68 +: 68];
 
-    assign corr_next_i = corr_term_load ? {{9{corr_term_i[24]}}, corr_term_i} : corr_word[67:34] + {{9{corr_term_i[24]}}, corr_term_i};
-    assign corr_next_q = corr_term_load ? {{9{corr_term_q[24]}}, corr_term_q} : corr_word[33:0] + {{9{corr_term_q[24]}}, corr_term_q};
+    // The first product of a block adds to 2^13 in place of the old sum, so that the readout's
+    // >>> 14 rounds half up: rw(j) = sat16((acc(j) + 2^13) >>> 14)
+    localparam [33:0] CORR_ROUNDING = 34'd8192;
+
+    assign corr_next_i = (corr_term_load ? CORR_ROUNDING : corr_word[67:34]) + {{9{corr_term_i[24]}}, corr_term_i};
+    assign corr_next_q = (corr_term_load ? CORR_ROUNDING : corr_word[33:0]) + {{9{corr_term_q[24]}}, corr_term_q};
 
     genvar lag;
 
--- a/rtl/spi_regs.v
+++ b/rtl/spi_regs.v
@@ -75,8 +75,9 @@
     localparam ADDR_SLOT_MIN = 7'h16;
     localparam ADDR_SCRATCH = 7'h17;
 
-    // Identity: the low nibble gives the number of lanes
-    localparam [15:0] CHIP_ID = 16'h5040 + N_LANES;
+    // Identity: the low nibble gives the number of lanes, the next one the revision (5: the
+    // correlator readout rounds half up)
+    localparam [15:0] CHIP_ID = 16'h5050 + N_LANES;
 
     // The change check sums the noise of every lag, so more lanes need a wider margin to
     // converge from reset
