# Clock tree, routing, final database, hand-off views and sign-off

BACKEND := $(COMMON) flow/stage_report.tcl
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef

.PHONY: cts route eco final gds timing views signoff

# Clock trees
$(BUILD)/cts.sum: $(BUILD)/4_4_detail_place.odb flow/cts.tcl flow/port_balance.tcl flow/scan_reorder.tcl constraints/func.sdc $(BACKEND)

cts: $(BUILD)/4_5_cts.odb

$(BUILD)/4_5_cts.odb: $(BUILD)/cts.sum
	$(call stage,cts)

# Routing
$(BUILD)/global_route.sum: $(BUILD)/4_5_cts.odb flow/global_route.tcl constraints/func.sdc $(BACKEND)
$(BUILD)/detail_route.sum: $(BUILD)/5_1_global_route.odb flow/detail_route.tcl flow/fill.tcl $(COMMON)
$(BUILD)/eco.sum: $(BUILD)/5_route.odb flow/eco.tcl flow/eco_changes.tcl flow/eco_route.tcl flow/eco_access_nets.txt flow/route_checks.tcl flow/fill.tcl constraints/func.sdc constraints/shift.sdc $(BACKEND)

route: $(BUILD)/5_route.odb

eco: $(BUILD)/5_3_eco.odb

$(BUILD)/5_1_global_route.odb: $(BUILD)/global_route.sum
	$(call stage,global_route)

$(BUILD)/5_route.odb: $(BUILD)/detail_route.sum
	$(call stage,detail_route)

# The ECO chooses its changes in a session for each corner and mode, the
# slow functional one first, and routes them in one more.
define eco_session
	@echo "stage eco $(1) $(2)"
	@ECO_CORNER=$(1) ECO_MODE=$(2) /usr/bin/time -f "stage eco $(1) $(2) %e s" $(OPENROAD) flow/eco.tcl \
		> $(BUILD)/eco_$(1)_$(2).log 2>&1 || (tail -n 30 $(BUILD)/eco_$(1)_$(2).log; exit 1)
	@tail -n 1 $(BUILD)/eco_$(1)_$(2).log
endef

$(BUILD)/5_3_eco.odb: $(BUILD)/eco.sum
	rm -f $(BUILD)/eco_tight.txt $(BUILD)/eco_changes.txt
	$(call eco_session,slow,func)
	$(call eco_session,fast,func)
	$(call eco_session,fast,shift)
	$(call eco_session,slow,shift)
	$(call eco_route_pass,route)
	$(call eco_route_pass,fix)

# A route that finds a pin without an access point lists its net and stops;
# the next attempt routes that net from the start too.
define eco_route_pass
	@echo "stage eco_route $(1)"
	@rm -f $(BUILD)/eco_$(1)_access_nets.txt
	@for attempt in 1 2 3 4 5; do \
		ECO_PASS=$(1) /usr/bin/time -f "stage eco_route $(1) %e s" $(OPENROAD) flow/eco_route.tcl > $(BUILD)/eco_$(1).log 2>&1 && break; \
		cp $(BUILD)/eco_$(1).log $(BUILD)/eco_$(1).attempt$$attempt.log; \
		grep -q 'eco_route retry' $(BUILD)/eco_$(1).log && [ $$attempt -lt 5 ] || { tail -n 30 $(BUILD)/eco_$(1).log; exit 1; }; \
		grep 'eco_route retry' $(BUILD)/eco_$(1).log; \
	done
	@tail -n 1 $(BUILD)/eco_$(1).log
endef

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
# The constraints of each mode are written with the sign-off helper resolved,
# and each timing model in a session with its corner alone. The check of the
# views runs last.
VIEWS := $(BUILD)/views
VIEW_MODELS := $(foreach model,func_ss func_tt func_ff shift_ss,$(VIEWS)/rmsc_$(model).lib)

