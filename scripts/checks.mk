CHECKS := build/checks
CHECK_OPENROAD := THREADS=1 openroad -no_init -no_splash -threads 1 -exit
# flat timing sessions run side by side
CHECK_JOBS ?= 2

# The newest database of each level, by absolute path so that a check never starts the flow's
# own rules for these files. A missing database stops the check with make's "No rule" error.
CHECK_TILE_DB ?= $(firstword $(wildcard $(CURDIR)/build/lane_tile/final.odb $(CURDIR)/build/lane_tile/routed.odb) \
  $(CURDIR)/build/lane_tile/final.odb)
CHECK_TOP_DB ?= $(firstword $(wildcard $(CURDIR)/build/estimator/final.odb $(CURDIR)/build/estimator/routed.odb \
  $(CURDIR)/build/estimator/placed.odb) $(CURDIR)/build/estimator/final.odb)
CHECK_SLICE_SITES := $(CURDIR)/build/lane_tile/slice_sites.tsv
CHECK_TILE_LIB_SS := $(CURDIR)/build/lane_tile/views/lane_tile_ss.lib
CHECK_TILE_LIB_FF := $(CURDIR)/build/lane_tile/views/lane_tile_ff.lib

# the top keeps ideal clocks until it has a clock tree
CHECK_TOP_CLOCKS ?= $(if $(filter %placed.odb,$(CHECK_TOP_DB)),ideal,propagated)

CHECK_CELL_MODELS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_, \
  AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v OA_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v SEQ_RVT_TT_220101.v)

.PHONY: checks checks-bad check-scan check-four-state check-flat-timing check-slice check-layout \
  check-gds-layers check-gds-layers-bad

checks: check-scan check-four-state check-flat-timing check-slice check-layout

# cell models: the kit ships RVT only, so the same functions are renamed to the LVT and SLVT
# cells, with the kit's primitives defined once
$(CHECKS)/asap7_cells.v: $(CHECK_CELL_MODELS)
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $^ > $@.new
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' -e '/^primitive/,/^endprimitive/d' $^ >> $@.new
	mv $@.new $@

