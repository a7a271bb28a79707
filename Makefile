DESIGN = dot_id_decoder
RUN ?= base
NUM_CORES ?= 8

# installed kit and flow
export PDK_ROOT ?= /opt/pdk
export PDK ?= sky130A
export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk

BUILD = build
KIT_DIR = $(BUILD)/flow/kit
RUN_DIR = $(BUILD)/flow/$(RUN)
STAMPS = $(RUN_DIR)/stamps
SYNTH_DIR = $(RUN_DIR)/synth
RESULTS = $(RUN_DIR)/results/sky130hd/$(DESIGN)/base
REPORTS = $(RUN_DIR)/reports/sky130hd/$(DESIGN)/base
LOGS = $(RUN_DIR)/logs/sky130hd/$(DESIGN)/base

RTL_FILES ?= $(shell tclsh scripts/rtl_files.tcl)

SRAM = sky130_sram_1kbyte_1rw1r_32x256_8
CELL_LIBS = $(PDK_ROOT)/$(PDK)/libs.ref/sky130_fd_sc_hd/lib
SLOW_LIB = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_LIB = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib
TECH_LEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
CELL_LEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
KIT_LIB = $(KIT_DIR)/$(SRAM)_TT_1p8V_25C.lib
KIT_LEF = $(KIT_DIR)/$(SRAM).lef

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
    WORK_HOME=$(RUN_DIR) KIT_DIR=$(KIT_DIR) NUM_CORES=$(NUM_CORES) $(ORFS_TOOLS)
STAGE = scripts/stage.sh

FLOORPLAN_INPUTS = flow/config.mk flow/floorplan.mk flow/flow.sdc constraints/func.sdc \
    flow/keepout.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl \
    flow/tapcell.tcl flow/pdn.tcl flow/floorplan_done.tcl
PLACE_INPUTS = flow/place.mk flow/pins.tcl flow/scan_stitch.tcl flow/place_repair.tcl flow/padding.tcl \
    flow/sram_pin_buffers.tcl flow/place_done.tcl
CTS_INPUTS = flow/cts.mk flow/cts_repair.tcl flow/clock_report.tcl flow/flow.sdc constraints/func.sdc
GRT_INPUTS = flow/route.mk flow/global_route_start.tcl flow/global_route_done.tcl flow/padding.tcl
ROUTE_INPUTS = flow/route.mk flow/detail_route_done.tcl flow/fillcell_done.tcl
GDS_INPUTS = flow/final.mk flow/fill_done.tcl flow/keepout.tcl flow/final_done.tcl flow/stream_tech.tcl scripts/gds_pins.py

.PHONY: kit synth synth-count do-synth do-synth-count floorplan do-floorplan outline place do-place \
    congestion mode-timing cts grt route gds do-gds picture routed-picture check-floorplan check-floorplan-case check-flow check-withdrawn \
    equiv equiv-routed equiv-routed-case early function ci-flow tools ci clean-run signoff views do-views handoff handoff-update check-handoff check-handoff-case

# stages
kit:
	@$(STAGE) $(BUILD)/flow/kit.sum $(KIT_LEF) flow/kit.tcl -- tclsh flow/kit.tcl $(KIT_DIR)

synth: kit
	@$(STAGE) $(STAMPS)/synth.sum $(SYNTH_DIR)/$(DESIGN).v $(RTL_FILES) constraints/func.sdc \
	    tools/synth.tcl tools/tools.mk $(BUILD)/flow/kit.sum -- $(MAKE) --no-print-directory do-synth

# Synthesis reads a copy of the RTL, which the equivalence check reads too, so that both
# see the same text while the sources move on.
SOURCE_DIR = $(SYNTH_DIR)/source
SOURCE_FILES = $(addprefix $(SOURCE_DIR)/,$(RTL_FILES))

do-synth:
	rm -rf $(SYNTH_DIR) && mkdir -p $(SOURCE_DIR)
	cp --parents $(RTL_FILES) $(SOURCE_DIR)
	$(call synthesize,$(SYNTH_DIR),0,$(SOURCE_FILES))

synth-count: kit
	@$(STAGE) $(STAMPS)/synth-count.sum $(RUN_DIR)/synth_hier/units.txt $(RTL_FILES) \
	    constraints/func.sdc tools/synth.tcl tools/tools.mk scripts/count_cells.tcl \
	    -- $(MAKE) --no-print-directory do-synth-count

