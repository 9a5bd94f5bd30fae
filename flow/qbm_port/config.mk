# qbm_port synthesis

PROJECT_ROOT ?= $(realpath $(dir $(DESIGN_CONFIG))/../..)

export DESIGN_NAME = qbm_port
export DESIGN_NICKNAME = qbm_port
export PLATFORM = asap7

export VERILOG_FILES = $(PROJECT_ROOT)/rtl/qbm_pkg.sv $(sort $(wildcard $(PROJECT_ROOT)/rtl/qbm_port*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/qbm_port.sdc
export SYNTH_HDL_FRONTEND = slang

# Map at the slow corner, since the flow's default is the fast one.
export CORNER = WC

# LVT comes first, so flops and clock buffers are LVT. SLVT is left out: in
# the first synthesis it took 29% of the cells and saved no cell or area.
export ASAP7_USE_VT = LVT RVT

# Leave adders to ABC's delay script instead of the stock FAx1 and HAxp5 map,
# and skip the generic ABC pass inside Yosys's synth.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 889

# Gate the clocks of enabled registers ahead of flop mapping. A group of
# fewer than four flops keeps its enable muxes, since an ICGx1 (0.262 um2)
# takes the area of about three of them and adds a sink to the tree.
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/scripts/synth.tcl
export CLOCK_GATE_MIN_FLOPS ?= 4

# keep every unit by name
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
