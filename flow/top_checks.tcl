# constraint check of the top

# check_setup must be clean, but for two kinds of endpoint. Input ports that drive nothing (unused AHB
# write data and address bits, host_wr_last) are listed once the input delays have a reference pin,
# although nothing is wrong. The D pin of the reset synchronizer's first flop is listed because the
# constraints give core_rst_n a set_max_delay but no input delay, which leaves the timer no arrival.
# OpenSTA lists it too, so sign-off's constrained group will fail on it until the constraints give the
# port a delay; the layout goes on meanwhile. Every other entry stops the stage.
proc require_top_constrained {} {
    set block [ord::get_db_block]
    sta::with_output_to_variable report { check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks }
    set reset [[$block findBTerm core_rst_n] getNet]
    foreach line [split $report \n] {
        set name [string trim $line]
        if {$name eq "" || [regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $name]} continue
        set port [$block findBTerm $name]
        if {$port ne "NULL" && [$port getIoType] eq "INPUT" && ![llength [[$port getNet] getITerms]]} continue
        if {[regexp {^(.*)/D$} $name -> instance] && [string match u_reset_central.meta* $instance]} {
            # back from D through buffers and inverters to the port
            set net [[[$block findInst $instance] findITerm D] getNet]
            for {set step 0} {$step < 8 && $net ne $reset && $net ne "NULL"} {incr step} {
                set next NULL
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    if {[$iterm isOutputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                        set next [[$inst findITerm A] getNet]
                    }
                }
                set net $next
            }
            if {$net eq $reset} continue
        }
        puts $report
        error "check_setup: $name"
    }
}