views: $(VIEWS)/rmsc.lef $(VIEWS)/rmsc_func.sdc $(VIEWS)/rmsc_shift.sdc $(VIEW_MODELS) $(BUILD)/6_final.gds scripts/check_views.py
	cp $(BUILD)/6_final.gds $(VIEWS)/rmsc.gds
	cp $(BUILD)/6_final.v $(VIEWS)/rmsc.v
	cp $(BUILD)/6_final_slow.spef $(VIEWS)/rmsc_ss.spef
	cp $(BUILD)/6_final_typ.spef $(VIEWS)/rmsc_tt.spef
	cp $(BUILD)/6_final_fast.spef $(VIEWS)/rmsc_ff.spef
	$(PYTHON_EXE) scripts/check_views.py flow/settings.tcl doc/interface.rst $(VIEWS)/rmsc.lef $(VIEWS)/rmsc.v $(VIEW_MODELS)

$(VIEWS)/rmsc.lef: $(BUILD)/6_final.odb flow/views.tcl scripts/check_abstract.py $(COMMON)
	@echo "stage views abstract"
	@VIEW=abstract $(OPENROAD) flow/views.tcl > $(BUILD)/views_abstract.log 2>&1 || (tail -n 30 $(BUILD)/views_abstract.log; exit 1)
	$(PYTHON_EXE) scripts/check_abstract.py $@ $(BUILD)/6_final.def flow/settings.tcl || (rm -f $@; exit 1)

$(VIEWS)/rmsc_%.sdc: $(BUILD)/6_final.odb flow/views.tcl constraints/%.sdc $(COMMON)
	@echo "stage views $*"
	@VIEW=$* $(OPENROAD) flow/views.tcl > $(BUILD)/views_$*.log 2>&1 || (tail -n 30 $(BUILD)/views_$*.log; exit 1)

$(VIEWS)/rmsc_%.lib: $(BUILD)/6_final.odb flow/views.tcl $(VIEWS)/rmsc_func.sdc $(VIEWS)/rmsc_shift.sdc $(COMMON)
	@echo "stage views $*"
	@VIEW=$* $(OPENROAD) flow/views.tcl > $(BUILD)/views_$*.log 2>&1 || (tail -n 30 $(BUILD)/views_$*.log; exit 1)

# Clock trees by mode and corner
# Insertion delay, port-register skew and register clock-pin slew, in a
# session for each mode and corner. A port-register skew over the limit in
# flow/settings.tcl fails its report.
CLOCK_REPORTS := $(foreach mode,func shift,$(foreach corner,slow typ fast,$(BUILD)/clocks/$(mode)_$(corner).txt))

.PHONY: clocks
clocks: $(CLOCK_REPORTS)

$(BUILD)/clocks/%.txt: $(BUILD)/6_final.odb scripts/clock_report.tcl constraints/func.sdc constraints/shift.sdc $(COMMON)
	@echo "stage clocks $*"
	@MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) $(OPENROAD) scripts/clock_report.tcl \
		> $(BUILD)/clocks_$*.log 2>&1 || (grep -E '^(func|shift) ' $(BUILD)/clocks_$*.log; tail -n 3 $(BUILD)/clocks_$*.log; exit 1)
	@grep -E '^(func|shift) .*(port_skew|pin_slew)' $@

# Sign-off
# The command and the project's own checks all run, and the target fails if
# any of them failed. A release run passes SIGNOFF_FLAGS=--release, under
# which nothing may stay open.
SIGNOFF_FLAGS ?=

signoff: $(BUILD)/1_synth.v $(BUILD)/6_final.odb $(BUILD)/6_final.gds timing views tracker
	@status=0; \
	signoff run signoff/rmsc.toml $(SIGNOFF_FLAGS) || status=1; \
	scripts/scan_shift.sh || status=1; \
	tests/xprop/run.sh || status=1; \
	$(OPENROAD) scripts/check_layout.tcl || status=1; \
	$(PYTHON_EXE) scripts/check_reserved_tracks.py $(BUILD)/6_final.gds $(BUILD)/6_final.def flow/settings.tcl || status=1; \
	$(MAKE) --no-print-directory -k -j 3 NUM_CORES=4 clocks || status=1; \
	exit $$status

# Tracker paths, the one measured result that the specification asks for
# Setup is timed at the slow corner and hold at the fast one, each in a
# session with its corner alone. A failing endpoint or an exception that
# reaches a tracker register fails the target.
.PHONY: tracker tracker-exception-test
TRACKER := $(BUILD)/tracker
TRACKER_INPUTS := $(BUILD)/6_final.odb flow/tracker_report.tcl constraints/func.sdc $(COMMON)

