SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 4
export THREADS
export ASAP7_USE_VT ?= LVT SLVT
# on the command line too, because the platform's config overwrites it
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
# The top's stages may take more threads once the tile is routed; the default keeps both
# levels at THREADS when they run side by side.
TOP_THREADS ?= $(THREADS)
export TOP_THREADS
TOP_OPENROAD := THREADS=$(TOP_THREADS) openroad -no_init -no_splash -threads $(TOP_THREADS) -exit
TILE := build/lane_tile
TILE_RTL := rtl/estimator_pkg.sv rtl/clock_gate.sv $(sort $(wildcard rtl/tile_*.sv)) rtl/lane_tile.sv
TILE_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/lane_tile/config.mk WORK_HOME=$(TILE)/orfs \
  NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE_CELLS)'
TILE_NETLIST := $(TILE)/orfs/results/asap7/lane_tile/base/1_2_yosys.v
COMMON_TCL := flow/common/asap7.tcl

.PHONY: tile-synth tile-place ci-flow ci-top-floorplan check-floorplan clean-tile ci FORCE

tile-synth: $(TILE)/synth.v
	@grep -E "Chip area|cells$$" $(TILE)/orfs/reports/asap7/lane_tile/base/synth_stat.txt | head -3
	@echo "buffers: $$(grep -cE '^\s*(BUF|HB)[A-Za-z0-9]*_ASAP7' $(TILE)/synth.v)"

tile-place: $(TILE)/placed.odb

tile-views: $(TILE)/views/lane_tile.lef $(TILE)/views/lane_tile_ss.lib $(TILE)/views/lane_tile_ff.lib $(TILE)/views/lane_tile_tt.lib

.PHONY: tile-cts tile-route tile-eco tile-views

# clock reports of a stage at each corner
STAGE_REPORTS = $(foreach corner,ss ff tt,$(TILE)/reports/$(1)_$(corner)_clock.rpt)

tile-cts: $(TILE)/cts.odb $(call STAGE_REPORTS,cts)

tile-route: $(TILE)/routed.odb $(call STAGE_REPORTS,route)

tile-eco: $(TILE)/eco.odb $(call STAGE_REPORTS,eco)

# A stage is redone only when the checksum of its inputs changes: each .sum file is rewritten
# on every run, but keeps its date unless its content differs.
define checksum
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# stage run with its log and wall time
define stage
	@mkdir -p $(TILE)/logs
	@echo "== $(1)"
	@start=$$(date +%s); \
	$(2) 2>&1 | tee $(TILE)/logs/$(1).log > /dev/null || { tail -40 $(TILE)/logs/$(1).log; exit 1; }; \
	echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(TILE)/stage_times.log
endef

# synthesis
$(TILE)/synth.sum: $(TILE_RTL) flow/lane_tile/config.mk constraints/lane_tile_func.sdc FORCE
	$(call checksum,$(filter-out FORCE,$^),$(ASAP7_USE_VT) $(DONT_USE_CELLS))

$(TILE)/synth.v: $(TILE)/synth.sum
	@$(TILE_ORFS) clean_synth > /dev/null
	$(call stage,synth,$(TILE_ORFS) $(TILE_NETLIST))
	cp $(TILE_NETLIST) $@

# floorplan with scan flops, taps and pins
$(TILE)/floorplan.sum: $(TILE)/synth.v flow/lane_tile/floorplan.tcl flow/common/scan_swap.tcl flow/lane_tile/pin_order.tcl $(COMMON_TCL) constraints/lane_tile_func.sdc FORCE
	$(call checksum,$(filter-out FORCE,$^),$(ASAP7_USE_VT))

$(TILE)/floorplan.odb: $(TILE)/floorplan.sum
	$(call stage,floorplan,$(OPENROAD) flow/lane_tile/floorplan.tcl)

# power grid
$(TILE)/pdn.sum: $(TILE)/floorplan.odb flow/lane_tile/pdn.tcl $(COMMON_TCL) FORCE
	$(call checksum,$(filter-out FORCE,$^),)

$(TILE)/pdn.odb: $(TILE)/pdn.sum
	$(call stage,pdn,$(OPENROAD) flow/lane_tile/pdn.tcl)

