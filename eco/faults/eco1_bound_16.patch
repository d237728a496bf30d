deliberate test bug: ECO 1 takes label values 0 to 16 as reserved, so 16 below an indicator
is no entropy label

--- a/eco/eco1_rtl.patch
+++ b/eco/eco1_rtl.patch
@@ -6,7 +6,7 @@
  
 -  // the first indicator with a counted entry below it wins
 +  // label values 0 to 15 are reserved
-+  localparam logic [LabelWidth-1:0] FirstUnreserved = LabelWidth'(16);
++  localparam logic [LabelWidth-1:0] FirstUnreserved = LabelWidth'(17);
 +
 +  // the first indicator with a counted entry below it wins. a reserved value below it means
 +  // that the packet has no entropy label, and no later indicator is searched
