export DESIGN_NAME = pmb_tile
export DESIGN_NICKNAME = pmb_tile
export PLATFORM = asap7

# SOURCES
# Paths count from the project root, where make runs.
export VERILOG_FILES = rtl/pmb_pkg.sv \
                       rtl/pmb_clock_gate.sv \
                       $(sort $(wildcard rtl/pmb_tile*.sv))
export SDC_FILE = constraints/pmb_tile.func.sdc
export PMB_FLOW_SDC = $(SDC_FILE)
export PMB_SCAN_FREE = 1

# CORNERS
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# SYNTHESIS
# RVT comes first, so flops, ties, hold buffers and the clock tree are RVT.
export ASAP7_USE_VT = RVT LVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ADDER_MAP_FILE :=

# FLOORPLAN
# A 66.42 um square core holds the scan netlist at 60%.
export DIE_AREA = 0 0 68.58 68.58
export CORE_AREA = 1.08 1.08 67.5 67.5
export FOOTPRINT_TCL = flow/pmb_tile/pins.tcl
export PDN_TCL = flow/pmb_tile/pdn.tcl
export POST_FLOORPLAN_TCL = flow/common/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export PLACE_DENSITY = 0.66
export PMB_SCAN_CHAINS = 2
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/common/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = flow/pmb_tile/port_buffers.tcl

# REPAIR
# Hold inside the tile reads a few ps worse in flat timing than alone, so
# the flow repairs to 15 ps, which leaves about 8 ps at sign-off.
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# CLOCK TREE
export PRE_CTS_TCL = flow/common/pre_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_R
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/common/post_cts.tcl
