# taps and power grid of the lane

source flow/checks.tcl
read_db $env(BUILD)/1_floorplan.odb
source flow/libraries.tcl

# taps
# Rows stay cut 1 um around the SRAMs. The checkerboard puts taps 50 um apart in each row, offset by
# 25 um from row to row, with one at each row end, so no cell is more than 25 um from a tap along its
# row, inside the kit's 30 um.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 1 -halo_width_y 1

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# grid ending on M5
# Rails on M1 and M2 follow the rows. Vertical M5 straps cross the whole lane, the SRAMs included, and
# are the lane's supply pins, where the top's M6 straps land. Over an SRAM they drop onto its M4 supply bars.
define_pdn_grid -name lane -voltage_domains CORE -pins M5
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}

define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_64x256 -halo {1 1 1 1}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
require_connected_supplies

write_db $env(BUILD)/2_grid.odb
write_def $env(BUILD)/2_grid.def
