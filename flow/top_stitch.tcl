# scan chains of the top, by the common stitch script with the top's constraint check

# The common script sources flow/checks.tcl and calls its check at the end. Here that check is replaced
# by the top's own, which lets the reset synchronizer's first D pin through (see flow/top_checks.tcl).
source flow/top_checks.tcl
rename ::source ::source_file
proc ::source {args} {
    uplevel 1 [list ::source_file {*}$args]
    if {[lindex $args end] eq "flow/checks.tcl"} {
        rename ::require_constrained_endpoints {}
        interp alias {} ::require_constrained_endpoints {} ::require_top_constrained
    }
}
source flow/scan_stitch.tcl
