# Clock tree, routing, final database, hand-off views and sign-off

BACKEND := $(COMMON) flow/stage_report.tcl
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef

.PHONY: cts route eco final gds timing views signoff

# Clock trees
$(BUILD)/cts.sum: $(BUILD)/4_4_detail_place.odb flow/cts.tcl constraints/func.sdc $(BACKEND)

cts: $(BUILD)/4_5_cts.odb

$(BUILD)/4_5_cts.odb: $(BUILD)/cts.sum
	$(call stage,cts)

# Routing
$(BUILD)/global_route.sum: $(BUILD)/4_5_cts.odb flow/global_route.tcl constraints/func.sdc $(BACKEND)
$(BUILD)/detail_route.sum: $(BUILD)/5_1_global_route.odb flow/detail_route.tcl $(COMMON)
$(BUILD)/eco.sum: $(BUILD)/5_route.odb flow/eco.tcl flow/clock_slew.tcl constraints/func.sdc $(BACKEND)

route: $(BUILD)/5_route.odb

eco: $(BUILD)/5_3_eco.odb

$(BUILD)/5_1_global_route.odb: $(BUILD)/global_route.sum
	$(call stage,global_route)

$(BUILD)/5_route.odb: $(BUILD)/detail_route.sum
	$(call stage,detail_route)

$(BUILD)/5_3_eco.odb: $(BUILD)/eco.sum
	$(call stage,eco)

# Final database, DEF, netlist and parasitics
$(BUILD)/final.sum: $(BUILD)/5_3_eco.odb flow/final.tcl $(COMMON)

final: $(BUILD)/6_final.odb

$(BUILD)/6_final.odb: $(BUILD)/final.sum
	$(call stage,final)

# GDS
# KLayout reads the LEFs named in its technology file relative to the DEF's
# folder, so the file is generated beside the DEF.
$(BUILD)/gds.sum: $(BUILD)/6_final.odb

gds: $(BUILD)/6_final.gds

$(BUILD)/6_final.gds: $(BUILD)/gds.sum
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(BUILD)/klayout.lyt --lef-files $(LEFS) --reference-dir $(BUILD)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=rmsc -rd in_def=$(BUILD)/6_final.def \
		-rd in_files="$(CELL_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt \
		-rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/gds.log 2>&1 || (tail -n 30 $(BUILD)/gds.log; exit 1)
	@grep -v 'LEF Cell .fakeram' $(BUILD)/gds.log | grep -q ERROR && (grep ERROR $(BUILD)/gds.log; rm -f $@; exit 1) || true

# Timing by mode at the slow and fast corners
timing: $(BUILD)/timing_func/skew.rpt $(BUILD)/timing_shift/skew.rpt

$(BUILD)/timing_%/skew.rpt: $(BUILD)/6_final.odb flow/final_timing.tcl constraints/%.sdc $(BACKEND)
	@echo "stage timing $*"
	@MODE=$* $(OPENROAD) flow/final_timing.tcl > $(BUILD)/timing_$*.log 2>&1 || (tail -n 30 $(BUILD)/timing_$*.log; exit 1)
	@grep '^final $*' $(BUILD)/timing_$*.log

# Hand-off views
# Each timing model is written in a session with its corner alone.
VIEWS := $(BUILD)/views
views: $(VIEWS)/rmsc.lef $(VIEWS)/rmsc_slow.lib $(VIEWS)/rmsc_fast.lib $(BUILD)/6_final.gds
	cp $(BUILD)/6_final.gds $(VIEWS)/rmsc.gds
	cp $(BUILD)/6_final.v $(VIEWS)/rmsc.v
	cp $(BUILD)/6_final_slow.spef $(VIEWS)/rmsc_slow.spef
	cp $(BUILD)/6_final_fast.spef $(VIEWS)/rmsc_fast.spef
	cp constraints/func.sdc $(VIEWS)/rmsc_func.sdc
	cp constraints/shift.sdc $(VIEWS)/rmsc_shift.sdc

$(VIEWS)/rmsc.lef: $(BUILD)/6_final.odb flow/views.tcl flow/settings.tcl scripts/check_abstract.py
	@echo "stage views abstract"
	@VIEW=abstract $(OPENROAD) flow/views.tcl > $(BUILD)/views_abstract.log 2>&1 || (tail -n 30 $(BUILD)/views_abstract.log; exit 1)
	$(PYTHON_EXE) scripts/check_abstract.py $@ $(BUILD)/6_final.def flow/settings.tcl || (rm -f $@; exit 1)

$(VIEWS)/rmsc_%.lib: $(BUILD)/6_final.odb flow/views.tcl constraints/func.sdc
	@echo "stage views $*"
	@VIEW=$* $(OPENROAD) flow/views.tcl > $(BUILD)/views_$*.log 2>&1 || (tail -n 30 $(BUILD)/views_$*.log; exit 1)

# Sign-off
# The command and the project's own checks all run, and the target fails
# if any of them failed.
signoff: $(BUILD)/1_synth.v $(BUILD)/6_final.odb $(BUILD)/6_final.gds timing views
	@status=0; \
	signoff run signoff/rmsc.toml || status=1; \
	scripts/scan_shift.sh || status=1; \
	tests/xprop/run.sh || status=1; \
	$(OPENROAD) scripts/check_layout.tcl || status=1; \
	$(PYTHON_EXE) scripts/check_reserved_tracks.py $(BUILD)/6_final.gds $(BUILD)/6_final.def flow/settings.tcl || status=1; \
	exit $$status

# Tracker paths, the one measured result that the specification asks for
tracker: $(BUILD)/tracker_paths.rpt

$(BUILD)/tracker_paths.rpt: $(BUILD)/6_final.odb flow/tracker_report.tcl constraints/func.sdc
	$(OPENROAD) flow/tracker_report.tcl > $(BUILD)/tracker_report.log 2>&1 || (tail -n 30 $(BUILD)/tracker_report.log; exit 1)
	@grep '^tracker_wns_ps' $(BUILD)/tracker_report.log
