# Ionian-RMSC implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
DESIGN_JSON ?= design.json
BUILD ?= build/rmsc
FLOW_BUILD ?= build/flow
NUM_CORES := 8
export NUM_CORES BUILD
export PYTHON_EXE ?= /opt/eda/bin/python3

OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_CORES)

# Kit cells that are never used: the platform's list, plus DFFHQx4, which has
# no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	DESIGN_JSON=$(abspath $(DESIGN_JSON)) \
	WORK_HOME=$(abspath $(FLOW_BUILD)) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE)"
ORFS_RESULTS := $(FLOW_BUILD)/results/asap7/rmsc/base
ORFS_REPORTS := $(FLOW_BUILD)/reports/asap7/rmsc/base

RTL := $(shell python3 -c 'import json, os, sys; d = json.load(open(sys.argv[1])); print(" ".join(os.path.join(os.path.dirname(sys.argv[1]), f) for f in d["files"]))' $(DESIGN_JSON))
COMMON := flow/open.tcl flow/settings.tcl

.PHONY: all synth floorplan pdn scan place ci ci-model ci-function ci-frame-start ci-equiv ci-physical ci-flow check-floorplan check-spares-faults clean FORCE
all: place

# Content stamps
# A stamp is rewritten only when the checksums of its inputs change, so a
# touched but unchanged file reruns nothing.
$(BUILD)/%.sum: FORCE
	@mkdir -p $(BUILD)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Each stage runs its script on the database of the stage before and keeps
# its log beside its output.
define stage
	@echo "stage $(1)"
	@/usr/bin/time -f "stage $(1) %e s" $(OPENROAD) flow/$(1).tcl > $(BUILD)/$(1).log 2>&1 \
		|| (tail -n 30 $(BUILD)/$(1).log; exit 1)
	@tail -n 1 $(BUILD)/$(1).log
endef

# Synthesis
$(BUILD)/synth.sum: $(RTL) flow/config.mk $(DESIGN_JSON)

synth: $(BUILD)/1_synth.v

$(BUILD)/1_synth.v: $(BUILD)/synth.sum
	rm -f $(ORFS_RESULTS)/1_*
	/usr/bin/time -f "stage synth %e s" $(ORFS) do-yosys-canonicalize do-yosys > $(BUILD)/synth.log 2>&1 \
		|| (tail -n 30 $(BUILD)/synth.log; exit 1)
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_REPORTS)/synth_stat.txt $(BUILD)/synth_stat.txt

# Floorplan
$(BUILD)/floorplan.sum: $(BUILD)/1_synth.v flow/floorplan.tcl $(COMMON)

floorplan: $(BUILD)/2_floorplan.odb

$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.sum
	$(call stage,floorplan)

# Power grid
$(BUILD)/pdn.sum: $(BUILD)/2_floorplan.odb flow/pdn.tcl $(COMMON)

pdn: $(BUILD)/3_pdn.odb

$(BUILD)/3_pdn.odb: $(BUILD)/pdn.sum
	$(call stage,pdn)

# Scan flops
$(BUILD)/scan_insert.sum: $(BUILD)/3_pdn.odb flow/scan_insert.tcl $(COMMON)

scan: $(BUILD)/3_scan.odb

$(BUILD)/3_scan.odb: $(BUILD)/scan_insert.sum
	$(call stage,scan_insert)

# Placement
$(BUILD)/global_place.sum: $(BUILD)/3_scan.odb flow/global_place.tcl constraints/func.sdc $(COMMON)
$(BUILD)/spares.sum: $(BUILD)/4_1_global_place.odb flow/spares.tcl constraints/func.sdc $(COMMON)
$(BUILD)/scan_stitch.sum: $(BUILD)/4_1_spares.odb flow/scan_stitch.tcl constraints/func.sdc $(COMMON)
$(BUILD)/repair.sum: $(BUILD)/4_2_scan_chains.odb flow/repair.tcl constraints/func.sdc $(COMMON)
$(BUILD)/detail_place.sum: $(BUILD)/4_3_repair.odb flow/detail_place.tcl $(COMMON)
$(BUILD)/report_place.sum: $(BUILD)/4_4_detail_place.odb flow/report_place.tcl constraints/func.sdc scripts/layout_image.py $(COMMON)

place: $(BUILD)/place_summary.txt

$(BUILD)/4_1_global_place.odb: $(BUILD)/global_place.sum
	$(call stage,global_place)

$(BUILD)/4_1_spares.odb: $(BUILD)/spares.sum
	$(call stage,spares)

$(BUILD)/4_2_scan_chains.odb: $(BUILD)/scan_stitch.sum
	$(call stage,scan_stitch)

$(BUILD)/4_3_repair.odb: $(BUILD)/repair.sum
	$(call stage,repair)

$(BUILD)/4_4_detail_place.odb: $(BUILD)/detail_place.sum
	$(call stage,detail_place)

$(BUILD)/place_summary.txt: $(BUILD)/report_place.sum
	$(call stage,report_place)

# Continuous integration
# Synthesis through global placement and stitching. Each stage stops on an
# SDC warning, an open check_setup item, an illegal placement or an
# unconnected supply, and the floorplan check holds the result to the
# floorplan and scan targets.
ci-flow: $(BUILD)/4_2_scan_chains.odb check-floorplan check-spares-faults

check-floorplan: $(BUILD)/4_2_scan_chains.odb
	$(OPENROAD) scripts/check_floorplan.tcl

check-spares-faults: $(BUILD)/4_2_scan_chains.odb
	tests/spares/run.sh

# The checks that run on every landing: the model's own tests, the bench
# with coverage and mutants, the faults planted in FRAME_START, the
# equivalence proofs of the mutants that no test can catch with the checks
# of the modules that they rely on, the flow through global placement with
# the early sign-off of its constraints, and the four-state simulation.
ci:
	$(MAKE) --no-print-directory -j 2 ci-function ci-frame-start ci-equiv ci-physical

ci-model:
	python3 -m pytest -q model/test_model.py

ci-function: ci-model
	signoff run signoff/rmsc.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci-function

# Each planted FRAME_START fault must fail the bench in the runs that its
# patch names.
ci-frame-start:
	bash tests/frame_start/run.sh

# Two proofs run at a time, each as two solver jobs. Every proof runs even
# after one fails, and xargs then ends non-zero.
EQUIV_PROOFS := engine_margin read_counted ratio_saturation load_stage \
	best_reset quad_reset short_read_any tile_read_write \
	stage_a_gate band_info_reader fetch_reader write_reader \
	gate_margin read_behind write_lead

ci-equiv:
	printf '%s\n' $(EQUIV_PROOFS) | xargs -P 2 -n 1 bash tests/equiv/run.sh

ci-physical: ci-flow
	signoff run signoff/rmsc.toml --early $(BUILD)/4_2_scan_chains.odb -j 4 --out build/signoff/ci-early
	bash tests/xprop/run.sh

clean:
	rm -rf $(BUILD) $(FLOW_BUILD)

# flow/eco.mk, the release 1.3 ECO on release 1.2's layout, is not
# included. It builds at commit bf3571b.
-include flow/backend.mk
