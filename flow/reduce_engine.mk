# Engine top-level settings

TOP = reduce_engine
SOURCES_FROM = designs/reduce_engine.json
BLACKBOXES = reduce_slice

# Slice views from its placed level, until the slice routes
SLICE_BUILD = build/reduce_slice
EXTRA_LEFS = $(SLICE_BUILD)/reduce_slice.lef
EXTRA_LIBS = $(SLICE_BUILD)/reduce_slice_slow.lib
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
WEST_STRIP = 40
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

# Power grid: M5 and M6 in the strips, M7 over everything as the supply pins
GRID_TCL = flow/grid_engine.tcl
GRID_STRAP_PITCH = 5.4
GRID_TOP_PITCH = 10.8
GRID_SETTINGS = GRID_STRAP_PITCH GRID_TOP_PITCH

# Pins: ingress west, egress east below the keep-out, the rest south
PINS_TCL = flow/pins_engine.tcl
PIN_LAYERS_EDGE = M4 M6
PIN_LAYERS_SOUTH = M5

# Scan: four core chains and one APB chain
SCAN_CHAIN_PORTS = 24 25 26 27 28
SCAN_CHAIN_CLOCKS = clk clk clk clk pclk

# Placement
PLACE_DENSITY = 0.60
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7

# Spare cells
SPARE_PITCH = 24
SPARE_DENSE_UNIT =

# Picture: wide enough that single cells show
PICTURE_WIDTH = 2400

# Checks
CHECK_LEVEL = engine
VT_EXEMPT = reduce_slice

export TOP FUNC_SDC SHIFT_SDC CORE_MARGIN WEST_STRIP EAST_STRIP SOUTH_STRIP CHANNEL_WIDTH KEEP_OUT
export SLICE_STEP_X SLICE_STEP_Y MACRO_HALO TAP_DISTANCE GRID_STRAP_PITCH GRID_TOP_PITCH
export PIN_LAYERS_EDGE PIN_LAYERS_SOUTH SCAN_CHAIN_PORTS SCAN_CHAIN_CLOCKS
export PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER SPARE_PITCH SPARE_DENSE_UNIT
