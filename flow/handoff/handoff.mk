HANDOFF_OUT ?= build/handoff
# release 1.2, the ECO on the top of release 1.1; make handoff-1.1 writes that release's views
HANDOFF_TOP_DIR ?= build/eco
HANDOFF_TILE_DIR ?= build/lane_tile

# Inputs by absolute path, so that none of them matches a rule of the flow and starts a
# stage. A missing file stops the target with make's "No rule" error.
HANDOFF_TOP := $(abspath $(HANDOFF_TOP_DIR))
HANDOFF_TILE := $(abspath $(HANDOFF_TILE_DIR))
HANDOFF_KIT := $(FLOW_HOME)/platforms/asap7
HANDOFF_MEMORY_LIBS := $(HANDOFF_KIT)/lib/NLDM/fakeram7_256x32.lib $(HANDOFF_KIT)/lib/NLDM/fakeregfile_128x64.lib
HANDOFF_TOP_FILES := $(HANDOFF_TOP)/final.odb $(HANDOFF_TOP)/final.v $(HANDOFF_TOP)/final.spef
HANDOFF_ENV := HANDOFF_TOP_DIR=$(HANDOFF_TOP) HANDOFF_TILE_DIR=$(HANDOFF_TILE) HANDOFF_OUT=$(HANDOFF_OUT)
HANDOFF_STA := sta -no_init -no_splash -threads $(THREADS) -exit

HANDOFF_VIEWS := $(addprefix $(HANDOFF_OUT)/,estimator.gds estimator.lef estimator.v lane_tile.v memories.v \
  estimator_ss.lib estimator_ss_early.lib estimator_ff.lib estimator_ff_early.lib estimator_all_corners.spef lane_tile_all_corners.spef \
  estimator_func.sdc estimator_shift.sdc model_compare.tsv)

.PHONY: handoff

handoff: $(HANDOFF_VIEWS)
	@column -t -s $$'\t' $(HANDOFF_OUT)/model_compare.tsv
	@echo "handoff views in $(HANDOFF_OUT)"

# stage run with its log and wall time: name, command
define handoff_stage
	@mkdir -p $(HANDOFF_OUT)/logs $(HANDOFF_OUT)/work
	@echo "== handoff $(1)"
	@start=$$(date +%s); \
	$(2) 2>&1 | tee $(HANDOFF_OUT)/logs/$(1).log > /dev/null || { tail -40 $(HANDOFF_OUT)/logs/$(1).log; exit 1; }; \
	echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(HANDOFF_OUT)/stage_times.log
endef

# A read-back fails on any error, on a warning that names an object it can't find, and
# unless it ran to its last line: name, command, last line.
HANDOFF_MISSING := not found|no match|matched nothing|does not exist|can.t find|cannot find|unknown|undefined
define handoff_read_back
	$(call handoff_stage,$(1),$(2))
	@if grep -E "^(Error|ERROR|\[ERROR)" $(HANDOFF_OUT)/logs/$(1).log \
	  || grep -iE "^(Warning|\[WARNING).*($(HANDOFF_MISSING))" $(HANDOFF_OUT)/logs/$(1).log; then \
	  echo "FAIL $(1): see $(HANDOFF_OUT)/logs/$(1).log"; exit 1; fi
	@grep -q "^$(3)" $(HANDOFF_OUT)/logs/$(1).log || { echo "FAIL $(1): did not finish"; exit 1; }
endef

# top GDS with the tiles merged, as the flow streamed it
$(HANDOFF_OUT)/estimator.gds: $(HANDOFF_TOP)/final.gds flow/handoff/gds_read.py
	@mkdir -p $(@D)
	cp $< $@
	$(call handoff_read_back,gds_read,$(PYTHON_EXE) flow/handoff/gds_read.py --gds $@ --top estimator \
	  --block lane_tile --blocks 8 --allow-empty '$(FINAL_TOP_EMPTY)' --kit-gds $(FINAL_CELL_GDS),gds read back)

# abstract of the top
$(HANDOFF_OUT)/estimator.lef: $(HANDOFF_TOP)/final.odb $(HANDOFF_TOP)/final.v flow/handoff/abstract.tcl \
  flow/handoff/abstract_read.tcl flow/handoff/ports.tcl
	$(call handoff_stage,abstract,$(HANDOFF_ENV) $(OPENROAD) flow/handoff/abstract.tcl)
	$(call handoff_read_back,abstract_read,$(HANDOFF_ENV) $(OPENROAD) flow/handoff/abstract_read.tcl,abstract read back)

# netlists of both levels and black boxes of the memories, checked for a complete hierarchy
$(HANDOFF_OUT)/estimator.v: $(HANDOFF_TOP)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_OUT)/lane_tile.v: $(HANDOFF_TILE)/final.v
	@mkdir -p $(@D)
	cp $< $@

HANDOFF_CELL_LIBS := $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
  $(wildcard $(HANDOFF_KIT)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))

$(HANDOFF_OUT)/memories.v: $(HANDOFF_MEMORY_LIBS) $(HANDOFF_OUT)/estimator.v $(HANDOFF_OUT)/lane_tile.v
	$(call handoff_stage,memories,yosys -p "read_liberty -lib $(HANDOFF_MEMORY_LIBS); \
	  write_verilog -noattr -blackboxes $@.new")
	$(call handoff_read_back,hierarchy,yosys -p "read_liberty -lib $(HANDOFF_CELL_LIBS); \
	  read_verilog $@.new $(HANDOFF_OUT)/lane_tile.v $(HANDOFF_OUT)/estimator.v; \
	  hierarchy -check -top estimator; stat -top estimator",End of script)
	mv $@.new $@

