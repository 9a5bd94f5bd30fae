# quillwort_bm synthesis

PROJECT_ROOT ?= $(realpath $(dir $(DESIGN_CONFIG))/../..)

export DESIGN_NAME = quillwort_bm
export DESIGN_NICKNAME = quillwort_bm
export PLATFORM = asap7

export VERILOG_FILES = $(PROJECT_ROOT)/rtl/qbm_pkg.sv $(filter-out %/qbm_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SDC_FILE = $(PROJECT_ROOT)/constraints/quillwort_bm.sdc
export SYNTH_HDL_FRONTEND = slang

# The partition is hardened on its own and placed here as a macro.
export SYNTH_BLACKBOXES = qbm_port

# The macros stay black boxes, with the platform's abstracts and typical
# Liberty views.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Map at the slow corner, since the flow's default is the fast one.
export CORNER = WC

export ASAP7_USE_VT = LVT RVT SLVT

# Leave adders to ABC's delay script instead of the stock FAx1 and HAxp5 map,
# and skip the generic ABC pass inside Yosys's synth.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 889

# Gate the clocks of enabled registers ahead of flop mapping, as in the
# partition, and keep the state encodings. The clock groups' own gates come
# from the RTL.
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/scripts/synth_top.tcl
export CLOCK_GATE_MIN_FLOPS ?= 4

# keep every unit by name
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
