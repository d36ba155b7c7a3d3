BASELINE_BUILD ?= $(CURDIR)/build
BASELINE_DIR ?= build/baseline
BASELINE_THREADS ?= 2
BASELINE_OPENROAD := THREADS=$(BASELINE_THREADS) openroad -no_init -no_splash -threads $(BASELINE_THREADS) -exit
BASELINE_TOP := $(BASELINE_BUILD)/estimator
BASELINE_SCRIPTS := scripts/top_session.tcl flow/estimator/stage_procs.tcl constraints/estimator_func.sdc

# The tree and routed stages are read with the tile's early views and the last repair with its
# routed views, as the top's own stage reports read them.
BASELINE_VIEWS_cts := TILE_LIB=$(BASELINE_BUILD)/lane_tile/early_views/lane_tile_ss.lib \
  TILE_LIB_FF=$(BASELINE_BUILD)/lane_tile/early_views/lane_tile_ff.lib TILE_VIEW_STAGE=$(TILE_EARLY_STAGE)
BASELINE_VIEWS_route := $(BASELINE_VIEWS_cts)
BASELINE_VIEWS_eco := TILE_LIB=$(BASELINE_BUILD)/lane_tile/views/lane_tile_ss.lib \
  TILE_LIB_FF=$(BASELINE_BUILD)/lane_tile/views/lane_tile_ff.lib TILE_VIEW_STAGE=$(TILE_VIEW_STAGE)
BASELINE_DB_cts := $(BASELINE_TOP)/cts.odb
BASELINE_DB_route := $(BASELINE_TOP)/routed.odb
BASELINE_DB_eco := $(BASELINE_TOP)/eco.odb

# baseline_run NAME COMMAND: one session with its log, which fails with the log's tail
define baseline_run
	@mkdir -p $(BASELINE_DIR)/logs
	@start=$$SECONDS; \
	$(2) > $(BASELINE_DIR)/logs/$(1).log 2>&1 || { tail -20 $(BASELINE_DIR)/logs/$(1).log; echo "FAIL baseline $(1)"; exit 1; }; \
	echo "baseline $(1): $$((SECONDS - start)) s"
endef

.PHONY: top-baseline top-baseline-bad

top-baseline: $(foreach stage,cts route eco,$(BASELINE_DIR)/cells_$(stage).tsv) \
  $(foreach stage,cts route eco,$(BASELINE_DIR)/hold_classes_$(stage).tsv) \
  $(foreach stage,cts eco,$(foreach corner,ss ff,$(BASELINE_DIR)/clock_$(stage)_$(corner)_histogram.tsv))
	@cat $(BASELINE_DIR)/hold_classes_eco.tsv

# own cells by kind
$(BASELINE_DIR)/cells_%.tsv: scripts/cell_kinds.tcl flow/common/dead_cells.tcl
	$(call baseline_run,cells_$*,BASELINE_DB=$(BASELINE_DB_$*) BASELINE_TABLE=$@ $(BASELINE_OPENROAD) scripts/cell_kinds.tcl)

# Hold buffers by the class of their worst path at FF, each with the stage that made it, known
# from the names of the earlier stages' buffers.
BASELINE_EARLIER_cts :=
BASELINE_EARLIER_route := cts
BASELINE_EARLIER_eco := cts route

$(BASELINE_DIR)/hold_classes_%.tsv: scripts/hold_buffer_classes.tcl $(BASELINE_SCRIPTS)
	$(call baseline_run,hold_$*,BASELINE_DB=$(BASELINE_DB_$*) BASELINE_STAGE=$* BASELINE_CORNER=FF $(BASELINE_VIEWS_$*) \
	  HOLD_EARLIER="$(foreach earlier,$(BASELINE_EARLIER_$*),$(earlier) $(BASELINE_DIR)/hold_names_$(earlier).txt)" \
	  HOLD_NAMES=$(BASELINE_DIR)/hold_names_$*.txt HOLD_BUFFERS=$(BASELINE_DIR)/hold_buffers_$*.tsv HOLD_PATHS=$(BASELINE_DIR)/hold_paths_$*.rpt HOLD_CLASSES=$@ \
	  $(BASELINE_OPENROAD) scripts/hold_buffer_classes.tcl)