# parasitics: the kit has one extraction model, so one SPEF serves every corner
$(HANDOFF_OUT)/estimator_all_corners.spef: $(HANDOFF_TOP)/final.spef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_OUT)/lane_tile_all_corners.spef: $(HANDOFF_TILE)/final.spef
	@mkdir -p $(@D)
	cp $< $@

# Timing models, one corner a session. The writer's Liberty is corrected for the derates by
# the routed top's own timing of each arc and split into late and early libraries, which
# are read back together with a netlist that instantiates the top.
$(HANDOFF_OUT)/work/estimator_wrapper.v: $(HANDOFF_TOP)/final.v flow/handoff/wrapper.tcl flow/handoff/ports.tcl
	@mkdir -p $(@D)
	tclsh flow/handoff/wrapper.tcl $< estimator $@

# the clock-to-output tables are fitted at the constraints' output load and at this one, in fF
HANDOFF_OTHER_LOAD := 30

$(HANDOFF_OUT)/estimator_ss.lib $(HANDOFF_OUT)/estimator_ff.lib: $(HANDOFF_OUT)/estimator_%.lib: \
  $(HANDOFF_TOP_FILES) $(HANDOFF_TILE)/views/lane_tile_%.lib $(HANDOFF_MEMORY_LIBS) \
  $(HANDOFF_OUT)/work/estimator_wrapper.v constraints/estimator_func.sdc $(HANDOFF_OUT)/estimator_func.sdc \
  flow/common/asap7.tcl flow/handoff/model.tcl flow/handoff/model_arcs.tcl flow/handoff/model_correct.py \
  flow/handoff/model_read.tcl flow/handoff/port_timing.tcl flow/handoff/sta_corner.tcl
	$(call handoff_stage,model_$*,HANDOFF_CORNER=$* $(HANDOFF_ENV) $(OPENROAD) flow/handoff/model.tcl)
	$(call handoff_stage,model_arcs_$*,HANDOFF_CORNER=$* $(HANDOFF_ENV) $(HANDOFF_STA) flow/handoff/model_arcs.tcl)
	$(call handoff_stage,model_arcs_$*_$(HANDOFF_OTHER_LOAD)ff,HANDOFF_CORNER=$* HANDOFF_ARCS_LOAD=$(HANDOFF_OTHER_LOAD) \
	  $(HANDOFF_ENV) $(HANDOFF_STA) flow/handoff/model_arcs.tcl)
	$(call handoff_stage,model_correct_$*,$(PYTHON_EXE) flow/handoff/model_correct.py \
	  --written $(HANDOFF_OUT)/work/estimator_$*_written.lib --arcs $(HANDOFF_OUT)/work/estimator_$*_arcs.tsv \
	  --arcs-other-load $(HANDOFF_OUT)/work/estimator_$*_arcs_$(HANDOFF_OTHER_LOAD)ff.tsv \
	  --library estimator_$* --late $@ --early $(HANDOFF_OUT)/estimator_$*_early.lib)
	$(call handoff_read_back,model_read_$*,HANDOFF_CORNER=$* $(HANDOFF_ENV) $(HANDOFF_STA) flow/handoff/model_read.tcl,estimator_$* model read back)

$(HANDOFF_OUT)/estimator_ss_early.lib $(HANDOFF_OUT)/estimator_ff_early.lib: $(HANDOFF_OUT)/estimator_%_early.lib: \
  $(HANDOFF_OUT)/estimator_%.lib
	@test -f $@

# constraints with every value resolved at SS, read back on the final netlist and its parasitics
$(HANDOFF_OUT)/estimator_func.sdc $(HANDOFF_OUT)/estimator_shift.sdc: $(HANDOFF_OUT)/estimator_%.sdc: \
  $(HANDOFF_TOP_FILES) $(HANDOFF_TILE)/views/lane_tile_ss.lib $(HANDOFF_MEMORY_LIBS) constraints/estimator_%.sdc \
  flow/common/asap7.tcl flow/handoff/sdc.tcl flow/handoff/sdc_read.tcl flow/handoff/sta_corner.tcl
	$(call handoff_stage,sdc_$*,HANDOFF_MODE=$* $(HANDOFF_ENV) $(OPENROAD) flow/handoff/sdc.tcl)
	$(call handoff_read_back,sdc_read_$*,HANDOFF_MODE=$* $(HANDOFF_ENV) $(HANDOFF_STA) flow/handoff/sdc_read.tcl,$* constraints read back)

# each model's port timing beside the routed top's own
$(HANDOFF_OUT)/work/model_compare_ss.tsv $(HANDOFF_OUT)/work/model_compare_ff.tsv: $(HANDOFF_OUT)/work/model_compare_%.tsv: \
  $(HANDOFF_OUT)/estimator_%.lib $(HANDOFF_OUT)/estimator_%_early.lib $(HANDOFF_OUT)/estimator_func.sdc $(HANDOFF_TOP)/final.v $(HANDOFF_TOP)/final.spef \
  $(HANDOFF_TILE)/views/lane_tile_%.lib flow/handoff/compare.tcl flow/handoff/port_timing.tcl flow/handoff/sta_corner.tcl
	$(call handoff_read_back,compare_$*,HANDOFF_CORNER=$* $(HANDOFF_ENV) $(HANDOFF_STA) flow/handoff/compare.tcl,$* comparison written)

$(HANDOFF_OUT)/model_compare.tsv: $(HANDOFF_OUT)/work/model_compare_ss.tsv $(HANDOFF_OUT)/work/model_compare_ff.tsv
	printf 'corner\tports\tcheck\tclock\tmodel_ps\ttop_ps\ttop_no_driver_ps\ttop_no_derate_no_driver_ps\tmodel_minus_top_no_driver_ps\tmodel_exact_at\n' > $@.new
	cat $^ >> $@.new
	mv $@.new $@
