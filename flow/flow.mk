# Implementation flow

FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD := $(BUILD)/flow
ORFS_WORK := $(abspath $(FLOW_BUILD)/orfs)
NUM_CORES ?= $(THREADS)

# DFFHQx4 is the only flop with Q and has no scan twin, so synthesis must not
# use it. The platform sets this list with '=', so it is given here on make's
# command line, the platform's own entries included.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) WORK_HOME=$(ORFS_WORK) NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(SYNTH_DONT_USE)'

OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_CORES)

PORT_BUILD := $(FLOW_BUILD)/qbm_port
TOP_BUILD := $(FLOW_BUILD)/quillwort_bm

PORT_RTL := rtl/qbm_pkg.sv $(wildcard rtl/qbm_port*.sv)
TOP_RTL := $(wildcard rtl/*.sv)

# Each stage of the own flow runs one script on the level's database, with
# the Vt list of the level's synthesis, and logs beside it.
vt_list = $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' flow/$(1)/config.mk)

define run_stage
	mkdir -p $(FLOW_BUILD)/$(1)/logs $(FLOW_BUILD)/$(1)/reports
	set -o pipefail; LEVEL=$(1) VT_LIST='$(call vt_list,$(1))' PROJECT_ROOT=$(CURDIR) \
		FLOW_BUILD=$(abspath $(FLOW_BUILD)) FLOW_HOME=$(FLOW_HOME) $(3) \
		$(OPENROAD) flow/scripts/$(2).tcl 2>&1 | tee $(FLOW_BUILD)/$(1)/logs/$(2).log
endef

.PHONY: synth-port synth-top floorplan-port floorplan-top pdn-port pdn-top scan-port scan-top \
	place-port place-top early-port early-top check-floorplan check-floorplan-port check-floorplan-top \
	flow-port flow-top

# Synthesis stops at ORFS's netlist. Its own database step would need the
# partition's abstract at the top, and the own stages read the netlist.
synth-port: $(PORT_BUILD)/1_synth.v
synth-top: $(TOP_BUILD)/1_synth.v

$(PORT_BUILD)/1_synth.v: flow/qbm_port/config.mk $(PORT_RTL)
	$(ORFS) DESIGN_CONFIG=$(abspath flow/qbm_port/config.mk) $(ORFS_WORK)/results/asap7/qbm_port/base/1_2_yosys.v
	mkdir -p $(@D)/reports
	cp $(ORFS_WORK)/results/asap7/qbm_port/base/1_2_yosys.v $@
	$(call run_stage,qbm_port,cell_counts)

$(TOP_BUILD)/1_synth.v: flow/quillwort_bm/config.mk $(TOP_RTL)
	$(ORFS) DESIGN_CONFIG=$(abspath flow/quillwort_bm/config.mk) $(ORFS_WORK)/results/asap7/quillwort_bm/base/1_2_yosys.v
	mkdir -p $(@D)/reports
	cp $(ORFS_WORK)/results/asap7/quillwort_bm/base/1_2_yosys.v $@
	$(call run_stage,quillwort_bm,cell_counts,BLOCK_LEFS=$(abspath $(PORT_BUILD)/qbm_port.lef))

# partition stages
floorplan-port: $(PORT_BUILD)/2_floorplan.odb
pdn-port: $(PORT_BUILD)/3_pdn.odb
scan-port: $(PORT_BUILD)/4_scan.odb
place-port: $(PORT_BUILD)/5_place.odb

$(PORT_BUILD)/2_floorplan.odb: $(PORT_BUILD)/1_synth.v flow/scripts/port_floorplan.tcl flow/qbm_port/settings.tcl \
		flow/scripts/load.tcl flow/scripts/platform.tcl
	$(call run_stage,qbm_port,port_floorplan)

$(PORT_BUILD)/3_pdn.odb: $(PORT_BUILD)/2_floorplan.odb flow/scripts/port_pdn.tcl
	$(call run_stage,qbm_port,port_pdn)

$(PORT_BUILD)/4_scan.odb: $(PORT_BUILD)/3_pdn.odb flow/scripts/scan.tcl constraints/qbm_port.sdc
	$(call run_stage,qbm_port,scan)

$(PORT_BUILD)/5_place.odb: $(PORT_BUILD)/4_scan.odb flow/scripts/place.tcl constraints/qbm_port.sdc
	$(call run_stage,qbm_port,place)

# top stages, with the partition read as its abstract
TOP_BLOCKS := BLOCK_LEFS=$(abspath $(PORT_BUILD)/qbm_port.lef)

floorplan-top: $(TOP_BUILD)/2_floorplan.odb
pdn-top: $(TOP_BUILD)/3_pdn.odb
scan-top: $(TOP_BUILD)/4_scan.odb
place-top: $(TOP_BUILD)/5_place.odb

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/1_synth.v $(PORT_BUILD)/5_place.odb flow/scripts/top_floorplan.tcl \
		flow/quillwort_bm/settings.tcl flow/scripts/load.tcl flow/scripts/platform.tcl
	$(call run_stage,quillwort_bm,top_floorplan,$(TOP_BLOCKS))

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/2_floorplan.odb flow/scripts/top_pdn.tcl
	$(call run_stage,quillwort_bm,top_pdn,$(TOP_BLOCKS))

$(TOP_BUILD)/4_scan.odb: $(TOP_BUILD)/3_pdn.odb flow/scripts/scan.tcl constraints/quillwort_bm.sdc
	$(call run_stage,quillwort_bm,scan,$(TOP_BLOCKS))

$(TOP_BUILD)/5_place.odb: $(TOP_BUILD)/4_scan.odb flow/scripts/place.tcl constraints/quillwort_bm.sdc
	$(call run_stage,quillwort_bm,place,$(TOP_BLOCKS))

# each level through placement and its check
flow-port: check-floorplan-port
flow-top: check-floorplan-top

# floorplan and scan check on the placed levels
CHECK_FLOORPLAN = mkdir -p $(FLOW_BUILD)/$(1)/reports; set -o pipefail; LEVEL=$(1) DB=$(2) VT_LIST='$(call vt_list,$(1))' \
	FLOW_HOME=$(FLOW_HOME) $(3) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_BUILD)/$(1)/reports/check_floorplan.rpt

check-floorplan: check-floorplan-port check-floorplan-top

check-floorplan-port: $(PORT_BUILD)/5_place.odb
	$(call CHECK_FLOORPLAN,qbm_port,$<)

check-floorplan-top: $(TOP_BUILD)/5_place.odb
	$(call CHECK_FLOORPLAN,quillwort_bm,$<,$(TOP_BLOCKS))

# The check must fail on a partition damaged by tests/cases/port_floorplan_damage.tcl.
check-floorplan-damaged: $(PORT_BUILD)/5_place.odb
	mkdir -p $(FLOW_BUILD)/tests
	DB=$< DAMAGED_DB=$(FLOW_BUILD)/tests/damaged_port.odb VT_LIST='$(call vt_list,qbm_port)' FLOW_HOME=$(FLOW_HOME) \
		$(OPENROAD) tests/cases/port_floorplan_damage.tcl
	if LEVEL=qbm_port DB=$(FLOW_BUILD)/tests/damaged_port.odb VT_LIST='$(call vt_list,qbm_port)' FLOW_HOME=$(FLOW_HOME) \
		$(OPENROAD) scripts/check_floorplan.tcl; then \
		echo "check-floorplan-damaged: the check passed a damaged floorplan"; exit 1; \
	else echo "check-floorplan-damaged: the check failed as it must"; fi

# sign-off's early checks on the placed partition and the synthesized top
early-port: $(PORT_BUILD)/5_place.odb
	signoff run signoff/qbm_port.toml --early $< --out $(FLOW_BUILD)/early_port

early-top: $(TOP_BUILD)/1_synth.v
	signoff run signoff/quillwort_bm.toml --early $< --out $(FLOW_BUILD)/early_top

# Checks on the placed partition. A constraint that matches nothing shows as a
# warning of the timer when the SDC is read, so the log is searched for them.
check-place-port: $(PORT_BUILD)/5_place.odb
	$(call run_stage,qbm_port,place_checks)
	@if grep -E "STA-0(349|350|363|366|367|471)|not found|no valid objects" $(FLOW_BUILD)/qbm_port/logs/place_checks.log; then \
		echo "check-place-port: a constraint matches nothing"; exit 1; \
	else echo "check-place-port: every constraint matches"; fi