# The name, size and date of each database, rewritten on every run but dated only when they
# change, so that pointing a check at another database writes its netlist again even when
# that database is the older one.
$(CHECKS)/lane_tile.db $(CHECKS)/estimator.db: $(CHECKS)/%.db: FORCE
	@mkdir -p $(@D)
	@ls -lL --time-style=full-iso $(if $(filter lane_tile,$*),$(CHECK_TILE_DB),$(CHECK_TOP_DB)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# netlists and parasitics written from the databases
$(CHECKS)/lane_tile.v: $(CHECK_TILE_DB) $(CHECKS)/lane_tile.db scripts/write_netlist_spef.tcl
	@mkdir -p $(CHECKS)/logs
	CHECK_DB=$< NETLIST=$@ $(CHECK_OPENROAD) scripts/write_netlist_spef.tcl > $(CHECKS)/logs/lane_tile_netlist.log 2>&1

$(CHECKS)/estimator.v: $(CHECK_TOP_DB) $(CHECKS)/estimator.db scripts/write_netlist_spef.tcl
	@mkdir -p $(CHECKS)/logs
	CHECK_DB=$< NETLIST=$@ $(CHECK_OPENROAD) scripts/write_netlist_spef.tcl > $(CHECKS)/logs/estimator_netlist.log 2>&1

$(CHECKS)/lane_tile.spef: $(CHECK_TILE_DB) $(CHECKS)/lane_tile.db scripts/write_netlist_spef.tcl
	@mkdir -p $(CHECKS)/logs
	CHECK_DB=$< SPEF=$@ $(CHECK_OPENROAD) scripts/write_netlist_spef.tcl > $(CHECKS)/logs/lane_tile_spef.log 2>&1

$(CHECKS)/estimator.spef: $(CHECK_TOP_DB) $(CHECKS)/estimator.db scripts/write_netlist_spef.tcl
	@mkdir -p $(CHECKS)/logs
	CHECK_DB=$< SPEF=$@ $(CHECK_OPENROAD) scripts/write_netlist_spef.tcl > $(CHECKS)/logs/estimator_spef.log 2>&1

# scan shift through every chain of the tile alone and of the top with the tile linked in
check-scan: $(CHECKS)/asap7_cells.v $(CHECKS)/lane_tile.v $(CHECKS)/estimator.v
	@start=$$SECONDS; status=0; \
	scripts/scan_shift/run.sh lane_tile $(CHECKS)/scan_shift/lane_tile $(CHECKS)/asap7_cells.v \
	  $(CHECKS)/lane_tile.v || status=1; \
	scripts/scan_shift/run.sh estimator $(CHECKS)/scan_shift/estimator $(CHECKS)/asap7_cells.v \
	  $(CHECKS)/estimator.v $(CHECKS)/lane_tile.v || status=1; \
	for level in lane_tile estimator; do \
	  sed "s/^/$$level\t/" $(CHECKS)/scan_shift/$$level/result.tsv 2>/dev/null || echo -e "$$level\tno result"; \
	done > $(CHECKS)/scan_shift.txt; \
	echo -e "databases\t$(CHECK_TILE_DB) $(CHECK_TOP_DB)" >> $(CHECKS)/scan_shift.txt; \
	if [ $$status = 0 ]; then \
	  echo "PASS check-scan: $$(grep -c PASS$$ $(CHECKS)/scan_shift.txt) chains, $$((SECONDS - start)) s"; \
	else \
	  echo "FAIL check-scan: see $(CHECKS)/scan_shift.txt, $$((SECONDS - start)) s"; exit 1; \
	fi

# four-state run of the top's netlist from reset
check-four-state: $(CHECKS)/asap7_cells.v $(CHECKS)/estimator.v $(CHECKS)/lane_tile.v
	@rm -f $(CHECKS)/four_state.txt
	@start=$$SECONDS; status=0; \
	scripts/four_state/run.sh $(CHECKS)/four_state $^ || status=1; \
	cp $(CHECKS)/four_state/result.tsv $(CHECKS)/four_state.txt 2>/dev/null || status=1; \
	echo -e "databases\t$(CHECK_TILE_DB) $(CHECK_TOP_DB)" >> $(CHECKS)/four_state.txt; \
	if [ $$status = 0 ]; then \
	  echo "PASS check-four-state: $$((SECONDS - start)) s"; \
	else \
	  echo "FAIL check-four-state: see $(CHECKS)/four_state, $$((SECONDS - start)) s"; exit 1; \
	fi

# flat timing in sta, one mode and corner a session
CHECK_FLAT = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(3) FLAT_REPORT=$(4) \
  TILE_NETLIST=$(CHECKS)/lane_tile.v TOP_NETLIST=$(CHECKS)/estimator.v \
  TILE_SPEF=$(CHECKS)/lane_tile.spef TOP_SPEF=$(CHECKS)/estimator.spef TOP_CLOCKS=$(CHECK_TOP_CLOCKS) \
  timeout 10800 sta -threads 1 -no_init -no_splash -exit scripts/flat_timing.tcl

check-flat-timing: $(CHECKS)/lane_tile.v $(CHECKS)/estimator.v $(CHECKS)/lane_tile.spef $(CHECKS)/estimator.spef \
  constraints/estimator_func.sdc constraints/estimator_shift.sdc
	@mkdir -p $(CHECKS)/flat_timing
	@start=$$SECONDS; status=0; \
	for run in func:SS func:FF shift:SS shift:FF; do \
	  mode=$${run%:*}; corner=$${run#*:}; name=$${mode}_$$(echo $$corner | tr A-Z a-z); \
	  rm -f $(CHECKS)/flat_timing/$$name.{tsv,rpt,log}; \
	  FLAT_FIGURES=$(CHECKS)/flat_timing/$$name.tsv \
	    $(call CHECK_FLAT,$$mode,$$corner,constraints/estimator_$$mode.sdc,$(CHECKS)/flat_timing/$$name.rpt) \
	    > $(CHECKS)/flat_timing/$$name.log 2>&1 & \
	  if [ $$(jobs -r | wc -l) -ge $(CHECK_JOBS) ]; then wait -n || true; fi; \
	done; \
	wait; \
	for name in func_ss func_ff shift_ss shift_ff; do \
	  grep -E "^(PASS|FAIL)" $(CHECKS)/flat_timing/$$name.log || { echo "FAIL flat $$name: no result"; status=1; }; \
	  grep -q "^PASS" $(CHECKS)/flat_timing/$$name.log || status=1; \
	done; \
	{ echo -e "mode\tcorner\tfigure\tvalue\tlimit\tresult"; \
	  cat $(CHECKS)/flat_timing/{func,shift}_{ss,ff}.tsv 2>/dev/null; \
	  echo -e "databases\t$(CHECK_TILE_DB) $(CHECK_TOP_DB)"; echo -e "clocks\t$(CHECK_TOP_CLOCKS)"; \
	  echo -e "run time\t$$((SECONDS - start)) s"; } > $(CHECKS)/flat_timing.txt; \
	if [ $$status = 0 ]; then \
	  echo "PASS check-flat-timing: $$((SECONDS - start)) s"; \
	else \
	  echo "FAIL check-flat-timing: see $(CHECKS)/flat_timing.txt, $$((SECONDS - start)) s"; exit 1; \
	fi

# sliced flops of the routed tile against their scripted sites
check-slice: $(CHECK_TILE_DB) $(CHECK_SLICE_SITES)
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/slice.txt
	@start=$$SECONDS; \
	CHECK_DB=$(CHECK_TILE_DB) SLICE_SITES=$(CHECK_SLICE_SITES) CHECK_FIGURES=$(CHECKS)/slice.txt \
	  $(CHECK_OPENROAD) scripts/check_slice.tcl 2>&1 | grep -E "^(PASS|FAIL|Error|  )" \
	  || { echo "FAIL check-slice: see $(CHECKS)/slice.txt, $$((SECONDS - start)) s"; exit 1; }; \
	echo -e "run time\t$$((SECONDS - start)) s" >> $(CHECKS)/slice.txt; \
	echo "PASS check-slice: $$((SECONDS - start)) s"

# SLVT share, utilization, clock insertion, channels and pin order, one corner a session
CHECK_LAYOUT = CHECK_LEVEL=$(1) CHECK_CORNER=$(2) CHECK_DB=$(3) CHECK_SPEF=$(4) CHECK_FIGURES=$(5) \
  TILE_FIGURES=$(6) TILE_LIB_SS=$(CHECK_TILE_LIB_SS) TILE_LIB_FF=$(CHECK_TILE_LIB_FF) PIN_ORDER=doc/pin_order.rst \
  $(CHECK_OPENROAD) scripts/check_layout.tcl

check-layout: $(CHECK_TILE_DB) $(CHECK_TOP_DB) $(CHECKS)/lane_tile.spef $(CHECKS)/estimator.spef \
  $(CHECK_TILE_LIB_SS) $(CHECK_TILE_LIB_FF) doc/pin_order.rst
	@mkdir -p $(CHECKS)/layout
	@start=$$SECONDS; status=0; \
	for run in lane_tile:SS lane_tile:FF estimator:SS estimator:FF; do \
	  level=$${run%:*}; corner=$${run#*:}; name=$${level}_$$(echo $$corner | tr A-Z a-z); \
	  db=$$([ $$level = lane_tile ] && echo $(CHECK_TILE_DB) || echo $(CHECK_TOP_DB)); \
	  rm -f $(CHECKS)/layout/$$name.tsv; \
	  $(call CHECK_LAYOUT,$$level,$$corner,$$db,$(CHECKS)/$$level.spef,$(CHECKS)/layout/$$name.tsv,$(CHECKS)/layout/lane_tile_ss.tsv) \
	    > $(CHECKS)/layout/$$name.log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL|Error)" $(CHECKS)/layout/$$name.log || { echo "FAIL layout $$level $$corner: no result"; status=1; }; \
	done; \
	{ echo -e "figure\tvalue\tlimit\tresult"; cat $(CHECKS)/layout/{lane_tile,estimator}_{ss,ff}.tsv 2>/dev/null; \
	  echo -e "databases\t$(CHECK_TILE_DB) $(CHECK_TOP_DB)"; echo -e "run time\t$$((SECONDS - start)) s"; } > $(CHECKS)/layout.txt; \
	if [ $$status = 0 ]; then \
	  echo "PASS check-layout: $$((SECONDS - start)) s"; \
	else \
	  echo "FAIL check-layout: see $(CHECKS)/layout.txt, $$((SECONDS - start)) s"; exit 1; \
	fi

# layer by layer comparison of two streams of one design across a metal-only change
CHECK_GDS_THREADS ?= 2
CHECK_GDS_LAYERS = $(PYTHON_EXE) scripts/gds_layers_diff.py --threads $(CHECK_GDS_THREADS) \
  $(if $(GDS_LAYERS_ALLOW),--allow '$(GDS_LAYERS_ALLOW)') $(1) $(2)

check-gds-layers:
	@test -n "$(GDS_BEFORE)" -a -n "$(GDS_AFTER)" \
	  || { echo "FAIL check-gds-layers: GDS_BEFORE and GDS_AFTER must name two GDS files"; exit 1; }
	@mkdir -p $(CHECKS)
	@status=0; $(call CHECK_GDS_LAYERS,$(GDS_BEFORE),$(GDS_AFTER)) > $(CHECKS)/gds_layers.txt 2>&1 || status=1; \
	grep -E "^(PASS|FAIL)" $(CHECKS)/gds_layers.txt || echo "FAIL check-gds-layers: no result, see $(CHECKS)/gds_layers.txt"; \
	[ $$status = 0 ] && grep -q "^PASS" $(CHECKS)/gds_layers.txt

# Each check on a damaged input, which it must fail with the message given. The inputs are made
# under build/checks/bad from the real ones and kept only there.
CHECKS_BAD := $(CHECKS)/bad

# check_must_fail NAME PATTERN COMMAND: passes when COMMAND fails and prints PATTERN
define check_must_fail
	@mkdir -p $(CHECKS_BAD)
	@if $(3) > $(CHECKS_BAD)/$(1).log 2>&1; then \
	  echo "FAIL $(1): passed on its damaged input"; echo 1 >> $(CHECKS_BAD)/missed; \
	elif grep -qE '$(2)' $(CHECKS_BAD)/$(1).log; then \
	  echo "PASS $(1): failed as expected: $$(grep -m1 -E '$(2)' $(CHECKS_BAD)/$(1).log)"; \
	else \
	  echo "FAIL $(1): failed without the expected message, see $(CHECKS_BAD)/$(1).log"; echo 1 >> $(CHECKS_BAD)/missed; \
	fi
endef

checks-bad: $(CHECKS)/asap7_cells.v $(CHECKS)/lane_tile.v $(CHECKS)/estimator.v $(CHECKS)/lane_tile.spef \
  $(CHECKS)/estimator.spef $(CHECK_TILE_DB) $(CHECK_TOP_DB) $(CHECK_SLICE_SITES)
	@mkdir -p $(CHECKS_BAD)
	@rm -f $(CHECKS_BAD)/missed
	python3 scripts/scan_shift/break_netlist.py $(CHECKS)/lane_tile.v $(CHECKS_BAD)/lane_tile_si_open.v si 100
	python3 scripts/scan_shift/break_netlist.py $(CHECKS)/lane_tile.v $(CHECKS_BAD)/lane_tile_se_low.v se 200
	$(call check_must_fail,scan_si_open,FAIL chain [0-9]+: broken|scan flops on no chain,\
	  scripts/scan_shift/run.sh lane_tile $(CHECKS_BAD)/scan_si_open $(CHECKS)/asap7_cells.v $(CHECKS_BAD)/lane_tile_si_open.v)
	$(call check_must_fail,scan_se_low,FAIL chain [0-9]+ after edge,\
	  scripts/scan_shift/run.sh lane_tile $(CHECKS_BAD)/scan_se_low $(CHECKS)/asap7_cells.v $(CHECKS_BAD)/lane_tile_se_low.v)
	$(call check_must_fail,scan_en_late,FAIL test clock 0 rises,\
	  scripts/scan_shift/run.sh lane_tile $(CHECKS_BAD)/scan_en_late $(CHECKS)/asap7_cells.v $(CHECKS)/lane_tile.v \
	  -- +scan_en_late)
	$(call check_must_fail,scan_en_early,FAIL scan_en or test_mode changed at [0-9.]+ ns. [0-9.]+ ns after,\
	  scripts/scan_shift/run.sh lane_tile $(CHECKS_BAD)/scan_en_early $(CHECKS)/asap7_cells.v $(CHECKS)/lane_tile.v \
	  -- +scan_en_early)
	$(call check_must_fail,scan_reset_in_shift,FAIL reset port asserted during shift,\
	  scripts/scan_shift/run.sh lane_tile $(CHECKS_BAD)/scan_reset_in_shift $(CHECKS)/asap7_cells.v $(CHECKS)/lane_tile.v \
	  -- +reset_in_shift)
	$(call check_must_fail,four_state_no_reset,FAIL cap0_ready is,\
	  scripts/four_state/run.sh $(CHECKS_BAD)/four_state_no_reset $(CHECKS)/asap7_cells.v $(CHECKS)/estimator.v \
	  $(CHECKS)/lane_tile.v +skip_reset)
	python3 scripts/scan_shift/break_netlist.py $(CHECKS)/estimator.v $(CHECKS_BAD)/estimator_se_high.v se_high 300
	$(call check_must_fail,four_state_se_high,FAIL scan enable pin [0-9]+ of [0-9]+ is 1,\
	  scripts/four_state/run.sh $(CHECKS_BAD)/four_state_se_high $(CHECKS)/asap7_cells.v $(CHECKS_BAD)/estimator_se_high.v \
	  $(CHECKS)/lane_tile.v)
	sed 's/-period 888 /-period 600 /' constraints/estimator_func.sdc > $(CHECKS_BAD)/estimator_func_600ps.sdc
	grep -q -- "-period 600 " $(CHECKS_BAD)/estimator_func_600ps.sdc
	$(call check_must_fail,flat_timing_fast_clock,FAIL flat func SS: setup wns -,\
	  FLAT_FIGURES=$(CHECKS_BAD)/flat_fast_clock.tsv \
	  $(call CHECK_FLAT,func,SS,$(CHECKS_BAD)/estimator_func_600ps.sdc,$(CHECKS_BAD)/flat_fast_clock.rpt))
	BREAK=slice CHECK_DB=$(CHECK_TILE_DB) SLICE_SITES=$(CHECK_SLICE_SITES) BROKEN_DB=$(CHECKS_BAD)/slice_moved.odb \
	  $(CHECK_OPENROAD) scripts/break_layout.tcl > $(CHECKS_BAD)/slice_moved_make.log 2>&1
	$(call check_must_fail,slice_moved,FAIL slice: 1 of,\
	  CHECK_DB=$(CHECKS_BAD)/slice_moved.odb SLICE_SITES=$(CHECK_SLICE_SITES) CHECK_FIGURES=$(CHECKS_BAD)/slice.txt \
	  $(CHECK_OPENROAD) scripts/check_slice.tcl)
	BREAK=slvt CHECK_DB=$(CHECK_TILE_DB) BROKEN_DB=$(CHECKS_BAD)/tile_slvt.odb \
	  $(CHECK_OPENROAD) scripts/break_layout.tcl > $(CHECKS_BAD)/tile_slvt_make.log 2>&1
	$(call check_must_fail,layout_tile_slvt,FAIL lane_tile SLVT share,\
	  $(call CHECK_LAYOUT,lane_tile,SS,$(CHECKS_BAD)/tile_slvt.odb,$(CHECKS)/lane_tile.spef,$(CHECKS_BAD)/layout_tile.tsv,))
	BREAK=floorplan CHECK_DB=$(CHECK_TOP_DB) BROKEN_DB=$(CHECKS_BAD)/top_floorplan.odb \
	  $(CHECK_OPENROAD) scripts/break_layout.tcl > $(CHECKS_BAD)/top_floorplan_make.log 2>&1
	$(call check_must_fail,layout_top_floorplan,FAIL channel width um. widest,\
	  $(call CHECK_LAYOUT,estimator,SS,$(CHECKS_BAD)/top_floorplan.odb,$(CHECKS)/estimator.spef,$(CHECKS_BAD)/layout_top.tsv,$(CHECKS_BAD)/layout_tile.tsv))
	@grep -q "FAIL estimator south edge pin order" $(CHECKS_BAD)/layout_top_floorplan.log \
	  && echo "PASS layout_pin_order: failed as expected: $$(grep -m1 'FAIL estimator south edge pin order' $(CHECKS_BAD)/layout_top_floorplan.log)" \
	  || { echo "FAIL layout_pin_order: swapped pins not found"; echo 1 >> $(CHECKS_BAD)/missed; }
	@if [ -e $(CHECKS_BAD)/missed ]; then \
	  echo "FAIL checks-bad: $$(wc -l < $(CHECKS_BAD)/missed) damaged inputs not caught"; exit 1; \
	else \
	  echo "PASS checks-bad: every check failed on its damaged input"; \
	fi

# The altered streams and their logs stay in a folder of their own, so that this target can run
# beside checks-bad. The metal-only copy must pass, which a check that fails on every input would not.
CHECK_TILE_GDS ?= $(CURDIR)/build/lane_tile/final.gds

check-gds-layers-bad: CHECKS_BAD := $(CHECKS)/bad/gds_layers
check-gds-layers-bad: $(CHECK_TILE_GDS) scripts/gds_layers_diff.py scripts/gds_layers_diff_cases.py
	@mkdir -p $(CHECKS_BAD)
	@rm -f $(CHECKS_BAD)/missed
	$(PYTHON_EXE) scripts/gds_layers_diff_cases.py $(CHECK_TILE_GDS) $(CHECKS_BAD)
	@if $(call CHECK_GDS_LAYERS,$(CHECK_TILE_GDS),$(CHECKS_BAD)/metal_eco.gds) > $(CHECKS_BAD)/metal_eco.log 2>&1 \
	  && grep -qE "^PASS gds layers: .*\bM3\b" $(CHECKS_BAD)/metal_eco.log \
	  && grep -qE "^PASS gds layers: .*\bV2\b" $(CHECKS_BAD)/metal_eco.log; then \
	  echo "PASS gds_metal_eco: passed as expected: $$(grep -m1 '^PASS' $(CHECKS_BAD)/metal_eco.log)"; \
	else \
	  echo "FAIL gds_metal_eco: M3 and V2 not passed as changed, see $(CHECKS_BAD)/metal_eco.log"; echo 1 >> $(CHECKS_BAD)/missed; \
	fi
	$(call check_must_fail,gds_cell_moved,FAIL gds layers: changed below M1,\
	  $(call CHECK_GDS_LAYERS,$(CHECK_TILE_GDS),$(CHECKS_BAD)/cell_moved.gds))
	$(call check_must_fail,gds_cell_swapped,FAIL gds layers: changed below M1,\
	  $(call CHECK_GDS_LAYERS,$(CHECK_TILE_GDS),$(CHECKS_BAD)/cell_swapped.gds))
	$(call check_must_fail,gds_truncated,FAIL gds layers: cannot read,\
	  $(call CHECK_GDS_LAYERS,$(CHECK_TILE_GDS),$(CHECKS_BAD)/truncated.gds))
	@if [ -e $(CHECKS_BAD)/missed ]; then \
	  echo "FAIL check-gds-layers-bad: $$(wc -l < $(CHECKS_BAD)/missed) cases not as expected"; exit 1; \
	else \
	  echo "PASS check-gds-layers-bad: the metal change passed and every damaged stream failed"; \
	fi
