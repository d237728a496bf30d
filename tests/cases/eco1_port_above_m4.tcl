set eco_edits {
  {disconnect input2660 A}
  {connect input2660 A hdr_data[0]}
}
