# metal fill, final report and stream
export USE_FILL = 1
export POST_DENSITY_FILL_TCL = flow/fill_done.tcl
SRAM_GDS = $(PDK_ROOT)/$(PDK)/libs.ref/sky130_sram_macros/gds/$(SRAM_MASTER).gds
export ADDITIONAL_GDS = $(SRAM_GDS)
export POST_FINAL_REPORT_TCL = flow/final_done.tcl
