# Abstract of the routed lane for the top's router, written with the router's own -edge_detail: the
# lane's shapes within 1 um of its outline stay as they are and the rest is closed. The plain abstract
# closes the whole outline from -0.023 um, so every wire into an M3 pin at the port edge crossed the
# obstruction and the router left 4,812 shorts there.
read_db $env(LANE_DB)
write_abstract_lef -edge_detail 1.0 $env(BUILD)/lzc_lane.lef
