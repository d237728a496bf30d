set eco_edits {
  {disconnect spare_b0c0r0_nand4_0 A}
  {connect spare_b0c0r0_nand4_0 A hdr_data[0]}
}
