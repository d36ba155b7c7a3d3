export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))../..)

export DESIGN_NAME = lane_tile
export DESIGN_NICKNAME = lane_tile
export PLATFORM = asap7

export VERILOG_FILES = $(PROJECT_ROOT)/rtl/estimator_pkg.sv \
                       $(PROJECT_ROOT)/rtl/clock_gate.sv \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/tile_*.sv)) \
                       $(PROJECT_ROOT)/rtl/lane_tile.sv
export SDC_FILE = $(PROJECT_ROOT)/constraints/lane_tile_func.sdc
export SYNTH_HDL_FRONTEND = slang

# synthesis at the slow corner, LVT flops and buffers with SLVT allowed in logic
export CORNER = WC
export ASAP7_USE_VT ?= LVT SLVT
export DFF_LIB_FILE = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# no full-adder cell map and no ABC run inside synth, so the flow's own ABC pass maps the adders for speed
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
