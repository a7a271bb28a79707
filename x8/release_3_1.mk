# Release 3.1: the function of 3.0 with the store's macro balance, laid out again in the
# outline of 3.0 by its flow. Its targets are those of 3.0, run with the folder, patches,
# configuration and views of 3.1: make r31-place, r31-signoff, r31-checks, ...
R31_PATCH = x8/release_3_1.patch
R31 = R30_NAME=3.1 R30_DIR=$(BUILD)/r31 R30_RUN=r31 R30_TOML=signoff/$(DESIGN)_3_1.toml R30_HANDOFF=handoff/3.1 \
    R30_DIGEST=x8/release_3_1.digest R30_METAL=x8/release_3_1.metal \
    R30_PATCHES="$(ECO_PATCH) $(X8_PATCH) $(R21_PATCH) $(R22_PATCH) $(R30_PATCH) $(STORE_PATCH) $(R31_PATCH)"

# any target of 3.0 with the files of 3.1
r31-%:
	$(MAKE) --no-print-directory r30-$* $(R31)

# The store test of 3.1 must fail on its RTL with the store of 3.0, which puts every dot of
# its first parity frame in one macro.
R31_CHECKS = $(BUILD)/checks/r31
R31_SOURCE = $(BUILD)/r31/source
.PHONY: r31-parity-case
r31-parity-case: r30-source r31-source
	mkdir -p $(R31_CHECKS)/parity_case
	files=$$(cd $(R31_SOURCE) && for file in $$(tclsh $(CURDIR)/scripts/rtl_files.tcl); do \
	    if [ $$file = rtl/dot_store.sv ]; then echo $(R30_SOURCE)/$$file; else echo $(R31_SOURCE)/$$file; fi; done); \
	    ! $(NETLIST_SIM) $(R31_CHECKS)/parity_case/bench.log $(CELL_MODELS) dot_id_decoder_tb $$files $(SRAM_MODEL) \
	    tb/models/sky130_fd_sc_hd__sdlclkp_1.v $(R31_SOURCE)/tb/dot_id_decoder_tb.sv \
	    +test=store +cases=$(R31_SOURCE)/tests/cases/ +period_ns=12.5
	grep "^BENCH FAIL$$" $(R31_CHECKS)/parity_case/bench.log
	grep "above 2.000 cycles a dot" $(R31_CHECKS)/parity_case/bench.log
	! grep "^ERROR at" $(R31_CHECKS)/parity_case/bench.log | grep -v "above 2.000 cycles a dot"

# The rate measurement must fail on the RTL of 3.0, whose store does not take the macros of the
# balanced pair rule.
.PHONY: r31-rate-rows-case
r31-rate-rows-case: r30-source eco-source
	mkdir -p $(R31_CHECKS)
	! $(CHECK_ENV) python3 scripts/rate_rows.py --eight $(R30_SOURCE) --four $(ECO_SOURCE) --only "32 dots, pairs last" \
	    --out $(R31_CHECKS)/rate_rows_case --jobs $(NUM_CORES) > $(R31_CHECKS)/rate_rows_case.txt
	grep "^FAIL: .* the store's macros in row .* are not those of the balanced pair rule" $(R31_CHECKS)/rate_rows_case.txt
