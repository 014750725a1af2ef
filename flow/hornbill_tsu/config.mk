LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(LEVEL_DIR)/../..)

# DESIGN
export DESIGN_NAME = hornbill_tsu
export DESIGN_NICKNAME = hornbill_tsu
export PLATFORM = asap7
export SDC_FILE = $(LEVEL_DIR)/func.sdc

# SOURCES
# The design's list less the partition's files, since the partition comes in as a Liberty cell
LIST_FILES = python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))'
SHARED_FILES = rtl/tsu_pkg.sv rtl/tsu_sync2.sv rtl/tsu_clkgate.sv
PORT_FILES := $(filter-out $(SHARED_FILES),$(shell $(LIST_FILES) $(PROJECT_DIR)/designs/tsu_port.json))
TOP_FILES := $(filter-out $(PORT_FILES),$(shell $(LIST_FILES) $(PROJECT_DIR)/designs/hornbill_tsu.json))
# The LAT_CLAMP revision reads a patched copy of the RTL from RTL_ROOT.
RTL_ROOT ?= $(PROJECT_DIR)
export VERILOG_FILES ?= $(addprefix $(RTL_ROOT)/,$(TOP_FILES))
export VERILOG_INCLUDE_DIRS = $(RTL_ROOT)/rtl
export SYNTH_HDL_FRONTEND = slang

# MACROS
PORT_BUILD ?= $(PROJECT_DIR)/build/tsu_port
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PORT_BUILD)/tsu_port.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PORT_BUILD)/tsu_port_SS.lib
export FAST_ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PORT_BUILD)/tsu_port_FF.lib

# SYNTHESIS
# Mapped at SS, where the clock has to close
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 1204.70
# LVT first, for the flops and clock buffers
export ASAP7_USE_VT = LVT RVT SLVT
# ABC's own adders beat the stock FA/HA map at this period.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
# DFFHQx4 has no scan twin. The platform overwrites DONT_USE_CELLS, so the flow adds this on make's
# command line.
export SCAN_DONT_USE = DFFHQx4_ASAP7_75t_*

# FLOORPLAN
# Four partitions in a row under a north strip that takes the 33.6 um statistics memories
export TOP_MARGIN = 5
export TOP_CHANNEL = 10
export TOP_STRIP = 43
# Four rows between outline and core keep the edge pins off the core's straps.
export CORE_MARGIN = 1.08

# MACRO PLACEMENT
export MACRO_HALO = 1.08

# PINS
export PIN_LAYER_H = M4
export PIN_LAYER_V = M5
export AHB_PIN_SPAN = 120

# POWER
export PDN_TCL = $(LEVEL_DIR)/../scripts/top_grid.tcl
# Shorter rows get no tap, so those in the channels and side margins give way to hard blockages.
export ROW_MIN_WIDTH = 14

# SCAN
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
# Synchronizer stages stay plain flops. Synthesis names the second stage after the wrapper's output q.
export SCAN_EXCLUDE = *.stage1$$* *.stage2$$* *.q$$*
# Chains 0 to 15 are the partitions'
export SCAN_CHAIN_CLOCKS = 16 clk_cap 17 clk_cap 18 clk_ahb 19 clk_ref
export SCAN_COLUMN = 2.5

# PLACEMENT
export PLACE_DENSITY = 0.60
export PORT_BUFFER = BUFx2_ASAP7_75t_L
# For the resizer only, so scan_en and the resets get buffer trees
export MAX_FANOUT = 24
# Nets into partition inputs only, in um
export PARTITION_WIRE_LENGTH = 100
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# SPARE CELLS
# Placed after global placement for later metal-only changes. Each group holds two flip-flops on the
# capture clock, gates, a buffer and two delay cells for hold, with one tie cell for all its inputs. The top's
# groups have two XOR2, since a flag taken from the statistics' subtraction can need a few of its bits again.
export SPARE_GROUP = DFFHQNx1_ASAP7_75t_L 2 NAND2xp5_ASAP7_75t_L 3 NOR2xp33_ASAP7_75t_L 3 INVx1_ASAP7_75t_L 2 \
    AOI21xp5_ASAP7_75t_L 2 OAI21xp5_ASAP7_75t_L 2 AOI22xp5_ASAP7_75t_L 2 XOR2xp5_ASAP7_75t_L 2 \
    BUFx2_ASAP7_75t_L 1 HB1xp67_ASAP7_75t_L 2
