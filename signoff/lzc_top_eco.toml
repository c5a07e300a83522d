# ECO revision of the top: the host collector serves demand lines first (ECO 2)
include = ["signoff/lzc_top.limits.toml", "signoff/lzc_top.common.toml"]
design = "build/lzc_top_eco2/design.json"

# the ECO lane (ECO 1) and the top's abstract of it
[vars]
lane = "build/lzc_lane_eco1"
lane_abstract = "build/lzc_top_eco2/lzc_lane.lef"

[files]
synth = "build/lzc_top_eco2/synth.v"
def = "build/lzc_top_eco2/final.def"
gds = "build/lzc_top_eco2/final.gds"

# The patch is a script on the base top's routed database. The clock tree, ports, pins and outline stay.
[frozen]
start = "build/lzc_top/final.def"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline"]
# the arbiter's registers that the ECO replaces, and the class registers that it reads, which the base
# synthesis dropped as unread, join or leave existing clock leaves
except = ["u_host_collector.offer_class_q*", "u_host_collector.second_class_q*", "u_host_collector.u_arbiter.after_*",
          "u_host_collector.u_arbiter.armed*", "u_host_collector.u_arbiter.idle_count*",
          "u_host_collector.u_arbiter.granted_count*", "u_host_collector.u_arbiter.hold_count*"]
reason = "ECO 2 changes the arbiter of the host collector (demand first, and the reserve's counters) and the logic that reads its grant, by a script on the routed base top"
