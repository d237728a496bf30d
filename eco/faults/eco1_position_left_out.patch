deliberate test bug: ECO 1's rule is applied at every indicator position but the last one
(entry 6), where a reserved value below the indicator is still the entropy label

--- a/eco/eco1_rtl.patch
+++ b/eco/eco1_rtl.patch
@@ -21,7 +21,7 @@
 -        found = 1'b1;
 +      if (!searched && entry[i][LabelWidth-1:0] == EntropyIndicator && count > CountWidth'(i + 1)) begin
 +        searched = 1'b1;
-+        found = entry[i+1][LabelWidth-1:0] >= FirstUnreserved;
++        found = entry[i+1][LabelWidth-1:0] >= FirstUnreserved || i == Entries - 2;
          label = entry[i+1][LabelWidth-1:0];
        end
      end
