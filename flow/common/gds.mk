FINAL_TILE := build/lane_tile
FINAL_TOP := build/estimator
FINAL_KIT := $(FLOW_HOME)/platforms/asap7
FINAL_VT_TAGS := $(patsubst %VT,%,$(ASAP7_USE_VT))
FINAL_CELL_LEFS := $(FINAL_KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(FINAL_VT_TAGS),$(FINAL_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
FINAL_CELL_GDS := $(foreach vt,$(FINAL_VT_TAGS),$(FINAL_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
FINAL_TOP_LEFS := $(FINAL_CELL_LEFS) $(FINAL_KIT)/lef/fakeram7_256x32.lef \
  $(FINAL_KIT)/lef/fakeregfile_128x64.lef $(FINAL_TILE)/views/lane_tile.lef
FINAL_STREAM_SCRIPTS := $(FLOW_HOME)/util/def2stream.py $(FLOW_HOME)/util/generate_klayout_tech.py \
  $(FINAL_KIT)/KLayout/asap7.lyt flow/common/gds_check.py
FINAL_SIGNAL_VIAS := V1 V2 V3 V4 V5

# The kit has no layout for either memory, so both stay empty cells in the top's GDS.
FINAL_TOP_EMPTY := fake.*

.PHONY: tile-final top-final

tile-final: $(FINAL_TILE)/final.gds $(FINAL_TILE)/final.v $(FINAL_TILE)/final.spef
top-final: $(FINAL_TOP)/final.gds $(FINAL_TOP)/final.v $(FINAL_TOP)/final.spef

# stage run of a level: folder, name, command
define final_stage
	@mkdir -p $(1)/logs
	@echo "== $(notdir $(1)) $(2)"
	@start=$$(date +%s); \
	$(3) 2>&1 | tee $(1)/logs/$(2).log > /dev/null || { tail -40 $(1)/logs/$(2).log; exit 1; }; \
	echo "$(2): $$(( $$(date +%s) - start )) s" | tee -a $(1)/stage_times.log
endef

# KLayout finds the technology file's LEFs from the DEF's folder, so its run-time copy is written
# for that folder. Regions and placement blockages are left out, because they are not drawn layers
# and the reader would give them a spare layer number.
define final_technology
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FINAL_KIT)/KLayout/asap7.lyt \
	  --output $(1)/klayout.lyt --lef-files $(2) --reference-dir $(1)
	sed -i -e 's|<produce-regions>true<|<produce-regions>false<|' \
	  -e 's|<produce-placement-blockages>true<|<produce-placement-blockages>false<|' $(1)/klayout.lyt
endef

# stream and check of a level: folder, design, cell GDS, cells allowed to be empty
# The reader's DBU and region warnings are expected. Any other, such as an unknown via, fails the stream.
define final_stream
	rm -f $(1)/final.gds $(1)/final.failed.gds $(1)/final.tmp.gds
	$(call final_stage,$(1),gds,GDS_ALLOW_EMPTY='$(4)' klayout -zz -rd design_name=$(2) \
	  -rd in_def=$(1)/final.def -rd in_files="$(3)" -rd seal_file="" \
	  -rd out_file=$(1)/final.tmp.gds -rd tech_file=$(1)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py)
	@if grep -v -e "DEF UNITS does not match reader DBU" -e "No mapping for purpose 'REGION'" $(1)/logs/gds.log \
	  | grep -E "^Warning|ERROR"; then \
	  mv $(1)/final.tmp.gds $(1)/final.failed.gds; exit 1; fi
	@mkdir -p $(1)/reports
	@$(PYTHON_EXE) flow/common/gds_check.py --gds $(1)/final.tmp.gds --def $(1)/final.def \
	  --lyt $(1)/klayout.lyt --top $(2) --allow-empty '$(4)' --signal-vias $(FINAL_SIGNAL_VIAS) \
	  --kit-gds $(FINAL_CELL_GDS) | tee $(1)/reports/gds_check.rpt || { mv $(1)/final.tmp.gds $(1)/final.failed.gds; exit 1; }
	mv $(1)/final.tmp.gds $(1)/final.gds
endef

# hand-off views from the routed tile after its last repair
$(FINAL_TILE)/final.sum: $(FINAL_TILE)/eco.odb flow/common/final.tcl flow/common/spare_cells.tcl flow/common/asap7.tcl $(FINAL_KIT)/rcx_patterns.rules FORCE
	$(call checksum,$(filter-out FORCE,$^),)

$(FINAL_TILE)/final.odb $(FINAL_TILE)/final.def $(FINAL_TILE)/final.v $(FINAL_TILE)/final.spef &: $(FINAL_TILE)/final.sum
	$(call final_stage,$(FINAL_TILE),final,FINAL_DESIGN=lane_tile FINAL_DB=$(FINAL_TILE)/eco.odb FINAL_DIR=$(FINAL_TILE) $(OPENROAD) flow/common/final.tcl)

# tile GDS
$(FINAL_TILE)/gds.sum: $(FINAL_TILE)/final.def $(FINAL_CELL_LEFS) $(FINAL_CELL_GDS) $(FINAL_STREAM_SCRIPTS) FORCE
	$(call checksum,$(filter-out FORCE,$^),$(FINAL_SIGNAL_VIAS))

$(FINAL_TILE)/final.gds: $(FINAL_TILE)/gds.sum
	$(call final_technology,$(FINAL_TILE),$(FINAL_CELL_LEFS))
	$(call final_stream,$(FINAL_TILE),lane_tile,$(FINAL_CELL_GDS),)

# hand-off views from the routed top, once finished
$(FINAL_TOP)/final.sum: $(FINAL_TOP)/finished.odb flow/common/final.tcl flow/common/spare_cells.tcl flow/common/asap7.tcl $(FINAL_KIT)/rcx_patterns.rules FORCE
	$(call checksum,$(filter-out FORCE,$^),)

$(FINAL_TOP)/final.odb $(FINAL_TOP)/final.def $(FINAL_TOP)/final.v $(FINAL_TOP)/final.spef &: $(FINAL_TOP)/final.sum
	$(call final_stage,$(FINAL_TOP),final,FINAL_DESIGN=estimator FINAL_DB=$(FINAL_TOP)/finished.odb FINAL_DIR=$(FINAL_TOP) $(OPENROAD) flow/common/final.tcl)

# top GDS, with the tile's GDS merged as the lane_tile cell
$(FINAL_TOP)/gds.sum: $(FINAL_TOP)/final.def $(FINAL_TILE)/final.gds $(FINAL_TOP_LEFS) $(FINAL_CELL_GDS) $(FINAL_STREAM_SCRIPTS) flow/common/gds_block_copy.py FORCE
	$(call checksum,$(filter-out FORCE,$^),$(FINAL_SIGNAL_VIAS) $(FINAL_TOP_EMPTY))

$(FINAL_TOP)/final.gds: $(FINAL_TOP)/gds.sum
	$(call final_technology,$(FINAL_TOP),$(FINAL_TOP_LEFS))
	$(PYTHON_EXE) flow/common/gds_block_copy.py --block lane_tile --kit-gds $(FINAL_CELL_GDS) \
	  --input $(FINAL_TILE)/final.gds --output $(FINAL_TOP)/lane_tile.gds
	$(call final_stream,$(FINAL_TOP),estimator,$(FINAL_CELL_GDS) $(FINAL_TOP)/lane_tile.gds,$(FINAL_TOP_EMPTY))

# A metal-only change on a scratch copy of the finished tile, made with a spare buffer and routed
# by the last repair's wire-keeping stage, then streamed and compared with the tile's own GDS
# layer by layer. Nothing of it is released.
PROOF := build/eco_proof
.PHONY: tile-eco-proof

tile-eco-proof: $(FINAL_TILE)/final.odb $(FINAL_TILE)/final.spef $(FINAL_TILE)/final.gds
	rm -rf $(PROOF)
	mkdir -p $(PROOF)
	cp $(FINAL_TILE)/final.odb $(PROOF)/start.odb
	$(call final_stage,$(PROOF),eco,$(OPENROAD) flow/lane_tile/eco_proof.tcl)
	$(call final_stage,$(PROOF),eco_route,ECO_DESIGN=eco_proof ECO_STAGE=eco ECO_SIGNAL_LAYERS=M2-M6 ECO_CLOCK_LAYERS=M4-M6 scripts/eco_route_sessions.sh $(OPENROAD) flow/common/eco_route_finish.tcl)
	$(call final_stage,$(PROOF),final,FINAL_DESIGN=lane_tile FINAL_DB=$(PROOF)/eco_routed.odb FINAL_DIR=$(PROOF) $(OPENROAD) flow/common/final.tcl)
	$(call final_technology,$(PROOF),$(FINAL_CELL_LEFS))
	$(call final_stream,$(PROOF),lane_tile,$(FINAL_CELL_GDS),)
	$(MAKE) --no-print-directory check-gds-layers GDS_BEFORE=$(CURDIR)/$(FINAL_TILE)/final.gds GDS_AFTER=$(CURDIR)/$(PROOF)/final.gds
