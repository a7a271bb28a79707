# Release 2.3: the function of 2.2 with the store's macro balance, laid out again in the
# footprint of 1.x by the flow of 2.1. Its targets are those of 2.1, run with the folder,
# patches, configuration and views of 2.3: make r23-place, r23-signoff, r23-checks, ...
STORE_PATCH = x8/store_balance.patch
R23_PATCH = x8/release_2_3.patch
R23_DIR = $(BUILD)/r23
R23_RUN = r23
R23_SOURCE = $(R23_DIR)/source
R23_WORK = $(R23_DIR)/work
R23_CHECKS = $(BUILD)/checks/$(R23_RUN)
R23 = R21_NAME=2.3 R21_DIR=$(R23_DIR) R21_RUN=$(R23_RUN) R21_TOML=signoff/$(DESIGN)_2_3.toml R21_HANDOFF=handoff/2.3 \
    R21_DIGEST=x8/release_2_3.digest R21_METAL=x8/release_2_3.metal \
    R21_PATCHES="$(ECO_PATCH) $(X8_PATCH) $(R21_PATCH) $(R22_PATCH) $(STORE_PATCH) $(R23_PATCH)"

.PHONY: r23-claims-rtl r23-claims macro-balance macro-balance-case

# the claim rule of 2.2 on the RTL and on the routed netlist of 2.3
r23-claims-rtl: r23-source
	$(CHECK_ENV) scripts/check_claim_rule.sh $(R23_SOURCE) $(R23_CHECKS)/claims_rtl

r23-claims: r23-claims-rtl r23-checks
	$(CHECK_ENV) scripts/check_claim_rule.sh --netlist $(R23_WORK)/checks/$(R23_RUN)_final/layout.v \
	    $(R23_SOURCE) $(R23_CHECKS)/claims_routed

# the most dots of one row that the store of 2.3 and 3.1 can put in one macro, over every
# order of placements
macro-balance:
	python3 scripts/macro_balance.py

# the check must fail on the store of 2.0 to 3.0, whose columns alone choose the macro
macro-balance-case:
	mkdir -p $(BUILD)/checks
	! python3 scripts/macro_balance.py --rule column > $(BUILD)/checks/macro_balance_case.txt
	grep "^FAIL: the column rule puts more than" $(BUILD)/checks/macro_balance_case.txt

# any target of 2.1 with the files of 2.3
r23-%:
	$(MAKE) --no-print-directory r21-$* $(R23)
