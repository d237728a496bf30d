module ecmp_label_walker
  import ecmp_pkg::*;
(
  input  logic [CountWidth-1:0] count,
  input  logic [Entries-1:0][EntryWidth-1:0] entry,
  output logic found,
  output logic [LabelWidth-1:0] label
);

  // the first indicator with a counted entry below it wins
  always_comb begin
    found = 1'b0;
    label = '0;
    for (int i = 0; i < Entries - 1; i++) begin
      if (!found && entry[i][LabelWidth-1:0] == EntropyIndicator && count > CountWidth'(i + 1)) begin
        found = 1'b1;
        label = entry[i+1][LabelWidth-1:0];
      end
    end
  end

endmodule
