deliberate test bug: after a reserved value below the first indicator the walker goes on
searching, and takes the label below a later indicator

--- a/eco/eco1_rtl.patch
+++ b/eco/eco1_rtl.patch
@@ -19,7 +19,7 @@
      for (int i = 0; i < Entries - 1; i++) begin
 -      if (!found && entry[i][LabelWidth-1:0] == EntropyIndicator && count > CountWidth'(i + 1)) begin
 -        found = 1'b1;
-+      if (!searched && entry[i][LabelWidth-1:0] == EntropyIndicator && count > CountWidth'(i + 1)) begin
++      if (!found && entry[i][LabelWidth-1:0] == EntropyIndicator && count > CountWidth'(i + 1)) begin
 +        searched = 1'b1;
 +        found = entry[i+1][LabelWidth-1:0] >= FirstUnreserved;
          label = entry[i+1][LabelWidth-1:0];
