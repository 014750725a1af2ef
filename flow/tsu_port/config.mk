LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(LEVEL_DIR)/../..)

# DESIGN
export DESIGN_NAME = tsu_port
export DESIGN_NICKNAME = tsu_port
export PLATFORM = asap7
# The flow works in mode func. The shift constraints are read once more after global placement.
export SDC_FILE = $(LEVEL_DIR)/func.sdc
export SHIFT_SDC_FILE = $(LEVEL_DIR)/shift.sdc

# SOURCES
# The file list is the design description's, which sign-off reads too.
DESIGN_JSON = $(PROJECT_DIR)/designs/tsu_port.json
VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c \
    'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
export VERILOG_FILES := $(VERILOG_FILES)
export VERILOG_INCLUDE_DIRS = $(PROJECT_DIR)/rtl
export SYNTH_HDL_FRONTEND = slang

# SYNTHESIS
# Map at SS, where the clock has to close.
export CORNER = WC
# clk_cap in mode func
export ABC_CLOCK_PERIOD_IN_PS = 1204.70
# LVT comes first, so flops and clock buffers are LVT. ABC picks RVT or SLVT elsewhere.
export ASAP7_USE_VT = LVT RVT SLVT
# The stock FA/HA map is slower than the adders ABC builds itself.
export ADDER_MAP_FILE =
# Only the flow's own ABC pass runs, with the clock period.
export SYNTH_ARGS = -noabc
# The area script maps for delay and pushes SLVT well past 28% of cells.
export ABC_AREA = 0
# DFFHQx4 has no scan twin, so flops map to DFFHQN. The platform overwrites DONT_USE_CELLS,
# so the flow adds this on make's command line.
export SCAN_DONT_USE = DFFHQx4_ASAP7_75t_*

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export MACRO_MASTER = fakeram_256x64

# FLOORPLAN
# Utilization counts the macros. Scan swap and a repair allowance are added to the synthesized cells
# before the core is sized, so the placed design comes out near the target. Port buffers,
# repair_design and repair_timing added 2 to 3% to the scan netlist's cell area.
export CORE_UTILIZATION = 53
export REPAIR_GROWTH = 3
# The block holds four partitions in a row with 10 um channels and 5 um edges, under a 43 um north
# strip, and must come out 2:1. The partition's width is solved from that.
export BLOCK_COLUMNS = 4
export BLOCK_CHANNEL = 10
export BLOCK_EDGE = 5
export BLOCK_STRIP = 43
export BLOCK_RATIO = 2.0
# Eight rows (40 sites) between outline and core. 2.16 um is also a whole number of M4 tracks,
# so the SRAM pins of a macro flush with the core land on tracks.
export CORE_MARGIN = 2.16

# MACRO PLACEMENT
export MACROS_TCL = $(LEVEL_DIR)/../scripts/tsu_port_macros.tcl
# Eight rows of keep-out give the router room at the SRAM's pin edge.
export MACRO_HALO = 2.16

# PINS
export PINS_TCL = $(LEVEL_DIR)/../scripts/tsu_port_pins.tcl
# A vertical layer, so north and south pins enter straight on their own tracks. A gap of 1 um sets
# each interface apart, and 3 um at either end keeps pins out of the corners' congestion.
export PIN_LAYER = M5
export PIN_GROUP_GAP = 1.0
export PIN_CORNER_KEEP = 3.0

# POWER
export PDN_TCL = $(LEVEL_DIR)/../scripts/tsu_port_grid.tcl
# The shortest row that still gets a tap on each side of the 25 um pitch.
export ROW_MIN_WIDTH = 14

# ROUTING
# M1 carries cell pins and rails. M7 is kept for the top's wires over the partition. The clock
# stays on M4 and above, near the M5 on which its wires are estimated.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4

# SCAN
export SCAN_CHAINS = 4
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
# Synchronizer flops by instance pattern. The partition has none.
export SCAN_EXCLUDE =
# Column width of the snake inside a chain's stripe, near the optimum for this flop density.
export SCAN_COLUMN = 2.5

