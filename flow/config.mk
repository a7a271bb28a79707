export DESIGN_NAME = dot_id_decoder
export DESIGN_NICKNAME = dot_id_decoder
export PLATFORM = sky130hd
export FLOW_SCRIPTS = flow

# libraries
# Both corners take the SRAM's typical view, which is the only one the kit has.
export KIT_DIR ?= build/flow/kit
export SRAM_MASTER = sky130_sram_1kbyte_1rw1r_32x256_8
export ADDITIONAL_LEFS = $(KIT_DIR)/$(SRAM_MASTER).lef
export ADDITIONAL_LIBS = $(KIT_DIR)/$(SRAM_MASTER)_TT_1p8V_25C.lib
CELL_LIBS = $(PDK_ROOT)/$(PDK)/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# constraints
export SDC_FILE = flow/flow.sdc

# routing layers
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3

# timing repair
# Repair at the floorplan, after the tree and at global route aims 1.3 ns above the slow
# corner's setup check, which keeps the slack that the layout at RTL freeze reached (+1.36 ns
# at sign-off) when the placement moves.
export SETUP_SLACK_MARGIN = 1.3

include flow/floorplan.mk
include flow/place.mk
include flow/cts.mk
include flow/route.mk
include flow/final.mk
