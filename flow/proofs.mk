# Formal proofs of mutants that change no output

PYTHON ?= python3
SBY ?= sby
PROOF_DIR ?= build/proofs
PROOF108_DIR := $(PROOF_DIR)/mutant108
PROOF108_SELFTEST_DIR := $(PROOF_DIR)/mutant108-selftest

.PHONY: proof-mutant108 proof-mutant108-selftest

# Mutant 108 gives the same captured RGB word in every step that uses it.
# sby takes the files it lists from the folder it runs in. The assertion count
# catches a model that passes because an assertion was lost.
proof-mutant108:
	$(PYTHON) tests/proofs/mutant108.py --out $(PROOF108_DIR)
	cd $(PROOF108_DIR) && $(SBY) -f proof.sby prove
	grep -q '^PASS ' $(PROOF108_DIR)/proof_prove/status
	test $$(grep -c '^ *cell \$$assert ' $(PROOF108_DIR)/proof_prove/model/design_prep.il) -eq 2

# The copy that reads only where the original does not must fail (sby exit
# code 2), and the generator must refuse a u_rgb_line1 wired another way.
proof-mutant108-selftest:
	$(PYTHON) tests/proofs/mutant108.py --out $(PROOF108_SELFTEST_DIR)
	rm -rf $(PROOF108_SELFTEST_DIR)/proof_damaged
	cd $(PROOF108_SELFTEST_DIR) && $(SBY) -f proof.sby damaged; test $$? -eq 2
	grep -q '^FAIL ' $(PROOF108_SELFTEST_DIR)/proof_damaged/status
	grep 'failed assertion proof_top' $(PROOF108_SELFTEST_DIR)/proof_damaged/logfile.txt

	rm -rf $(PROOF108_SELFTEST_DIR)/rtl
	mkdir -p $(PROOF108_SELFTEST_DIR)/rtl
	sed 's/\.a_address(rgb1_read_address)/.a_address(trc_read_address)/' rtl/kdet_registration.v > $(PROOF108_SELFTEST_DIR)/rtl/kdet_registration.v
	$(PYTHON) tests/proofs/mutant108.py --rtl $(PROOF108_SELFTEST_DIR)/rtl --out $(PROOF108_SELFTEST_DIR)/wired 2>&1 | grep 'u_rgb_line1 is connected'
