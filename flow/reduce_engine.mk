# Engine top-level settings

TOP = reduce_engine
SOURCES_FROM = designs/reduce_engine.json
BLACKBOXES = reduce_slice

# Slice views from its routed level
SLICE_BUILD = build/reduce_slice
EXTRA_LEFS = $(SLICE_BUILD)/reduce_slice.lef
EXTRA_LIBS = $(SLICE_BUILD)/reduce_slice_slow.lib
EXTRA_FAST_LIBS = $(SLICE_BUILD)/reduce_slice_fast.lib
EXTRA_GDS = $(SLICE_BUILD)/final.gds
SYNTH_EXTRA_INPUTS = $(EXTRA_LIBS)

# Constraints by mode
FUNC_SDC = constraints/reduce_engine.func.sdc
SHIFT_SDC = constraints/reduce_engine.shift.sdc

# Synthesis
SYNTH_EFFORT = 2
SYNTH_UNIT_SIZE = 500

# Floorplan: strips round two columns of three slices, keep-out at the north-east corner
FLOORPLAN_TCL = flow/floorplan_engine.tcl
CORE_MARGIN = 1.08
# The west strip carries the four channels' vertical bus and the links to the
# north slices; at 40 um its vertical layers overflowed by about 150 gcells
WEST_STRIP = 52
EAST_STRIP = 60
SOUTH_STRIP = 30
CHANNEL_WIDTH = 12
KEEP_OUT = 60

# Step slice origins by 1.728 um across (every vertical track pitch and the
# site) and 8.64 um up (every horizontal track pitch and the row height), so
# that slice pins and rows stay on the top's tracks.
SLICE_STEP_X = 1.728
SLICE_STEP_Y = 8.64
FLOORPLAN_SETTINGS = WEST_STRIP EAST_STRIP SOUTH_STRIP CHANNEL_WIDTH KEEP_OUT SLICE_STEP_X SLICE_STEP_Y

# Macros: the six slices
MACROS_TCL = flow/macros_engine.tcl
MACRO_HALO = 1.0

# Taps
TAP_DISTANCE = 20

# Power grid: M5 and M6 in the strips, M7 over everything as the supply pins.
# The slices draw their current through their M6 straps, so the M7 columns
# run at the straps' 5.4 um pitch to keep the top inside its 1.65% share of
# the static drop.
GRID_TCL = flow/grid_engine.tcl
GRID_STRAP_PITCH = 5.4
GRID_TOP_PITCH = 5.4
SLICE_GRID_HALO = 0.6
GRID_SETTINGS = GRID_STRAP_PITCH GRID_TOP_PITCH SLICE_GRID_HALO

# Pins: ingress west, egress east below the keep-out, the rest south
PINS_TCL = flow/pins_engine.tcl
PIN_LAYERS_EDGE = M4 M6
PIN_LAYERS_SOUTH = M5

# Scan: four core chains and one APB chain
SCAN_CHAIN_PORTS = 24 25 26 27 28
SCAN_CHAIN_CLOCKS = clk clk clk clk pclk
SCAN_LEAF_BAND = 20
SCAN_LINK_BUFFER =
SCAN_LINK_REACH = 0

# Placement, spread so that hold repair finds room beside the ingress inputs
PLACE_DENSITY = 0.45
# One site of padding beside every cell, because cells with many pins and
# the ingress table's clock gates packed one gcell of the west strip until
# its M2 was one track over the router's reserve in four global routes of
# seven
PLACE_PADDING = 1
# Placement and its repair see each clock gate's clock 250 ps early, as the
# tree leaves the gates of the ingress and egress registers at SS, so that
# the enable paths from the ports are placed short
GATE_CLOCK_LEAD = 250
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7

# Spare cells
SPARE_PITCH = 24
SPARE_LOOP_REGISTERS =

# Clock tree on M4 to M7, skew and slew bounded for the port registers. The
# tree builder takes the slices' clock pins with the insertion delay of their
# timing views, so that their registers are balanced with the top's.
CLOCK_ROUTING_LAYERS = M4-M7
CTS_BUFFERS = BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx4_ASAP7_75t_R
CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_R
CTS_MAX_SKEW = 20
CTS_MAX_SLEW = 60
RAM_MASTERS =

