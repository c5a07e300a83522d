# Build of Jostaberry-LZC, synthesis and layout of lzc_lane and lzc_top.
# The tool commands come from tools/tools.mk, and tools/README.rst says which tool runs each step.

include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp
OPENROAD ?= openroad
CONVERT ?= convert

BUILD := build
LANE := $(BUILD)/lzc_lane
TOP := $(BUILD)/lzc_top
RTL := $(sort $(wildcard rtl/*.sv))
# Each level is synthesized from its own modules alone, the top reading the lane as a black box, so that a
# change to one level's modules leaves the other as it is.
LANE_RTL := $(shell python3 flow/module_files.py lzc_lane rtl)
TOP_RTL := $(shell python3 flow/module_files.py lzc_top rtl lzc_lane)
ifeq ($(and $(LANE_RTL),$(TOP_RTL)),)
$(error the RTL files of the levels could not be listed)
endif

LANE_SDC := constraints/lzc_lane_func.sdc
TOP_SDC := constraints/lzc_top_func.sdc
LANE_SYNTH_WORDS := top=lzc_lane out=$(LANE) sdc=$(LANE_SDC) keep="lzc_compressor* lzc_packer* lzc_lane_compress_ctrl* lzc_lane_packed_out_ctrl* lzc_decompressor* lzc_lane_decompress_ctrl* lzc_lane_raw_out_ctrl*" rtl="$(addprefix $(LANE)/rtl/,$(notdir $(LANE_RTL)))"
TOP_SYNTH_WORDS := top=lzc_top out=$(TOP) sdc=$(TOP_SDC) blackbox=lzc_lane rtl="$(addprefix $(TOP)/rtl/,$(notdir $(TOP_RTL)))"
FLOW_COMMON := flow/checks.tcl flow/libraries.tcl $(PNR_OPTIONS)

.PHONY: ci all lane lane-synth lane-floorplan lane-grid lane-pins lane-scan lane-global lane-stitch lane-place \
        lane-cts lane-groute lane-route lane-finish lane-gds lane-final-views lane-clock-report lane-routed-picture \
        lane-picture lane-equiv lane-views top top-synth top-floorplan top-grid top-pins top-scan top-global top-stitch top-place top-picture \
        top-cts top-groute top-route top-eco top-vt top-finish top-gds top-routed-picture top-grid-estimate top-grid-picture \
        eco2-synth eco2-patch eco2-apply eco2-finish eco2-gds \
        clean-lane clean-top FORCE
.DELETE_ON_ERROR:

all: lane top

lane: lane-place

top: top-place

$(LANE) $(TOP):
	mkdir -p $@

# Each layout stage follows its scripts and constraints by content: a stamp holds their hashes and is
# rewritten only when one of them changes, so that new dates alone, as in a fresh checkout, redo nothing.
%.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(STAGE_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@ && echo "$@: inputs changed"; fi

# synthesis
# Each level synthesizes a copy of the RTL, which the equivalence check reads too, since the sources can
# change while a build runs. The stamp holds a hash of that copy and the other inputs and is rewritten
# only when the hash changes, so synthesis follows content, not dates.
define content_stamp
	@rm -rf $(1)/rtl.new && mkdir -p $(1)/rtl.new && cp $(4) $(1)/rtl.new/
	@{ cd $(1)/rtl.new && sha256sum *.sv; cd $(CURDIR) && sha256sum $(2); echo '$(3)'; } > $@.new
	@if cmp -s $@.new $@; then rm -rf $@.new $(1)/rtl.new; \
	else rm -rf $(1)/rtl && mv $(1)/rtl.new $(1)/rtl && mv $@.new $@ && echo "$@: inputs changed"; fi
endef

$(LANE)/synth.inputs: FORCE | $(LANE)
	$(call content_stamp,$(LANE),$(LANE_SDC) tools/synth.tcl,$(SYNTH) $(LANE_SYNTH_WORDS),$(LANE_RTL))

$(LANE)/synth.v: $(LANE)/synth.inputs
	$(SYNTH) $(LANE_SYNTH_WORDS) > $(LANE)/synth.log 2>&1 || { tail -20 $(LANE)/synth.log; exit 1; }
	@grep -m1 "cells$$" $(LANE)/synth_cells.rpt

lane-synth: $(LANE)/synth.v

$(TOP)/synth.inputs: FORCE | $(TOP)
	$(call content_stamp,$(TOP),$(TOP_SDC) tools/synth.tcl,$(SYNTH) $(TOP_SYNTH_WORDS),$(TOP_RTL))

$(TOP)/synth.v: $(TOP)/synth.inputs
	$(SYNTH) $(TOP_SYNTH_WORDS) > $(TOP)/synth.log 2>&1 || { tail -20 $(TOP)/synth.log; exit 1; }
	@grep -m1 "cells$$" $(TOP)/synth_cells.rpt

top-synth: $(TOP)/synth.v

# lane layout, one database and DEF per stage
define lane_stage
	BUILD=$(LANE) SDC=$(LANE_SDC) PNR_OPTIONS=$(PNR_OPTIONS) $(PNR) $(1) > $(LANE)/$(2).log 2>&1 || { tail -30 $(LANE)/$(2).log; exit 1; }
endef

$(LANE)/1_floorplan.inputs: STAGE_INPUTS = flow/lane_floorplan.tcl $(LANE_SDC) $(FLOW_COMMON)
$(LANE)/1_floorplan.odb: $(LANE)/synth.v $(LANE)/1_floorplan.inputs
	$(call lane_stage,flow/lane_floorplan.tcl,1_floorplan)

$(LANE)/2_grid.inputs: STAGE_INPUTS = flow/lane_grid.tcl $(FLOW_COMMON)
$(LANE)/2_grid.odb: $(LANE)/1_floorplan.odb $(LANE)/2_grid.inputs
	$(call lane_stage,flow/lane_grid.tcl,2_grid)

$(LANE)/3_pins.inputs: STAGE_INPUTS = flow/lane_pins.tcl flow/pins.tcl $(FLOW_COMMON)
$(LANE)/3_pins.odb: $(LANE)/2_grid.odb $(LANE)/3_pins.inputs
	$(call lane_stage,flow/lane_pins.tcl,3_pins)

$(LANE)/4_scan.inputs: STAGE_INPUTS = flow/scan_swap.tcl $(FLOW_COMMON)
$(LANE)/4_scan.odb: $(LANE)/3_pins.odb $(LANE)/4_scan.inputs
	$(call lane_stage,flow/scan_swap.tcl,4_scan)

$(LANE)/5_global.inputs: STAGE_INPUTS = flow/lane_global.tcl $(LANE_SDC) $(FLOW_COMMON)
$(LANE)/5_global.odb: $(LANE)/4_scan.odb $(LANE)/5_global.inputs
	$(call lane_stage,flow/lane_global.tcl,5_global)

$(LANE)/6_stitch.inputs: STAGE_INPUTS = flow/scan_stitch.tcl $(LANE_SDC) $(FLOW_COMMON)
$(LANE)/6_stitch.odb: $(LANE)/5_global.odb $(LANE)/6_stitch.inputs
	SCAN_CHAINS="core_clk {0 1 2 3}" $(call lane_stage,flow/scan_stitch.tcl,6_stitch)

$(LANE)/7_place.inputs: STAGE_INPUTS = flow/lane_place.tcl $(LANE_SDC) $(FLOW_COMMON)
$(LANE)/7_place.odb: $(LANE)/6_stitch.odb $(LANE)/7_place.inputs
	$(call lane_stage,flow/lane_place.tcl,7_place)
	@grep -E "^(worst slack|tns)" $(LANE)/7_place.log

lane-floorplan: $(LANE)/1_floorplan.odb
lane-grid: $(LANE)/2_grid.odb
lane-pins: $(LANE)/3_pins.odb
lane-scan: $(LANE)/4_scan.odb
lane-global: $(LANE)/5_global.odb
lane-stitch: $(LANE)/6_stitch.odb
lane-place: $(LANE)/7_place.odb

# lane clock tree, routing, GDS and hand-off views, one database and DEF per stage
LANE_CORNERS := flow/checks.tcl flow/corners.tcl $(PNR_OPTIONS)
PLATFORM = $(FLOW_HOME)/platforms/asap7
KLAYOUT ?= klayout

$(LANE)/8_cts.inputs: STAGE_INPUTS = flow/lane_cts.tcl $(LANE_SDC) $(LANE_CORNERS)
$(LANE)/8_cts.odb: $(LANE)/7_place.odb $(LANE)/8_cts.inputs
	$(call lane_stage,flow/lane_cts.tcl,8_cts)
	@grep -E "^(worst slack|tns)" $(LANE)/8_cts.log | tail -3

$(LANE)/9_groute.inputs: STAGE_INPUTS = flow/lane_groute.tcl $(LANE_SDC) $(LANE_CORNERS)
$(LANE)/9_groute.odb: $(LANE)/8_cts.odb $(LANE)/9_groute.inputs
	$(call lane_stage,flow/lane_groute.tcl,9_groute)
	@grep -E "^(worst slack|tns)" $(LANE)/9_groute.log | tail -3

$(LANE)/10_route.inputs: STAGE_INPUTS = flow/lane_route.tcl $(LANE_SDC) $(LANE_CORNERS)
$(LANE)/10_route.odb: $(LANE)/9_groute.odb $(LANE)/10_route.inputs
	$(call lane_stage,flow/lane_route.tcl,10_route)
	@grep -E "^(router violations|antenna violations)" $(LANE)/10_route.log

# The finishing stage also writes final.def, final.v and the extracted final.spef.
$(LANE)/final.inputs: STAGE_INPUTS = flow/lane_finish.tcl $(LANE_SDC) $(LANE_CORNERS)
$(LANE)/final.odb: $(LANE)/10_route.odb $(LANE)/final.inputs
	$(call lane_stage,flow/lane_finish.tcl,final)
	@grep -E "^(worst slack|tns)" $(LANE)/final.log

$(LANE)/final_gds.inputs: STAGE_INPUTS = flow/gds_merge.py
$(LANE)/final.gds: $(LANE)/final.odb $(LANE)/final_gds.inputs
	$(KLAYOUT) -zz -rd def_file=$(LANE)/final.def -rd out_file=$@ -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt \
	    -rd lef_files="$(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM)/lef/fakeram7_64x256.lef" \
	    -rd gds_files="$(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	    -rd allow_empty='^fakeram7_64x256$$' -r flow/gds_merge.py > $(LANE)/gds.log 2>&1 || { tail $(LANE)/gds.log; exit 1; }
	@tail -1 $(LANE)/gds.log

lane-cts: $(LANE)/8_cts.odb
lane-groute: $(LANE)/9_groute.odb
lane-route: $(LANE)/10_route.odb
lane-finish: $(LANE)/final.odb
lane-gds: $(LANE)/final.gds

# hand-off views of the routed lane, each corner's Liberty in a session of its own
$(LANE)/final_views.inputs: STAGE_INPUTS = flow/lane_final_views.tcl $(LANE_SDC) $(FLOW_COMMON)
$(LANE)/final/lzc_lane.lef $(LANE)/final/lzc_lane_slow.lib: $(LANE)/final.odb $(LANE)/final_views.inputs
	CORNER=SS $(call lane_stage,flow/lane_final_views.tcl,final_views_slow)

$(LANE)/final/lzc_lane_fast.lib: $(LANE)/final.odb $(LANE)/final_views.inputs
	CORNER=FF $(call lane_stage,flow/lane_final_views.tcl,final_views_fast)

$(LANE)/final/lzc_lane_typical.lib: $(LANE)/final.odb $(LANE)/final_views.inputs
	CORNER=TT $(call lane_stage,flow/lane_final_views.tcl,final_views_typical)

$(LANE)/final_clock.inputs: STAGE_INPUTS = flow/lane_clock_report.tcl $(LANE_SDC) $(FLOW_COMMON)
$(LANE)/final_clock.rpt: $(LANE)/final.odb $(LANE)/final_clock.inputs
	CORNER=TT $(call lane_stage,flow/lane_clock_report.tcl,final_clock)
	@cp $(LANE)/final_clock.log $@
	@grep -E "^clock pins" $@

lane-clock-report: $(LANE)/final_clock.rpt

lane-final-views: $(LANE)/final/lzc_lane.lef $(LANE)/final/lzc_lane_slow.lib $(LANE)/final/lzc_lane_typical.lib \
    $(LANE)/final/lzc_lane_fast.lib

runs/lzc_lane_routed.png: $(LANE)/final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(LANE)/final.def IMAGE=$(LANE)/routed.png RESOLUTION=0.25 ROUTING=1 \
	    $(OPENROAD) -exit -no_splash flow/picture.tcl > $(LANE)/routed_picture.log 2>&1 || { tail $(LANE)/routed_picture.log; exit 1; }
	$(CONVERT) $(LANE)/routed.png -colors 16 PNG8:$@

lane-routed-picture: runs/lzc_lane_routed.png

# equivalence of the placed lane with its RTL
# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder
# with its inputs one folder below.
LANE_EQUIV = $(shell mkdir -p $(LANE) && readlink -f $(LANE))/equiv

lane-equiv: $(LANE)/7_place.odb $(LANE)/synth.v flow/lane_equiv_netlist.tcl $(EQUIV_JOB)
	rm -rf $(LANE_EQUIV)
	mkdir -p $(LANE_EQUIV)/in
	$(EQUIV_REFERENCE) -o $(LANE_EQUIV)/in/reference.v $(LANE)/rtl/*.sv > $(LANE_EQUIV)/reference.log 2>&1 || { tail -20 $(LANE_EQUIV)/reference.log; exit 1; }
	cp -r $(LANE)/stages $(LANE_EQUIV)/in/stages
	BUILD=$(LANE) NETLIST=$(LANE_EQUIV)/in/placed.v $(PNR) flow/lane_equiv_netlist.tcl > $(LANE_EQUIV)/netlist.log 2>&1 || { tail -20 $(LANE_EQUIV)/netlist.log; exit 1; }
	cp $(EQUIV_JOB) $(LANE_EQUIV)/job.yaml
	cd $(LANE_EQUIV) && $(EQUIV) --config job.yaml > check.log 2>&1 || { tail -30 check.log; exit 1; }
	@tail -3 $(LANE_EQUIV)/check.log

# lane views for the top, from the placed lane
$(LANE)/views.inputs: STAGE_INPUTS = flow/lane_views.tcl $(LANE_SDC) $(FLOW_COMMON)
$(LANE)/lzc_lane.lef $(LANE)/lzc_lane_slow.lib: $(LANE)/7_place.odb $(LANE)/views.inputs
	CORNER=SS $(call lane_stage,flow/lane_views.tcl,views_slow)

$(LANE)/lzc_lane_fast.lib: $(LANE)/7_place.odb $(LANE)/views.inputs
	CORNER=FF $(call lane_stage,flow/lane_views.tcl,views_fast)

$(LANE)/lzc_lane_typical.lib: $(LANE)/7_place.odb $(LANE)/views.inputs
	CORNER=TT $(call lane_stage,flow/lane_views.tcl,views_typical)

lane-views: $(LANE)/lzc_lane.lef $(LANE)/lzc_lane_slow.lib $(LANE)/lzc_lane_typical.lib $(LANE)/lzc_lane_fast.lib

# top layout, with the routed lane as an abstract
# The top follows the content of the routed lane and its hand-off views through a stamp, not their rules,
# so that no top target can start a rebuild of the lane's stages. Make them first with lane-final-views
# and lane-gds. The top's router reads an abstract of its own with the shapes along the lane's edge.
LANE_VIEWS := $(LANE)/final
TOP_VIEWS := $(LANE)/final.odb $(LANE_VIEWS)/lzc_lane.lef $(LANE_VIEWS)/lzc_lane_slow.lib \
    $(LANE_VIEWS)/lzc_lane_typical.lib $(LANE_VIEWS)/lzc_lane_fast.lib

define view_stamp
	@for view in $(1); do test -f $$view || { echo "$$view is missing, make it with lane-final-views or lane-gds"; exit 1; }; done
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@ && echo "$@: lane views changed"; fi
endef

$(TOP)/lane_views.inputs: FORCE | $(TOP)
	$(call view_stamp,$(TOP_VIEWS))

$(TOP)/lane_gds.inputs: FORCE | $(TOP)
	$(call view_stamp,$(LANE)/final.gds)

$(TOP)/abstract.inputs: STAGE_INPUTS = tools/lane_abstract.tcl
$(TOP)/lzc_lane.lef: $(TOP)/lane_views.inputs $(TOP)/abstract.inputs
	BUILD=$(TOP) LANE_DB=$(LANE)/final.odb $(PNR) tools/lane_abstract.tcl > $(TOP)/lane_abstract.log 2>&1 || { tail $(TOP)/lane_abstract.log; exit 1; }

define top_stage
	BUILD=$(TOP) SDC=$(TOP_SDC) OPENROAD=$(OPENROAD) LANE_LEF=$(TOP)/lzc_lane.lef LANE_LIB=$(LANE_VIEWS)/lzc_lane_slow.lib \
	    LANE_FAST_LIB=$(LANE_VIEWS)/lzc_lane_fast.lib PNR_SETTINGS=$(PNR_SETTINGS) PNR_OPTIONS=$(PNR_OPTIONS) $(PNR) $(1) > $(TOP)/$(2).log 2>&1 || { tail -30 $(TOP)/$(2).log; exit 1; }
endef

$(TOP)/1_floorplan.inputs: STAGE_INPUTS = flow/top_floorplan.tcl flow/top_checks.tcl $(TOP_SDC) $(FLOW_COMMON)
$(TOP)/1_floorplan.odb: $(TOP)/synth.v $(TOP)/lane_views.inputs $(TOP)/lzc_lane.lef $(TOP)/1_floorplan.inputs
	$(call top_stage,flow/top_floorplan.tcl,1_floorplan)

$(TOP)/2_grid.inputs: STAGE_INPUTS = flow/top_grid.tcl $(FLOW_COMMON)
$(TOP)/2_grid.odb: $(TOP)/1_floorplan.odb $(TOP)/2_grid.inputs
	$(call top_stage,flow/top_grid.tcl,2_grid)

# own estimate of the grid's drop at the lanes, with each lane at its sign-off power (lzc_lane-signoff-02)
LANE_POWER_W ?= 0.0377
top-grid-estimate: $(TOP)/2_grid.odb
	DEF=$(TOP)/2_grid.def LANE_LEF=$(TOP)/lzc_lane.lef LANE_POWER_W=$(LANE_POWER_W) OUT=$(TOP) \
	    $(OPENROAD) -no_init -no_splash -threads 4 -exit flow/grid_estimate.tcl > $(TOP)/grid_estimate.log 2>&1 || { tail $(TOP)/grid_estimate.log; exit 1; }
	@grep -E "^(Net|Percentage drop)" $(TOP)/grid_estimate.log

$(TOP)/3_pins.inputs: STAGE_INPUTS = flow/top_pins.tcl flow/pins.tcl $(FLOW_COMMON)
$(TOP)/3_pins.odb: $(TOP)/2_grid.odb $(TOP)/3_pins.inputs
	$(call top_stage,flow/top_pins.tcl,3_pins)

$(TOP)/4_scan.inputs: STAGE_INPUTS = flow/scan_swap.tcl $(FLOW_COMMON)
$(TOP)/4_scan.odb: $(TOP)/3_pins.odb $(TOP)/4_scan.inputs
	$(call top_stage,flow/scan_swap.tcl,4_scan)

$(TOP)/5_global.inputs: STAGE_INPUTS = flow/top_global.tcl $(TOP_SDC) $(FLOW_COMMON)
$(TOP)/5_global.odb: $(TOP)/4_scan.odb $(TOP)/5_global.inputs
	$(call top_stage,flow/top_global.tcl,5_global)

# Chains 0 to 31 run through the lanes. The top's own flops form chain 32 on core_clk and 33 on hclk.
$(TOP)/6_stitch.inputs: STAGE_INPUTS = flow/top_stitch.tcl flow/scan_stitch.tcl flow/top_checks.tcl $(TOP_SDC) $(FLOW_COMMON)
$(TOP)/6_stitch.odb: $(TOP)/5_global.odb $(TOP)/6_stitch.inputs
	SCAN_CHAINS="core_clk 32 hclk 33" $(call top_stage,flow/top_stitch.tcl,6_stitch)

$(TOP)/7_place.inputs: STAGE_INPUTS = flow/top_place.tcl flow/top_checks.tcl $(TOP_SDC) $(FLOW_COMMON)
$(TOP)/7_place.odb: $(TOP)/6_stitch.odb $(TOP)/7_place.inputs
	$(call top_stage,flow/top_place.tcl,7_place)
	@grep -E "^(worst slack|tns)" $(TOP)/7_place.log

# top clock trees, routing, GDS and pictures, one database and DEF per stage
TOP_CORNERS := $(FLOW_COMMON) flow/corners.tcl flow/top_clocks.tcl flow/top_checks.tcl flow/extraction.tcl

$(TOP)/8_cts.inputs: STAGE_INPUTS = flow/top_cts.tcl $(TOP_SDC) $(TOP_CORNERS)
$(TOP)/8_cts.odb: $(TOP)/7_place.odb $(TOP)/8_cts.inputs
	$(call top_stage,flow/top_cts.tcl,8_cts)
	@grep -E "^(worst slack|tns)" $(TOP)/8_cts.log | tail -3

$(TOP)/9_groute.inputs: STAGE_INPUTS = flow/top_groute.tcl $(PNR_SETTINGS) $(TOP_SDC) $(TOP_CORNERS)
$(TOP)/9_groute.odb: $(TOP)/8_cts.odb $(TOP)/9_groute.inputs
	$(call top_stage,flow/top_groute.tcl,9_groute)
	@grep -E "^(worst slack|tns)" $(TOP)/9_groute.log | tail -3

$(TOP)/10_route.inputs: STAGE_INPUTS = flow/top_route.tcl $(TOP_SDC) $(TOP_CORNERS)
$(TOP)/10_route.odb: $(TOP)/9_groute.odb $(TOP)/10_route.inputs
	$(call top_stage,flow/top_route.tcl,10_route)
	@grep -E "^(router violations|antenna violations)" $(TOP)/10_route.log

# Setup, hold and slews are mended once more on extracted wires, and the changed nets routed again.
$(TOP)/11_eco.inputs: STAGE_INPUTS = flow/top_eco.tcl $(PNR_SETTINGS) $(TOP_SDC) $(TOP_CORNERS)
$(TOP)/11_eco.odb: $(TOP)/10_route.odb $(TOP)/11_eco.inputs
	$(call top_stage,flow/top_eco.tcl,11_eco)
	@grep -E "^(worst slack|tns|router violations)" $(TOP)/11_eco.log

# Registers behind input ports that keep under 15 ps of setup take SLVT masters, with no wire changed.
$(TOP)/12_vt.inputs: STAGE_INPUTS = flow/top_vt_eco.tcl $(TOP_SDC) $(TOP_CORNERS)
$(TOP)/12_vt.odb: $(TOP)/11_eco.odb $(TOP)/12_vt.inputs
	$(call top_stage,flow/top_vt_eco.tcl,12_vt)
	@grep -E "^(worst slack|tns|registers behind)" $(TOP)/12_vt.log

# The finishing stage also writes final.def, final.v and the extracted final.spef.
$(TOP)/final.inputs: STAGE_INPUTS = flow/top_finish.tcl $(TOP_SDC) $(TOP_CORNERS)
$(TOP)/final.odb: $(TOP)/12_vt.odb $(TOP)/final.inputs
	$(call top_stage,flow/top_finish.tcl,final)
	@grep -E "^(worst slack|tns)" $(TOP)/final.log

# The lane goes into the top's GDS as its own routed layout.
$(TOP)/final_gds.inputs: STAGE_INPUTS = flow/gds_merge.py
$(TOP)/final.gds: $(TOP)/final.odb $(TOP)/lane_gds.inputs $(TOP)/final_gds.inputs
	$(KLAYOUT) -zz -rd def_file=$(TOP)/final.def -rd out_file=$@ -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt \
	    -rd lef_files="$(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM)/lef/fakeram7_64x256.lef $(TOP)/lzc_lane.lef" \
	    -rd gds_files="$(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(LANE)/final.gds" \
	    -rd allow_empty='^fakeram7_64x256$$' -r flow/gds_merge.py > $(TOP)/gds.log 2>&1 || { tail $(TOP)/gds.log; exit 1; }
	@tail -1 $(TOP)/gds.log

runs/lzc_top_routed.png: $(TOP)/final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(TOP)/final.def EXTRA_LEF=$(TOP)/lzc_lane.lef IMAGE=$(TOP)/routed.png RESOLUTION=0.5 ROUTING=1 \
	    $(OPENROAD) -exit -no_splash flow/picture.tcl > $(TOP)/routed_picture.log 2>&1 || { tail $(TOP)/routed_picture.log; exit 1; }
	$(CONVERT) $(TOP)/routed.png -resize 60% -colors 16 PNG8:$@

top-floorplan: $(TOP)/1_floorplan.odb
top-grid: $(TOP)/2_grid.odb
top-pins: $(TOP)/3_pins.odb
top-scan: $(TOP)/4_scan.odb
top-global: $(TOP)/5_global.odb
top-stitch: $(TOP)/6_stitch.odb
top-place: $(TOP)/7_place.odb
top-cts: $(TOP)/8_cts.odb
top-groute: $(TOP)/9_groute.odb
top-route: $(TOP)/10_route.odb
top-eco: $(TOP)/11_eco.odb
top-vt: $(TOP)/12_vt.odb
top-finish: $(TOP)/final.odb
top-gds: $(TOP)/final.gds
top-routed-picture: runs/lzc_top_routed.png

# the grid over lane 0 and the channel east of it, from the grid stage
runs/lzc_top_lane_grid.png: $(TOP)/2_grid.odb flow/picture.tcl
	DEF=$(TOP)/2_grid.def EXTRA_LEF=$(TOP)/lzc_lane.lef GRID=1 AREA="140 290 230 345" RESOLUTION=0.025 IMAGE=$@ \
	    $(OPENROAD) -exit -no_splash flow/picture.tcl > $(TOP)/grid_picture.log 2>&1 || { tail $(TOP)/grid_picture.log; exit 1; }

top-grid-picture: runs/lzc_top_lane_grid.png

runs/lzc_top_placed.png: $(TOP)/7_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(TOP)/7_place.def EXTRA_LEF=$(TOP)/lzc_lane.lef IMAGE=$(TOP)/placed.png RESOLUTION=0.25 \
	    $(OPENROAD) -exit -no_splash flow/picture.tcl > $(TOP)/picture.log 2>&1 || { tail $(TOP)/picture.log; exit 1; }
	$(CONVERT) $(TOP)/placed.png -resize 50% -colors 16 PNG8:$@

top-picture: runs/lzc_top_placed.png

# picture of the placed lane
runs/lzc_lane_placed.png: $(LANE)/7_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(LANE)/7_place.def IMAGE=$(LANE)/placed.png RESOLUTION=0.25 \
	    $(OPENROAD) -exit -no_splash flow/picture.tcl > $(LANE)/picture.log 2>&1 || { tail $(LANE)/picture.log; exit 1; }
	$(CONVERT) $(LANE)/placed.png -colors 16 PNG8:$@

lane-picture: runs/lzc_lane_placed.png

# ECO 1 on the routed lane, ahead of ECO 2 and the sign-off targets, whose prerequisites name its folder
include flow/eco1.mk

# ECO 2 on the routed top
# The patches go into a copy of the sources, which synthesis reads as it reads the base. The copy takes the
# patches of both ECOs, because the ECO top holds the ECO lane and its bench runs the lane's sources. The
# patch of the routed database is worked out from the two synthesized netlists and the base top's final
# netlist, and applied to the base top's final database, whose clock tree and other cells stay where they
# are. The base top and the ECO lane (flow/eco1.mk) are read through stamps of their content and never
# through their rules, so that no target here can start a rebuild of the base top or of either lane.
ECO2 := $(BUILD)/lzc_top_eco2
ECO2_PATCHES := eco/eco1_lazy_matching.patch eco/eco1_tb.patch eco/eco2_class_priority.patch eco/eco2_tb.patch
ECO2_SYNTH_WORDS := top=lzc_top out=$(ECO2) sdc=$(TOP_SDC) blackbox=lzc_lane rtl="$(addprefix $(ECO2)/src/rtl/,$(notdir $(TOP_RTL)))"
ECO2_BASE := $(TOP)/synth.v $(TOP)/final.v $(TOP)/final.def $(TOP)/final.odb
ECO2_LANE = $(ECO1)/final
ECO2_LANE_VIEWS = $(ECO1)/final.odb $(ECO2_LANE)/lzc_lane.lef $(ECO2_LANE)/lzc_lane_slow.lib \
    $(ECO2_LANE)/lzc_lane_typical.lib $(ECO2_LANE)/lzc_lane_fast.lib

# eco2_stamp,files,target that makes them,what changed
define eco2_stamp
	@mkdir -p $(@D)
	@for file in $(1); do test -f $$file || { echo "$$file is missing, make it with $(2)"; exit 1; }; done
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@ && echo "$@: $(3) changed"; fi
endef

$(ECO2)/base.inputs: FORCE
	$(call eco2_stamp,$(ECO2_BASE),top-gds,base top)

$(ECO2)/lane_views.inputs: FORCE
	$(call eco2_stamp,$(ECO2_LANE_VIEWS),eco1-gds,ECO lane)

$(ECO2)/lane_gds.inputs: FORCE
	$(call eco2_stamp,$(ECO1)/final.gds,eco1-gds,ECO lane)

$(ECO2)/src.inputs: STAGE_INPUTS = $(ECO2_PATCHES) $(RTL) $(wildcard tb/*.sv) tools/synth.tcl $(TOP_SDC)
$(ECO2)/synth.v: $(ECO2)/src.inputs
	rm -rf $(ECO2)/src && mkdir -p $(ECO2)/src && cp -r rtl tb $(ECO2)/src/
	for patch in $(ECO2_PATCHES); do patch -d $(ECO2)/src -p1 -F0 --no-backup-if-mismatch < $$patch || exit 1; done
	$(SYNTH) $(ECO2_SYNTH_WORDS) > $(ECO2)/synth.log 2>&1 || { tail -20 $(ECO2)/synth.log; exit 1; }
	@grep -m1 "cells$$" $(ECO2)/synth_cells.rpt

$(ECO2)/patch.inputs: STAGE_INPUTS = flow/eco_patch.py
$(ECO2)/patch.tcl: $(ECO2)/synth.v $(ECO2)/base.inputs $(ECO2)/patch.inputs
	python3 flow/eco_patch.py --base $(TOP)/synth.v --eco $(ECO2)/synth.v --database $(TOP)/final.v \
	    --prefix eco2_ --out $@ > $(ECO2)/patch.log 2>&1 || { tail -20 $(ECO2)/patch.log; exit 1; }
	@grep -m1 "changed endpoints" $(ECO2)/patch.log || true

# abstract of the ECO lane, made as the base top's is made from the base lane
# The ECO database keeps the base abstract's lane, whose pins are the same, and the GDS merge and sign-off
# read this one.
$(ECO2)/abstract.inputs: STAGE_INPUTS = tools/lane_abstract.tcl
$(ECO2)/lzc_lane.lef: $(ECO2)/lane_views.inputs $(ECO2)/abstract.inputs
	BUILD=$(ECO2) LANE_DB=$(ECO1)/final.odb $(PNR) tools/lane_abstract.tcl > $(ECO2)/lane_abstract.log 2>&1 || { tail $(ECO2)/lane_abstract.log; exit 1; }

define eco2_stage
	BUILD=$(ECO2) BASE_DB=$(TOP)/final.odb PATCH=$(ECO2)/patch.tcl OPENROAD=$(OPENROAD) LANE_LEF=$(TOP)/lzc_lane.lef ECO_PLACE=incremental ECO_REPAIR=flow/top_eco_repair.tcl \
	    BOTTOM_LAYER=M2 TOP_LAYER=M7 SDC=$(TOP_SDC) LANE_LIB=$(ECO2_LANE)/lzc_lane_slow.lib LANE_FAST_LIB=$(ECO2_LANE)/lzc_lane_fast.lib \
	    PNR_SETTINGS=$(PNR_SETTINGS) PNR_OPTIONS=$(PNR_OPTIONS) $(1) $(PNR) $(2) > $(ECO2)/$(3).log 2>&1 || { tail -30 $(ECO2)/$(3).log; exit 1; }
endef

$(ECO2)/eco.inputs: STAGE_INPUTS = flow/eco_apply.tcl flow/top_eco_repair.tcl $(TOP_SDC) $(TOP_CORNERS)
$(ECO2)/eco.odb: $(ECO2)/patch.tcl $(ECO2)/lane_views.inputs $(ECO2)/eco.inputs
	$(call eco2_stage,,flow/eco_apply.tcl,eco)
	@grep -E "^(worst slack|tns|router violations|registers removed)" $(ECO2)/eco.log

$(ECO2)/final.inputs: STAGE_INPUTS = flow/top_finish.tcl $(TOP_SDC) $(TOP_CORNERS)
$(ECO2)/final.odb: $(ECO2)/eco.odb $(ECO2)/final.inputs
	$(call eco2_stage,FINISH_FROM=eco,flow/top_finish.tcl,final)
	@grep -E "^(worst slack|tns)" $(ECO2)/final.log

# The ECO lane goes into the ECO top's GDS as its own routed layout.
$(ECO2)/final_gds.inputs: STAGE_INPUTS = flow/gds_merge.py
$(ECO2)/final.gds: $(ECO2)/final.odb $(ECO2)/lzc_lane.lef $(ECO2)/lane_gds.inputs $(ECO2)/final_gds.inputs
	$(KLAYOUT) -zz -rd def_file=$(ECO2)/final.def -rd out_file=$@ -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt \
	    -rd lef_files="$(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM)/lef/fakeram7_64x256.lef $(ECO2)/lzc_lane.lef" \
	    -rd gds_files="$(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(ECO1)/final.gds" \
	    -rd allow_empty='^fakeram7_64x256$$' -r flow/gds_merge.py > $(ECO2)/gds.log 2>&1 || { tail $(ECO2)/gds.log; exit 1; }
	@tail -1 $(ECO2)/gds.log

$(ECO2)/design.json: $(ECO2)/synth.v design.json flow/eco_design.py
	python3 flow/eco_design.py --source $(ECO2)/src --run "+test=class_priority" --out $@

# cells added, moved and removed against the base top
$(ECO2)/eco_cells.csv: $(ECO2)/final.odb $(ECO2)/base.inputs flow/eco_cells.py checks/eco_limits.py
	python3 flow/eco_cells.py --base $(TOP)/final.def --eco $(ECO2)/final.def --out $@

eco2-synth: $(ECO2)/synth.v
eco2-patch: $(ECO2)/patch.tcl
eco2-apply: $(ECO2)/eco.odb
eco2-finish: $(ECO2)/final.odb
.PHONY: eco2-cells
eco2-cells: $(ECO2)/eco_cells.csv
eco2-gds: $(ECO2)/final.gds $(ECO2)/design.json

clean-lane:
	rm -rf $(LANE)

clean-top:
	rm -rf $(TOP)

# whole sign-off of both revisions and both levels
# The four whole runs go one at a time, in the order lane, top, ECO lane, ECO top, because each takes most
# of the machine. Builds and own checks run beside them where memory allows: the lane's scan shift and the
# four-state run while the top is built, the top's checks before its run, whose mutant proofs take most of
# the memory, the ECO lane's build during the base top's run, and the ECO top's build and checks beside
# the ECO lane's run. Flat timing runs two sessions at once, and the lane runs take eight jobs. Each whole run leaves a verdict
# file once it passes or all it misses is in signoff/pending, so an interrupted make signoff starts again
# at the first level without one. Any other miss ends the target with an error. The top and the ECO
# levels read the lanes through stamps of their content, never through the lanes' rules, so the lane and
# then the ECO lane are built first, each by a make of its own.
SIGNOFF_JOBS ?= 12
SIGNOFF_LANE_JOBS ?= 8
SIGNOFF_RUNS := $(BUILD)/signoff-runs
SIGNOFF_CHECKS := CHECKS_OUT=$(abspath $(SIGNOFF_RUNS))/own-checks FLAT_JOBS=2
ECO_SIGNOFF_CHECKS = CHECKS_OUT=$(abspath $(SIGNOFF_RUNS))/own-checks-eco FLAT_JOBS=2 LANE_NETLIST=$(ECO1)/final.v \
    LANE_LATEST_DEF=$(ECO1)/final.def TOP_NETLIST=$(ECO2)/final.v TOP_LATEST_DEF=$(ECO2)/final.def \
    FLAT_LANE_NETLIST=$(ECO1)/final.v FLAT_LANE_SPEF=$(ECO1)/final.spef FLAT_TOP_NETLIST=$(ECO2)/final.v \
    FLAT_TOP_SPEF=$(ECO2)/final.spef
SIGNOFF_CONFIGS := $(wildcard signoff/*.toml) signoff/pending

# signoff_run,config,jobs: the run's log, and its verdict file when the run ends with exit status 0
define signoff_run
	@mkdir -p $(SIGNOFF_RUNS)
	@date -u +"$(1) start %F %T" >> $(SIGNOFF_RUNS)/time.txt
	signoff run signoff/$(1).toml -j $(2) --record > $(SIGNOFF_RUNS)/$(1).log 2>&1; \
	    status=$$?; date -u +"$(1) end %F %T" >> $(SIGNOFF_RUNS)/time.txt; tail -3 $(SIGNOFF_RUNS)/$(1).log; \
	    if [ $$status -eq 0 ]; then tail -1 $(SIGNOFF_RUNS)/$(1).log > $(SIGNOFF_RUNS)/$(1).verdict; fi; exit $$status
endef

.PHONY: signoff signoff-base signoff-eco signoff-own-lane signoff-own-top signoff-own-eco
signoff:
	@mkdir -p $(SIGNOFF_RUNS)
	@date -u +"make signoff start %F %T" >> $(SIGNOFF_RUNS)/time.txt
	$(MAKE) -j 3 lane-gds lane-final-views
	$(MAKE) -j 3 $(SIGNOFF_RUNS)/lzc_top.verdict eco1-gds eco1-cells
	$(MAKE) -j 3 $(SIGNOFF_RUNS)/lzc_top_eco.verdict
	@date -u +"make signoff end %F %T" >> $(SIGNOFF_RUNS)/time.txt
	@cat $(SIGNOFF_RUNS)/time.txt $(SIGNOFF_RUNS)/*.verdict

signoff-base:
	@mkdir -p $(SIGNOFF_RUNS)
	@date -u +"make signoff-base start %F %T" >> $(SIGNOFF_RUNS)/time.txt
	$(MAKE) -j 3 lane-gds lane-final-views
	$(MAKE) -j 3 $(SIGNOFF_RUNS)/lzc_top.verdict
	@date -u +"make signoff-base end %F %T" >> $(SIGNOFF_RUNS)/time.txt
	@cat $(SIGNOFF_RUNS)/time.txt $(SIGNOFF_RUNS)/*.verdict

signoff-eco: signoff-base
	$(MAKE) -j 3 eco1-gds eco1-cells
	$(MAKE) -j 3 $(SIGNOFF_RUNS)/lzc_top_eco.verdict

$(SIGNOFF_RUNS)/lzc_lane.verdict: $(LANE)/final.gds $(LANE_VIEWS)/lzc_lane_slow.lib $(LANE_VIEWS)/lzc_lane_typical.lib \
    $(LANE_VIEWS)/lzc_lane_fast.lib $(SIGNOFF_CONFIGS)
	$(call signoff_run,lzc_lane,$(SIGNOFF_LANE_JOBS))

# The own checks of each revision leave a stamp once they pass, so that a make signoff that resumes does not
# run them again; the signoff-own-* targets run them whatever the stamps say.
$(SIGNOFF_RUNS)/own-lane.done: $(LANE)/final.gds
	$(MAKE) $(SIGNOFF_CHECKS) scan-shift top-known-outputs
	@touch $@

$(SIGNOFF_RUNS)/own-top.done: $(TOP)/final.gds $(SIGNOFF_RUNS)/own-lane.done
	$(MAKE) $(SIGNOFF_CHECKS) scan-shift-top flat-timing lane-utilization slvt-share
	@touch $@

$(SIGNOFF_RUNS)/own-eco.done: $(ECO2)/final.gds $(ECO1)/final.gds | eco1-gds eco1-cells eco2-gds eco2-cells
	$(MAKE) $(ECO_SIGNOFF_CHECKS) scan-shift scan-shift-top flat-timing slvt-share
	$(MAKE) $(ECO_SIGNOFF_CHECKS) ECO_LEVEL=lzc_lane ECO_DEF=$(ECO1)/final.def eco-limits
	$(MAKE) $(ECO_SIGNOFF_CHECKS) ECO_LEVEL=lzc_top ECO_DEF=$(ECO2)/final.def eco-limits
	@touch $@

signoff-own-lane signoff-own-top signoff-own-eco: signoff-own-%:
	rm -f $(SIGNOFF_RUNS)/own-$*.done
	$(MAKE) $(SIGNOFF_RUNS)/own-$*.done

$(SIGNOFF_RUNS)/lzc_top.verdict: $(TOP)/final.gds $(SIGNOFF_RUNS)/lzc_lane.verdict $(SIGNOFF_CONFIGS) | \
    $(SIGNOFF_RUNS)/own-top.done
	$(call signoff_run,lzc_top,$(SIGNOFF_JOBS))

$(SIGNOFF_RUNS)/lzc_lane_eco.verdict: $(ECO1)/final.gds $(SIGNOFF_RUNS)/lzc_top.verdict $(SIGNOFF_CONFIGS) | eco1-gds
	$(call signoff_run,lzc_lane_eco,$(SIGNOFF_LANE_JOBS))

$(SIGNOFF_RUNS)/lzc_top_eco.verdict: $(ECO2)/final.gds $(SIGNOFF_RUNS)/lzc_lane_eco.verdict $(SIGNOFF_CONFIGS) | eco2-gds \
    $(SIGNOFF_RUNS)/own-eco.done
	$(call signoff_run,lzc_top_eco,$(SIGNOFF_JOBS))

# landing checks: model, benches and mutants, the lane flow through placement with its equivalence, the
# floorplan and scan targets, and the early constraint checks of both levels
ci:
	bash checks/run_ci.sh

# own checks of what the sign-off command does not measure
include checks/checks.mk
include flow/handoff.mk
