# Settings of the router's own, which OpenROAD lacks, for the top's global routing stage (PNR_SETTINGS).
# Setup repair on the routes stopped at -79.7 ps and -17,449 ps TNS, where it judged that a percent of
# period was worth no more than 1.9% of area. With 20% and the ends within reach closed too, it reached
# -50.2 ps and -219 ps on the same tree, with 63,000 um2 of the spine still free.
set_opt_config -area_per_period 20 -close_reachable 1
