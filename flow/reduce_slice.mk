# Reduction slice settings

TOP = reduce_slice
SOURCES_FROM = designs/reduce_slice.json
BLACKBOXES =

# Constraints by mode
FUNC_SDC = constraints/reduce_slice.func.sdc
SHIFT_SDC = constraints/reduce_slice.shift.sdc

# Synthesis
SYNTH_EFFORT = 2
SYNTH_UNIT_SIZE = 500

# Floorplan: a square core of fixed side. The side, 108.0 um, is the one that
# 62% utilization of the synthesized cells and RAMs gave at RTL freeze; it is
# fixed here so that a later synthesis no longer moves the outline, and the
# floorplan stage reports the utilization that the present netlist reaches.
FLOORPLAN_TCL = flow/floorplan_slice.tcl
CORE_SIDE = 108.0
CORE_UTILIZATION = 62
CORE_MARGIN = 1.08
OUTLINE_GRID = 2.16
FLOORPLAN_SETTINGS = CORE_SIDE CORE_UTILIZATION OUTLINE_GRID

# Macros: buffer columns against the north edge, match macro at the west edge
MACROS_TCL = flow/macros_slice.tcl
MACRO_HALO = 2.0

# Taps
TAP_DISTANCE = 20

# Power grid up to M6, whose straps are the supply pins
GRID_TCL = flow/grid_slice.tcl
GRID_STRAP_PITCH = 5.4
GRID_COLUMN_PITCH = 2.7
GRID_SETTINGS = GRID_STRAP_PITCH GRID_COLUMN_PITCH

# Pins: links and feedthrough on the west and east edges, the rest south
PINS_TCL = flow/pins_slice.tcl
PIN_LAYERS_EDGE = M4 M6
PIN_LAYERS_SOUTH = M5

# Reach the link pins 132 nm into the slice, over two of the top's M5 tracks
# inside the edge whatever the slice's place; at the default 84 nm the east
# edge offered one, and the top's vias onto neighbouring pins broke the cut
# spacing there
PIN_DEPTH = 0.132

# Scan: four chains on clk
SCAN_CHAIN_PORTS = 0 1 2 3
SCAN_CHAIN_CLOCKS = clk clk clk clk
# Chains follow the built tree leaf by leaf, with leaves in bands of 20 rows
SCAN_LEAF_BAND = 20
# An output register whose chain link reaches over 5 um drives the link
# through a buffer beside it. In release 1.2 the worst flat path began at a
# result register whose QN drove 7.4 fF, most of it the link's wire, which
# cost its path to the port about 40 ps.
SCAN_LINK_BUFFER = BUFx2_ASAP7_75t_R
SCAN_LINK_REACH = 5

# Placement
PLACE_DENSITY = 0.70
PLACE_PADDING = 
# Placement and its repair see clock gates on the ideal clock
GATE_CLOCK_LEAD = 
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M6

# Spare cells on a 24 um grid, and the loop cluster for the first late change
# beside the match unit's S2 registers
SPARE_PITCH = 24
SPARE_LOOP_REGISTERS = u_match.s2_*

# Slot loop: the match macro's read data and the bypass registers, which the
# first late change enters, keep 120 ps through the repair of placement and
# 230 ps through the repairs behind the tree. The change took 65 to 71 ps of
# the loop's slack on two layouts of release 1.1 and 105.5 ps on release
# 1.3's first, and must leave 120 ps. The placement keeps 120 ps, because
# 190 ps there moved the cells enough that the tree took 654 buffers in
# place of 489, and 0.16 mW more.
LOOP_THROUGH = u_match.u_ram.u_macro/rdata_out* u_match.s2_bypass*/QN
LOOP_MARGIN = 120 230

# Clock tree on M4 to M6, skew and slew bounded for the port registers
CLOCK_ROUTING_LAYERS = M4-M6
CTS_BUFFERS = BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx4_ASAP7_75t_R
CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_R
CTS_MAX_SKEW = 20
CTS_MAX_SLEW = 60

# RAM clocks 50 to 70 ps ahead of the registers at the RAMs' pins: the
# RAMs' clock gates get a tree of their own from beside the register tree's
# root, whose root size and chain of up to six buffers are chosen to bring
# the match RAM's read clock, where the slot loop starts, to the middle of
# the window. Each gate is sized to drive its pin alone.
RAM_MASTERS = fakeregfile_64x64 fakeregfile_128x64
RAM_CLOCK_LEAD = 50 70
RAM_ROOT_BUFFER = BUFx12_ASAP7_75t_R
RAM_ROOT_BUFFERS = BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx4_ASAP7_75t_R
RAM_LEAD_PIN = u_match.u_ram.u_macro/rclk
RAM_GATE_CELL = ICGx5_ASAP7_75t_R
RAM_GATE_OFFSET = 5.0
RAM_TREE_SKEW = 10
RAM_DELAY_BUFFERS = BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R
RAM_DELAY_STAGES = 6

# Repair behind the tree keeps 8 ps of hold on estimated wires, where the
# global routes read the extraction's hold within 8 ps on 99% of the ends
# under 30 ps at FF, and the ECO on the routed layout mends the ends that
# miss 8 ps on the extraction. That covers the 4 to 6 ps by which flat timing
# of the engine reads hold inside a slice worse than alone, and the timer's
# gap to sign-off on port paths (about 1 ps). The input ports get no extra
# margin: their minimum delays already leave 10 ps of the top's arrivals.
SETUP_MARGIN = 5
HOLD_MARGIN = 8
PORT_HOLD_MARGIN = 0
PORT_BUFFER = BUFx4_ASAP7_75t_R

# Drivers of revision B0's taps held as synthesis made them
ECO_TAPS = eco/b0_slice_taps.tcl
REVISION_PATHS =

# Global routing keeps 18% of each layer for the detailed router, and
# runs up to 100 rounds against overflow, so that no round that gains little
# ends it early. At a quarter, one gcell at the west edge of a buffer RAM
# column overflowed by a track.
ROUTING_ADJUSTMENT = M2-M6 0.18
ROUTING_ITERATIONS = 100

# ECO on the routed layout, timed from the open timer's extraction, for the
# hold ends that miss 8 ps and the setup ends that miss 3 ps
ROUTE_ECO = 1
ECO_HOLD_MARGIN = 8
ECO_SETUP_MARGIN = 3

# Picture: wide enough that single cells show
PICTURE_WIDTH = 1200

# Checks
CHECK_LEVEL = slice
VT_EXEMPT = fakeregfile_64x64 fakeregfile_128x64

export TOP FUNC_SDC SHIFT_SDC CORE_SIDE CORE_UTILIZATION CORE_MARGIN OUTLINE_GRID MACRO_HALO TAP_DISTANCE
export GRID_STRAP_PITCH GRID_COLUMN_PITCH PIN_LAYERS_EDGE PIN_LAYERS_SOUTH SCAN_CHAIN_PORTS SCAN_CHAIN_CLOCKS
export PLACE_DENSITY PLACE_PADDING MIN_ROUTING_LAYER MAX_ROUTING_LAYER SPARE_PITCH SPARE_LOOP_REGISTERS
export LOOP_THROUGH LOOP_MARGIN