$(BASELINE_DIR)/hold_classes_route.tsv: $(BASELINE_DIR)/hold_classes_cts.tsv
$(BASELINE_DIR)/hold_classes_eco.tsv: $(BASELINE_DIR)/hold_classes_route.tsv

# clk_core arrivals at each corner, in 10 ps bins
define baseline_clock
$(BASELINE_DIR)/clock_$(1)_$(2)_histogram.tsv: scripts/clock_arrivals.tcl $(BASELINE_SCRIPTS)
	$$(call baseline_run,clock_$(1)_$(2),BASELINE_DB=$(BASELINE_DB_$(1)) BASELINE_STAGE=$(1) \
	  BASELINE_CORNER=$(shell echo $(2) | tr a-z A-Z) $(BASELINE_VIEWS_$(1)) CLOCK_HISTOGRAM=$$@ \
	  CLOCK_SUMMARY=$(BASELINE_DIR)/clock_$(1)_$(2)_summary.tsv CLOCK_GROUPS=$(BASELINE_DIR)/clock_$(1)_$(2)_groups.tsv $(BASELINE_OPENROAD) scripts/clock_arrivals.tcl)
endef
$(foreach stage,cts eco,$(foreach corner,ss ff,$(eval $(call baseline_clock,$(stage),$(corner)))))

# The scripts on databases that must stop them: the placed top has no hold buffer, and a copy of
# the tree stage's top with the tiles' clock pins disconnected has no tile on clk_core.
top-baseline-bad: $(BASELINE_TOP)/placed.odb $(BASELINE_DB_cts)
	@mkdir -p $(CHECKS_BAD)
	@rm -f $(CHECKS_BAD)/missed
	$(call check_must_fail,baseline_no_hold_buffer,no hold buffers in,\
	  BASELINE_DB=$(BASELINE_TOP)/placed.odb BASELINE_STAGE=cts BASELINE_CORNER=FF $(BASELINE_VIEWS_cts) HOLD_EARLIER= \
	  HOLD_NAMES=$(CHECKS_BAD)/hold_names.txt HOLD_BUFFERS=$(CHECKS_BAD)/hold_buffers.tsv HOLD_PATHS=$(CHECKS_BAD)/hold_paths.rpt HOLD_CLASSES=$(CHECKS_BAD)/hold_classes.tsv \
	  $(BASELINE_OPENROAD) scripts/hold_buffer_classes.tcl)
	BREAK=tile_clocks CHECK_DB=$(BASELINE_DB_cts) BROKEN_DB=$(CHECKS_BAD)/tile_clocks_open.odb \
	  $(BASELINE_OPENROAD) scripts/break_layout.tcl > $(CHECKS_BAD)/tile_clocks_open_make.log 2>&1
	$(call check_must_fail,baseline_no_tile_clock,found 0 clock pins of tiles on clk_core,\
	  BASELINE_DB=$(CHECKS_BAD)/tile_clocks_open.odb BASELINE_STAGE=cts BASELINE_CORNER=SS $(BASELINE_VIEWS_cts) \
	  CLOCK_HISTOGRAM=$(CHECKS_BAD)/clock_histogram.tsv CLOCK_SUMMARY=$(CHECKS_BAD)/clock_summary.tsv CLOCK_GROUPS=$(CHECKS_BAD)/clock_groups.tsv \
	  $(BASELINE_OPENROAD) scripts/clock_arrivals.tcl)
	@if [ -e $(CHECKS_BAD)/missed ]; then \
	  echo "FAIL top-baseline-bad: $$(wc -l < $(CHECKS_BAD)/missed) damaged inputs not caught"; exit 1; \
	else \
	  echo "PASS top-baseline-bad: both scripts stopped on their damaged inputs"; \
	fi
