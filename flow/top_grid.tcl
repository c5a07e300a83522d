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
# M6 straps run east to west and M7 straps north to south, and the M7 straps are the top's supply pins.
# In the spine, rails on M1 and M2 reach M6 through M5 straps.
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

# grid over the lanes
# Each lane draws about 54 mA, and the sign-off drop analysis loads each lane pin at its midpoint. Over
# the top's M6 straps every 10.8 um and M7 every 21.6 um, 33 mA of lane 0 went through the two V5 cuts of
# each crossing of one M6 strap and then up to 10.8 um along it, which gave 2.5% of drop against the top's
# 2% share. So the lanes get a grid of their own, with M6 straps every 5.4 um and one pair on the lane's
# centre line, and M7 straps every 10.8 um right above every other pair of the lane's M5 pins, so that
# most of the current takes no lateral path at all. The lane's M7 straps become supply pins of the top,
# like those of the spine.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells lzc_lane
add_pdn_stripe -grid lanes -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.238
add_pdn_stripe -grid lanes -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.476 -starts_with GROUND
add_pdn_connect -grid lanes -layers {M5 M6}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

pdngen

# The lanes' M7 straps join the supply pins, since pdngen gives pins to the core grid's straps only.
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set port [lindex [$net getBTerms] 0]
    set pinned {}
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] { dict set pinned [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1 }
    }
    set added 0
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m7 || [$box getWireShapeType] ne "STRIPE"} continue
            set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[dict exists $pinned $shape]} continue
            set pin [odb::dbBPin_create $port]
            odb::dbBox_create $pin $m7 {*}$shape
            $pin setPlacementStatus FIRM
            incr added
        }
    }
    puts "$name: lane straps made pins: $added"
    if {$added == 0 || $added % 8} { error "$name: $added lane straps on M7, not the same number over each of the eight lanes" }
}
require_connected_supplies

write_db $env(BUILD)/2_grid.odb
write_def $env(BUILD)/2_grid.def
