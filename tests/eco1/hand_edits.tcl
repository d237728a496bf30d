# hand-made edits on the release 1.2 slice, which has no spare cells. the first pair moves a
# sum input from a rebuffered net to the net ahead of its buffer, and the rest moves a buffer's
# output and both its loads onto a new net, so that the logic stays as it was
set eco_edits {
  {disconnect _14440_ B}
  {connect _14440_ B _05029_}
  {net eco1_test_net}
  {disconnect rebuffer1683 Y}
  {disconnect _16661_ CI}
  {disconnect _15656_ CI}
  {connect rebuffer1683 Y eco1_test_net}
  {connect _16661_ CI eco1_test_net}
  {connect _15656_ CI eco1_test_net}
}
