source flow/common/session.tcl
open_stage $::env(IN_DB)

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
# Rails on M1 and M2 follow the rows. The M5 straps are the tile's supply
# pins, which the top feeds along their whole length from its M6 straps.
# Most of the drop is in the rails and in the stacked vias down to them, so
# the straps are dense, and wide for more cuts in each via. At a pitch of
# 1.35 um the placed tile drops under 0.5%, against 3% at the kit's 5.4 um.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.096 -pitch 1.35 -offset 0.6
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage
