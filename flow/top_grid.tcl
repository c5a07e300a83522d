# taps and power grid of the top

source flow/checks.tcl
read_db $env(BUILD)/1_floorplan.odb
source flow/libraries.tcl
read_liberty $env(LANE_LIB)

# taps in the spine rows
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# grid of the die
# M6 straps run east to west over the whole die and M7 straps north to south. The M7 straps are the
# top's supply pins. In the spine, rails on M1 and M2 reach M6 through M5 straps. Over each lane the
# M6 straps drop onto the lane's own M5 straps, which are its supply pins.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 21.6 -offset 5.4
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The default via arrays between M6 and M7 break the kit's V6 spacing, so the cuts get an explicit pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078

define_pdn_grid -name lanes -voltage_domains CORE -macro -cells lzc_lane
add_pdn_connect -grid lanes -layers {M5 M6}

pdngen
require_connected_supplies

write_db $env(BUILD)/2_grid.odb
write_def $env(BUILD)/2_grid.def
