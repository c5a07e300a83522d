# flat timing of lzc_top with its lanes, one mode at one corner
# Every result goes out as a line starting "flat ", which checks/flat_timing.py reads.

proc say {args} { puts "flat [join $args]" }
proc ps {seconds} { format %.2f [expr {$seconds * 1e12}] }
proc step {name} { say step $name [clock seconds] }

sta::set_thread_count $env(THREADS)

# cell views of the corner, the sequential ones from the copies that flat_timing.py writes
set nldm $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner $env(CORNER)
foreach vt {RVT LVT SLVT} {
    read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $env(SEQUENTIAL)/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
# The SRAM has a typical view only, which every corner reads.
read_liberty $nldm/fakeram7_64x256.lib
step liberty

# netlists
# The lane's timing view is never read, so each lane instance can only link to the lane netlist.
read_verilog $env(LANE_NETLIST)
read_verilog $env(TOP_NETLIST)
if {[catch {link_design -no_black_boxes lzc_top} message] || $message == 0} {
    say error link "[string map {\n { }} $message]"
    exit 1
}
set unbound 0
set leaves 0
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
    set instance [$iterator next]
    incr leaves
    if {[$instance liberty_cell] eq "NULL"} {
        incr unbound
        if {$unbound <= 20} { say unbound [get_full_name $instance] [get_property $instance ref_name] }
    }
}
$iterator finish
say cells $leaves unbound $unbound
foreach name $env(LANES) {
    set lane [sta::find_instance $name]
    if {$lane eq "NULL"} { say error lane "$name not found"; exit 1 }
    say lane $name [expr {[$lane is_leaf] ? "leaf" : "netlist"}]
}
step link

# parasitics
proc read_parasitics {file args} {
    sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
    read_spef {*}$args $file
    sta::set_path_divider /
}
if {$env(TOP_SPEF) ne ""} { read_parasitics $env(TOP_SPEF) }
foreach name $env(LANES) { read_parasitics $env(LANE_SPEF) -path $name }
step parasitics

# Unannotated drivers, by the timer's own report. A driver whose net reaches no load is dangling and
# carries no path, so it is counted apart.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {[regexp -all {Found \d+} $text] != 2} { say error annotation "report_parasitic_annotation unread"; exit 1 }
set missing 0
set dangling 0
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} { say error annotation "pin $name not found"; exit 1 }
    set loads 0
    set net [$pin net]
    if {$net ne "NULL"} {
        set pins [$net connected_pin_iterator]
        while {[$pins has_next]} {
            set other [$pins next]
            if {[$other is_leaf] && [$other is_load] || [$other is_top_level_port]} { incr loads }
        }
        $pins finish
    }
    if {$loads} {
        incr missing
        say unannotated $name
    } else {
        incr dangling
    }
}
say annotation missing $missing dangling $dangling

# constraints, with the clock trees propagated as sign-off reads them
# Port budgets count from the mean clock arrival at the top's own registers, as in the top's sign-off, where
# each lane is a macro. So while the SDC is read, the register list that sign-off's procedure takes leaves out
# the lanes' registers, which would otherwise move the mean and the reference pin.
set lane_paths [lmap name $env(LANES) { string cat $name / }]
proc outside_lanes {pin} {
    set name [get_full_name $pin]
    foreach path $::lane_paths { if {[string first $path $name] == 0} { return 0 } }
    return 1
}
rename ::sta::all_registers ::sta::all_registers_flat
proc ::sta::all_registers {args} {
    set found [::sta::all_registers_flat {*}$args]
    if {"-clock_pins" ni $args} { return $found }
    lmap pin $found { if {![outside_lanes $pin]} continue; set pin }
}
set ::clock_tree_built 1
set failed [catch {read_sdc $env(SDC)} message]
rename ::sta::all_registers {}
rename ::sta::all_registers_flat ::sta::all_registers
if {$failed} {
    say error sdc "[string map {\n { }} $message]"
    exit 1
}
set_propagated_clock [all_clocks]
foreach {key pin} [array get ::clock_arrival::chosen] { say reference $key }
step constraints

# unconstrained endpoints, unclocked registers and the rest of check_setup
# check_setup also lists an endpoint that only a set_max_delay from an unclocked input times, such as the
# reset synchronizer's first flop. Such an endpoint is counted as bounded, up to a thousand of them.
proc bounded {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} { return 0 }
    foreach end [find_timing_paths -to $pin -path_delay max -group_path_count 1] {
        if {![$end is_unconstrained] && [$end is_path_delay]} { return 1 }
    }
    return 0
}
set names {no_input_delay no_output_delay multiple_clock no_clock unconstrained_endpoints loops generated_clocks}
foreach check $names {
    set flags [lmap other $names { expr {$other eq $check} }]
    set count 0
    set bounded 0
    foreach error [sta::check_timing_cmd {*}$flags] {
        foreach object [lrange $error 1 end] {
            if {$check eq "unconstrained_endpoints" && $bounded + $count < 1000 && [bounded $object]} {
                incr bounded
                say bounded $object
                continue
            }
            if {[incr count] <= 20} { say object $check $object }
        }
    }
    say check $check $count
}
step checks

# slack
foreach {side check} {max setup min hold} {
    set worst [sta::worst_slack_cmd $side]
    set total [sta::total_negative_slack_cmd $side]
    set violations [sta::endpoint_violation_count $side]
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        say slack $check none
        continue
    }
    set end [lindex $ends 0]
    say slack $check wns [ps $worst] tns [ps $total] violations $violations \
        end [get_full_name [$end pin]] start [get_full_name [get_property $end startpoint]]
    report_checks -path_delay $side -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
        -digits 2 > $env(REPORTS)/$check.rpt
}
step slack
say done
