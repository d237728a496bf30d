source $::env(FLOW_DIR)/setup.tcl
read_db $build/floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6, supply pins on M6 for the top's M7 straps.
# at 3.5 W/mm2 and 0.7 V the slice's share of drop is 3.5 mV (0.5%). pitches are whole
# numbers of tracks. M5 straps sit 2.6 um apart: at 5.2 um the two macro clock buffers in
# the top row of the member to next-hop channel read 0.59% through their thin M1 rail
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.592 -offset 1.236
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.376 -offset 1.112
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the macros' M4 rails join the M5 straps that cross them
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {1.08 0.54 1.08 0.54}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

save_stage pdn
puts "stage pdn: [llength [[ord::get_db_block] getNets]] nets"
