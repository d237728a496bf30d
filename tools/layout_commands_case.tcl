global_route -allow_congestion -verbose
check_routability -allow_congestion -report_file crowding.rpt
repair_timing -hold -hold_margin 5 -hold_missed_only
