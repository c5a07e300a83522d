# ECO 1 on the routed lane
# The patches go into a copy of the sources, which synthesis reads exactly as it reads the base lane. The
# patch of the routed database comes from the two synthesized netlists and the base lane's final netlist,
# and is applied to the base lane's final database. The base lane is read through a stamp of its content and
# never through its rules, so that no target here can start a rebuild of the signed-off lane.

ECO1 := $(BUILD)/lzc_lane_eco1
ECO1_PATCHES := eco/eco1_lazy_matching.patch eco/eco1_tb.patch
ECO1_SYNTH_WORDS := $(subst out=$(LANE) ,out=$(ECO1) ,$(subst $(LANE)/rtl/,$(ECO1)/src/rtl/,$(LANE_SYNTH_WORDS)))
ECO1_BASE := $(LANE)/synth.v $(LANE)/final.v $(LANE)/final.def $(LANE)/final.odb

.PHONY: eco1-synth eco1-patch eco1-apply eco1-finish eco1-gds eco1-final-views eco1-cells

$(ECO1)/base.inputs: FORCE
	@mkdir -p $(@D)
	@for file in $(ECO1_BASE); do test -f $$file || { echo "$$file is missing, the base lane is built with lane-gds"; exit 1; }; done
	@sha256sum $(ECO1_BASE) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@ && echo "$@: base lane changed"; fi

# synthesis of the patched copy
$(ECO1)/src.inputs: STAGE_INPUTS = $(ECO1_PATCHES) $(RTL) $(wildcard tb/*.sv) tools/synth.tcl $(LANE_SDC)
$(ECO1)/synth.v: $(ECO1)/src.inputs
	rm -rf $(ECO1)/src && mkdir -p $(ECO1)/src && cp -r rtl tb $(ECO1)/src/
	for patch in $(ECO1_PATCHES); do patch -d $(ECO1)/src -p1 -F0 --no-backup-if-mismatch < $$patch || exit 1; done
	$(SYNTH) $(ECO1_SYNTH_WORDS) > $(ECO1)/synth.log 2>&1 || { tail -20 $(ECO1)/synth.log; exit 1; }
	@grep -m1 "cells$$" $(ECO1)/synth_cells.rpt

# patch of the routed lane
$(ECO1)/patch.inputs: STAGE_INPUTS = flow/eco_patch.py
$(ECO1)/patch.tcl: $(ECO1)/synth.v $(ECO1)/base.inputs $(ECO1)/patch.inputs
	python3 flow/eco_patch.py --base $(LANE)/synth.v --eco $(ECO1)/synth.v --database $(LANE)/final.v \
	    --prefix eco1_ --rewire u_packer --out $@ > $(ECO1)/patch.log 2>&1 || { tail -20 $(ECO1)/patch.log; exit 1; }
	@grep -m1 "changed endpoints" $(ECO1)/patch.log || true

define eco1_stage
	BUILD=$(ECO1) BASE_DB=$(LANE)/final.odb PATCH=$(ECO1)/patch.tcl ECO_PLACE=incremental ECO_REPAIR=flow/lane_eco_repair.tcl \
	    BOTTOM_LAYER=M2 TOP_LAYER=M5 SDC=$(LANE_SDC) PNR_OPTIONS=$(PNR_OPTIONS) $(1) $(PNR) $(2) > $(ECO1)/$(3).log 2>&1 || { tail -30 $(ECO1)/$(3).log; exit 1; }
endef

$(ECO1)/eco.inputs: STAGE_INPUTS = flow/eco1.mk flow/eco_apply.tcl flow/lane_eco_repair.tcl flow/top_clocks.tcl $(LANE_SDC) $(LANE_CORNERS)
$(ECO1)/eco.odb: $(ECO1)/patch.tcl $(ECO1)/eco.inputs
	$(call eco1_stage,,flow/eco_apply.tcl,eco)
	@grep -E "^(worst slack|tns|router violations|registers removed)" $(ECO1)/eco.log

# fill, extraction and the final netlist, as for the base lane
$(ECO1)/final.inputs: STAGE_INPUTS = flow/lane_finish.tcl $(LANE_SDC) $(LANE_CORNERS)
$(ECO1)/final.odb: $(ECO1)/eco.odb $(ECO1)/final.inputs
	$(call eco1_stage,FINISH_FROM=eco,flow/lane_finish.tcl,final)
	@grep -E "^(worst slack|tns)" $(ECO1)/final.log

$(ECO1)/final_gds.inputs: STAGE_INPUTS = flow/gds_merge.py
$(ECO1)/final.gds: $(ECO1)/final.odb $(ECO1)/final_gds.inputs
	$(KLAYOUT) -zz -rd def_file=$(ECO1)/final.def -rd out_file=$@ -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt \
	    -rd lef_files="$(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM)/lef/fakeram7_64x256.lef" \
	    -rd gds_files="$(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	    -rd allow_empty='^fakeram7_64x256$$' -r flow/gds_merge.py > $(ECO1)/gds.log 2>&1 || { tail $(ECO1)/gds.log; exit 1; }
	@tail -1 $(ECO1)/gds.log

# hand-off views of the ECO lane, each corner's Liberty in a session of its own
$(ECO1)/final_views.inputs: STAGE_INPUTS = flow/lane_final_views.tcl $(LANE_SDC) $(FLOW_COMMON)
$(ECO1)/final/lzc_lane.lef $(ECO1)/final/lzc_lane_slow.lib: $(ECO1)/final.odb $(ECO1)/final_views.inputs
	$(call eco1_stage,CORNER=SS,flow/lane_final_views.tcl,final_views_slow)

$(ECO1)/final/lzc_lane_fast.lib: $(ECO1)/final.odb $(ECO1)/final_views.inputs
	$(call eco1_stage,CORNER=FF,flow/lane_final_views.tcl,final_views_fast)

$(ECO1)/final/lzc_lane_typical.lib: $(ECO1)/final.odb $(ECO1)/final_views.inputs
	$(call eco1_stage,CORNER=TT,flow/lane_final_views.tcl,final_views_typical)

# bench of the ECO revision: the lane's runs on the patched copy, whose compress run reads the lazy vectors
$(ECO1)/design.json: $(ECO1)/synth.v designs/lzc_lane.json flow/eco_design.py
	python3 flow/eco_design.py --design designs/lzc_lane.json --source $(ECO1)/src --out $@

# cells added, moved and removed against the base lane, and the list that goes with the hand-off
$(ECO1)/eco_cells.csv: $(ECO1)/final.odb $(ECO1)/base.inputs flow/eco_cells.py checks/eco_limits.py
	python3 flow/eco_cells.py --base $(LANE)/final.def --eco $(ECO1)/final.def --out $@

eco1-synth: $(ECO1)/synth.v
eco1-patch: $(ECO1)/patch.tcl
eco1-apply: $(ECO1)/eco.odb
eco1-finish: $(ECO1)/final.odb
eco1-final-views: $(ECO1)/final/lzc_lane.lef $(ECO1)/final/lzc_lane_slow.lib $(ECO1)/final/lzc_lane_typical.lib \
    $(ECO1)/final/lzc_lane_fast.lib
eco1-gds: $(ECO1)/final.gds $(ECO1)/design.json eco1-final-views
eco1-cells: $(ECO1)/eco_cells.csv