do-synth-count:
	rm -rf $(RUN_DIR)/synth_hier && mkdir -p $(RUN_DIR)/synth_hier
	$(call synthesize,$(RUN_DIR)/synth_hier,1,$(RTL_FILES))
	tclsh scripts/count_cells.tcl $(RUN_DIR)/synth_hier/cells.txt > $(RUN_DIR)/synth_hier/units.txt

floorplan: synth
	@$(STAGE) $(STAMPS)/floorplan.sum $(RESULTS)/2_floorplan.def $(STAMPS)/synth.sum \
	    $(FLOORPLAN_INPUTS) -- $(MAKE) --no-print-directory do-floorplan

do-floorplan:
	mkdir -p $(RESULTS)
	cp $(SYNTH_DIR)/$(DESIGN).v $(RESULTS)/1_2_yosys.v
	cp flow/flow.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan

place: floorplan
	@$(STAGE) $(STAMPS)/place.sum $(RESULTS)/3_place.def $(STAMPS)/floorplan.sum \
	    $(PLACE_INPUTS) -- $(MAKE) --no-print-directory do-place

do-place:
	$(ORFS) do-place

# outline that the solver gives for the netlist of this run, against the frozen one
outline: floorplan
	$(ORFS) run RUN_SCRIPT=flow/outline_report.tcl RUN_LOG_NAME_STEM=2_outline | grep "^outline:"

# trial global route of the placed design
congestion: place
	@$(STAGE) $(STAMPS)/congestion.sum $(REPORTS)/3_place_congestion.rpt $(STAMPS)/place.sum \
	    flow/congestion.tcl -- $(ORFS) run RUN_SCRIPT=flow/congestion.tcl RUN_LOG_NAME_STEM=3_place_congestion

# placed timing in each sign-off mode
mode-timing: place
	$(ORFS) run RUN_SCRIPT=flow/mode_timing.tcl RUN_LOG_NAME_STEM=3_place_func MODE=func MODE_SDC=constraints/func.sdc
	$(ORFS) run RUN_SCRIPT=flow/mode_timing.tcl RUN_LOG_NAME_STEM=3_place_shift MODE=shift MODE_SDC=constraints/shift.sdc
	head -2 $(REPORTS)/3_place_timing_func.rpt $(REPORTS)/3_place_timing_shift.rpt

cts: place
	@$(STAGE) $(STAMPS)/cts.sum $(RESULTS)/4_cts.def $(STAMPS)/place.sum $(CTS_INPUTS) \
	    -- $(ORFS) do-cts

grt: cts
	@$(STAGE) $(STAMPS)/grt.sum $(RESULTS)/5_1_grt.def $(STAMPS)/cts.sum $(GRT_INPUTS) \
	    -- $(ORFS) do-grt

