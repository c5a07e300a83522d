# Hand-off views of both revisions and levels, their manifest, and the generated pin tables
# Every routed layout is read through a stamp of its content and never through its rules, so that no target
# here can start a rebuild of a layout that was judged. Build the layouts first: lane-gds and
# lane-final-views, top-gds, eco1-gds and eco2-gds.

HANDOFF := $(BUILD)/handoff
TOP_FINAL_VIEWS := flow/top_final_views.tcl $(TOP_SDC) $(FLOW_COMMON)

.PHONY: handoff handoff-base handoff-eco top-final-views eco2-final-views doc-pins \
        handoff-manifest-refuses-missing doc-pins-refuses-bad

# $(1) files, $(2) the targets that make them
define handoff_stamp
	@mkdir -p $(@D)
	@for file in $(1); do test -f $$file || { echo "$$file is missing, make it with $(2)"; exit 1; }; done
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@ && echo "$@: inputs changed"; fi
endef

# views of a routed top at one corner: $(1) top folder, $(2) lane views folder, $(3) corner, $(4) view name
define top_views
	BUILD=$(1) SDC=$(TOP_SDC) LANE_LIB=$(2)/lzc_lane_$(4).lib CORNER=$(3) PNR_OPTIONS=$(PNR_OPTIONS) \
	    $(PNR) flow/top_final_views.tcl > $(1)/final_views_$(4).log 2>&1 || { tail -30 $(1)/final_views_$(4).log; exit 1; }
	@grep -E "^worst slack" $(1)/final_views_$(4).log
endef

# base top views, against the base lane's
$(TOP)/final_views.inputs: FORCE
	$(call handoff_stamp,$(TOP)/final.odb $(TOP)/final.spef $(foreach view,slow typical fast,$(LANE_VIEWS)/lzc_lane_$(view).lib) \
	    $(TOP_FINAL_VIEWS),top-gds and lane-final-views)

$(TOP)/final/lzc_top.lef $(TOP)/final/lzc_top_slow.lib &: $(TOP)/final_views.inputs
	$(call top_views,$(TOP),$(LANE_VIEWS),SS,slow)

$(TOP)/final/lzc_top_typical.lib: $(TOP)/final_views.inputs
	$(call top_views,$(TOP),$(LANE_VIEWS),TT,typical)

$(TOP)/final/lzc_top_fast.lib: $(TOP)/final_views.inputs
	$(call top_views,$(TOP),$(LANE_VIEWS),FF,fast)

top-final-views: $(TOP)/final/lzc_top.lef $(foreach view,slow typical fast,$(TOP)/final/lzc_top_$(view).lib)

# ECO top views, against the ECO lane's
$(ECO2)/final_views.inputs: FORCE
	$(call handoff_stamp,$(ECO2)/final.odb $(ECO2)/final.spef $(foreach view,slow typical fast,$(ECO1)/final/lzc_lane_$(view).lib) \
	    $(TOP_FINAL_VIEWS),eco2-gds and eco1-gds)

$(ECO2)/final/lzc_top.lef $(ECO2)/final/lzc_top_slow.lib &: $(ECO2)/final_views.inputs
	$(call top_views,$(ECO2),$(ECO1)/final,SS,slow)

$(ECO2)/final/lzc_top_typical.lib: $(ECO2)/final_views.inputs
	$(call top_views,$(ECO2),$(ECO1)/final,TT,typical)

$(ECO2)/final/lzc_top_fast.lib: $(ECO2)/final_views.inputs
	$(call top_views,$(ECO2),$(ECO1)/final,FF,fast)

eco2-final-views: $(ECO2)/final/lzc_top.lef $(foreach view,slow typical fast,$(ECO2)/final/lzc_top_$(view).lib)

