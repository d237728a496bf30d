--- a/rtl/slice/ecmp_label_walker.sv
+++ b/rtl/slice/ecmp_label_walker.sv
@@ -7,13 +7,21 @@
   output logic [LabelWidth-1:0] label
 );
 
-  // the first indicator with a counted entry below it wins
+  // label values 0 to 15 are reserved
+  localparam logic [LabelWidth-1:0] FirstUnreserved = LabelWidth'(16);
+
+  // the first indicator with a counted entry below it wins. a reserved value below it means
+  // that the packet has no entropy label, and no later indicator is searched
+  logic searched;
+
   always_comb begin
     found = 1'b0;
     label = '0;
+    searched = 1'b0;
     for (int i = 0; i < Entries - 1; i++) begin
-      if (!found && entry[i][LabelWidth-1:0] == EntropyIndicator && count > CountWidth'(i + 1)) begin
-        found = 1'b1;
+      if (!searched && entry[i][LabelWidth-1:0] == EntropyIndicator && count > CountWidth'(i + 1)) begin
+        searched = 1'b1;
+        found = entry[i+1][LabelWidth-1:0] >= FirstUnreserved;
         label = entry[i+1][LabelWidth-1:0];
       end
     end