# slice columns
$(TILE)/slice.sum: $(TILE)/pdn.odb flow/lane_tile/slice.tcl $(COMMON_TCL) FORCE
	$(call checksum,$(filter-out FORCE,$^),)

$(TILE)/sliced.odb $(TILE)/slice_sites.tsv &: $(TILE)/slice.sum
	$(call stage,slice,$(OPENROAD) flow/lane_tile/slice.tcl)

# global placement and scan stitching
$(TILE)/global.sum: $(TILE)/sliced.odb flow/lane_tile/global_place.tcl flow/common/scan_stitch.tcl flow/common/spare_cells.tcl $(COMMON_TCL) constraints/lane_tile_func.sdc FORCE
	$(call checksum,$(filter-out FORCE,$^),$(ASAP7_USE_VT) $(DONT_USE_CELLS))

$(TILE)/global.odb: $(TILE)/global.sum
	$(call stage,global_place,$(OPENROAD) flow/lane_tile/global_place.tcl)

# detailed placement and repair
$(TILE)/placed.sum: $(TILE)/global.odb flow/lane_tile/place.tcl flow/common/reports.tcl $(COMMON_TCL) constraints/lane_tile_func.sdc FORCE
	$(call checksum,$(filter-out FORCE,$^),$(ASAP7_USE_VT) $(DONT_USE_CELLS))

$(TILE)/placed.odb: $(TILE)/placed.sum
	$(call stage,place,$(OPENROAD) flow/lane_tile/place.tcl)

# Views for the top, one corner a session. They come from the routed tile with its extracted
# parasitics. CI's top floorplan takes them from placement (TILE_VIEW_STAGE=placed), with the
# same outline and pins and an ideal clock.
TILE_VIEW_STAGE ?= final
TILE_VIEW_INPUTS := $(TILE)/$(TILE_VIEW_STAGE).odb $(if $(filter final,$(TILE_VIEW_STAGE)),$(TILE)/final.spef)
export VIEW_DB := $(TILE)/$(TILE_VIEW_STAGE).odb
export VIEW_SPEF := $(filter %.spef,$(TILE_VIEW_INPUTS))

$(TILE)/views.sum: $(TILE_VIEW_INPUTS) flow/lane_tile/views.tcl $(COMMON_TCL) constraints/lane_tile_func.sdc FORCE
	$(call checksum,$(filter-out FORCE,$^),$(ASAP7_USE_VT))

$(TILE)/views/lane_tile.lef $(TILE)/views/lane_tile_ss.lib &: $(TILE)/views.sum
	$(call stage,views_ss,VIEW_CORNER=SS $(OPENROAD) flow/lane_tile/views.tcl)

$(TILE)/views/lane_tile_ff.lib: $(TILE)/views.sum
	$(call stage,views_ff,VIEW_CORNER=FF $(OPENROAD) flow/lane_tile/views.tcl)

$(TILE)/views/lane_tile_tt.lib: $(TILE)/views.sum
	$(call stage,views_tt,VIEW_CORNER=TT $(OPENROAD) flow/lane_tile/views.tcl)

# Early views for the top's placement, tree and routing, from the tile after its tree
# (TILE_EARLY_STAGE=cts) with its built clock and placement parasitics: the tile's outline,
# pins and insertion delay while the tile itself is routed. The top's last repair, its
# reports and its sign-off take the routed views, and its last repair stops unless both
# abstracts are the same. CI takes them from placement (TILE_EARLY_STAGE=placed), with an
# ideal clock.
TILE_EARLY_STAGE ?= cts
TILE_EARLY := $(TILE)/early_views
TILE_EARLY_ENV := VIEW_DB=$(TILE)/$(TILE_EARLY_STAGE).odb VIEW_SPEF= VIEW_DIR=$(TILE_EARLY) \
  VIEW_CLOCK=$(if $(filter cts,$(TILE_EARLY_STAGE)),propagated,ideal)

.PHONY: tile-early-views
tile-early-views: $(TILE_EARLY)/lane_tile.lef $(TILE_EARLY)/lane_tile_ss.lib $(TILE_EARLY)/lane_tile_ff.lib

