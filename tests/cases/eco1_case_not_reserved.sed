# the ECO 1 case builder sets bit 4 of the label below the indicator, so the reserved values 0, 7 and 15 become 16, 23 and 31
s/header = set_label(header, position + 1, value);/header = set_label(header, position + 1, value | 20'h10);/