route: grt
	@$(STAGE) $(STAMPS)/route.sum $(RESULTS)/5_route.def $(STAMPS)/grt.sum $(ROUTE_INPUTS) \
	    -- $(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The stream takes a copy of the platform's layer map in which metal fill goes to the
# kit's fill layers.
STREAM_TECH = $(RUN_DIR)/objects/stream.lyt
gds: route
	@$(STAGE) $(STAMPS)/gds.sum $(RESULTS)/6_final.gds $(STAMPS)/route.sum $(GDS_INPUTS) \
	    -- $(MAKE) --no-print-directory do-gds

do-gds:
	rm -f $(RESULTS)/6_*
	$(ORFS) do-finish
	mkdir -p $(dir $(STREAM_TECH))
	tclsh flow/stream_tech.tcl $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt $(STREAM_TECH)
	$(ORFS) do-gds KLAYOUT_TECH_FILE=$(abspath $(STREAM_TECH))
	klayout -zz -r scripts/gds_pins.py -rd gds=$(RESULTS)/6_final.gds

# views and checks
LAYOUT_LEFS = $(TECH_LEF) $(CELL_LEF) $(KIT_LEF)
PLACED_DEF = $(RESULTS)/3_place.def

# RECORD names the run record that the picture belongs to
RECORD ?= $(RUN)
picture: place
	mkdir -p runs/$(RECORD)
	LAYOUT_LEFS="$(LAYOUT_LEFS)" LAYOUT_DEF=$(PLACED_DEF) PICTURE=runs/$(RECORD)/placed.png \
	    PICTURE_RESOLUTION=1.6 QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/picture.tcl

routed-picture: route
	mkdir -p runs/$(RECORD)
	LAYOUT_LEFS="$(LAYOUT_LEFS)" LAYOUT_DEF=$(RESULTS)/5_route.def PICTURE=runs/$(RECORD)/routed.png \
	    PICTURE_RESOLUTION=3.2 PICTURE_ROUTING=1 QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/picture.tcl

check-floorplan: place
	LAYOUT_LEFS="$(LAYOUT_LEFS)" CHECK_STAGE=floorplan CHECK_DEF=$(RESULTS)/2_floorplan.def \
	    openroad -no_init -exit scripts/check_floorplan.tcl > $(REPORTS)/check_floorplan.txt 2>&1 \
	    || { grep -v "^\[INFO" $(REPORTS)/check_floorplan.txt; exit 1; }
	grep "^ok\|^FAIL\|^check" $(REPORTS)/check_floorplan.txt
	LAYOUT_LEFS="$(LAYOUT_LEFS)" CHECK_STAGE=place CHECK_DEF=$(PLACED_DEF) \
	    openroad -no_init -exit scripts/check_floorplan.tcl > $(REPORTS)/check_place.txt 2>&1 \
	    || { grep -v "^\[INFO" $(REPORTS)/check_place.txt; exit 1; }
	grep "^ok\|^FAIL\|^check" $(REPORTS)/check_place.txt

# the check must fail on a layout with a macro moved into the keep-out and on one with the
# die a site wider
check-floorplan-case: place
	LAYOUT_LEFS="$(LAYOUT_LEFS)" CASE_DEF=$(PLACED_DEF) CASE_OUT=$(RUN_DIR)/cases/macro_in_keepout.def \
	    openroad -no_init -exit tests/cases/macro_in_keepout.tcl > /dev/null
	! LAYOUT_LEFS="$(LAYOUT_LEFS)" CHECK_STAGE=place CHECK_DEF=$(RUN_DIR)/cases/macro_in_keepout.def \
	    openroad -no_init -exit scripts/check_floorplan.tcl > $(RUN_DIR)/cases/macro_in_keepout.txt 2>&1
	grep "^FAIL" $(RUN_DIR)/cases/macro_in_keepout.txt
	LAYOUT_LEFS="$(LAYOUT_LEFS)" CASE_DEF=$(PLACED_DEF) CASE_OUT=$(RUN_DIR)/cases/die_widened.def \
	    openroad -no_init -exit tests/cases/die_widened.tcl > /dev/null
	! LAYOUT_LEFS="$(LAYOUT_LEFS)" CHECK_STAGE=place CHECK_DEF=$(RUN_DIR)/cases/die_widened.def \
	    openroad -no_init -exit scripts/check_floorplan.tcl > $(RUN_DIR)/cases/die_widened.txt 2>&1
	grep "^FAIL: die .* differs from the frozen" $(RUN_DIR)/cases/die_widened.txt

# the flow read every constraint and left no endpoint untimed
check-flow: place
	! grep -h "WARNING STA-[0-9]*\] .* not found" $(LOGS)/1_synth.log
	! grep -v "^\s*$$" $(REPORTS)/3_place_check_setup.rpt

# no netlist holds the withdrawn macro shape
WITHDRAWN = sky130_sram_2kbyte_1rw1r_32x512_8
check-withdrawn: place
	! grep -l "$(WITHDRAWN)" $(SYNTH_DIR)/$(DESIGN).v $(RESULTS)/1_2_yosys.v $(PLACED_DEF) $(KIT_DIR)/*
	@echo "no netlist, layout or kit view holds $(WITHDRAWN)"

# whole sign-off of each current release: release 1.0 from its routed layout, release 1.1
# from the ECO on that layout, releases 2.3 and 3.1 from their own layouts, each followed by
# the proof of its routed netlist against its RTL and the own checks on that netlist.
# Releases 2.0, 2.1 and 3.0 are signed off by make signoff-2.0, signoff-2.1 and signoff-3.0.
# The sign-off configurations name the files of the base run, of the ECO and of the
# eight-lane builds. SIGNOFF_FLAGS=--record writes the runs' figures to runs/signoff.csv.
# Two sign-offs run side by side: with three at once the 48 GB of the machine ran out (release
# run Release 2.1). One lane signs off 1.0 and 1.1, the other 2.3 and 3.1, and the layout of
# 3.1 is built beside them from the start, so that its sign-off finds it ready; a lock keeps
# the two from building it at once.
FINAL_DEF = $(RESULTS)/6_final.def
SIGNOFF_JOBS = 4
.PHONY: signoff signoff-1.x layouts-1.x signoff-1.0 signoff-1.1 signoff-2.0 signoff-2.1 layouts-3.0 signoff-3.0 \
    signoff-eight signoff-2.3 layouts-3.1 signoff-3.1
signoff:
	$(MAKE) --no-print-directory -k -j3 signoff-1.x signoff-eight layouts-3.1

signoff-1.x:
	@status=0; \
	$(MAKE) --no-print-directory -j1 signoff-1.0 || status=1; \
	$(MAKE) --no-print-directory -j1 signoff-1.1 || status=1; \
	exit $$status

signoff-eight:
	@status=0; \
	$(MAKE) --no-print-directory -j1 signoff-2.3 || status=1; \
	$(MAKE) --no-print-directory -j1 signoff-3.1 || status=1; \
	exit $$status

# the layouts of 1.0 and 1.1 are built one stage at a time
layouts-1.x:
	$(MAKE) --no-print-directory -j1 gds views eco-views

signoff-1.0: layouts-1.x
	@status=0; \
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) signoff/$(DESIGN).toml --out $(BUILD)/signoff/$(RUN) || status=1; \
	$(MAKE) --no-print-directory -j1 -k equiv-routed check-scan check-reset check-latency CHECK_DEF=$(abspath $(FINAL_DEF)) \
	    NETLIST_STAGE=routed CHECKS=$(BUILD)/checks/$(RUN)_final || status=1; \
	$(MAKE) --no-print-directory -j1 -k eco-checks eco-prove eco-prove-case eco-saturation-rtl eco-saturation-rtl-case \
	    eco-saturation-routed eco-saturation-routed-case eco-term-mutants eco-term-mutants-case || status=1; \
	exit $$status

# the own checks of 1.1 run in the lane of 1.0, since some read the netlist of 1.0
signoff-1.1: layouts-1.x
	$(MAKE) --no-print-directory -j1 eco-signoff

signoff-2.0:
	$(MAKE) --no-print-directory -j1 x8-views
	@status=0; \
	$(MAKE) --no-print-directory x8-signoff || status=1; \
	$(MAKE) --no-print-directory -k x8-checks x8-rate x8-rate-case x8-pins x8-pins-case || status=1; \
	exit $$status

signoff-2.1:
	$(MAKE) --no-print-directory -j1 r21-views
	@status=0; \
	$(MAKE) --no-print-directory -j1 r21-signoff || status=1; \
	$(MAKE) --no-print-directory -j1 -k r21-checks r21-handoff r21-digest r21-digest-case r21-metal r21-metal-case \
	    r21-fold-case r21-rate r21-pins prove-port1-select prove-port1-select-case || status=1; \
	exit $$status

signoff-2.3:
	$(MAKE) --no-print-directory -j1 r23-views
	@status=0; \
	$(MAKE) --no-print-directory -j1 r23-signoff || status=1; \
	$(MAKE) --no-print-directory -j1 -k r23-checks r23-handoff r23-digest r23-digest-case r23-metal r23-metal-case \
	    r23-fold-case r23-rate r23-pins r23-claims || status=1; \
	exit $$status

layouts-3.0:
	mkdir -p $(BUILD)
	flock $(BUILD)/r30.lock $(MAKE) --no-print-directory -j1 r30-views

signoff-3.0: layouts-3.0
	@status=0; \
	$(MAKE) --no-print-directory -j1 r30-signoff || status=1; \
	$(MAKE) --no-print-directory -j1 -k r30-checks r30-handoff r30-digest r30-digest-case r30-metal r30-metal-case \
	    r30-rate r30-pins r30-pins-case r30-claims r30-claim-mutants r30-claim-mutants-case || status=1; \
	exit $$status

layouts-3.1:
	mkdir -p $(BUILD)
	flock $(BUILD)/r31.lock $(MAKE) --no-print-directory -j1 r31-views

signoff-3.1: layouts-3.1
	@status=0; \
	$(MAKE) --no-print-directory -j1 r31-signoff || status=1; \
	$(MAKE) --no-print-directory -j1 -k r31-checks r31-handoff r31-digest r31-digest-case r31-metal r31-metal-case \
	    r31-rate r31-pins r31-pins-case r31-claims r31-claim-mutants r31-claim-mutants-case || status=1; \
	exit $$status

# views for a top: abstract, Liberty of each corner and plain constraints of each mode,
# with each corner in a session of its own
HANDOFF = $(BUILD)/handoff
HANDOFF_WORK = $(RUN_DIR)/objects/handoff
SLOW_CORNER = $(patsubst sky130_fd_sc_hd__%.lib,%,$(notdir $(SLOW_LIB)))
FAST_CORNER = $(patsubst sky130_fd_sc_hd__%.lib,%,$(notdir $(FAST_LIB)))
ABSTRACT = $(HANDOFF)/$(DESIGN).lef
TIMING_VIEWS = $(HANDOFF)/$(DESIGN)_$(SLOW_CORNER).lib $(HANDOFF)/$(DESIGN)_$(FAST_CORNER).lib
PLAIN_SDC = $(HANDOFF)/$(DESIGN)_func.sdc $(HANDOFF)/$(DESIGN)_shift.sdc
VIEWS = $(ABSTRACT) $(TIMING_VIEWS) $(PLAIN_SDC)
VIEWS_INPUTS = Makefile flow/handoff.tcl flow/corner_parasitics.tcl flow/extract_corner.tcl flow/abstract_keepout.tcl flow/keepout.tcl flow/handoff_sdc.tcl \
    constraints/func.sdc constraints/shift.sdc scripts/view_header.tcl

# The layout tool signs the LEF and Liberty that it writes on their first line, and the
# project's own line takes its place, so that the views name no tool.
VIEW_HEADER = generated by make views from the routed layout, and copied to handoff/ by make handoff-update
TOOL_NAMES = $(notdir $(SYNTH_EXE) $(PNR_EXE) $(SIM_EXE) $(EQUIV_EXE))

# handoff_sdc MODE CORNER LIBRARY_CORNER DELAY: the mean clock insertion delays of MODE at
# CORNER, which give the -DELAY port delays of its plain SDC
handoff_sdc = $(ORFS) run RUN_SCRIPT=flow/handoff_sdc.tcl RUN_LOG_NAME_STEM=6_handoff_sdc_$(1)_$(2) \
    CORNERS=$(2) HANDOFF_CORNER_NAME=$(3) HANDOFF_DELAY=$(4) HANDOFF_MODE=$(1) \
    HANDOFF_MODE_SDC=constraints/$(1).sdc HANDOFF_WORK=$(abspath $(HANDOFF_WORK)) HANDOFF_DIR=$(abspath $(HANDOFF))

# extract_corner EXTREME: parasitics of the routed layout at one extreme of the extraction
# rules, extracted from the routed DEF by OpenROAD as sign-off does (tools/README.rst says why)
EXTRACT_RULES = $(PDK_ROOT)/$(PDK)/libs.tech/openlane/rules.openrcx.sky130A
extract_corner = EXTRACT_LEFS="$(LAYOUT_LEFS)" EXTRACT_DEF=$(abspath $(FINAL_DEF)) EXTRACT_RULES=$(EXTRACT_RULES).$(1).calibre \
    EXTRACT_SPEF=$(abspath $(HANDOFF_WORK))/$(1).spef openroad -no_init -threads 1 -exit flow/extract_corner.tcl \
    > $(HANDOFF_WORK)/extract_$(1).log 2>&1 || { tail -5 $(HANDOFF_WORK)/extract_$(1).log; exit 1; }

views: gds
	@$(STAGE) $(STAMPS)/views.sum $(lastword $(TIMING_VIEWS)) $(STAMPS)/gds.sum $(VIEWS_INPUTS) \
	    -- $(MAKE) --no-print-directory do-views
	@ls $(VIEWS) > /dev/null

do-views:
	rm -rf $(HANDOFF) $(HANDOFF_WORK) && mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	$(call extract_corner,max) & max=$$!; $(call extract_corner,min) & min=$$!; \
	    wait $$max; first=$$?; wait $$min; test $$first = 0 -a $$? = 0
	$(call handoff_sdc,func,slow,$(SLOW_CORNER),max)
	$(call handoff_sdc,func,fast,$(FAST_CORNER),min)
	$(call handoff_sdc,shift,slow,$(SLOW_CORNER),max)
	$(call handoff_sdc,shift,fast,$(FAST_CORNER),min)
	$(ORFS) run RUN_SCRIPT=flow/handoff.tcl RUN_LOG_NAME_STEM=6_handoff_slow CORNERS=slow HANDOFF_WORK=$(abspath $(HANDOFF_WORK)) \
	    HANDOFF_SDC=$(abspath $(HANDOFF)/$(DESIGN)_func.sdc) HANDOFF_LIB=$(abspath $(firstword $(TIMING_VIEWS))) \
	    HANDOFF_DIR=$(abspath $(HANDOFF)) HANDOFF_ABSTRACT=1
	$(ORFS) run RUN_SCRIPT=flow/handoff.tcl RUN_LOG_NAME_STEM=6_handoff_fast CORNERS=fast HANDOFF_WORK=$(abspath $(HANDOFF_WORK)) \
	    HANDOFF_SDC=$(abspath $(HANDOFF)/$(DESIGN)_func.sdc) HANDOFF_LIB=$(abspath $(lastword $(TIMING_VIEWS))) \
	    HANDOFF_DIR=$(abspath $(HANDOFF)) HANDOFF_ABSTRACT=0
	tclsh scripts/view_header.tcl "$(VIEW_HEADER)" "$(TOOL_NAMES)" $(ABSTRACT) $(TIMING_VIEWS)

# the views with stream, netlist and parasitics for a top; a check that reads the views
# back goes last in this recipe
handoff: views
	cp $(RESULTS)/6_final.gds $(RESULTS)/6_final.v $(RESULTS)/6_final.spef $(HANDOFF)/
	ls -l $(HANDOFF)
	$(MAKE) --no-print-directory check-handoff

# the committed copies in handoff/, which sign-off compares with the views just built
handoff-update: views
	mkdir -p handoff
	cp $(ABSTRACT) $(TIMING_VIEWS) handoff/

# the views of build/handoff read back into a top, against the routed layout and its sign-off
# They never start the flow, so missing views, layout or sign-off output fail.
HANDOFF_CHECKS = $(BUILD)/checks/handoff
HANDOFF_CHECK = TECH_LEF=$(TECH_LEF) LAYOUT_LEFS="$(LAYOUT_LEFS)" HANDOFF_DEF=$(FINAL_DEF) \
    SIGNOFF_DIR=$(BUILD)/signoff/$(RUN) CELL_LIBS=$(CELL_LIBS) BLOCK_SDC=constraints/func.sdc \
    openroad -no_init -exit scripts/check_handoff.tcl
HANDOFF_LINES = "^ok\\|^FAIL\\|^check_handoff\\|^Error\\|^\\[ERROR"

check-handoff:
	@mkdir -p $(HANDOFF_CHECKS)
	@status=0; \
	HANDOFF_DIR=$(HANDOFF) CHECK_DIR=$(HANDOFF_CHECKS) $(HANDOFF_CHECK) > $(HANDOFF_CHECKS)/check_handoff.txt 2>&1 \
	    || status=1; \
	grep $(HANDOFF_LINES) $(HANDOFF_CHECKS)/check_handoff.txt; \
	exit $$status

# the check must fail on an abstract with one pin moved and on a slow view without one setup arc
HANDOFF_CASES = $(HANDOFF_CHECKS)/cases
check-handoff-case:
	mkdir -p $(HANDOFF_CASES)
	CASE_VIEWS=$(HANDOFF) CASE_OUT=$(HANDOFF_CASES)/pin_moved \
	    openroad -no_init -exit tests/cases/handoff_pin_moved.tcl > $(HANDOFF_CASES)/pin_moved.log 2>&1 \
	    || { tail -5 $(HANDOFF_CASES)/pin_moved.log; exit 1; }
	grep "^moved " $(HANDOFF_CASES)/pin_moved.log
	! HANDOFF_DIR=$(HANDOFF_CASES)/pin_moved CHECK_DIR=$(HANDOFF_CASES)/pin_moved_check $(HANDOFF_CHECK) \
	    > $(HANDOFF_CASES)/pin_moved.txt 2>&1
	grep "^FAIL: pin dot_in_valid: " $(HANDOFF_CASES)/pin_moved.txt
	CASE_VIEWS=$(HANDOFF) CASE_OUT=$(HANDOFF_CASES)/arc_removed \
	    openroad -no_init -exit tests/cases/handoff_arc_removed.tcl > $(HANDOFF_CASES)/arc_removed.log 2>&1 \
	    || { tail -5 $(HANDOFF_CASES)/arc_removed.log; exit 1; }
	grep "^removed " $(HANDOFF_CASES)/arc_removed.log
	! HANDOFF_DIR=$(HANDOFF_CASES)/arc_removed CHECK_DIR=$(HANDOFF_CASES)/arc_removed_check $(HANDOFF_CHECK) \
	    > $(HANDOFF_CASES)/arc_removed.txt 2>&1
	grep "^FAIL: timing arc core_clk -> dot_in_valid (setup): 0 in the ss_100C_1v60 view, 1 in" $(HANDOFF_CASES)/arc_removed.txt
	grep "^FAIL: dot_in_valid has no setup check at ss_100C_1v60 " $(HANDOFF_CASES)/arc_removed.txt

equiv: place
	PNR_EXE=$(PNR_EXE) $(EQUIV_CMD) $(RUN_DIR)/equiv $(RESULTS)/3_place.odb $(SYNTH_DIR)/stages \
	    $(SLOW_LIB) $(KIT_LIB) -- $(SOURCE_FILES)

# the routed netlist, which is the one handed over, against the RTL
equiv-routed: gds
	PNR_EXE=$(PNR_EXE) $(EQUIV_CMD) $(RUN_DIR)/equiv_routed $(RESULTS)/6_final.odb $(SYNTH_DIR)/stages \
	    $(SLOW_LIB) $(KIT_LIB) -- $(SOURCE_FILES)

# the proof must fail on the routed block with one gate swapped
equiv-routed-case: gds
	mkdir -p $(RUN_DIR)/cases
	CASE_ODB=$(RESULTS)/6_final.odb CASE_OUT=$(RUN_DIR)/cases/gate_swapped.odb \
	    $(PNR_EXE) -exit tests/cases/gate_swapped.tcl > $(RUN_DIR)/cases/gate_swapped.log 2>&1 \
	    || { tail -5 $(RUN_DIR)/cases/gate_swapped.log; exit 1; }
	grep "^swapped " $(RUN_DIR)/cases/gate_swapped.log
	! PNR_EXE=$(PNR_EXE) $(EQUIV_CMD) $(RUN_DIR)/equiv_gate_swapped $(RUN_DIR)/cases/gate_swapped.odb \
	    $(SYNTH_DIR)/stages $(SLOW_LIB) $(KIT_LIB) -- $(SOURCE_FILES)

early: place
	signoff run -j $(NUM_CORES) signoff/$(DESIGN).toml --early $(PLACED_DEF) --out $(BUILD)/signoff/$(RUN)_early

function:
	signoff run -j $(NUM_CORES) signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants \
	    --out $(BUILD)/signoff/$(RUN)_function

ci-flow: check-flow check-floorplan check-floorplan-case check-withdrawn equiv early

tools:
	@for tool in $(TOOL_COMMANDS) openroad signoff tclsh; do \
	    command -v $$tool > /dev/null || { echo "missing: $$tool"; exit 1; }; done

ci:
	scripts/ci.sh

clean-run:
	rm -rf $(RUN_DIR)

# own checks of the netlists: scan shift, four-state reset, workload latency
# They read the layout of RUN as it stands and never start the flow, so a missing layout fails.
# CHECK_DEF names the layout whose netlist they read and NETLIST_STAGE its stage, the placed
# one unless set
CHECK_DEF ?= $(PLACED_DEF)
NETLIST_STAGE ?= placed
CHECKS ?= $(BUILD)/checks/$(RUN)
CELL_MODELS = $(PDK_ROOT)/$(PDK)/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODEL = tb/models/$(SRAM).v
SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN).v
LAYOUT_NETLIST = $(CHECKS)/layout.v
CHECK_ENV = LAYOUT_LEFS="$(LAYOUT_LEFS)" NETLIST_SIM=$(NETLIST_SIM) SIM_EXE=$(SIM_EXE) \
    CELL_MODELS=$(CELL_MODELS) SRAM_MODEL=$(SRAM_MODEL)

.PHONY: check-scan check-reset check-latency check-scan-case check-reset-case

$(LAYOUT_NETLIST): $(CHECK_DEF) scripts/def_netlist.tcl
	mkdir -p $(CHECKS)
	LAYOUT_LEFS="$(LAYOUT_LEFS)" NETLIST_DEF=$(CHECK_DEF) NETLIST_OUT=$@ \
	    openroad -no_init -exit scripts/def_netlist.tcl > $(CHECKS)/layout_netlist.log 2>&1 \
	    || { tail -5 $(CHECKS)/layout_netlist.log; rm -f $@; exit 1; }

check-scan: $(LAYOUT_NETLIST)
	$(CHECK_ENV) scripts/check_scan.sh $(LAYOUT_NETLIST) $(CHECKS)/scan

check-reset: $(LAYOUT_NETLIST)
	$(CHECK_ENV) scripts/check_reset.sh $(SYNTH_NETLIST) $(CHECKS)/reset_synth
	$(CHECK_ENV) scripts/check_reset.sh $(LAYOUT_NETLIST) $(CHECKS)/reset_$(NETLIST_STAGE)

# both netlists of one run must give the same latency
check-latency: $(LAYOUT_NETLIST)
	@status=0; \
	$(CHECK_ENV) scripts/check_latency.sh synthesized $(SYNTH_NETLIST) $(CHECKS)/latency_synth || status=1; \
	$(CHECK_ENV) scripts/check_latency.sh $(NETLIST_STAGE) $(LAYOUT_NETLIST) $(CHECKS)/latency_$(NETLIST_STAGE) || status=1; \
	[ $$status -eq 0 ] || exit 1; \
	for figure in score_latency dot_latency_min dot_latency_max; do \
	    test "$$(cat $(CHECKS)/latency_synth/$$figure)" = "$$(cat $(CHECKS)/latency_$(NETLIST_STAGE)/$$figure)" \
	        || { echo "FAIL: the synthesized and $(NETLIST_STAGE) netlists differ in $$figure"; status=1; }; \
	done; \
	exit $$status

# the checks must fail on a chain with one link cut and on dot_out_valid without its reset
check-scan-case: $(LAYOUT_NETLIST)
	mkdir -p $(CHECKS)/cases
	LAYOUT_LEFS="$(LAYOUT_LEFS)" CASE_NETLIST=$(LAYOUT_NETLIST) CASE_OUT=$(CHECKS)/cases/scan_link_cut.v \
	    openroad -no_init -exit tests/cases/scan_link_cut.tcl > $(CHECKS)/cases/scan_link_cut.log 2>&1 \
	    || { tail -5 $(CHECKS)/cases/scan_link_cut.log; exit 1; }
	grep "^cut " $(CHECKS)/cases/scan_link_cut.log
	! $(CHECK_ENV) scripts/check_scan.sh $(CHECKS)/cases/scan_link_cut.v $(CHECKS)/cases/scan_link_cut \
	    > $(CHECKS)/cases/scan_link_cut.txt
	grep "^FAIL: chain [0-9]* stops after" $(CHECKS)/cases/scan_link_cut.txt
	grep "^FAIL: chain [0-9]* never gives the pattern back" $(CHECKS)/cases/scan_link_cut.txt

check-reset-case: $(LAYOUT_NETLIST)
	mkdir -p $(CHECKS)/cases
	LAYOUT_LEFS="$(LAYOUT_LEFS)" CASE_NETLIST=$(LAYOUT_NETLIST) CASE_OUT=$(CHECKS)/cases/output_reset_removed.v \
	    openroad -no_init -exit tests/cases/output_reset_removed.tcl > $(CHECKS)/cases/output_reset_removed.log 2>&1 \
	    || { tail -5 $(CHECKS)/cases/output_reset_removed.log; exit 1; }
	grep "^removed " $(CHECKS)/cases/output_reset_removed.log
	! $(CHECK_ENV) scripts/check_reset.sh $(CHECKS)/cases/output_reset_removed.v \
	    $(CHECKS)/cases/output_reset_removed > $(CHECKS)/cases/output_reset_removed.txt
	grep "^FAIL: dot_out_valid is " $(CHECKS)/cases/output_reset_removed.txt

include eco/release_1_1.mk

# reference model and bench scripts
.PHONY: cases check-cases model-test
cases:
	python3 model/make_cases.py

check-cases:
	python3 model/make_cases.py --check

model-test:
	python3 -m unittest discover -s model

# survivor 109 of the mutant check, proved on a copy of the RTL (outside CI)
.PHONY: prove-lookup-clear prove-lookup-clear-case
prove-lookup-clear:
	formal/prove_lookup_clear.sh $(BUILD)/formal/lookup_clear

# the proof must not pass when the store takes the next frame before the last one has retired
prove-lookup-clear-case:
	mkdir -p $(BUILD)/formal
	! formal/prove_lookup_clear.sh $(BUILD)/formal/lookup_clear_case store_takes_early \
	    > $(BUILD)/formal/lookup_clear_case.txt
	grep "failed assertion" $(BUILD)/formal/lookup_clear_case.txt
	grep "^FAIL: the proof on store_takes_early" $(BUILD)/formal/lookup_clear_case.txt
include x8/release_2_0.mk

include x8/release_2_1.mk

include x8/release_3_0.mk

include x8/release_2_3.mk

include x8/release_3_1.mk