$(TILE)/early_views.sum: $(TILE)/$(TILE_EARLY_STAGE).odb flow/lane_tile/views.tcl $(COMMON_TCL) constraints/lane_tile_func.sdc FORCE
	$(call checksum,$(filter-out FORCE,$^),$(ASAP7_USE_VT) $(TILE_EARLY_STAGE))

$(TILE_EARLY)/lane_tile.lef $(TILE_EARLY)/lane_tile_ss.lib &: $(TILE)/early_views.sum
	$(call stage,early_views_ss,VIEW_CORNER=SS $(TILE_EARLY_ENV) $(OPENROAD) flow/lane_tile/views.tcl)

$(TILE_EARLY)/lane_tile_ff.lib: $(TILE)/early_views.sum
	$(call stage,early_views_ff,VIEW_CORNER=FF $(TILE_EARLY_ENV) $(OPENROAD) flow/lane_tile/views.tcl)

# clock tree and timing repair
$(TILE)/cts.sum: $(TILE)/placed.odb $(TILE)/slice_sites.tsv flow/lane_tile/cts.tcl $(COMMON_TCL) constraints/lane_tile_func.sdc FORCE
	$(call checksum,$(filter-out FORCE,$^),$(ASAP7_USE_VT) $(DONT_USE_CELLS))

$(TILE)/cts.odb: $(TILE)/cts.sum
	$(call stage,cts,$(OPENROAD) flow/lane_tile/cts.tcl)

# global and detailed routing and fill, with the thread count in the checksum because the router's result depends on it
$(TILE)/routed.sum: $(TILE)/cts.odb flow/lane_tile/route.tcl flow/common/routing.tcl $(COMMON_TCL) constraints/lane_tile_func.sdc FORCE
	$(call checksum,$(filter-out FORCE,$^),$(ASAP7_USE_VT) $(DONT_USE_CELLS) $(THREADS))

$(TILE)/routed.odb: $(TILE)/routed.sum
	$(call stage,route,$(OPENROAD) flow/lane_tile/route.tcl)

# last repair on the extracted routed tile, with its changed nets routed again
$(TILE)/eco.sum: $(TILE)/routed.odb flow/lane_tile/eco.tcl flow/common/dead_cells.tcl flow/common/routing.tcl flow/common/eco_route.tcl flow/common/eco_route_finish.tcl scripts/eco_route_sessions.sh flow/common/extract.tcl flow/lane_tile/eco_swaps.tcl flow/common/flavor_swap.tcl flow/common/flavor_apply.tcl $(COMMON_TCL) constraints/lane_tile_func.sdc FORCE
	$(call checksum,$(filter-out FORCE,$^),$(ASAP7_USE_VT) $(DONT_USE_CELLS) $(THREADS))

$(TILE)/eco.odb: $(TILE)/eco.sum
	$(call stage,eco_parasitics,EXTRACT_DB=$(TILE)/routed.odb EXTRACT_SPEF=$(TILE)/routed.spef EXTRACT_DEAD_CELLS=1 $(OPENROAD) flow/common/extract.tcl)
	$(call stage,eco,$(OPENROAD) flow/lane_tile/eco.tcl)
	$(call stage,eco_route,ECO_DESIGN=lane_tile ECO_STAGE=eco ECO_SIGNAL_LAYERS=M2-M6 ECO_CLOCK_LAYERS=M4-M6 scripts/eco_route_sessions.sh $(OPENROAD) flow/common/eco_route_finish.tcl)
	$(call stage,eco_swap_choice,$(OPENROAD) flow/lane_tile/eco_swaps.tcl)
	$(call stage,eco_swaps,FLAVOR_DB_IN=$(TILE)/eco_routed.odb FLAVOR_SWAPS=$(TILE)/eco_swaps.txt FLAVOR_DB_OUT=$@ $(OPENROAD) flow/common/flavor_apply.tcl)

