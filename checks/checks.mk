# Own checks of what the sign-off command doesn't measure, each with a run on a broken copy of its input
# that must fail. They read build/ and write only below CHECKS_OUT.

CHECKS_OUT ?= /tmp/lzc-checks
VERILATOR ?= verilator
CHECK_JOBS ?= 2
LANE_NETLIST ?= $(firstword $(shell ls -t build/lzc_lane/final.v build/lzc_lane/7_place.v 2>/dev/null))
LANE_LATEST_DEF ?= $(firstword $(shell ls -t build/lzc_lane/final.def build/lzc_lane/10_route.def build/lzc_lane/9_groute.def \
    build/lzc_lane/8_cts.def build/lzc_lane/7_place.def 2>/dev/null))
TOP_PLACED_DEF ?= build/lzc_top/7_place.def
TOP_LATEST_DEF ?= $(firstword $(wildcard build/lzc_top/final.def) $(TOP_PLACED_DEF))
TOP_PLACED := $(CHECKS_OUT)/top_placed
TOP_LATEST := $(firstword $(shell ls -t build/lzc_top/final.v $(TOP_PLACED_DEF) 2>/dev/null))
TOP_NETLIST ?= $(if $(filter %.def,$(TOP_LATEST)),$(TOP_PLACED)/top.v,$(TOP_LATEST))

.PHONY: own-checks own-checks-refuse-bad scan-shift scan-shift-refuses-broken top-known-outputs \
        top-known-outputs-refuses-unreset snapshot-handshake snapshot-handshake-refuses-early-take slvt-share slvt-share-refuses-bad lane-utilization lane-utilization-refuses-bad \
        scan-shift-top scan-shift-top-refuses-broken flat-timing flat-timing-refuses-bad eco-limits eco-limits-refuses-bad

own-checks: scan-shift scan-shift-top top-known-outputs snapshot-handshake slvt-share lane-utilization flat-timing \
    eco-limits

own-checks-refuse-bad: scan-shift-refuses-broken scan-shift-top-refuses-broken top-known-outputs-refuses-unreset \
    snapshot-handshake-refuses-early-take slvt-share-refuses-bad lane-utilization-refuses-bad flat-timing-refuses-bad eco-limits-refuses-bad

# A broken input must make the check fail, and for the reason given, so a check that can't run doesn't
# pass here.
define must_fail
	@mkdir -p $(CHECKS_OUT)
	@$(1) > $(CHECKS_OUT)/$(2).log 2>&1; status=$$?; cat $(CHECKS_OUT)/$(2).log; \
	if [ $$status -eq 0 ]; then echo "FAIL $(2): the check passed a broken input"; exit 1; fi; \
	grep -q -E '$(3)' $(CHECKS_OUT)/$(2).log || { echo "FAIL $(2): the check did not fail on '$(3)'"; exit 1; }; \
	echo "PASS $(2): the broken input was refused"
endef

# scan shift through the lane's chains
scan-shift:
	python3 checks/scan_shift.py --netlist "$(LANE_NETLIST)" --verilator $(VERILATOR) --jobs $(CHECK_JOBS) \
	    --work $(CHECKS_OUT)/scan_shift

# the first scan flop of the netlist loses its scan enable
scan-shift-refuses-broken:
	@mkdir -p $(CHECKS_OUT)
	sed -E "0,/\.SE\(/ s/\.SE\([^)]*\)/.SE(1'b0)/" "$(LANE_NETLIST)" > $(CHECKS_OUT)/lane_scan_enable_cut.v
	@! cmp -s "$(LANE_NETLIST)" $(CHECKS_OUT)/lane_scan_enable_cut.v
	$(call must_fail,python3 checks/scan_shift.py --netlist $(CHECKS_OUT)/lane_scan_enable_cut.v --verilator $(VERILATOR) \
	    --jobs $(CHECK_JOBS) --work $(CHECKS_OUT)/scan_shift_broken,scan_shift_broken,^FAIL chain [0-9]+ shifted wrongly)

# four-state run of the top's RTL
top-known-outputs:
	python3 checks/top_known_outputs.py --sim "$(SIM)" --work $(CHECKS_OUT)/top_known_outputs