# collection
# $(1) revision, $(2) level, $(3) pairs of a source file and its name in the hand-off, $(4) the targets that
# make the sources. A copy is written only where the content differs.
define collect
	@mkdir -p $(HANDOFF)/$(1)/$(2)
	@set -- $(3); while [ $$# -gt 0 ]; do \
	    test -f $$1 || { echo "$$1 is missing, make it with $(4)"; exit 1; }; \
	    target=$(HANDOFF)/$(1)/$(2)/$$2; \
	    cmp -s $$1 $$target || { cp $$1 $$target.new && mv $$target.new $$target && echo "$$target"; } || exit 1; \
	    shift 2; \
	done
endef

# $(1) level, $(2) build folder, $(3) views folder, $(4) GDS
handoff_files = $(4) $(1).gds $(3)/$(1).lef $(1).lef $(foreach view,slow typical fast,$(3)/$(1)_$(view).lib $(1)_$(view).lib) \
    $(2)/final.v $(1).v $(2)/final.spef $(1).spef $(foreach mode,func shift,constraints/$(1)_$(mode).sdc $(1)_$(mode).sdc)

# Each top must have been built on the lane that is handed off with it, and each ECO on the base that is
# handed off, as the stamps of their builds record.
# $(1) stamp, $(2) files that it must record as they are now, $(3) the target that makes them again
define require_built_on
	@test -f $(1) || { echo "$(1) is missing, make it with $(3)"; exit 1; }
	@for file in $(2); do \
	    hash=$$(sha256sum $$file | cut -d ' ' -f 1) && test -n "$$hash" || exit 1; \
	    grep -q "^$$hash " $(1) || { echo "$$file is not the one that $(1) records, make it again with $(3)"; exit 1; }; \
	done
endef

handoff-base: top-final-views
	$(call require_built_on,$(TOP)/lane_views.inputs,$(LANE)/final.odb $(foreach view,slow fast,$(LANE_VIEWS)/lzc_lane_$(view).lib),top-gds)
	$(call require_built_on,$(TOP)/lane_gds.inputs,$(LANE)/final.gds,top-gds)
	$(call collect,base,lzc_lane,$(call handoff_files,lzc_lane,$(LANE),$(LANE_VIEWS),$(LANE)/final.gds),lane-gds and lane-final-views)
	$(call collect,base,lzc_top,$(call handoff_files,lzc_top,$(TOP),$(TOP)/final,$(TOP)/final.gds),top-gds)

handoff-eco: eco2-final-views
	$(call require_built_on,$(ECO1)/base.inputs,$(ECO1_BASE),eco1-gds)
	$(call require_built_on,$(ECO2)/base.inputs,$(TOP)/final.def $(TOP)/final.odb,eco2-gds)
	$(call require_built_on,$(ECO2)/lane_views.inputs,$(ECO1)/final.odb $(foreach view,slow fast,$(ECO1)/final/lzc_lane_$(view).lib),eco2-gds)
	$(call require_built_on,$(ECO2)/lane_gds.inputs,$(ECO1)/final.gds,eco2-gds)
	$(call collect,eco,lzc_lane,$(call handoff_files,lzc_lane,$(ECO1),$(ECO1)/final,$(ECO1)/final.gds),eco1-gds)
	$(call collect,eco,lzc_top,$(call handoff_files,lzc_top,$(ECO2),$(ECO2)/final,$(ECO2)/final.gds),eco2-gds)

handoff: handoff-base handoff-eco
	python3 flow/handoff_manifest.py --handoff $(HANDOFF) --signoff-runs $(SIGNOFF_RUNS) --out $(HANDOFF)/manifest.csv

# the manifest of a copy of the hand-off with one Liberty view taken out
handoff-manifest-refuses-missing:
	@test -f $(HANDOFF)/manifest.csv || { echo "make handoff first"; exit 1; }
	rm -rf $(CHECKS_OUT)/handoff_missing && mkdir -p $(CHECKS_OUT)
	cp -as $(abspath $(HANDOFF)) $(CHECKS_OUT)/handoff_missing
	rm $(CHECKS_OUT)/handoff_missing/eco/lzc_top/lzc_top_fast.lib $(CHECKS_OUT)/handoff_missing/manifest.csv
	$(call must_fail,python3 flow/handoff_manifest.py --handoff $(CHECKS_OUT)/handoff_missing --signoff-runs $(SIGNOFF_RUNS) \
	    --out $(CHECKS_OUT)/handoff_missing/manifest.csv,handoff_missing,missing: eco/lzc_top/lzc_top_fast.lib)
	@test ! -f $(CHECKS_OUT)/handoff_missing/manifest.csv

# pin tables of the routed lane and top
doc-pins:
	python3 flow/pin_table.py --lane-def $(LANE)/final.def --lane-sdc $(LANE_SDC) --top-def $(TOP)/final.def \
	    --top-sdc $(TOP_SDC) --out doc/pins.rst

# the lane's pins without their section, and with raw_in_valid moved inside the outline
doc-pins-refuses-bad:
	@mkdir -p $(CHECKS_OUT)
	sed -n '1,/^DIEAREA/p; /^PINS/,/^END PINS/p' $(LANE)/final.def > $(CHECKS_OUT)/lane_pins.def
	sed '/^PINS/,/^END PINS/d' $(CHECKS_OUT)/lane_pins.def > $(CHECKS_OUT)/lane_no_pins.def
	awk '/^ *- raw_in_valid / { moved = 1 } moved && /FIXED/ { sub(/FIXED \( [0-9]+ [0-9]+ \)/, "FIXED ( 90000 70000 )"); moved = 0 } \
	    { print }' $(CHECKS_OUT)/lane_pins.def > $(CHECKS_OUT)/lane_pin_inside.def
	@! cmp -s $(CHECKS_OUT)/lane_pins.def $(CHECKS_OUT)/lane_pin_inside.def
	$(call must_fail,python3 flow/pin_table.py --lane-def $(CHECKS_OUT)/lane_no_pins.def --lane-sdc $(LANE_SDC) \
	    --top-def $(TOP)/final.def --top-sdc $(TOP_SDC) --out $(CHECKS_OUT)/pins_no_pins.rst,pins_no_pins,no PINS section)
	$(call must_fail,python3 flow/pin_table.py --lane-def $(CHECKS_OUT)/lane_pin_inside.def --lane-sdc $(LANE_SDC) \
	    --top-def $(TOP)/final.def --top-sdc $(TOP_SDC) --out $(CHECKS_OUT)/pins_inside.rst,pins_inside,raw_in_valid lies on no edge)