# PLACEMENT
# The platform's target density. Cells fill 0.48 of the free area, so about a fifth of it stays open
# for the clock tree and hold buffers.
export PLACE_DENSITY = 0.60
# The BUFx2 that the SDC assumes outside, so both sides of the boundary see one known gate.
export PORT_BUFFER = BUFx2_ASAP7_75t_L
# Fanout limit for the resizer. Without it scan_en (about 5,000 loads) becomes a chain of 18 buffers.
export MAX_FANOUT = 24
# Buffer of the scan enable tree, sized afterwards by repair_design
export SCAN_EN_BUFFER = BUFx4f_ASAP7_75t_L

# SPARE CELLS
# Placed after global placement for later metal-only changes. Each group holds two flip-flops on the
# capture clock, gates, a buffer and two delay cells for hold, with one tie cell for all its inputs.
export SPARE_GROUP = DFFHQNx1_ASAP7_75t_L 2 NAND2xp5_ASAP7_75t_L 3 NOR2xp33_ASAP7_75t_L 3 INVx1_ASAP7_75t_L 2 \
    AOI21xp5_ASAP7_75t_L 2 OAI21xp5_ASAP7_75t_L 2 AOI22xp5_ASAP7_75t_L 2 XOR2xp5_ASAP7_75t_L 1 \
    BUFx2_ASAP7_75t_L 1 HB1xp67_ASAP7_75t_L 2
export SPARE_TIE = TIELOx1_ASAP7_75t_L
export SPARE_CLOCK = clk_cap
# Region name, its units and its groups: 28 groups, about 1% of the cell area
export SPARE_REGIONS = servo u_servo.*,u_time.* 10 tx u_corr_tx.*,u_hist_tx.* 6 rx u_corr_rx.*,u_hist_rx.* 6 \
    regs u_regs.*,u_resq.* 6

# CLOCK TREE
# From here on the design is repaired at SS and FF, the corners at which sign-off times setup and hold.
CORNERS = slow fast
# LVT buffers, with a strong root to drive the trunk from the north edge. BUFx16f gave 11 ps less
# insertion and 5 ps less skew than BUFx12 at SS.
export CTS_ROOT_BUFFER = BUFx24_ASAP7_75t_L
export CTS_BUFFERS = BUFx16f_ASAP7_75t_L
# Leaf clusters of up to 20 flops within 30 um. The tree builder's own choice gave 8 ps more skew.
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 30
# Repair targets above zero, for the change from estimated to extracted wires and for the top's
# flat timing, which sees hold inside a partition a few ps worse. A 30 ps setup target left 844
# endpoints to repair after the tree, and the repair stopped at -57 ps.
export SETUP_MARGIN = 10
export HOLD_MARGIN = 10
# Setup slack that hold repair leaves alone, about what global routing takes from a long path
export HOLD_SETUP_GUARD = 40
# The platform bars every *xp* cell, the HB delay cells too. They are freed for hold repair alone,
# where one HB4xp67 gives the delay of about three BUFx2.
export HOLD_DELAY_CELLS = HB*xp67_ASAP7_75t_*

# GLOBAL ROUTE
# Share of each layer's tracks that the global router leaves free. Pin access crowds M2 and M3, while
# M4 to M6 stayed under 15% used at the platform's flat 0.25. Holding back more of M2 and M3 moves
# wires up and left the detailed router 17% fewer markers after its first pass.
export LAYER_ADJUSTMENTS = M2 0.5 M3 0.4 M4 0.2 M5 0.2 M6 0.2
# As in placement
export SLEW_MARGIN = 5

# FINISH
# Plain fill only. Decap cells carry M1 shapes, which can break spacing to wires placed before them.
export FILLERS = $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# TIMING ECO ROUNDS
# For the 862.5 MHz revision. The flow's setup slack agrees with sign-off's within 0.5 ps here.
export ROUND_SETUP_MARGIN = 5
export ROUND_HOLD_MARGIN = 5
