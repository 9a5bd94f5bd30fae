# Project checks outside sign-off

CHECKS_BUILD = $(BUILD)/checks
FOURSTATE_BUILD = $(CHECKS_BUILD)/fourstate

# Levels under check. The partition is read from its final database and
# netlist, the top from its placed database until it is routed. Each can
# name another build's copies.
CHECK_PORT_DB ?= $(BUILD)/qbm_port/final.odb
CHECK_PORT_NETLIST ?= $(BUILD)/qbm_port/final.v
CHECK_PORT_LEF ?= $(BUILD)/qbm_port/qbm_port.lef
CHECK_PORT_SCAN_REPORT ?= $(BUILD)/flow/qbm_port/reports/scan_chains.rpt
CHECK_TOP_DB ?= $(BUILD)/flow/quillwort_bm/5_place.odb
CHECK_TOP_NETLIST ?=
CHECK_TOP_SCAN_REPORT ?= $(BUILD)/flow/quillwort_bm/reports/scan_chains.rpt

CHECK_VT = $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' flow/$(1)/config.mk)
CHECK_OPENROAD = openroad -no_init -no_splash -exit -threads 1

.PHONY: checks checks-broken fourstate fourstate-broken scan-shift-port scan-shift-top \
	scan-shift-port-broken scan-shift-top-broken targets-port targets-top targets-broken

checks: fourstate scan-shift-port scan-shift-top targets-port targets-top
checks-broken: fourstate-broken scan-shift-port-broken scan-shift-top-broken targets-broken scan-shift-port-pins-broken

# four-state reset simulation of the converted top in Icarus
fourstate:
	bash scripts/fourstate.sh $(FOURSTATE_BUILD)

# The check must fail on each broken copy of the converted top with the
# message that tests/cases/fourstate_break.py gives for it.
FOURSTATE_FAULTS = clocks admission unknown

fourstate-broken:
	@mkdir -p $(FOURSTATE_BUILD)/broken
	FOURSTATE_CONVERT_ONLY=1 bash scripts/fourstate.sh $(FOURSTATE_BUILD)/broken
	@missing=0; \
	for fault in $(FOURSTATE_FAULTS); do \
		folder=$(FOURSTATE_BUILD)/broken/$$fault; mkdir -p $$folder; \
		python3 tests/cases/fourstate_break.py $$fault $(FOURSTATE_BUILD)/broken/quillwort_bm.v $$folder/quillwort_bm.v || exit 1; \
		message=$$(python3 tests/cases/fourstate_break.py $$fault --message); \
		if bash scripts/fourstate.sh $$folder $$folder/quillwort_bm.v > $$folder/run.log 2>&1; then \
			echo "fourstate-broken: $$fault: the check passed a broken top"; missing=1; \
		elif grep -q "^fourstate: ERROR.*$$message" $$folder/run.log; then \
			grep -m 2 "^fourstate: ERROR" $$folder/run.log; \
			echo "fourstate-broken: $$fault: the check failed on the fault as it must"; \
		else \
			tail -5 $$folder/run.log; echo "fourstate-broken: $$fault: the check failed for another reason"; missing=1; \
		fi; \
	done; \
	exit $$missing

# scan shift through every chain of each level
SCAN_SHIFT = FLOW_HOME=$(FLOW_HOME) bash scripts/scan_shift.sh
SCAN_SHIFT_PORT_ENV = VT_LIST='$(call CHECK_VT,qbm_port)' SCAN_NETLIST=$(CHECK_PORT_NETLIST)
SCAN_SHIFT_TOP_ENV = VT_LIST='$(call CHECK_VT,quillwort_bm)' BLOCK_LEFS=$(abspath $(CHECK_PORT_LEF)) \
	SCAN_NETLIST=$(CHECK_TOP_NETLIST) SCAN_BENCH_OPTIONS='--partition-chains 5 --domain 50=pclk --domain 51=clk_thru'

scan-shift-port:
	$(SCAN_SHIFT_PORT_ENV) $(SCAN_SHIFT) qbm_port $(CHECK_PORT_DB) $(CHECK_PORT_SCAN_REPORT) $(CHECKS_BUILD)/scan_port

