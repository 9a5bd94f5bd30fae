# Implementation flow

FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD := $(BUILD)/flow
ORFS_WORK := $(abspath $(FLOW_BUILD)/orfs)
NUM_CORES ?= $(THREADS)
PYTHON_EXE ?= python3

# DFFHQx4 is the only flop with Q and has no scan twin, so synthesis must not
# use it. The platform sets this list with '=', so it is given here on make's
# command line, the platform's own entries included.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) WORK_HOME=$(ORFS_WORK) NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(SYNTH_DONT_USE)'

OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_CORES)

PORT_BUILD := $(FLOW_BUILD)/qbm_port
TOP_BUILD := $(FLOW_BUILD)/quillwort_bm

# sign-off's files of the partition and its views for the top
PORT_OUT := $(BUILD)/qbm_port

PORT_RTL := rtl/qbm_pkg.sv $(wildcard rtl/qbm_port*.sv)
TOP_RTL := $(wildcard rtl/*.sv)

# Each stage of the own flow runs one script on the level's database, with
# the Vt list of the level's synthesis, and logs beside it (with an optional
# suffix to the log's name).
vt_list = $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' flow/$(1)/config.mk)

define run_stage
	mkdir -p $(FLOW_BUILD)/$(1)/logs $(FLOW_BUILD)/$(1)/reports
	set -o pipefail; LEVEL=$(1) VT_LIST='$(call vt_list,$(1))' PROJECT_ROOT=$(CURDIR) \
		FLOW_BUILD=$(abspath $(FLOW_BUILD)) FLOW_HOME=$(FLOW_HOME) $(3) \
		$(OPENROAD) flow/scripts/$(2).tcl 2>&1 | tee $(FLOW_BUILD)/$(1)/logs/$(2)$(4).log
endef

# Stages rerun when the content of their inputs changes, not their dates. A
# stage depends on a stamp that holds the hash of its scripts, settings and
# constraints, and the stamp is rewritten only when that hash changes. A
# stage's database still depends on the previous one by date.
STAMPS := $(FLOW_BUILD)/stamps
stamp = $(STAMPS)/$(1).sha256

define content_stamp
$(call stamp,$(1)): FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@echo '$(3)' >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stamp: inputs of $(1) changed"; fi
endef

.PHONY: FORCE
FORCE:

LOAD_SCRIPTS := flow/scripts/load.tcl flow/scripts/platform.tcl

# Rounds of the partition's timing ECO after routing (1 to 3). The second
# took setup at SS from -8.6 to -0.4 ps (route-port-11), and the third to
# +4.8 ps (route-port-13), which signs off.
ECO_ROUNDS ?= 3

# The top's settings for the tree, and for repair and routing, which the
# stages before them do not use.
TOP_TREE := flow/quillwort_bm/back_end.tcl flow/quillwort_bm/clock_tree.tcl
TOP_ROUTE := $(TOP_TREE) flow/quillwort_bm/repair_route.tcl

PORT_STAGE := $(LOAD_SCRIPTS) constraints/qbm_port.sdc
TOP_STAGE := $(LOAD_SCRIPTS) constraints/quillwort_bm.sdc

$(eval $(call content_stamp,synth-port,flow/qbm_port/config.mk flow/scripts/synth.tcl $(PORT_RTL),$(SYNTH_DONT_USE)))
$(eval $(call content_stamp,synth-top,flow/quillwort_bm/config.mk flow/scripts/synth_top.tcl flow/scripts/synth.tcl $(TOP_RTL),$(SYNTH_DONT_USE)))
$(eval $(call content_stamp,counts-port,flow/scripts/cell_counts.tcl flow/qbm_port/settings.tcl $(LOAD_SCRIPTS)))
$(eval $(call content_stamp,counts-top,flow/scripts/cell_counts.tcl flow/quillwort_bm/settings.tcl $(LOAD_SCRIPTS)))
$(eval $(call content_stamp,floorplan-port,flow/scripts/port_floorplan.tcl flow/qbm_port/settings.tcl $(LOAD_SCRIPTS)))
$(eval $(call content_stamp,pdn-port,flow/scripts/port_pdn.tcl $(LOAD_SCRIPTS)))
$(eval $(call content_stamp,scan-port,flow/scripts/scan.tcl $(PORT_STAGE)))
$(eval $(call content_stamp,place-port,flow/scripts/place.tcl $(PORT_STAGE)))
$(eval $(call content_stamp,cts-port,flow/scripts/cts.tcl flow/scripts/scan_reorder.tcl $(PORT_STAGE)))
$(eval $(call content_stamp,repair-port,flow/scripts/repair.tcl flow/scripts/timing_report.tcl $(PORT_STAGE)))
$(eval $(call content_stamp,groute-port,flow/scripts/global_route.tcl flow/scripts/timing_report.tcl $(PORT_STAGE)))
$(eval $(call content_stamp,droute-port,flow/scripts/detailed_route.tcl $(PORT_STAGE)))
$(eval $(call content_stamp,eco-port,flow/scripts/eco.tcl flow/scripts/timing_report.tcl flow/qbm_port/settings.tcl $(PORT_STAGE)))
$(eval $(call content_stamp,antenna-port,flow/scripts/antenna.tcl $(PORT_STAGE),$(ECO_ROUNDS)))
$(eval $(call content_stamp,fill-port,flow/scripts/fill.tcl $(PORT_STAGE)))
$(eval $(call content_stamp,final-port,flow/scripts/final.tcl flow/scripts/timing_report.tcl $(PORT_STAGE)))
$(eval $(call content_stamp,views-port,flow/scripts/views.tcl $(PORT_STAGE)))
$(eval $(call content_stamp,floorplan-top,flow/scripts/top_floorplan.tcl flow/scripts/macro_snap.tcl flow/quillwort_bm/settings.tcl $(LOAD_SCRIPTS)))
$(eval $(call content_stamp,pdn-top,flow/scripts/top_pdn.tcl $(LOAD_SCRIPTS)))
$(eval $(call content_stamp,scan-top,flow/scripts/scan.tcl flow/scripts/band_fence.tcl $(TOP_STAGE)))
$(eval $(call content_stamp,place-top,flow/scripts/place.tcl $(TOP_STAGE)))
$(eval $(call content_stamp,cts-top,flow/scripts/top_cts.tcl flow/scripts/top_clock_edit.tcl flow/quillwort_bm/settings.tcl $(TOP_TREE) $(TOP_STAGE)))
$(eval $(call content_stamp,cts-balance-top,flow/scripts/top_cts_balance.tcl flow/scripts/top_clock_edit.tcl flow/quillwort_bm/settings.tcl $(TOP_TREE) $(TOP_STAGE)))
$(eval $(call content_stamp,repair-top,flow/scripts/top_repair.tcl flow/scripts/scan_reorder.tcl flow/scripts/timing_report.tcl flow/scripts/top_timing.tcl flow/quillwort_bm/settings.tcl $(TOP_ROUTE) $(TOP_STAGE)))
$(eval $(call content_stamp,groute-top,flow/scripts/top_global_route.tcl flow/scripts/timing_report.tcl flow/scripts/top_timing.tcl flow/quillwort_bm/settings.tcl $(TOP_ROUTE) $(TOP_STAGE)))
# ROUTE_END_ITERATION bounds the top's detailed router below its settings'
# figure; the stamp holds it, so a change routes again.
ROUTE_END_ITERATION ?=
$(eval $(call content_stamp,droute-top,flow/scripts/top_detailed_route.tcl flow/quillwort_bm/settings.tcl $(TOP_ROUTE) $(TOP_STAGE),$(ROUTE_END_ITERATION)))
$(eval $(call content_stamp,antenna-top,flow/scripts/top_antenna.tcl flow/quillwort_bm/settings.tcl $(TOP_ROUTE) $(TOP_STAGE)))
$(eval $(call content_stamp,fill-top,flow/scripts/top_fill.tcl flow/quillwort_bm/settings.tcl $(TOP_ROUTE) $(TOP_STAGE)))
$(eval $(call content_stamp,final-top,flow/scripts/top_final.tcl flow/scripts/timing_report.tcl flow/quillwort_bm/settings.tcl $(TOP_ROUTE) $(TOP_STAGE)))

.PHONY: synth-port synth-top floorplan-port floorplan-top pdn-port pdn-top scan-port scan-top \
	place-port place-top cts-port eco-port route-port final-port views-port flow-port flow-top \
	early-port early-top check-floorplan check-floorplan-port check-floorplan-top check-floorplan-damaged \
	check-place-port check-place-port-bad-sdc

# Synthesis stops at ORFS's netlist. Its own database step would need the
# partition's abstract at the top, and the own stages read the netlist. The
# stamp does not reach ORFS, so its results are cleared to make it run again.
synth-port: $(PORT_BUILD)/reports/cell_counts.rpt
synth-top: $(TOP_BUILD)/reports/cell_counts.rpt

$(PORT_BUILD)/1_synth.v: $(call stamp,synth-port)
	rm -rf $(ORFS_WORK)/*/asap7/qbm_port
	$(ORFS) DESIGN_CONFIG=$(abspath flow/qbm_port/config.mk) $(ORFS_WORK)/results/asap7/qbm_port/base/1_2_yosys.v
	mkdir -p $(@D) $(PORT_OUT)
	cp $(ORFS_WORK)/results/asap7/qbm_port/base/1_2_yosys.v $@
	cp $@ $(PORT_OUT)/synth.v

$(PORT_BUILD)/reports/cell_counts.rpt: $(PORT_BUILD)/1_synth.v $(call stamp,counts-port)
	$(call run_stage,qbm_port,cell_counts)

$(TOP_BUILD)/1_synth.v: $(call stamp,synth-top)
	rm -rf $(ORFS_WORK)/*/asap7/quillwort_bm
	$(ORFS) DESIGN_CONFIG=$(abspath flow/quillwort_bm/config.mk) $(ORFS_WORK)/results/asap7/quillwort_bm/base/1_2_yosys.v
	mkdir -p $(@D) $(BUILD)/quillwort_bm
	cp $(ORFS_WORK)/results/asap7/quillwort_bm/base/1_2_yosys.v $@
	cp $@ $(BUILD)/quillwort_bm/synth.v

# The top's count links the partitions through the abstract that place-port
# writes.
$(TOP_BUILD)/reports/cell_counts.rpt: $(TOP_BUILD)/1_synth.v $(PORT_BUILD)/qbm_port.lef $(call stamp,counts-top)
	$(call run_stage,quillwort_bm,cell_counts,BLOCK_LEFS=$(abspath $(PORT_BUILD)/qbm_port.lef))

# partition through placement
floorplan-port: $(PORT_BUILD)/2_floorplan.odb
pdn-port: $(PORT_BUILD)/3_pdn.odb
scan-port: $(PORT_BUILD)/4_scan.odb
place-port: $(PORT_BUILD)/5_place.odb

$(PORT_BUILD)/2_floorplan.odb: $(PORT_BUILD)/1_synth.v $(call stamp,floorplan-port)
	$(call run_stage,qbm_port,port_floorplan)

$(PORT_BUILD)/3_pdn.odb: $(PORT_BUILD)/2_floorplan.odb $(call stamp,pdn-port)
	$(call run_stage,qbm_port,port_pdn)

$(PORT_BUILD)/4_scan.odb: $(PORT_BUILD)/3_pdn.odb $(call stamp,scan-port)
	$(call run_stage,qbm_port,scan)

$(PORT_BUILD)/5_place.odb $(PORT_BUILD)/qbm_port.lef &: $(PORT_BUILD)/4_scan.odb $(call stamp,place-port)
	$(call run_stage,qbm_port,place)

# partition back end
cts-port: $(PORT_BUILD)/7_repair.odb
eco-port: $(PORT_BUILD)/9_$(ECO_ROUNDS)_eco.odb
route-port: $(PORT_BUILD)/10_antenna.odb
final-port: $(PORT_OUT)/final.gds
views-port: $(PORT_OUT)/final.gds $(PORT_OUT)/qbm_port_SS.lib $(PORT_OUT)/qbm_port_TT.lib $(PORT_OUT)/qbm_port_FF.lib

$(PORT_BUILD)/6_cts.odb: $(PORT_BUILD)/5_place.odb $(call stamp,cts-port)
	$(call run_stage,qbm_port,cts)

$(PORT_BUILD)/7_repair.odb: $(PORT_BUILD)/6_cts.odb $(call stamp,repair-port)
	$(call run_stage,qbm_port,repair)

$(PORT_BUILD)/8_groute.odb: $(PORT_BUILD)/7_repair.odb $(call stamp,groute-port)
	$(call run_stage,qbm_port,global_route)

$(PORT_BUILD)/9_route.odb $(PORT_BUILD)/9_route.spef &: $(PORT_BUILD)/8_groute.odb $(call stamp,droute-port)
	$(call run_stage,qbm_port,detailed_route)

# The timing ECO repairs the global route's database with the parasitics of
# the last detailed route and routes the partition again, in ECO_ROUNDS
# rounds. A round that changes nothing keeps the last route. Each round's
# router run took 50 to 90 minutes at 8 threads.

$(PORT_BUILD)/9_1_eco.odb $(PORT_BUILD)/9_1_eco.spef &: $(PORT_BUILD)/9_route.odb $(PORT_BUILD)/9_route.spef $(call stamp,eco-port)
	$(call run_stage,qbm_port,eco,ECO_ROUND=1,_1)

$(PORT_BUILD)/9_2_eco.odb $(PORT_BUILD)/9_2_eco.spef &: $(PORT_BUILD)/9_1_eco.odb $(PORT_BUILD)/9_1_eco.spef $(call stamp,eco-port)
	$(call run_stage,qbm_port,eco,ECO_ROUND=2,_2)

$(PORT_BUILD)/9_3_eco.odb $(PORT_BUILD)/9_3_eco.spef &: $(PORT_BUILD)/9_2_eco.odb $(PORT_BUILD)/9_2_eco.spef $(call stamp,eco-port)
	$(call run_stage,qbm_port,eco,ECO_ROUND=3,_3)

$(PORT_BUILD)/10_antenna.odb: $(PORT_BUILD)/9_$(ECO_ROUNDS)_eco.odb $(call stamp,antenna-port)
	$(call run_stage,qbm_port,antenna,ECO_ROUNDS=$(ECO_ROUNDS))

$(PORT_BUILD)/11_fill.odb: $(PORT_BUILD)/10_antenna.odb $(call stamp,fill-port)
	$(call run_stage,qbm_port,fill)

# The final stage writes sign-off's database, the netlist, the DEF for the
# GDS, the parasitics for the views and the abstract.
$(PORT_OUT)/final.odb $(PORT_OUT)/final.def $(PORT_OUT)/final.spef $(PORT_OUT)/qbm_port.lef &: $(PORT_BUILD)/11_fill.odb $(call stamp,final-port)
	mkdir -p $(PORT_OUT)
	$(call run_stage,qbm_port,final,FINAL_DIR=$(abspath $(PORT_OUT)))

# Merge the cells' GDS into the routed DEF with the platform's layer map. The
# technology file names its LEFs relative to the DEF's folder, so it is
# written there. KLayout takes the format from the name's extension, so the
# file is written as final.new.gds and renamed.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
vt_tags = $(patsubst %VT,%,$(call vt_list,$(1)))

$(PORT_OUT)/final.gds: $(PORT_OUT)/final.def
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(PORT_OUT)/klayout.lyt --reference-dir $(PORT_OUT) \
		--lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
		$(foreach tag,$(call vt_tags,qbm_port),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
	set -o pipefail; klayout -zz -rd design_name=qbm_port -rd in_def=$(PORT_OUT)/final.def \
		-rd in_files="$(foreach tag,$(call vt_tags,qbm_port),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)" \
		-rd seal_file= -rd out_file=$(PORT_OUT)/final.new.gds -rd tech_file=$(PORT_OUT)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(PORT_BUILD)/logs/gds.log
	mv $(PORT_OUT)/final.new.gds $@

# Sign-off's two modes on the placed partition, with the top's script, which
# serves any level: every register reached by a clock edge, and setup slack
# by clock.
.PHONY: check-modes-port
check-modes-port: $(PORT_BUILD)/5_place.odb
	$(call run_stage,qbm_port,top_modes,MODE=func,_func)
	$(call run_stage,qbm_port,top_modes,MODE=shift,_shift)

# Each corner's timing view is written in a session of its own, since with
# several corners loaded every view takes the slow clock-to-output.
$(PORT_OUT)/qbm_port_%.lib: $(PORT_OUT)/final.odb $(call stamp,views-port)
	$(call run_stage,qbm_port,views,FINAL_DIR=$(abspath $(PORT_OUT)) CORNER=$*,_$*)

# Early views of the partition, for trials of the top before the partition
# is routed: its placed abstract and a timing view for each corner from the
# global route's database, in $(BUILD)/qbm_port_early. Pass that folder to
# the top's back end as PORT_VIEWS.
PORT_EARLY := $(BUILD)/qbm_port_early
.PHONY: early-views-port
early-views-port: $(PORT_EARLY)/qbm_port_SS.lib $(PORT_EARLY)/qbm_port_TT.lib $(PORT_EARLY)/qbm_port_FF.lib
$(PORT_EARLY)/qbm_port_%.lib: $(PORT_BUILD)/8_groute.odb $(PORT_BUILD)/qbm_port.lef flow/scripts/early_views.tcl
	mkdir -p $(PORT_EARLY)
	cp $(PORT_BUILD)/qbm_port.lef $(PORT_EARLY)/qbm_port.lef
	$(call run_stage,qbm_port,early_views,EARLY_DIR=$(abspath $(PORT_EARLY)) CORNER=$*,_$*)

# top stages, with the partition read as its abstract
TOP_BLOCKS := BLOCK_LEFS=$(abspath $(PORT_BUILD)/qbm_port.lef)

floorplan-top: $(TOP_BUILD)/2_floorplan.odb
pdn-top: $(TOP_BUILD)/3_pdn.odb
scan-top: $(TOP_BUILD)/4_scan.odb
place-top: $(TOP_BUILD)/5_place.odb

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/1_synth.v $(PORT_BUILD)/qbm_port.lef $(call stamp,floorplan-top)
	$(call run_stage,quillwort_bm,top_floorplan,$(TOP_BLOCKS))

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/2_floorplan.odb $(call stamp,pdn-top)
	$(call run_stage,quillwort_bm,top_pdn,$(TOP_BLOCKS))

$(TOP_BUILD)/4_scan.odb: $(TOP_BUILD)/3_pdn.odb $(call stamp,scan-top)
	$(call run_stage,quillwort_bm,scan,$(TOP_BLOCKS))

$(TOP_BUILD)/5_place.odb: $(TOP_BUILD)/4_scan.odb $(call stamp,place-top)
	$(call run_stage,quillwort_bm,place,$(TOP_BLOCKS))

# top back end

# The back end reads the partition's routed abstract and GDS from
# PORT_VIEWS, by default where the partition's final and views stages write
# them, and one of its timing views a session.
TOP_OUT := $(BUILD)/quillwort_bm
PORT_VIEWS ?= $(PORT_OUT)
top_views = BLOCK_LEFS=$(abspath $(PORT_VIEWS)/qbm_port.lef) BLOCK_LIBS=$(abspath $(PORT_VIEWS)/qbm_port_$(1).lib) CORNER=$(1)

# A stage that runs past its limit is stopped and fails.
TOP_HOLD_LIMIT ?= 60m

.PHONY: cts-top repair-top groute-top route-top final-top clock-report-top clock-report-top-bad
cts-top: $(TOP_BUILD)/6_cts.odb
repair-top: $(TOP_BUILD)/7_repair.odb
groute-top: $(TOP_BUILD)/8_groute.odb
route-top: $(TOP_BUILD)/10_antenna.odb
final-top: $(TOP_OUT)/final.gds

# The tree stage builds the trunk and the local trees, then balances them
# in a session of its own, which reads the trees' clock arrivals afresh.
$(TOP_BUILD)/6_1_trees.odb: $(TOP_BUILD)/5_place.odb $(call stamp,cts-top)
	$(call run_stage,quillwort_bm,top_cts,$(call top_views,SS))

$(TOP_BUILD)/6_cts.odb: $(TOP_BUILD)/6_1_trees.odb $(call stamp,cts-balance-top)
	$(call run_stage,quillwort_bm,top_cts_balance,$(call top_views,SS))

# Repair runs in three sessions of one corner each, every one with its own
# database: wires, slew and capacitance at SS, hold at FF, then the SS
# check.
$(TOP_BUILD)/7_1_design.odb: $(TOP_BUILD)/6_cts.odb $(call stamp,repair-top)
	$(call run_stage,quillwort_bm,top_repair,$(call top_views,SS) REPAIR_STEP=design,_design)

$(TOP_BUILD)/7_2_hold.odb: $(TOP_BUILD)/7_1_design.odb $(call stamp,repair-top)
	$(call run_stage,quillwort_bm,top_repair,$(call top_views,FF) REPAIR_STEP=hold timeout $(TOP_HOLD_LIMIT),_hold)

$(TOP_BUILD)/7_repair.odb: $(TOP_BUILD)/7_2_hold.odb $(call stamp,repair-top)
	$(call run_stage,quillwort_bm,top_repair,$(call top_views,SS) REPAIR_STEP=check,_check)

$(TOP_BUILD)/8_groute.odb: $(TOP_BUILD)/7_repair.odb $(call stamp,groute-top)
	$(call run_stage,quillwort_bm,top_global_route,$(call top_views,SS))

$(TOP_BUILD)/9_route.odb $(TOP_BUILD)/9_route.spef &: $(TOP_BUILD)/8_groute.odb $(call stamp,droute-top)
	$(call run_stage,quillwort_bm,top_detailed_route,$(call top_views,SS) ROUTE_END_ITERATION=$(ROUTE_END_ITERATION))

$(TOP_BUILD)/10_antenna.odb: $(TOP_BUILD)/9_route.odb $(call stamp,antenna-top)
	$(call run_stage,quillwort_bm,top_antenna,$(call top_views,SS))

$(TOP_BUILD)/11_fill.odb: $(TOP_BUILD)/10_antenna.odb $(call stamp,fill-top)
	$(call run_stage,quillwort_bm,top_fill,$(call top_views,SS))

# The final stage writes sign-off's database, netlist and DEF and times
# them at SS, and a second session times them at FF. The GDS merges the
# cells' and the partition's GDS into the DEF. The fake macros have no
# layout, so their cells stay empty in it: the merge counts a LEF cell
# without GDS as an error unless GDS_ALLOW_EMPTY names it, and stopped so on
# route-top-8.
$(TOP_OUT)/final.odb $(TOP_OUT)/final.def $(TOP_OUT)/final.v $(TOP_OUT)/final.spef &: $(TOP_BUILD)/11_fill.odb $(call stamp,final-top)
	mkdir -p $(TOP_OUT)
	$(call run_stage,quillwort_bm,top_final,$(call top_views,SS) FINAL_DIR=$(abspath $(TOP_OUT)),_SS)
	$(call run_stage,quillwort_bm,top_final,$(call top_views,FF) FINAL_DIR=$(abspath $(TOP_OUT)),_FF)

$(TOP_OUT)/final.gds: $(TOP_OUT)/final.def $(PORT_VIEWS)/final.gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(TOP_OUT)/klayout.lyt --reference-dir $(TOP_OUT) \
		--lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
		$(foreach tag,$(call vt_tags,quillwort_bm),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
		$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(abspath $(PORT_VIEWS)/qbm_port.lef)
	set -o pipefail; GDS_ALLOW_EMPTY='^(fakeram_256x128|fakeregfile_128x64)$$' \
		klayout -zz -rd design_name=quillwort_bm -rd in_def=$(TOP_OUT)/final.def \
		-rd in_files="$(foreach tag,$(call vt_tags,quillwort_bm),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds) $(abspath $(PORT_VIEWS)/final.gds)" \
		-rd seal_file= -rd out_file=$(TOP_OUT)/final.new.gds -rd tech_file=$(TOP_OUT)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TOP_BUILD)/logs/gds.log
	mv $(TOP_OUT)/final.new.gds $@

# The picture of the top after the tree in doc/images is drawn by KLayout
# from a DEF of the tree stage's database, with the cell, memory and
# partition LEFs.
IMAGE_DB ?= $(TOP_BUILD)/6_cts.odb
IMAGE_FILE ?= doc/images/quillwort_bm_cts.png
empty :=
space := $(empty) $(empty)
comma := ,

.PHONY: image-top
image-top:
	mkdir -p $(TOP_BUILD)/logs
	rm -f $(IMAGE_FILE)
	set -o pipefail; IMAGE_DB=$(abspath $(IMAGE_DB)) IMAGE_DEF=$(abspath $(TOP_BUILD))/image.def \
		LEVEL=quillwort_bm VT_LIST='$(call vt_list,quillwort_bm)' PROJECT_ROOT=$(CURDIR) \
		FLOW_BUILD=$(abspath $(FLOW_BUILD)) FLOW_HOME=$(FLOW_HOME) $(call top_views,SS) \
		$(OPENROAD) flow/scripts/top_image.tcl 2>&1 | tee $(TOP_BUILD)/logs/top_image.log
	set -o pipefail; klayout -zz -r scripts/layout_png.py -rd def=$(abspath $(TOP_BUILD))/image.def -rd png=$(IMAGE_FILE) \
		-rd lefs=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef,$(subst $(space),$(comma),$(foreach tag,$(call vt_tags,quillwort_bm),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)),$(PLATFORM_DIR)/lef/fakeram_256x128.lef,$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef,$(abspath $(PORT_VIEWS)/qbm_port.lef) \
		2>&1 | tee -a $(TOP_BUILD)/logs/top_image.log
	test -s $(IMAGE_FILE)

# Insertion and skew of every clock at SS on a database with its tree, by
# default the tree stage's. CLOCK_REPORT_SPEF names extracted parasitics,
# else placement parasitics are estimated. The report must fail on the
# placed database, which has no tree.
CLOCK_REPORT_DB ?= $(TOP_BUILD)/6_cts.odb
CLOCK_REPORT_SPEF ?=
CLOCK_REPORT = LEVEL=quillwort_bm VT_LIST='$(call vt_list,quillwort_bm)' PROJECT_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) \
	$(call top_views,SS) $(OPENROAD) scripts/clock_report.tcl

clock-report-top:
	mkdir -p $(TOP_BUILD)/reports
	set -o pipefail; DB=$(CLOCK_REPORT_DB) SPEF=$(CLOCK_REPORT_SPEF) \
		REPORT=$(TOP_BUILD)/reports/clock_$(basename $(notdir $(CLOCK_REPORT_DB))).rpt $(CLOCK_REPORT) \
		2>&1 | tee $(TOP_BUILD)/logs/clock_report_$(basename $(notdir $(CLOCK_REPORT_DB))).log

clock-report-top-bad: $(TOP_BUILD)/5_place.odb
	mkdir -p $(TOP_BUILD)/reports $(TOP_BUILD)/logs
	@if DB=$< REPORT=$(TOP_BUILD)/reports/clock_bad.rpt $(CLOCK_REPORT) > $(TOP_BUILD)/logs/clock_report_bad.log 2>&1; then \
		echo "clock-report-top-bad: the report passed a database without a tree"; exit 1; \
	elif grep -q "^clock_report: FAIL" $(TOP_BUILD)/logs/clock_report_bad.log; then \
		grep "^clock_report: FAIL" $(TOP_BUILD)/logs/clock_report_bad.log | head -3; \
		echo "clock-report-top-bad: the report failed on the placed database as it must"; \
	else tail -5 $(TOP_BUILD)/logs/clock_report_bad.log; echo "clock-report-top-bad: the report failed for another reason"; exit 1; fi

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

# The memory pin track check must count the pins of a memory placed off the
# tracks, and find none once the floorplan's snap has moved it.
.PHONY: check-macro-snap
check-macro-snap:
	FLOW_HOME=$(FLOW_HOME) $(OPENROAD) tests/cases/macro_snap_check.tcl

# Sign-off's two modes on the placed top: every register reached by a clock
# edge (finding R10), and setup slack by clock. The check must fail on the
# top's SDC with both test pins held at 1.
MODES_TOP = LEVEL=quillwort_bm VT_LIST='$(call vt_list,quillwort_bm)' PROJECT_ROOT=$(CURDIR) \
	FLOW_BUILD=$(abspath $(FLOW_BUILD)) FLOW_HOME=$(FLOW_HOME) $(TOP_BLOCKS)

.PHONY: check-modes-top check-modes-top-held
check-modes-top: $(TOP_BUILD)/5_place.odb
	$(call run_stage,quillwort_bm,top_modes,$(TOP_BLOCKS) MODE=func,_func)
	$(call run_stage,quillwort_bm,top_modes,$(TOP_BLOCKS) MODE=shift,_shift)

check-modes-top-held: $(TOP_BUILD)/5_place.odb
	@if $(MODES_TOP) MODE=shift MODES_SDC=tests/cases/quillwort_bm_test_pins_held.sdc \
			$(OPENROAD) flow/scripts/top_modes.tcl > $(TOP_BUILD)/logs/top_modes_held.log 2>&1; then \
		echo "check-modes-top-held: the check passed with the test pins held"; exit 1; \
	elif grep -q "registers without a clock" $(TOP_BUILD)/logs/top_modes_held.log; then \
		echo "check-modes-top-held: the check failed on the held test pins as it must"; \
	else tail -5 $(TOP_BUILD)/logs/top_modes_held.log; echo "check-modes-top-held: the check failed for another reason"; exit 1; fi

# sign-off's early checks on the placed partition and the synthesized top
early-port: $(PORT_BUILD)/5_place.odb
	signoff run signoff/qbm_port.toml --early $< --out $(FLOW_BUILD)/early_port

early-top: $(TOP_BUILD)/1_synth.v
	signoff run signoff/quillwort_bm.toml --early $< --out $(FLOW_BUILD)/early_top

# Checks on the placed partition. A constraint that matches nothing shows as a
# warning of the timer when the SDC is read, so the log is searched for them.
# PLACE_CHECKS_SDC names another SDC for the checks, relative to the root.
PLACE_CHECKS_SDC ?= constraints/qbm_port.sdc
UNMATCHED := STA-0(349|350|363|366|367|471)|not found|no valid objects

check-place-port: $(PORT_BUILD)/5_place.odb
	$(call run_stage,qbm_port,place_checks,SDC_FILE=$(PLACE_CHECKS_SDC))
	@if grep -E "$(UNMATCHED)" $(FLOW_BUILD)/qbm_port/logs/place_checks.log; then \
		echo "check-place-port: a constraint matches nothing"; exit 1; \
	else echo "check-place-port: every constraint matches"; fi

# The checks must fail on tests/cases/qbm_port_unmatched.sdc, which adds to
# the partition's SDC one constraint on a port that the partition lacks, and
# must fail for that reason.
check-place-port-bad-sdc: $(PORT_BUILD)/5_place.odb
	mkdir -p $(FLOW_BUILD)/tests
	@if $(MAKE) --no-print-directory check-place-port PLACE_CHECKS_SDC=tests/cases/qbm_port_unmatched.sdc \
			> $(FLOW_BUILD)/tests/place_checks_unmatched.log 2>&1; then \
		echo "check-place-port-bad-sdc: the checks passed an SDC with an unmatched constraint"; exit 1; \
	elif grep -q "check-place-port: a constraint matches nothing" $(FLOW_BUILD)/tests/place_checks_unmatched.log; then \
		echo "check-place-port-bad-sdc: the checks failed on the unmatched constraint as they must"; \
	else \
		tail -20 $(FLOW_BUILD)/tests/place_checks_unmatched.log; \
		echo "check-place-port-bad-sdc: the checks failed for another reason"; exit 1; \
	fi