# timing and clock reports after each stage, one corner a session
$(TILE)/reports/cts_reports.sum: $(TILE)/cts.odb flow/lane_tile/stage_reports.tcl $(COMMON_TCL) constraints/lane_tile_func.sdc FORCE
	$(call checksum,$(filter-out FORCE,$^),$(ASAP7_USE_VT))

$(call STAGE_REPORTS,cts) &: $(TILE)/reports/cts_reports.sum
	$(call stage,cts_report_ss,REPORT_STAGE=cts REPORT_CORNER=SS $(OPENROAD) flow/lane_tile/stage_reports.tcl)
	$(call stage,cts_report_ff,REPORT_STAGE=cts REPORT_CORNER=FF $(OPENROAD) flow/lane_tile/stage_reports.tcl)
	$(call stage,cts_report_tt,REPORT_STAGE=cts REPORT_CORNER=TT $(OPENROAD) flow/lane_tile/stage_reports.tcl)

$(TILE)/reports/eco_reports.sum: $(TILE)/eco.odb flow/lane_tile/stage_reports.tcl $(COMMON_TCL) constraints/lane_tile_func.sdc FORCE
	$(call checksum,$(filter-out FORCE,$^),$(ASAP7_USE_VT))

$(call STAGE_REPORTS,eco) &: $(TILE)/reports/eco_reports.sum
	$(call stage,eco_report_ss,REPORT_STAGE=eco REPORT_CORNER=SS $(OPENROAD) flow/lane_tile/stage_reports.tcl)
	$(call stage,eco_report_ff,REPORT_STAGE=eco REPORT_CORNER=FF $(OPENROAD) flow/lane_tile/stage_reports.tcl)
	$(call stage,eco_report_tt,REPORT_STAGE=eco REPORT_CORNER=TT $(OPENROAD) flow/lane_tile/stage_reports.tcl)

$(TILE)/reports/route_reports.sum: $(TILE)/routed.odb flow/lane_tile/stage_reports.tcl $(COMMON_TCL) constraints/lane_tile_func.sdc FORCE
	$(call checksum,$(filter-out FORCE,$^),$(ASAP7_USE_VT))

$(call STAGE_REPORTS,route) &: $(TILE)/reports/route_reports.sum
	$(call stage,route_report_ss,REPORT_STAGE=route REPORT_CORNER=SS $(OPENROAD) flow/lane_tile/stage_reports.tcl)
	$(call stage,route_report_ff,REPORT_STAGE=route REPORT_CORNER=FF $(OPENROAD) flow/lane_tile/stage_reports.tcl)
	$(call stage,route_report_tt,REPORT_STAGE=route REPORT_CORNER=TT $(OPENROAD) flow/lane_tile/stage_reports.tcl)

# check run, shown and logged
define check
	@mkdir -p $(TILE)/logs
	$(2) 2>&1 | tee $(TILE)/logs/$(1).log
endef

# CI runs the tile through global placement and holds it to its constraints, supplies and floorplan.
# check_setup runs in the flow's mode only, since OpenSTA stops the clock at a gate whose SE is held at 1.
ci-flow: $(TILE)/global.odb $(TILE)/floorplan.odb $(TILE)/slice_sites.tsv
	$(call check,ci_func,CHECK_DB=$(TILE)/global.odb CHECK_SDC=constraints/lane_tile_func.sdc CHECK_SETUP=1 $(OPENROAD) flow/common/ci_checks.tcl)
	$(call check,ci_shift,CHECK_DB=$(TILE)/global.odb CHECK_SDC=constraints/lane_tile_shift.sdc CHECK_SETUP=0 $(OPENROAD) flow/common/ci_checks.tcl)
	$(call check,ci_floorplan,CHECK_DB=$(TILE)/global.odb FLOORPLAN_DB=$(TILE)/floorplan.odb SLICE_SITES=$(TILE)/slice_sites.tsv $(OPENROAD) scripts/check_floorplan.tcl)

check-floorplan: $(TILE)/placed.odb $(TILE)/floorplan.odb $(TILE)/slice_sites.tsv
	$(call check,check_floorplan,CHECK_DB=$(TILE)/placed.odb FLOORPLAN_DB=$(TILE)/floorplan.odb SLICE_SITES=$(TILE)/slice_sites.tsv $(OPENROAD) scripts/check_floorplan.tcl)