# The top's chains 0 to 39 run through the partitions, which are traced in
# the partition's database and simulated from its netlist. Verilator takes
# the top, since Icarus needs about two hours for its 4,860 shifts.
SCAN_TOP_SIMULATOR ?= verilator
SCAN_TOP_TIMEOUT ?= 1800

SCAN_TRACE_PARTITION = SCAN_SHIFT_TRACE_ONLY=1 $(SCAN_SHIFT_PORT_ENV) $(SCAN_SHIFT) qbm_port $(CHECK_PORT_DB) \
	$(CHECK_PORT_SCAN_REPORT) $(1)

scan-shift-top:
	$(call SCAN_TRACE_PARTITION,$(CHECKS_BUILD)/scan_top/partition)
	SCAN_SIMULATOR=$(SCAN_TOP_SIMULATOR) SCAN_SHIFT_TIMEOUT=$(SCAN_TOP_TIMEOUT) $(SCAN_SHIFT_TOP_ENV) \
		$(SCAN_SHIFT) quillwort_bm $(CHECK_TOP_DB) $(CHECK_TOP_SCAN_REPORT) \
		$(CHECKS_BUILD)/scan_top $(CHECKS_BUILD)/scan_top/partition

# The shift must fail on a level whose chain has a flop with its scan enable
# tied low (tests/cases/scan_damage.tcl), and on that chain. The damaged
# database is simulated from its own netlist.
define SCAN_DAMAGE
	mkdir -p $(CHECKS_BUILD)/$(1)
	cp $(3) $(CHECKS_BUILD)/$(1)/input.odb
	LEVEL=$(2) CHAIN=$(4) DB=$(CHECKS_BUILD)/$(1)/input.odb DAMAGED_DB=$(CHECKS_BUILD)/$(1)/damaged.odb \
		VT_LIST='$(call CHECK_VT,$(2))' FLOW_HOME=$(FLOW_HOME) $(5) $(CHECK_OPENROAD) tests/cases/scan_damage.tcl
endef

define SCAN_DAMAGE_VERDICT
	@if grep -q "^scan_shift: PASS" $(CHECKS_BUILD)/$(1)/run.log; then \
		echo "$(1): the shift passed a flop that does not shift"; exit 1; \
	elif grep -q "the shift did not return every pattern" $(CHECKS_BUILD)/$(1)/run.log && \
			grep -q "^scan_shift: chain $(2):.* [1-9][0-9]* of [0-9]* bits wrong" $(CHECKS_BUILD)/$(1)/run.log; then \
		grep "^scan_shift: chain $(2):" $(CHECKS_BUILD)/$(1)/run.log; \
		echo "$(1): the shift failed on chain $(2) as it must"; \
	else \
		tail -20 $(CHECKS_BUILD)/$(1)/run.log; \
		echo "$(1): the shift failed for another reason"; exit 1; \
	fi
endef

scan-shift-port-broken:
	$(call SCAN_DAMAGE,scan_port_broken,qbm_port,$(CHECK_PORT_DB),3)
	-VT_LIST='$(call CHECK_VT,qbm_port)' $(SCAN_SHIFT) qbm_port $(CHECKS_BUILD)/scan_port_broken/damaged.odb \
		$(CHECK_PORT_SCAN_REPORT) $(CHECKS_BUILD)/scan_port_broken/run > $(CHECKS_BUILD)/scan_port_broken/run.log 2>&1
	$(call SCAN_DAMAGE_VERDICT,scan_port_broken,3)

scan-shift-top-broken:
	$(call SCAN_TRACE_PARTITION,$(CHECKS_BUILD)/scan_top_broken/partition)
	$(call SCAN_DAMAGE,scan_top_broken,quillwort_bm,$(CHECK_TOP_DB),45,BLOCK_LEFS=$(abspath $(CHECK_PORT_LEF)))
	-SCAN_SIMULATOR=$(SCAN_TOP_SIMULATOR) SCAN_SHIFT_TIMEOUT=$(SCAN_TOP_TIMEOUT) $(SCAN_SHIFT_TOP_ENV) SCAN_NETLIST= \
		$(SCAN_SHIFT) quillwort_bm $(CHECKS_BUILD)/scan_top_broken/damaged.odb $(CHECK_TOP_SCAN_REPORT) \
		$(CHECKS_BUILD)/scan_top_broken/run $(CHECKS_BUILD)/scan_top_broken/partition > $(CHECKS_BUILD)/scan_top_broken/run.log 2>&1
	$(call SCAN_DAMAGE_VERDICT,scan_top_broken,45)