define tracker_report
	@echo "stage tracker $(1)"
	@mkdir -p $(TRACKER)
	@CORNER=$(1) $(OPENROAD) flow/tracker_report.tcl > $(TRACKER)/$(1).log 2>&1 \
		|| (grep '^tracker' $(TRACKER)/$(1).log; tail -n 5 $(TRACKER)/$(1).log; exit 1)
	@grep '^tracker' $(TRACKER)/$(1).log
endef

tracker: $(TRACKER)/setup_slow.rpt $(TRACKER)/hold_fast.rpt

$(TRACKER)/setup_slow.rpt: $(TRACKER_INPUTS)
	$(call tracker_report,slow)

$(TRACKER)/hold_fast.rpt: $(TRACKER_INPUTS)
	$(call tracker_report,fast)

# Exception check on a two-cycle ratio loop, which must fail on the
# multicycle path and on nothing else
tracker-exception-test: $(TRACKER_INPUTS) tests/tracker/multicycle.sdc
	@echo "stage tracker exception test"
	@mkdir -p $(TRACKER)/exception_test
	@if CORNER=slow SDC=tests/tracker/multicycle.sdc REPORTS=$(TRACKER)/exception_test \
		$(OPENROAD) flow/tracker_report.tcl > $(TRACKER)/exception_test/slow.log 2>&1; then \
		echo "tracker exception test: the multicycle path was not found"; exit 1; fi
	@grep '^tracker FAIL' $(TRACKER)/exception_test/slow.log
	@grep -q '^tracker FAIL exception touches the tracker: set_multicycle_path' $(TRACKER)/exception_test/slow.log \
		|| (echo "tracker exception test: failed for another reason"; tail -n 5 $(TRACKER)/exception_test/slow.log; exit 1)
	@! grep '^tracker FAIL' $(TRACKER)/exception_test/slow.log | grep -qv 'touches the tracker: set_multicycle_path' \
		|| (echo "tracker exception test: failed for another reason"; exit 1)
	@echo "tracker exception test: the check failed on the multicycle path, as it must"

# Pictures
# The floorplan picture draws the final placement with the cells coloured by
# unit, and the routed picture the metals of the GDS. Their titles name the
# run, which is the build folder and commit unless given.
PICTURE_RUN ?= $(BUILD) at $(shell git describe --always --dirty 2>/dev/null)

.PHONY: picture
picture: $(BUILD)/floorplan.png $(BUILD)/routed.png

signoff: picture

$(BUILD)/floorplan.png: $(BUILD)/6_final.odb flow/floorplan_image.tcl scripts/layout_image.py
	@echo "stage picture floorplan"
	@$(OPENROAD) flow/floorplan_image.tcl > $(BUILD)/floorplan_image.log 2>&1 || (tail -n 30 $(BUILD)/floorplan_image.log; exit 1)
	$(PYTHON_EXE) scripts/layout_image.py $(BUILD)/floorplan_boxes.txt $@ --title "rmsc, $(PICTURE_RUN), final placement"

$(BUILD)/routed.png: $(BUILD)/6_final.gds scripts/gds_image.py scripts/layout_image.py
	@echo "stage picture routed"
	$(PYTHON_EXE) scripts/gds_image.py $< $@ --title "rmsc, $(PICTURE_RUN), routed metals M2 to M9"

# Clock trees by level and power by cell group
# It reads the activity of the last sign-off run's workload, so it runs
# after sign-off.
.PHONY: clock-power
clock-power: $(BUILD)/6_final.odb scripts/clock_power.tcl $(COMMON)
	@echo "stage clock power"
	@ACTIVITY=$(BUILD)/../signoff/rmsc/activity/activity.tcl POWER_REPORT=$(BUILD)/clock_power.txt \
		$(OPENROAD) scripts/clock_power.tcl > $(BUILD)/clock_power.log 2>&1 || (tail -n 5 $(BUILD)/clock_power.log; exit 1)
	@grep -A 6 '^power groups' $(BUILD)/clock_power.txt
