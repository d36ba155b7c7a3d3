TOP := build/estimator
TOP_TILE_RTL := rtl/estimator_pkg.sv rtl/clock_gate.sv $(sort $(wildcard rtl/tile_*.sv)) rtl/lane_tile.sv
TOP_RTL := $(filter-out rtl/lane_tile.sv $(wildcard rtl/tile_*.sv),$(sort $(wildcard rtl/*.sv)))
TOP_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/estimator/config.mk WORK_HOME=$(TOP)/orfs \
  NUM_CORES=1 DONT_USE_CELLS='$(DONT_USE_CELLS)'
TOP_NETLIST := $(TOP)/orfs/results/asap7/estimator/base/1_2_yosys.v
# The floorplan, placement, tree and routing take the tile's early views, so that they can run
# while the tile is routed; the last repair and everything after it take its routed views.
TOP_TILE_LEF := $(TILE_EARLY)/lane_tile.lef
TOP_TILE_FINAL_LEF := build/lane_tile/views/lane_tile.lef
TOP_EARLY_LIB := $(TILE_EARLY)/lane_tile_ss.lib
TOP_EARLY_LIB_FF := $(TILE_EARLY)/lane_tile_ff.lib
TOP_TILE_LIB := build/lane_tile/views/lane_tile_ss.lib
TOP_TILE_LIB_FF := build/lane_tile/views/lane_tile_ff.lib
TOP_COMMON := flow/common/asap7.tcl
TOP_EARLY_COMMON := $(TOP_COMMON) flow/estimator/stage_procs.tcl constraints/estimator_func.sdc $(TOP_EARLY_LIB) $(TOP_EARLY_LIB_FF)
TOP_STAGE_COMMON := $(TOP_COMMON) flow/estimator/stage_procs.tcl constraints/estimator_func.sdc $(TOP_TILE_LIB) $(TOP_TILE_LIB_FF)
TOP_EARLY_ENV := TILE_LEF=$(TOP_TILE_LEF) TILE_LIB=$(TOP_EARLY_LIB) TILE_LIB_FF=$(TOP_EARLY_LIB_FF) TILE_VIEW_STAGE=$(TILE_EARLY_STAGE)
TOP_ENV := TILE_LEF=$(TOP_TILE_FINAL_LEF) TILE_LIB=$(TOP_TILE_LIB) TILE_LIB_FF=$(TOP_TILE_LIB_FF) TILE_VIEW_STAGE=$(TILE_VIEW_STAGE)

.PHONY: top-early top-synth top-floorplan top-pdn top-place top-cts top-route top-eco top-pin-order FORCE

top-early top-synth: $(TOP)/synth.v
	@grep -E "Chip area|cells$$" $(TOP)/orfs/reports/asap7/estimator/base/synth_stat.txt | tail -3

top-floorplan: $(TOP)/floorplan.odb
top-pdn: $(TOP)/pdn.odb $(TOP)/power_sources.toml
top-place: $(TOP)/placed.odb

# clock reports of a stage at each corner
TOP_STAGE_REPORTS = $(foreach corner,ss ff,$(TOP)/reports/$(1)_$(corner)_clock.rpt)

top-cts: $(TOP)/cts.odb $(call TOP_STAGE_REPORTS,cts)
top-route: $(TOP)/routed.odb $(call TOP_STAGE_REPORTS,route)
top-eco: $(TOP)/eco.odb $(call TOP_STAGE_REPORTS,eco)

top-pin-order: $(TOP)/synth.v
	tclsh flow/estimator/pin_order_doc.tcl > doc/pin_order.rst

# Each stage runs again only when the checksum of its inputs changes. The .sum file is
# written on every run but keeps its date while its content stays the same.
define top_checksum
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# A stage whose parasitics name an object that the reader cannot find fails, since that net is
# then timed without its wire.
define top_stage
	@mkdir -p $(TOP)/logs
	@echo "== estimator $(1)"
	@start=$$(date +%s); \
	$(2) 2>&1 | tee $(TOP)/logs/$(1).log > /dev/null || { tail -40 $(TOP)/logs/$(1).log; exit 1; }; \
	if grep -q -E '\[WARNING STA-16(48|50|52)\]' $(TOP)/logs/$(1).log; then \
	  grep -m 3 -E '\[WARNING STA-16(48|50|52)\]' $(TOP)/logs/$(1).log; \
	  echo "FAIL: $(1) left parasitics unread"; exit 1; fi; \
	echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(TOP)/stage_times.log
endef

# The tile enters synthesis as its port list, which keeps its date while the ports stay the same.
$(TOP)/lane_tile_ports.v: $(TOP_TILE_RTL)
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -lib -setattr liberty_cell $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib; \
	  read_slang --top lane_tile --ignore-assertions $(TOP_TILE_RTL); delete =A:liberty_cell; \
	  setattr -mod -unset src; setattr -unset src; blackbox lane_tile; write_verilog -blackboxes $@.new"
	@if cmp -s $@.new $@; then rm $@.new; touch -c $@; else mv $@.new $@; fi

# synthesis, with the tile as a black box
$(TOP)/synth.sum: $(TOP)/lane_tile_ports.v FORCE
	$(call top_checksum,$(TOP_RTL) $(TOP)/lane_tile_ports.v flow/estimator/config.mk flow/estimator/keep_encoding.tcl constraints/estimator_func.sdc,$(ASAP7_USE_VT) $(DONT_USE_CELLS))

$(TOP)/synth.v: $(TOP)/synth.sum
	@$(TOP_ORFS) clean_synth > /dev/null
	$(call top_stage,synth,TMPDIR=/tmp $(TOP_ORFS) $(TOP_NETLIST))
	cp $(TOP_NETLIST) $@

# floorplan: scan flops, outline, macros, pins, rows and lane regions
$(TOP)/floorplan.sum: $(TOP)/synth.v FORCE
	$(call top_checksum,$(TOP)/synth.v $(TOP_TILE_LEF) flow/estimator/floorplan.tcl flow/estimator/pins.tcl flow/common/scan_swap.tcl $(TOP_COMMON),$(ASAP7_USE_VT))

$(TOP)/floorplan.odb: $(TOP)/floorplan.sum
	$(call top_stage,floorplan,$(TOP_EARLY_ENV) $(TOP_OPENROAD) flow/estimator/floorplan.tcl)

# power grid and the bump feed points for sign-off
$(TOP)/pdn.sum: $(TOP)/floorplan.odb FORCE
	$(call top_checksum,$(TOP)/floorplan.odb flow/estimator/pdn.tcl $(TOP_COMMON),)

$(TOP)/pdn.odb $(TOP)/power_sources.toml &: $(TOP)/pdn.sum
	$(call top_stage,pdn,$(TOP_EARLY_ENV) $(TOP_OPENROAD) flow/estimator/pdn.tcl)

# placement with the macros fixed, chains stitched after global placement
$(TOP)/placed.sum: $(TOP)/pdn.odb FORCE
	$(call top_checksum,$(TOP)/pdn.odb $(TOP_EARLY_LIB) flow/estimator/place.tcl flow/common/reports.tcl flow/common/scan_stitch.tcl flow/common/spare_cells.tcl $(TOP_COMMON) constraints/estimator_func.sdc,$(ASAP7_USE_VT) $(DONT_USE_CELLS))

$(TOP)/placed.odb: $(TOP)/placed.sum
	$(call top_stage,place,$(TOP_EARLY_ENV) $(TOP_OPENROAD) flow/estimator/place.tcl)

# clock tree, tile pre-skew and timing repair
$(TOP)/cts.sum: $(TOP)/placed.odb FORCE
	$(call top_checksum,$(TOP)/placed.odb flow/estimator/cts.tcl flow/estimator/clock_balance.tcl $(TOP_EARLY_COMMON),$(ASAP7_USE_VT) $(DONT_USE_CELLS) $(TILE_EARLY_STAGE))

$(TOP)/cts.odb: $(TOP)/cts.sum
	$(call top_stage,cts,$(TOP_EARLY_ENV) $(TOP_OPENROAD) flow/estimator/cts.tcl)

# global and detailed routing and fill, with the thread count in the checksum because the router's result depends on it
$(TOP)/routed.sum: $(TOP)/cts.odb FORCE
	$(call top_checksum,$(TOP)/cts.odb flow/estimator/route.tcl flow/common/routing.tcl $(TOP_EARLY_COMMON),$(ASAP7_USE_VT) $(DONT_USE_CELLS) $(TOP_THREADS))

$(TOP)/routed.odb: $(TOP)/routed.sum
	$(call top_stage,route,$(TOP_EARLY_ENV) $(TOP_OPENROAD) flow/estimator/route.tcl)

# timing and clock reports after each stage, one corner a session
$(TOP)/reports/cts_reports.sum: $(TOP)/cts.odb FORCE
	$(call top_checksum,$(TOP)/cts.odb flow/estimator/stage_reports.tcl $(TOP_EARLY_COMMON),$(ASAP7_USE_VT) $(TILE_EARLY_STAGE))

$(call TOP_STAGE_REPORTS,cts) &: $(TOP)/reports/cts_reports.sum
	$(call top_stage,cts_report_ss,REPORT_STAGE=cts REPORT_CORNER=SS $(TOP_EARLY_ENV) $(TOP_OPENROAD) flow/estimator/stage_reports.tcl)
	$(call top_stage,cts_report_ff,REPORT_STAGE=cts REPORT_CORNER=FF $(TOP_EARLY_ENV) $(TOP_OPENROAD) flow/estimator/stage_reports.tcl)

$(TOP)/reports/route_reports.sum: $(TOP)/routed.odb FORCE
	$(call top_checksum,$(TOP)/routed.odb flow/estimator/stage_reports.tcl $(TOP_EARLY_COMMON),$(ASAP7_USE_VT) $(TILE_EARLY_STAGE))

$(call TOP_STAGE_REPORTS,route) &: $(TOP)/reports/route_reports.sum
	$(call top_stage,route_report_ss,REPORT_STAGE=route REPORT_CORNER=SS $(TOP_EARLY_ENV) $(TOP_OPENROAD) flow/estimator/stage_reports.tcl)
	$(call top_stage,route_report_ff,REPORT_STAGE=route REPORT_CORNER=FF $(TOP_EARLY_ENV) $(TOP_OPENROAD) flow/estimator/stage_reports.tcl)

$(TOP)/reports/eco_reports.sum: $(TOP)/eco.odb FORCE
	$(call top_checksum,$(TOP)/eco.odb flow/estimator/stage_reports.tcl $(TOP_STAGE_COMMON),$(ASAP7_USE_VT) $(TILE_VIEW_STAGE))

$(call TOP_STAGE_REPORTS,eco) &: $(TOP)/reports/eco_reports.sum
	$(call top_stage,eco_report_ss,REPORT_STAGE=eco REPORT_CORNER=SS $(TOP_ENV) $(TOP_OPENROAD) flow/estimator/stage_reports.tcl)
	$(call top_stage,eco_report_ff,REPORT_STAGE=eco REPORT_CORNER=FF $(TOP_ENV) $(TOP_OPENROAD) flow/estimator/stage_reports.tcl)

# Last repair on the extracted routed top with the tile's routed views, with only its changed
# nets routed again. The tile's abstract that the top was placed and routed with must be the
# routed tile's, byte for byte: sign-off's macro check compares them.
$(TOP)/eco.sum: $(TOP)/routed.odb FORCE
	$(call top_checksum,$(TOP)/routed.odb $(TOP_TILE_LEF) $(TOP_TILE_FINAL_LEF) flow/estimator/eco.tcl flow/estimator/eco_hold.tcl flow/estimator/clock_balance.tcl flow/estimator/clock_slew.tcl flow/common/routing.tcl flow/common/eco_route.tcl flow/common/eco_route_finish.tcl scripts/eco_route_sessions.sh flow/common/extract.tcl flow/estimator/eco_swaps.tcl flow/common/flavor_swap.tcl flow/estimator/flavor_hold.tcl flow/common/flavor_apply.tcl $(TOP_STAGE_COMMON),$(ASAP7_USE_VT) $(DONT_USE_CELLS) $(TOP_THREADS))

$(TOP)/eco.odb: $(TOP)/eco.sum
	@cmp $(TOP_TILE_LEF) $(TOP_TILE_FINAL_LEF) || { echo "FAIL: the routed tile's abstract differs from the one the top was placed with"; exit 1; }
	$(call top_stage,eco_parasitics,EXTRACT_DB=$(TOP)/routed.odb EXTRACT_SPEF=$(TOP)/routed.spef $(TOP_OPENROAD) flow/common/extract.tcl)
	$(call top_stage,eco,$(TOP_ENV) $(TOP_OPENROAD) flow/estimator/eco.tcl)
	$(call top_stage,eco_route,ECO_DESIGN=estimator ECO_STAGE=eco ECO_SIGNAL_LAYERS=M2-M7 ECO_CLOCK_LAYERS=M4-M7 scripts/eco_route_sessions.sh $(TOP_OPENROAD) flow/common/eco_route_finish.tcl)
	$(call top_stage,eco_hold_parasitics,EXTRACT_DB=$(TOP)/eco_routed.odb EXTRACT_SPEF=$(TOP)/eco_routed.spef $(TOP_OPENROAD) flow/common/extract.tcl)
	$(call top_stage,eco_hold,$(TOP_ENV) $(TOP_OPENROAD) flow/estimator/eco_hold.tcl)
	$(call top_stage,eco_hold_route,sh -c 'if [ -f $(TOP)/eco_hold_changed.odb ]; then ECO_DESIGN=estimator ECO_STAGE=eco_hold ECO_SIGNAL_LAYERS=M2-M7 ECO_CLOCK_LAYERS=M4-M7 scripts/eco_route_sessions.sh $(TOP_OPENROAD) flow/common/eco_route_finish.tcl; else echo "eco hold: no change to route"; fi')
	$(call top_stage,eco_swap_choice,$(TOP_ENV) $(TOP_OPENROAD) flow/estimator/eco_swaps.tcl)
	$(call top_stage,eco_swaps,FLAVOR_DB_IN=$(TOP)/eco_hold_routed.odb FLAVOR_SWAPS=$(TOP)/eco_swaps.txt FLAVOR_DB_OUT=$@ $(TOP_OPENROAD) flow/common/flavor_apply.tcl)

# dead scan tie chains removed and the tree's nets renamed apart from its buffers
$(TOP)/finished.sum: $(TOP)/eco.odb FORCE
	$(call top_checksum,$(TOP)/eco.odb flow/estimator/finish.tcl flow/common/dead_cells.tcl $(TOP_COMMON),$(ASAP7_USE_VT))

$(TOP)/finished.odb: $(TOP)/finished.sum
	$(call top_stage,finish,$(TOP_OPENROAD) flow/estimator/finish.tcl)
