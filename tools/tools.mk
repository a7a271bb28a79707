# synthesis: gatesyn, layout: laypnr, simulation: poppy, equivalence: eqcheck
SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck
TOOL_COMMANDS = $(SYNTH_EXE) $(PNR_EXE) $(EQUIV_EXE)

# synthesis
# Flip-flops become their scan twins in the layout, so synthesis uses none of them, nor
# the enable flip-flops whose scan twins are slow.
SYNTH_DONT_USE = sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_* \
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf* sky130_fd_sc_hd__dlx*
SYNTH_EFFORT ?= high

# synthesize OUT_DIR HIERARCHICAL FILES
define synthesize
	SYNTH_TOP=$(DESIGN) SYNTH_OUT=$(1) SYNTH_HIERARCHICAL=$(2) NUM_CORES=$(NUM_CORES) \
	SYNTH_LIBS="$(SLOW_LIB) $(KIT_LIB)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEF) $(KIT_LEF)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_FILES="$(3)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_SDC=constraints/func.sdc SYNTH_SDC_DIR=/opt/signoff \
	$(SYNTH_EXE) tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
endef

# layout
ORFS_TOOLS = OPENROAD_EXE=$(PNR_EXE)
# routed clock tree evened out by the router's own step, in layouts whose route hook asks for it
export ROUTED_CLOCK_TCL = tools/routed_clock.tcl
# signal nets repaired on the extraction of the routed layout, in layouts whose route hook asks
export ROUTED_REPAIR_TCL = tools/routed_repair.tcl

# the wiring of an ECO's routes checked for opens before they are spliced in
export WIRING_CHECK_TCL = tools/wiring_check.tcl

# equivalence of the placed netlist with the RTL
EQUIV_CMD = tools/equiv.sh

# netlist simulation with the kit's cell models
NETLIST_SIM = tools/netlist_sim.sh
