# Quillwort-BM build and check targets

SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD ?= build
THREADS ?= 4

export TMPDIR := /tmp

.PHONY: help sim prove-mutants check-function check-function-port ci signoff

help:
	@echo "targets: sim prove-mutants check-function check-function-port ci model"
	@echo "         synth-port synth-top floorplan-port place-port floorplan-top place-top early-port early-top check-floorplan"
	@echo "         checks checks-broken fourstate scan-shift-port scan-shift-top targets-port targets-top"
	@echo "         views-port final-top signoff"

# Bench on the RTL, every run, outside signoff
sim:
	python3 scripts/run_bench.py --design design.json --out $(BUILD)/sim --threads $(THREADS)

# Equivalence proofs of mutants that no run can catch, and a broken copy that must fail
prove-mutants:
	python3 scripts/prove_equivalence.py tests/cases/equiv_multiplier_reset.json \
		tests/cases/equiv_word_queue_reset.json tests/cases/equiv_word_first_reset.json \
		tests/cases/equiv_table_update_reset.json --out $(BUILD)/proofs
	python3 scripts/prove_equivalence.py --expect-fail tests/cases/equiv_broken_broadcast.json \
		tests/cases/equiv_broken_reset_pulse.json --out $(BUILD)/proofs

# Function checks by signoff
check-function:
	signoff run signoff/quillwort_bm.toml --only lock,design,bench --out $(BUILD)/signoff/function_top

check-function-port:
	signoff run signoff/qbm_port.toml --only lock,design,bench --out $(BUILD)/signoff/function_port

# Both levels from a clean checkout to GDS and views, the sign-off command on
# each with its figures recorded, then the project's own checks. Every step
# runs even when an earlier one fails, and the target fails if any did.
signoff:
	status=0; \
	$(MAKE) views-port THREADS=$(THREADS) || status=1; \
	$(MAKE) final-top THREADS=$(THREADS) || status=1; \
	signoff run signoff/qbm_port.toml -j $(THREADS) --record --out $(BUILD)/signoff/qbm_port || status=1; \
	signoff run signoff/quillwort_bm.toml -j $(THREADS) --record --out $(BUILD)/signoff/quillwort_bm || status=1; \
	$(MAKE) checks flat-timing THREADS=$(THREADS) || status=1; \
	exit $$status

# Continuous integration
ci:
	bash scripts/ci_checks.sh

-include flow/flow.mk
-include scripts/checks.mk
-include model/murphi/model.mk
