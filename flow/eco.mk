# Release 1.3: the metal-only ECO on release 1.2's routed database

ECO := build/rmsc-eco

# The rules below are the top level's. A sub-make with BUILD set to the
# ECO's folder runs the base rules there and must not see them.
ifneq ($(abspath $(BUILD)),$(abspath $(ECO)))
ECO_SOURCES := $(RTL) tb/rmsc_tb.sv model/rmsc_model.py model/test_model.py doc/spec.rst design.json \
	$(wildcard tests/cases/*/*) eco/apply.sh eco/rtl.patch eco/model.patch eco/bench.patch eco/cases.patch
ECO_STAGE := flow/eco_metal.tcl flow/eco_digest.tcl flow/route_checks.tcl eco/release_1.2.digest eco/access_nets.txt $(COMMON)

.PHONY: eco-sources eco-synth eco-layout eco-start-check eco-digest eco-final-check eco-final-digest signoff-eco eco-picture

$(ECO)/%.sum: FORCE
	@mkdir -p $(ECO)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Patched sources
# The synthesis reads its own copy of the file list, relative to the
# patched tree, since design.json there names paths from the project root.
$(ECO)/sources.sum: $(ECO_SOURCES)

eco-sources: $(ECO)/src/synth.json

$(ECO)/src/synth.json: $(ECO)/sources.sum
	bash eco/apply.sh $(ECO)/src
	cp design.json $@

# Synthesis of the patched RTL with the frozen settings
eco-synth: $(ECO)/1_synth.v

$(ECO)/1_synth.v: $(ECO)/src/synth.json
	$(MAKE) --no-print-directory synth BUILD=$(ECO) DESIGN_JSON=$(ECO)/src/synth.json FLOW_BUILD=build/flow-eco

# ECO stage
# It starts from release 1.2's final database and stops unless that matches
# the committed digest. Release 1.2's spare places and floorplan figures are
# copied beside it for the layout check.
$(ECO)/eco_metal.sum: $(BUILD)/6_final.odb $(ECO_STAGE)

eco-layout: $(ECO)/5_3_eco.odb

$(ECO)/5_3_eco.odb: $(ECO)/eco_metal.sum
	@mkdir -p $(ECO)
	cp $(BUILD)/spare_places.txt $(BUILD)/floorplan.txt $(ECO)/
	@echo "stage eco_metal"
	@rm -f $(ECO)/eco_access_nets.txt
	@# A run that finds a net without pin access lists it and stops; the next run takes it from the start.
	@for attempt in 1 2 3; do \
		BASE_BUILD=$(BUILD) BUILD=$(ECO) ECO_DIGEST=eco/release_1.2.digest /usr/bin/time -f "stage eco_metal %e s" \
			$(OPENROAD) flow/eco_metal.tcl > $(ECO)/eco_metal.log 2>&1 && break; \
		cp $(ECO)/eco_metal.log $(ECO)/eco_metal.attempt$$attempt.log; \
		grep -q 'eco_metal retry' $(ECO)/eco_metal.log && [ $$attempt -lt 3 ] || { tail -n 30 $(ECO)/eco_metal.log; exit 1; }; \
		grep 'eco_metal retry' $(ECO)/eco_metal.log; \
	done
	@grep '^eco_metal drc_markers' $(ECO)/eco_metal.log

# The start check alone, for its fault test. It reads the base database as
# it stands and rebuilds nothing.
eco-start-check:
	@mkdir -p $(ECO)/start_check
	BASE_BUILD=$(BUILD) BUILD=$(ECO)/start_check ECO_DIGEST=eco/release_1.2.digest ECO_CHECK_ONLY=1 \
		$(OPENROAD) flow/eco_metal.tcl

# The committed digest, written from release 1.2's final database
eco-digest:
	BASE_BUILD=$(BUILD) BUILD=$(ECO) ECO_DIGEST=/dev/null ECO_WRITE_DIGEST=eco/release_1.2.digest \
		$(OPENROAD) flow/eco_metal.tcl

# Final database, GDS, timing, views and pictures of the ECO
# The base rules serve with BUILD set to the ECO's folder; -o keeps make from
# rebuilding the ECO database through the base flow's ECO route.
ECO_MAKE := $(MAKE) --no-print-directory BUILD=$(ECO) -o $(ECO)/5_3_eco.odb

$(ECO)/6_final.odb $(ECO)/6_final.gds: $(ECO)/5_3_eco.odb
	$(ECO_MAKE) $(ECO)/6_final.odb $(ECO)/6_final.gds

# Final layout check
# The ECO's final database must give release 1.3's committed digest of every
# cell and of every net's wires and vias. The ECO's sign-off waits for it, so
# a layout that is not the released one fails before it is signed off.
ECO_FINAL_CHECK := flow/eco_final_check.tcl flow/eco_digest.tcl eco/release_1.3.digest $(COMMON)

define eco_final_check
	@echo "stage eco_final_check"
	@BUILD=$(ECO) ECO_DIGEST=eco/release_1.3.digest $(OPENROAD) flow/eco_final_check.tcl > $(ECO)/eco_final_check.log 2>&1 \
		|| (grep -e '^eco_final' -e '^Error' $(ECO)/eco_final_check.log; exit 1)
	@grep '^eco_final' $(ECO)/eco_final_check.log
endef

$(ECO)/final_digest.txt: $(ECO)/6_final.odb $(ECO_FINAL_CHECK)
	$(eco_final_check)
	@grep '^eco_final' $(ECO)/eco_final_check.log > $@

# The final check alone, for its fault test. It reads the ECO's final
# database as it stands and rebuilds nothing.
eco-final-check:
	$(eco_final_check)

# The committed digest of release 1.3, written from the ECO's final database
eco-final-digest:
	BUILD=$(ECO) ECO_WRITE_DIGEST=eco/release_1.3.digest $(OPENROAD) flow/eco_final_check.tcl

# Sign-off of the ECO
# The command and the project's own checks all run on the ECO's build, and
# the target fails if any of them failed.
signoff-eco: $(ECO)/1_synth.v $(ECO)/6_final.odb $(ECO)/6_final.gds $(ECO)/final_digest.txt
	@status=0; \
	$(ECO_MAKE) timing views tracker picture || status=1; \
	$(MAKE) --no-print-directory eco-picture || status=1; \
	$(PYTHON_EXE) scripts/eco_masks.py $(BUILD)/6_final.def $(ECO)/6_final.def | tee $(ECO)/eco_masks.txt || status=1; \
	signoff run signoff/rmsc-eco.toml -D build=$(ECO) $(SIGNOFF_FLAGS) || status=1; \
	BUILD=$(ECO) CHAIN_LOG=$(ECO)/scan_chains.txt scripts/scan_shift.sh || status=1; \
	XPROP_RTL=$(ECO)/src/rtl XPROP_OUT=build/xprop-eco tests/xprop/run.sh || status=1; \
	BUILD=$(ECO) $(OPENROAD) scripts/check_layout.tcl || status=1; \
	$(PYTHON_EXE) scripts/check_reserved_tracks.py $(ECO)/6_final.gds $(ECO)/6_final.def flow/settings.tcl || status=1; \
	$(ECO_MAKE) -k -j 3 NUM_CORES=4 clocks || status=1; \
	exit $$status

# Picture of the ECO nets over the placement
# It is drawn with BUILD set to the ECO's folder, so that its title names
# that folder. It reads the ECO stage's database, whose cells and wires the
# final stage keeps as they are.
eco-picture: $(ECO)/5_3_eco.odb
	$(ECO_MAKE) eco-picture

else
.PHONY: eco-picture
eco-picture: $(BUILD)/eco_nets.png

$(BUILD)/eco_nets.png: $(BUILD)/5_3_eco.odb flow/floorplan_image.tcl flow/eco_image.tcl scripts/layout_image.py
	@echo "stage picture eco nets"
	@ECO_NETS=$(BUILD)/eco_spares.txt $(OPENROAD) flow/floorplan_image.tcl > $(BUILD)/eco_image.log 2>&1 \
		|| (tail -n 30 $(BUILD)/eco_image.log; exit 1)
	@grep '^picture eco' $(BUILD)/eco_image.log
	$(PYTHON_EXE) scripts/layout_image.py $(BUILD)/floorplan_boxes.txt $@ --eco-nets $(BUILD)/eco_nets.txt \
		--title "rmsc release 1.3 ECO, $(PICTURE_RUN), ECO nets over the placement"
endif