# The shift must also fail when the test pins change inside the multicycle
# of scan_en and test_mode (tests/cases/scan_test_pins_broken.txt), while
# every chain still shifts.
.PHONY: scan-shift-port-pins-broken bench-test-pins-broken

SCAN_PINS_BROKEN = $(CHECKS_BUILD)/scan_port_pins_broken

scan-shift-port-pins-broken:
	mkdir -p $(SCAN_PINS_BROKEN)
	-SCAN_BENCH_OPTIONS='--test-pins tests/cases/scan_test_pins_broken.txt' $(SCAN_SHIFT_PORT_ENV) $(SCAN_SHIFT) \
		qbm_port $(CHECK_PORT_DB) $(CHECK_PORT_SCAN_REPORT) $(SCAN_PINS_BROKEN)/run > $(SCAN_PINS_BROKEN)/run.log 2>&1
	@log=$(SCAN_PINS_BROKEN)/run.log; \
	if grep -q "^scan_shift: PASS" $$log; then \
		echo "scan-shift-port-pins-broken: the shift passed test pins that break the multicycle"; exit 1; \
	elif grep -q "^scan_shift: ERROR, test pins changed at .* under the 6.223 ns" $$log && \
			grep -q "^scan_shift: ERROR, test pins .* inside the hold window" $$log && \
			grep -q "^scan_shift: FAIL, 0 of [0-9]* chains, 2 test pin faults" $$log; then \
		grep "^scan_shift: ERROR\|^scan_shift: test pins" $$log; \
		echo "scan-shift-port-pins-broken: the shift failed on the test pins as it must"; \
	else \
		tail -20 $$log; echo "scan-shift-port-pins-broken: the shift failed for another reason"; exit 1; \
	fi

# The functional testbench must fail a run in which scan_en and test_mode
# move after power-up (tests/cases/func_test_pins_broken.txt). It runs the
# testbench that make sim builds.
BENCH_BINARY = $(BUILD)/sim/obj_dir/qbm_sim
BENCH_PINS_BROKEN = $(CHECKS_BUILD)/bench_pins_broken

bench-test-pins-broken:
	@[ -x $(BENCH_BINARY) ] || { echo "bench-test-pins-broken: no testbench at $(BENCH_BINARY), make sim builds it"; exit 1; }
	mkdir -p $(BENCH_PINS_BROKEN)
	-$(BENCH_BINARY) +test=hazards +test_pins=tests/cases/func_test_pins_broken.txt +period_ns=0.889 \
		> $(BENCH_PINS_BROKEN)/run.log 2>&1
	@log=$(BENCH_PINS_BROKEN)/run.log; \
	if grep -q "^BENCH PASS" $$log; then \
		echo "bench-test-pins-broken: the run passed with test pins that leave 0"; exit 1; \
	elif grep -q "scan_en changed to 1 in functional mode" $$log && grep -q "test_mode changed to 1 in functional mode" $$log; then \
		grep "changed to\|^BENCH" $$log; echo "bench-test-pins-broken: the run failed on the test pins as it must"; \
	else \
		tail -5 $$log; echo "bench-test-pins-broken: the run failed for another reason"; exit 1; \
	fi

# SLVT share, partition utilization and channels
CHECK_TARGETS = mkdir -p $(CHECKS_BUILD)/targets; set -o pipefail; LEVEL=$(1) DB=$(2) VT_LIST='$(call CHECK_VT,$(1))' \
	FLOW_HOME=$(FLOW_HOME) $(3) $(CHECK_OPENROAD) scripts/check_targets.tcl 2>&1 | tee $(CHECKS_BUILD)/targets/$(4).log

targets-port:
	$(call CHECK_TARGETS,qbm_port,$(CHECK_PORT_DB),,qbm_port)

targets-top:
	$(call CHECK_TARGETS,quillwort_bm,$(CHECK_TOP_DB),BLOCK_LEFS=$(abspath $(CHECK_PORT_LEF)) PORT_DB=$(CHECK_PORT_DB),quillwort_bm)