# Repair behind the tree. Setup is repaired to 15 ps, so that the top keeps
# the 15 ps that release 1.3 asks of it once the slices' outputs no longer
# bind: with 5 ps, an ingress channel's path into its gated entry registers
# ended at +4.7 ps.
SETUP_MARGIN = 15
HOLD_MARGIN = 3
PORT_HOLD_MARGIN = 0
PORT_BUFFER = BUFx4_ASAP7_75t_R
ECO_TAPS =

# B0 drives each slice's err_repeated_child from a register, which A0 ties
# low, so the wire to the top's slice_error register is untimed in A0 and its
# repair strung up to six BUFx2 on it (476 ps at SS, and -91.6 ps of setup in
# B0). Repair holds that wire to 300 ps from the pin, which leaves B0 about
# 100 ps of its 400 ps from the slice's pin to the register.
REVISION_PATHS = u_slice*/err_repeated_child slice_error* 300

# Global routing keeps a tenth of M2 and M3 for the detailed router, where
# the cells' pins are reached, and all of M4 to M7 for itself, and runs up to
# 100 rounds against overflow, so that no round that gains little ends it
# early. A fifth on every layer left 18 gcells of the west strip over, and a
# tenth on M4 to M7 one. With a twentieth on M4 to M7, one gcell of the west
# strip at x = 23.4 um, y = 112.3 um stayed one horizontal track over in four
# runs of seven, whatever M2 and M3 kept. There 18 of the ingress table's
# clock gates and 15 of their tree's buffers stand within 5 um, under the
# ingress pins' M4 and M6 wires. The detailed router left no violation in
# any run.
ROUTING_ADJUSTMENT = M2-M3 0.10
ROUTING_ITERATIONS = 100

# ECO on the routed layout, timed from the open timer's extraction with the
# constraints read again behind it. That reads setup within 2 ps of sign-off
# and hold at the input ports up to 1.9 ps better, because sign-off times each
# corner in a session of its own, so hold is repaired where it misses by 4 ps.
# Setup is repaired where it misses by 20 ps, 5 ps over the top's target of
# 15 ps: aimed at 15 ps, the repair's own estimate ended at +14.7 ps and the
# extraction behind it read +14.1 ps, as sign-off did (run 79, record r22).
ROUTE_ECO = 1
ECO_HOLD_MARGIN = 4
ECO_SETUP_MARGIN = 20

# The ends under that margin were input port paths with three to five hold
# buffers and 55 to 68 ps of hold slack at FF, so the ECO first takes off the
# buffers that hold can spare.
ECO_UNPAD = 1

# Slice inputs that flat timing found under the slice's minimum input delay
# at FF, each padded by one hold buffer. On run 88 slice 0's result bit 115
# reached slice 1's feedthrough 28.8 ps after slice 1's mean clock, 0.2 ps
# under the feedthrough's 29 ps, with 19.2 ps of the top's hold slack at the
# pin.
ECO_PAD_PINS = u_slice1/ft_in_data[115]
ECO_PAD_CELL = HB1xp67_ASAP7_75t_R

# Picture: wide enough that single cells show
PICTURE_WIDTH = 2400

# Checks
CHECK_LEVEL = engine
VT_EXEMPT = reduce_slice

export TOP FUNC_SDC SHIFT_SDC CORE_MARGIN WEST_STRIP EAST_STRIP SOUTH_STRIP CHANNEL_WIDTH KEEP_OUT
export SLICE_STEP_X SLICE_STEP_Y MACRO_HALO TAP_DISTANCE GRID_STRAP_PITCH GRID_TOP_PITCH SLICE_GRID_HALO
export PIN_LAYERS_EDGE PIN_LAYERS_SOUTH SCAN_CHAIN_PORTS SCAN_CHAIN_CLOCKS
export PLACE_DENSITY PLACE_PADDING MIN_ROUTING_LAYER MAX_ROUTING_LAYER SPARE_PITCH SPARE_LOOP_REGISTERS
