set eco_edits {
  {net eco1_test_net}
  {connect spare_b0c0r0_nand4_0 A eco1_test_net}
}
