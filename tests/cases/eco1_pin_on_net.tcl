set eco_edits {
  {net eco1_test_net}
  {connect rebuffer1683 Y eco1_test_net}
}
