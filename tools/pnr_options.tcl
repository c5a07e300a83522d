# Options and commands of laypnr's own that the layout stages use, read through PNR_OPTIONS (tools.mk) by
# flow/checks.tcl. OpenROAD lacks them, and flow/checks.tcl sets plain equivalents when PNR_OPTIONS is
# empty.

# repair_design: -case_ports also buffers the nets of ports under set_case_analysis, which otherwise keep
# all their loads (RSZ-9702). The functional constraints hold scan_en and scan_mode at 0, and without it
# sign-off read 353 ps against 320 on the lane's scan enable net.
set ::repair_design_options {-case_ports}

# route_markers: mends the markers that detailed routing left and returns the count that remains
# (finish_route).
proc route_markers {} { finish_route }
