# the top read alone: the slices' rows dropped from its instances, so their power is not added
/\tecmp_slice\t/d
