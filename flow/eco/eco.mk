# Release 1.2: a metal-only ECO on the routed top of release 1.1. The frozen design's RTL,
# benches, vectors and stage scripts stay as they are; the patches in eco/ are applied to a
# copy of the sources, and every ECO stage works in build/eco.
ECO := build/eco
ECO_SOURCE := $(ECO)/source
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCE_INPUTS := $(sort $(wildcard rtl/*.sv tb/*.sv model/*.py tests/*.py tests/cases/* macros/*.sv)) $(ECO_PATCHES)

.PHONY: eco-source

eco-source: $(ECO_SOURCE)/applied

# patched copy of the sources, with the vectors written again by the patched generator
$(ECO)/source.sum: FORCE
	$(call checksum,$(ECO_SOURCE_INPUTS),)

$(ECO_SOURCE)/applied: $(ECO)/source.sum
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb tests model macros $(ECO_SOURCE)/
	rm -rf $(ECO_SOURCE)/model/__pycache__
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || exit 1; \
	done
	python3 $(ECO_SOURCE)/tests/gen_cases.py
	printf '%s\n' $(ECO_PATCHES) > $@

# The patched RTL synthesized with release 1.1's settings, in a folder of its own: the
# sign-off's reference for the ECO, and the source of the changed registers' cones.
ECO_RTL := $(CURDIR)/$(ECO_SOURCE)/rtl
ECO_OWN_RTL := $(foreach file,$(filter-out estimator_pkg.sv lane_tile.sv tile_%.sv,$(notdir $(sort $(wildcard rtl/*.sv)))),$(ECO_RTL)/$(file))
ECO_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/estimator/config.mk WORK_HOME=$(ECO)/orfs \
  NUM_CORES=1 DONT_USE_CELLS='$(DONT_USE_CELLS)' \
  VERILOG_FILES='$(ECO_RTL)/estimator_pkg.sv $(ECO_OWN_RTL) $(CURDIR)/$(TOP)/lane_tile_ports.v'
ECO_NETLIST := $(ECO)/orfs/results/asap7/estimator/base/1_2_yosys.v

.PHONY: eco-synth

eco-synth: $(ECO)/synth.v

$(ECO)/synth.sum: $(ECO_SOURCE)/applied $(TOP)/lane_tile_ports.v FORCE
	$(call checksum,$(wildcard $(ECO_SOURCE)/rtl/*.sv) $(TOP)/lane_tile_ports.v flow/estimator/config.mk flow/estimator/keep_encoding.tcl constraints/estimator_func.sdc,$(ASAP7_USE_VT) $(DONT_USE_CELLS))

$(ECO)/synth.v: $(ECO)/synth.sum
	@$(ECO_ORFS) clean_synth > /dev/null
	$(call final_stage,$(ECO),synth,TMPDIR=/tmp $(ECO_ORFS) $(ECO_NETLIST))
	cp $(ECO_NETLIST) $@

# the changed registers' cones over the routed top's nets, mapped onto the spare kinds
.PHONY: eco-patch eco-route eco-final eco-reports

eco-patch: $(ECO)/patch.tsv

$(ECO)/patch.sum: $(ECO)/synth.v $(TOP)/synth.v FORCE
	$(call checksum,$(TOP)/synth.v $(ECO)/synth.v $(TOP)/lane_tile_ports.v flow/eco/cones.py,)

$(ECO)/patch.tsv: $(ECO)/patch.sum
	$(call final_stage,$(ECO),cones,python3 flow/eco/cones.py --old $(TOP)/synth.v --new $(ECO)/synth.v \
	  --tile-ports $(TOP)/lane_tile_ports.v --work $(ECO)/cones --patch $@)

# The patch on spare cells of the routed top of release 1.1, routed by the wire-keeping stage.
# Its thread count is in the checksum, because the router's result depends on it. The stage's
# check rounds are raised from 10 to 25: in the trial on the top of runs/028 one finding was
# left after the tenth, and the stage then routes every net again, which no metal-only change
# may do.
ECO_ROUTE_ROUNDS := 25
eco-route: $(ECO)/eco_routed.odb

$(ECO)/route.sum: $(ECO)/patch.tsv $(FINAL_TOP)/final.odb FORCE
	$(call checksum,$(ECO)/patch.tsv $(FINAL_TOP)/final.odb flow/eco/apply.tcl flow/eco/place_patch.py flow/common/spare_cells.tcl flow/common/routing.tcl flow/common/eco_route.tcl flow/common/eco_route_finish.tcl scripts/eco_route_sessions.sh $(TOP_COMMON),$(TOP_THREADS) $(ECO_ROUTE_ROUNDS))

$(ECO)/eco_routed.odb: $(ECO)/route.sum
	$(call final_stage,$(ECO),apply,ECO_START=$(FINAL_TOP)/final.odb ECO_PATCH=$(ECO)/patch.tsv $(TOP_OPENROAD) flow/eco/apply.tcl)
	$(call final_stage,$(ECO),eco_route,ECO_DESIGN=eco ECO_STAGE=eco ECO_ROUTE_ROUNDS=$(ECO_ROUTE_ROUNDS) ECO_SIGNAL_LAYERS=M2-M7 ECO_CLOCK_LAYERS=M4-M7 scripts/eco_route_sessions.sh $(TOP_OPENROAD) flow/common/eco_route_finish.tcl)

# views and GDS of the changed top, with the tile's GDS merged as in release 1.1
eco-final: $(ECO)/final.gds $(ECO)/final.v $(ECO)/final.spef $(ECO)/reports/spares.tsv

$(ECO)/final.sum: $(ECO)/eco_routed.odb FORCE
	$(call checksum,$(ECO)/eco_routed.odb flow/common/final.tcl flow/common/spare_cells.tcl flow/common/asap7.tcl $(FINAL_KIT)/rcx_patterns.rules,)

$(ECO)/final.odb $(ECO)/final.def $(ECO)/final.v $(ECO)/final.spef &: $(ECO)/final.sum
	$(call final_stage,$(ECO),final,FINAL_DESIGN=estimator FINAL_DB=$(ECO)/eco_routed.odb FINAL_DIR=$(ECO) $(OPENROAD) flow/common/final.tcl)

# The tile's copy for the merge is written by the top's own stream, so that stream comes first.
$(ECO)/gds.sum: $(ECO)/final.def $(FINAL_TOP)/final.gds $(FINAL_TOP_LEFS) $(FINAL_CELL_GDS) $(FINAL_STREAM_SCRIPTS) FORCE
	$(call checksum,$(filter-out FORCE $(FINAL_TOP)/final.gds,$^) $(FINAL_TOP)/lane_tile.gds,$(FINAL_SIGNAL_VIAS) $(FINAL_TOP_EMPTY))

$(ECO)/final.gds: $(ECO)/gds.sum
	$(call final_technology,$(ECO),$(FINAL_TOP_LEFS))
	$(call final_stream,$(ECO),estimator,$(FINAL_CELL_GDS) $(FINAL_TOP)/lane_tile.gds,$(FINAL_TOP_EMPTY))

# timing of the changed top on its extraction, one corner and mode a session
ECO_REPORTS := $(foreach corner,ss ff,$(foreach mode,func shift,$(ECO)/reports/$(corner)_$(mode)_setup_endpoints.rpt))

eco-reports: $(ECO_REPORTS)

$(ECO)/reports/%_setup_endpoints.rpt: $(ECO)/final.spef flow/eco/timing.tcl
	$(call final_stage,$(ECO),timing_$*,REPORT_CORNER=$(shell echo $* | cut -d_ -f1 | tr a-z A-Z) REPORT_MODE=$(lastword $(subst _, ,$*)) $(TOP_ENV) $(OPENROAD) flow/eco/timing.tcl)

# the project's own checks on the changed top, in a folder of their own
.PHONY: checks-eco eco-gds-layers

checks-eco: $(ECO)/final.odb
	$(MAKE) --no-print-directory checks CHECKS=$(ECO)/checks CHECK_TOP_DB=$(CURDIR)/$(ECO)/final.odb

# The change against release 1.1's top, both streamed with the tile merged: no layer below M1
# may change at the top, and no layer at all in the tile's cell.
eco-gds-layers: $(ECO)/final.gds
	@mkdir -p $(ECO)/checks
	$(PYTHON_EXE) scripts/gds_layers_diff.py --threads 2 $(FINAL_TOP)/final.gds $(ECO)/final.gds | tee $(ECO)/checks/gds_layers.txt
	$(PYTHON_EXE) scripts/gds_layers_diff.py --threads 2 --top lane_tile --allow none $(FINAL_TOP)/final.gds $(ECO)/final.gds \
	  | tee $(ECO)/checks/gds_layers_tile.txt
	@grep -q "^PASS" $(ECO)/checks/gds_layers.txt && grep -q "^PASS gds layers: no layer changed" $(ECO)/checks/gds_layers_tile.txt

# every spare of the changed top by kind and lane region, used or free
$(ECO)/reports/spares.tsv: $(ECO)/final.odb flow/eco/spares.tcl
	$(call final_stage,$(ECO),spares,SPARE_DB=$(ECO)/final.odb SPARE_REPORT=$@ $(OPENROAD) flow/eco/spares.tcl)

# picture of the changed top: the used spares and their nets over the free spares and blocks
.PHONY: eco-picture

eco-picture: $(ECO)/final.odb flow/eco/picture_boxes.tcl scripts/layout_picture.py
	PICTURE_DB=$(ECO)/final.odb PICTURE_BOXES=$(ECO)/picture_boxes.txt $(OPENROAD) flow/eco/picture_boxes.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(ECO)/picture_boxes.txt $(ECO)/eco_picture.png 2400

# Hand-off views of release 1.1 in a folder of their own, and the two releases' abstracts
# compared: a metal-only change inside the outline leaves the abstract as it was.
.PHONY: handoff-1.1 handoff-lef-compare

handoff-1.1:
	$(MAKE) --no-print-directory handoff HANDOFF_TOP_DIR=$(FINAL_TOP) HANDOFF_OUT=build/handoff_1_1

handoff-lef-compare:
	$(MAKE) --no-print-directory build/handoff_1_1/estimator.lef HANDOFF_TOP_DIR=$(FINAL_TOP) HANDOFF_OUT=build/handoff_1_1
	$(MAKE) --no-print-directory build/handoff/estimator.lef
	@if cmp build/handoff_1_1/estimator.lef build/handoff/estimator.lef; then \
	  echo "PASS handoff LEF: release 1.2's abstract equals release 1.1's"; \
	else \
	  diff build/handoff_1_1/estimator.lef build/handoff/estimator.lef | head -20; \
	  echo "FAIL handoff LEF: the abstracts differ"; exit 1; fi