# the interrupt register loses its reset in a copy of the RTL
top-known-outputs-refuses-unreset:
	@rm -rf $(CHECKS_OUT)/rtl_irq_unreset && mkdir -p $(CHECKS_OUT)/rtl_irq_unreset
	cp rtl/*.sv $(CHECKS_OUT)/rtl_irq_unreset/
	sed -i "/^ *irq_q <= 1'b0;/d" $(CHECKS_OUT)/rtl_irq_unreset/lzc_ahb_regs.sv
	@! cmp -s rtl/lzc_ahb_regs.sv $(CHECKS_OUT)/rtl_irq_unreset/lzc_ahb_regs.sv
	$(call must_fail,python3 checks/top_known_outputs.py --sim "$(SIM)" --rtl $(CHECKS_OUT)/rtl_irq_unreset \
	    --work $(CHECKS_OUT)/top_known_outputs_unreset,top_known_outputs_unreset,^FAIL ahb_irq unknown)

# counter snapshot handshake of the RTL under short resets of either domain
SNAPSHOT_MODULES := lzc_counters lzc_ahb_regs lzc_sync_2ff lzc_reset_sync lzc_gated_register lzc_clock_gate
SNAPSHOT_CELLS := $(foreach cell,SEQ_RVT_TT_220101 AO_RVT_TT_201020 INVBUF_RVT_TT_201020,\
    -v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_$(cell).v)
SNAPSHOT_BENCH = $(SIM) --timescale 1ns/1ps $(foreach module,$(SNAPSHOT_MODULES),$(1)/$(module).sv) tb/lzc_snapshot_tb.sv \
    $(SNAPSHOT_CELLS) --top lzc_snapshot_tb

snapshot-handshake:
	@mkdir -p $(CHECKS_OUT)
	$(call SNAPSHOT_BENCH,rtl) > $(CHECKS_OUT)/snapshot_handshake.log 2>&1 || { tail -25 $(CHECKS_OUT)/snapshot_handshake.log; exit 1; }
	@tail -5 $(CHECKS_OUT)/snapshot_handshake.log

# the counters take a snapshot right after their reset, without waiting for the echo
snapshot-handshake-refuses-early-take:
	@rm -rf $(CHECKS_OUT)/rtl_early_take && mkdir -p $(CHECKS_OUT)/rtl_early_take
	cp rtl/*.sv $(CHECKS_OUT)/rtl_early_take/
	sed -i "s/assign take = ~waiting_q & /assign take = /" $(CHECKS_OUT)/rtl_early_take/lzc_counters.sv
	@! cmp -s rtl/lzc_counters.sv $(CHECKS_OUT)/rtl_early_take/lzc_counters.sv
	$(call must_fail,$(call SNAPSHOT_BENCH,$(CHECKS_OUT)/rtl_early_take),snapshot_handshake_early_take,^ERROR .*(error_seen set after a core reset|copy taken))

# SLVT share of each level
slvt-share:
	python3 checks/slvt_share.py --level lzc_lane --def "$(LANE_LATEST_DEF)"
	python3 checks/slvt_share.py --level lzc_top --def $(TOP_LATEST_DEF)

# every RVT cell of the placed top turned SLVT
slvt-share-refuses-bad:
	@mkdir -p $(CHECKS_OUT)
	sed -E "/^ *- /s/_ASAP7_75t_R( |$$)/_ASAP7_75t_SL\1/" $(TOP_PLACED_DEF) > $(CHECKS_OUT)/top_all_slvt.def
	$(call must_fail,python3 checks/slvt_share.py --level lzc_top --def $(CHECKS_OUT)/top_all_slvt.def,slvt_share_bad,^FAIL SLVT share)

# lane utilization and the top's channels
lane-utilization:
	python3 checks/lane_utilization.py --top-def $(TOP_PLACED_DEF)

# a lane whose rows are twice as long, and a top whose first lane stands 2 um further west
lane-utilization-refuses-bad:
	@mkdir -p $(CHECKS_OUT)
	awk '/^ROW / {$$8 = $$8 * 2} {print}' build/lzc_lane/7_place.def > $(CHECKS_OUT)/lane_wide_rows.def
	awk '!done && / lzc_lane \+ (FIXED|PLACED) / {for (i = 1; i < NF; i++) if ($$i == "(") {$$(i + 1) -= 2000; break}; done = 1} {print}' \
	    $(TOP_PLACED_DEF) > $(CHECKS_OUT)/top_wide_channel.def
	$(call must_fail,python3 checks/lane_utilization.py --lane-def $(CHECKS_OUT)/lane_wide_rows.def --stage placed \
	    --top-def $(TOP_PLACED_DEF),lane_utilization_bad,^FAIL lane utilization)
	$(call must_fail,python3 checks/lane_utilization.py --top-def $(CHECKS_OUT)/top_wide_channel.def,top_channel_bad,^FAIL channel between)

# netlist and estimated parasitics of the placed top, for checks that run before the top is routed
TOP_LANE_LEF ?= $(firstword $(wildcard build/lzc_top/lzc_lane.lef build/lzc_lane/lzc_lane.lef))
TOP_LANE_LIB ?= $(firstword $(wildcard build/lzc_lane/final/lzc_lane_slow.lib build/lzc_lane/lzc_lane_slow.lib))

$(TOP_PLACED)/top.v: $(TOP_PLACED_DEF) checks/def_netlist.tcl
	@mkdir -p $(@D)
	DEF=$(TOP_PLACED_DEF) EXTRA_LEF=$(TOP_LANE_LEF) EXTRA_LIB=$(TOP_LANE_LIB) NETLIST=$@.new SPEF=$(@D)/top.spef \
	    $(OPENROAD) -exit -no_splash checks/def_netlist.tcl > $(@D)/def_netlist.log 2>&1 || { tail $(@D)/def_netlist.log; exit 1; }
	mv $@.new $@

# scan shift through the top's 34 chains, with the lane netlist linked in
scan-shift-top: $(filter $(TOP_PLACED)/%,$(TOP_NETLIST))
	@echo "top netlist $(TOP_NETLIST)$(if $(filter $(TOP_PLACED)/%,$(TOP_NETLIST)), written from $(TOP_PLACED_DEF))"
	python3 checks/scan_shift.py --top-netlist "$(TOP_NETLIST)" --netlist "$(LANE_NETLIST)" --verilator $(VERILATOR) \
	    --jobs $(CHECK_JOBS) --work $(CHECKS_OUT)/scan_shift_top

# the first scan flop of the top netlist loses its scan input, which breaks its chain
scan-shift-top-refuses-broken: $(filter $(TOP_PLACED)/%,$(TOP_NETLIST))
	@mkdir -p $(CHECKS_OUT)
	sed -E "0,/\.SI\(/ s/\.SI\([^)]*\)/.SI(1'b0)/" "$(TOP_NETLIST)" > $(CHECKS_OUT)/top_chain_cut.v
	@! cmp -s "$(TOP_NETLIST)" $(CHECKS_OUT)/top_chain_cut.v
	$(call must_fail,python3 checks/scan_shift.py --top-netlist $(CHECKS_OUT)/top_chain_cut.v --netlist "$(LANE_NETLIST)" \
	    --verilator $(VERILATOR) --jobs $(CHECK_JOBS) --work $(CHECKS_OUT)/scan_shift_top_broken,scan_shift_top_broken,^FAIL chain [0-9]+ does not trace)

# Flat timing reads the routed top and lanes. FLAT_STAGE=placed times the placed top with its placement's
# estimated wires instead, which is a development run and always fails as incomplete.
FLAT_STAGE ?= final
FLAT_LANE_NETLIST ?= build/lzc_lane/final.v
FLAT_LANE_SPEF ?= build/lzc_lane/final.spef
FLAT_JOBS ?= 1
FLAT_THREADS ?= 3
ifeq ($(FLAT_STAGE),placed)
FLAT_TOP_NETLIST := $(TOP_PLACED)/top.v
FLAT_TOP_SPEF := $(TOP_PLACED)/top.spef
FLAT_INPUTS := $(TOP_PLACED)/top.v
FLAT_OPTIONS := --development
else
FLAT_TOP_NETLIST := build/lzc_top/final.v
FLAT_TOP_SPEF := build/lzc_top/final.spef
endif
FLAT_TIMING = python3 checks/flat_timing.py --lane-netlist $(1) --lane-spef $(2) --top-netlist $(3) --top-spef $(4) \
    --jobs $(FLAT_JOBS) --threads $(FLAT_THREADS) $(FLAT_OPTIONS) --work $(CHECKS_OUT)/$(5)

flat-timing: $(FLAT_INPUTS)
	$(call FLAT_TIMING,$(FLAT_LANE_NETLIST),$(FLAT_LANE_SPEF),$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF),flat_timing)

# One session each, functional mode at the slow corner. A lane SPEF whose first net into a scan flop's D
# carries 1,000 times its capacitance must fail on setup with its worst path ending in a lane, and a top
# netlist whose fourth lane has its clock pin open must fail on unclocked registers. Both read copies of the
# top's netlist and SPEF taken together, since the top's build can rewrite them between the two runs.
flat-timing-refuses-bad: $(FLAT_INPUTS)
	@mkdir -p $(CHECKS_OUT)
	cp $(FLAT_TOP_NETLIST) $(CHECKS_OUT)/top_copy.v
	cp $(FLAT_TOP_SPEF) $(CHECKS_OUT)/top_copy.spef
	awk 'function flush() { for (i = 1; i <= count; i++) print held[i]; count = 0 } \
	    function scale(   i, part) { part = ""; for (i = 1; i <= count; i++) { \
	        if (held[i] == "*CAP") { part = "cap"; continue } else if (held[i] ~ /^\*(RES|END)/) part = ""; \
	        if (i == 1 || part == "cap") { $$0 = held[i]; $$NF = $$NF * 1000; held[i] = $$0 } } } \
	    /^\*D_NET/ { flush(); inside = 1 } \
	    inside { held[++count] = $$0; if (!done && $$0 ~ /:D I \*D SDF/) hit = 1; \
	        if ($$0 ~ /^\*END/) { if (hit) { scale(); done = 1; hit = 0 }; flush(); inside = 0 }; next } \
	    { print } END { flush() }' build/lzc_lane/final.spef > $(CHECKS_OUT)/lane_heavy_net.spef
	@! cmp -s build/lzc_lane/final.spef $(CHECKS_OUT)/lane_heavy_net.spef
	sed -E '/^ *lzc_lane +\\g_lane\[3\]\.u_lane /,/\);/ s/\.core_clk\([^)]*\)/.core_clk()/' $(CHECKS_OUT)/top_copy.v \
	    > $(CHECKS_OUT)/top_lane_clock_open.v
	@! cmp -s $(CHECKS_OUT)/top_copy.v $(CHECKS_OUT)/top_lane_clock_open.v
	$(call must_fail,$(call FLAT_TIMING,build/lzc_lane/final.v,$(CHECKS_OUT)/lane_heavy_net.spef,$(CHECKS_OUT)/top_copy.v,$(CHECKS_OUT)/top_copy.spef,flat_timing_heavy_net) \
	    --mode func=constraints/lzc_top_func.sdc --corner SS,flat_timing_heavy_net,^FAIL func SS: setup slack -[0-9.]+ ps.* to g_lane\[[0-9]\]\.u_lane/)
	$(call must_fail,$(call FLAT_TIMING,build/lzc_lane/final.v,build/lzc_lane/final.spef,$(CHECKS_OUT)/top_lane_clock_open.v,$(CHECKS_OUT)/top_copy.spef,flat_timing_clock_open) \
	    --mode func=constraints/lzc_top_func.sdc --corner SS,flat_timing_clock_open,^FAIL func SS: [0-9]+ (no clock|unconstrained endpoints))

# ECO against its base, by DEF: ECO_DEF names the ECO's routed DEF
ECO_LEVEL ?= lzc_lane
ECO_BASE_DEF ?= build/$(ECO_LEVEL)/final.def
ECO_DEF ?=

eco-limits:
	python3 checks/eco_limits.py --base "$(ECO_BASE_DEF)" --eco "$(ECO_DEF)"

# A copy of the base with five cells moved and three added must pass, one with every 25th cell moved must fail.
eco-limits-refuses-bad:
	@mkdir -p $(CHECKS_OUT)
	cp $(ECO_BASE_DEF) $(CHECKS_OUT)/eco_base.def
	awk '/^COMPONENTS / {$$2 += 3} / [A-Za-z0-9]+_ASAP7_75t_[A-Z]+ \+ PLACED / && !/FILLER|TAPCELL|DECAP/ && seen++ < 8 \
	    { if (seen <= 5) $$7 += 540; else { print; $$2 = "eco_added_" seen } } { print }' \
	    $(CHECKS_OUT)/eco_base.def > $(CHECKS_OUT)/eco_small.def
	awk '/ [A-Za-z0-9]+_ASAP7_75t_[A-Z]+ \+ PLACED / && !/FILLER|TAPCELL|DECAP/ && ++seen % 25 == 0 { $$7 += 540 } { print }' \
	    $(CHECKS_OUT)/eco_base.def > $(CHECKS_OUT)/eco_large.def
	python3 checks/eco_limits.py --base $(CHECKS_OUT)/eco_base.def --eco $(CHECKS_OUT)/eco_small.def
	$(call must_fail,python3 checks/eco_limits.py --base $(CHECKS_OUT)/eco_base.def --eco $(CHECKS_OUT)/eco_large.def,eco_limits_large,^FAIL ECO changes)