# the test command of the README: what CI runs at every landing
ci:
	bash scripts/ci.sh

# Every level from its RTL to GDS, then sign-off at each level and the project's own checks.
# The top's synthesis runs beside the tile's flow up to its tree, the top's placement, tree and
# routing beside the tile's routing (on the tile's early views), the tile's sign-off beside the
# top's last repair, and the top's sign-off beside the checks. Each verdict is kept beside its
# run's folder, and the target fails unless both levels pass and every own check passes.
.PHONY: signoff signoff-lane-tile signoff-estimator signoff-estimator-eco tile-routed top-routed
signoff:
	$(MAKE) --no-print-directory -j3 tile-early-views top-synth eco-patch
	$(MAKE) --no-print-directory -j2 tile-routed top-routed
	$(MAKE) --no-print-directory -j2 signoff-lane-tile eco-final
	$(MAKE) --no-print-directory -k -j6 signoff-estimator signoff-estimator-eco checks checks-eco eco-reports eco-gds-layers
	@grep -q "^SIGNOFF PASS" build/signoff/lane_tile.log && grep -q "^SIGNOFF PASS" build/signoff/estimator.log \
	  && grep -q "^SIGNOFF PASS" build/signoff/estimator_eco.log

# release 1.1 alone: both levels and their sign-off, without the ECO of release 1.2
.PHONY: signoff-1.1
signoff-1.1:
	$(MAKE) --no-print-directory -j2 tile-early-views top-synth
	$(MAKE) --no-print-directory -j2 tile-routed top-routed
	$(MAKE) --no-print-directory -j2 signoff-lane-tile top-final
	$(MAKE) --no-print-directory -k -j4 signoff-estimator checks
	@grep -q "^SIGNOFF PASS" build/signoff/lane_tile.log && grep -q "^SIGNOFF PASS" build/signoff/estimator.log

# the tile from its tree to its routed views, and the top from its synthesis to its routing
tile-routed:
	$(MAKE) --no-print-directory tile-route tile-eco tile-final
	$(MAKE) --no-print-directory tile-views

top-routed:
	$(MAKE) --no-print-directory top-cts top-route

SIGNOFF_JOBS ?= 6

signoff-lane-tile signoff-estimator signoff-estimator-eco: signoff-%:
	@mkdir -p build/signoff
	signoff run signoff/$(subst -,_,$*).toml -j $(SIGNOFF_JOBS) --record > build/signoff/$(subst -,_,$*).log 2>&1 || true
	@tail -1 build/signoff/$(subst -,_,$*).log

# The release bars at one level (nothing may stand open), in a folder of their own beside the
# sign-off run's.
.PHONY: release-lane-tile release-estimator release-estimator-eco
release-lane-tile release-estimator release-estimator-eco: release-%:
	@mkdir -p build/signoff
	signoff run signoff/$(subst -,_,$*).toml -j $(SIGNOFF_JOBS) --release --out build/signoff/$(subst -,_,$*)_release > build/signoff/$(subst -,_,$*)_release.log 2>&1 || true
	@tail -1 build/signoff/$(subst -,_,$*)_release.log

clean-tile:
	rm -rf $(TILE)

include flow/estimator/estimator.mk
include flow/common/gds.mk
include scripts/checks.mk
include scripts/baseline.mk

# CI holds the top's floorplan to its targets. The tile is placed and its early views written
# first, in their own make run, because the floorplan's checksum reads the tile's abstract.
ci-top-floorplan:
	@$(MAKE) --no-print-directory tile-early-views TILE_EARLY_STAGE=placed
	@$(MAKE) --no-print-directory $(TOP)/floorplan.odb TILE_EARLY_STAGE=placed
	@mkdir -p $(TOP)/logs
	CHECK_DB=$(TOP)/floorplan.odb TILE_LEF=$(TOP_TILE_LEF) $(OPENROAD) scripts/check_top_floorplan.tcl 2>&1 | tee $(TOP)/logs/ci_top_floorplan.log

include flow/handoff/handoff.mk
include flow/eco/eco.mk
