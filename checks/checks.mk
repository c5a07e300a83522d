# Own checks of what the sign-off command doesn't measure, each with a run on a broken copy of its input
# that must fail. They read build/ and write only below CHECKS_OUT.

CHECKS_OUT ?= /tmp/lzc-checks
VERILATOR ?= verilator
CHECK_JOBS ?= 2
LANE_NETLIST ?= $(firstword $(shell ls -t build/lzc_lane/final.v build/lzc_lane/7_place.v 2>/dev/null))
LANE_LATEST_DEF ?= $(firstword $(shell ls -t build/lzc_lane/final.def build/lzc_lane/10_route.def build/lzc_lane/9_groute.def \
    build/lzc_lane/8_cts.def build/lzc_lane/7_place.def 2>/dev/null))
TOP_PLACED_DEF ?= build/lzc_top/7_place.def

.PHONY: own-checks own-checks-refuse-bad scan-shift scan-shift-refuses-broken top-known-outputs \
        top-known-outputs-refuses-unreset slvt-share slvt-share-refuses-bad lane-utilization lane-utilization-refuses-bad

own-checks: scan-shift top-known-outputs slvt-share lane-utilization

own-checks-refuse-bad: scan-shift-refuses-broken top-known-outputs-refuses-unreset slvt-share-refuses-bad \
    lane-utilization-refuses-bad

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

# SLVT share of each level
slvt-share:
	python3 checks/slvt_share.py --level lzc_lane --def "$(LANE_LATEST_DEF)"
	python3 checks/slvt_share.py --level lzc_top --def $(TOP_PLACED_DEF)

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