# Each check must fail on copies damaged by tests/cases/targets_damage.tcl.
# The damage reads the SLVT views too, since the timer must know a master
# before an instance can take it.
TARGETS_DAMAGE = cp $(2) $(CHECKS_BUILD)/targets/$(1)_input.odb; LEVEL=$(1) DB=$(CHECKS_BUILD)/targets/$(1)_input.odb \
	DAMAGED_DB=$(CHECKS_BUILD)/targets/$(1)_damaged.odb VT_LIST='LVT RVT SLVT' FLOW_HOME=$(FLOW_HOME) $(3) \
	$(CHECK_OPENROAD) tests/cases/targets_damage.tcl

targets-broken:
	mkdir -p $(CHECKS_BUILD)/targets
	$(call TARGETS_DAMAGE,qbm_port,$(CHECK_PORT_DB))
	$(call TARGETS_DAMAGE,quillwort_bm,$(CHECK_TOP_DB),BLOCK_LEFS=$(abspath $(CHECK_PORT_LEF)))
	@if $(call CHECK_TARGETS,qbm_port,$(CHECKS_BUILD)/targets/qbm_port_damaged.odb,,qbm_port_damaged) > /dev/null; then \
		echo "targets-broken: the partition checks passed a damaged partition"; exit 1; fi
	@if $(call CHECK_TARGETS,quillwort_bm,$(CHECKS_BUILD)/targets/quillwort_bm_damaged.odb,BLOCK_LEFS=$(abspath $(CHECK_PORT_LEF)) PORT_DB=$(CHECKS_BUILD)/targets/qbm_port_damaged.odb,quillwort_bm_damaged) > /dev/null; then \
		echo "targets-broken: the top checks passed a damaged top"; exit 1; fi
	@missing=0; \
	for check in "qbm_port_damaged slvt_share" "qbm_port_damaged utilization" "quillwort_bm_damaged slvt_share" \
			"quillwort_bm_damaged slvt_share_with_partitions" "quillwort_bm_damaged channels"; do \
		set -- $$check; \
		if grep "^targets: $$2: FAIL" $(CHECKS_BUILD)/targets/$$1.log; then :; \
		else echo "targets-broken: $$2 did not fail on $$1"; missing=1; fi; \
	done; \
	utilization=$$(sed -n 's/^targets: utilization: FAIL.*, \([0-9.]*\)% (target.*/\1/p' $(CHECKS_BUILD)/targets/qbm_port_damaged.log); \
	if ! awk -v value="$$utilization" 'BEGIN { exit !(value > 60) }'; then \
		echo "targets-broken: the damaged partition's utilization reads '$$utilization', not above the band"; missing=1; fi; \
	if [ $$missing -eq 0 ]; then echo "targets-broken: every check failed on its damage as it must"; else exit 1; fi

# Flat timing of both levels' final netlists and parasitics, one corner a
# run. The top's final files come from its final stage once it is routed.
CHECK_TOP_FINAL_NETLIST ?= $(BUILD)/quillwort_bm/final.v
CHECK_TOP_FINAL_SPEF ?= $(BUILD)/quillwort_bm/final.spef
CHECK_PORT_FINAL_SPEF ?= $(BUILD)/qbm_port/final.spef
FLAT_ENV = TOP_NETLIST=$(CHECK_TOP_FINAL_NETLIST) TOP_SPEF=$(CHECK_TOP_FINAL_SPEF) \
	PORT_NETLIST=$(CHECK_PORT_NETLIST) PORT_SPEF=$(CHECK_PORT_FINAL_SPEF) PROJECT_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) \
	TOP_VT_LIST='$(call CHECK_VT,quillwort_bm)' PORT_VT_LIST='$(call CHECK_VT,qbm_port)'

.PHONY: flat-timing
flat-timing:
	mkdir -p $(CHECKS_BUILD)/flat
	status=0; \
	for corner in SS FF; do \
		$(FLAT_ENV) CORNER=$$corner OUT=$(CHECKS_BUILD)/flat/flat_$$corner.rpt \
			sta -no_init -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl || status=1; \
	done; \
	exit $$status