export SPARE_TIE = TIELOx1_ASAP7_75t_L
export SPARE_CLOCK = clk_cap
# A group's flip-flops go beside the region's nearest flip-flop on the ungated clock
export SPARE_FLOPS_AT_LEAVES = 1
# Region name, its units and its groups: 34 groups, about 2% of the cell area. The decode has its own
# region, apart from the crossing and the AHB slave, so that its spares sit beside it.
export SPARE_REGIONS = regs u_regs.* 8 bus u_cfg_cdc.*,u_ahb.* 3 stats0 u_stats0.* 5 stats1 u_stats1.* 5 \
    stats2 u_stats2.* 5 stats3 u_stats3.* 5 ref u_ref_cdc.*,u_status.* 3

# CLOCK TREE
# From here on the design is repaired at SS and FF, the corners at which sign-off times setup and hold.
CORNERS = slow fast
# As in the partition, LVT buffers with a strong root for the run along the strip
export CTS_ROOT_BUFFER = BUFx24_ASAP7_75t_L
export CTS_BUFFERS = BUFx12_ASAP7_75t_L
# Flops farther than this from their leaf buffer, in um, move to a nearer leaf. Leaf nets are then trimmed
# to within CTS_SKEW_WINDOW of their clock's latest leaf, in ps at SS.
export CTS_STRAY_DISTANCE = 30
export CTS_SKEW_WINDOW = 30
# The partitions' registers are balanced against the top's with a chain of these at the early side's root.
# A BUFx4 there took 42 ps a step in driving the tree's root buffers, a BUFx24 about 25.
export CTS_DELAY_BUFFER = BUFx24_ASAP7_75t_L
export CTS_BALANCE_TOLERANCE = 5
# Setup slack that every path into or out of a statistics memory keeps when its clock is taken higher up
# the tree for hold. It leaves room for routing and for the 862.5 MHz revision's shorter period.
export MEMORY_SETUP_GUARD = 100
export SETUP_MARGIN = 10
# With 10 ps kept, paths from gated to ungated leaves missed hold at FF by 4.2 ps once extracted. At
# 20 ps, hold repair took 2,632 buffers where it had taken 378, and setup fell to -23 ps.
export HOLD_MARGIN = 15
# Scan inputs, whose links join flops of one leaf after the reorder, are repaired to this margin alone at
# the tree stage and global route, and the routed ECO repairs the rest on extracted wires.
export SCAN_HOLD_MARGIN = 5
# The platform bars every *xp* cell. The HB delay cells are freed for hold repair alone.
export HOLD_DELAY_CELLS = HB*xp67_ASAP7_75t_*

# ROUTING
# M1 carries cell pins and rails, and M8 and M9 the grid. The clock stays on M4 and above, near the M5 on
# which its wires are estimated.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
# Share of each layer's tracks that the global router leaves free. The strip is a quarter full, and global
# routing takes 13% of the tracks, so M2 and M3 keep more room for pin access in the rows. Over the
# memories M6 is the only horizontal layer that crosses the strip, and M7 the only layer over the
# partitions, so both are left almost whole. At 0.25 on M6, nets from one end of the strip to the other
# went round through the south margin.
export LAYER_ADJUSTMENTS = M2 0.5 M3 0.4 M4 0.25 M5 0.25 M6 0.1 M7 0.1

# FINISH
# Plain fill only. Decap cells carry M1 shapes, which can break spacing to wires placed before them.
export FILLERS = $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
# Neither memory has a layout in the kit, the statistics memories here and the history memories inside the
# partition's GDS.
export GDS_ALLOW_EMPTY = fake.*

# POWER SOURCES
# Assumed bumps on the M9 mesh, each fed at points along the straps under its pad
export BUMP_LAYER = M9
export BUMP_PITCH = 40
export BUMP_PAD = 20
export BUMP_POINTS = 5

# TIMING ECO
# Hold is repaired to this margin on the extracted routed database, where the flow's timing agrees with
# sign-off's within 0.3 ps.
export ECO_HOLD_MARGIN = 5
# Flat timing takes the partitions' inner clock paths at the early derate, where their timing views carry
# them at the late one. Paths into the partitions lost up to 30 ps there, so the top keeps this much.
export ECO_SETUP_MARGIN = 35
# Paths out of the partitions, whose hold is repaired here alone, met hold by 5 ps in the top's own timing
# but missed by 4.0 ps in flat timing. Their capturing flops get this much more hold uncertainty.
export ECO_PARTITION_HOLD_EXTRA = 10

# TIMING ECO ROUNDS
# For the 862.5 MHz revision. At 35 ps, as in the ECO stage, flat timing still read scan_in[2] into u_port0
# 36 ps worse than the top alone did, and missed by 0.9 ps.
export ROUND_SETUP_MARGIN = 50
export ROUND_HOLD_MARGIN = 5
