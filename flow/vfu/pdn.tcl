# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails and M5/M6 straps serve the strip and the channels. M7 straps run over
# the whole outline and are the top's supply pins. The M5 straps stand 2.7 um
# apart, because with 5.4 um the rails in the dense middle of the strip
# dropped 1.33% (r06b) against the top's 1.0% share. The M7 straps stand
# 5.4 um apart: at 10.8 um the drop was worst over the slices, whose M6
# supply pins take their current only where M7 crosses them (1.06% on VSS
# over u_slice1 and 1.11% on VDD over u_slice2 in r08a).
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default M6-M7 via arrays break the kit's V6 spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# slices
# Their supply pins are M6 straps, joined from the M7 straps above.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells vfu_slice \
  -halo {0 0 0 0} -grid_over_boundary
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}

# memories
# M4 supply bars, joined by M5 straps to the core grid's M6.
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells {fakeram7_128x64 fakeram7_64x256} -halo {2.16 2.16 2.16 2.16}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
