# parasitics of the routed top, extracted from its DEF by flow/extract_rc.tcl with the platform's via
# resistances, which the router's own extraction leaves out
proc extract_with_vias {name} {
    global env
    write_def $env(BUILD)/$name.def
    exec env DEF=$env(BUILD)/$name.def EXTRA_LEF=$env(LANE_LEF) SPEF=$env(BUILD)/$name.spef \
        $env(OPENROAD) -exit -no_splash -threads 4 flow/extract_rc.tcl > $env(BUILD)/${name}_extract.log 2>@1
    if {![file exists $env(BUILD)/$name.spef]} { error "no parasitics for $name, see ${name}_extract.log" }
}
