DESIGN_NAME = tsa_band
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/tsa_band.json"))["files"]))' 2>/dev/null)
MACROS = fakeram7_128x64 fakeram7_256x32
VT_LIST = LVT RVT SLVT
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
SDC_FILE = constraints/tsa_band_func.sdc
MODE_SDC_FILES = constraints/tsa_band_func.sdc constraints/tsa_band_shift.sdc
FREE_PORTS = scan_en test_mode
# four threads a stage, eight for the routing stages, so that two partition runs fit side by side
THREADS = 4
ROUTE_THREADS = 8
ECO_THREADS = 8
# the ECO repairs slews against the cells' own limit, as sign-off judges them
ECO_MAX_TRANSITION = 320

# synthesis
CLOCK_PERIOD_PS = 909
SYNTH_SETTINGS = DESIGN_NAME RTL_FILES MACROS VT_LIST DONT_USE_CELLS CLOCK_PERIOD_PS

# floorplan
# core at 54% of B11's routed cell area plus the macros, w = 2h - 31 (plan, Floorplan)
CORE_WIDTH = 173.124
CORE_HEIGHT = 102.060
CORE_MARGIN = 1.080
# Band buffer pairs in the west corners and table pairs in the east corners, each pair facing a logic
# channel between its macros, and the pins of each edge between its corners: the only arrangement of
# runs B12 to B16 that routed globally at 54% (B16). TABLE_X_* place the staggered and row arrangements
# of the other runs.
BUFFER_X = 0
BUFFER_FACING = together
BUFFER_CHANNEL = 12.0
TABLE_ARRANGEMENT = corners
TABLE_CHANNEL = 8.0
TABLE_X_SOUTH = 78.0
TABLE_X_NORTH = 100.0
WEST_PINS = 0.24 0.76
EAST_PINS = 0.44 0.56
MACRO_GAP = 1.08
MACRO_HALO = 1.0
HOLD_BUFFERS_PER_INPUT = 5
HOLD_RESERVE_DENSITY = 0.5
TAP_DISTANCE = 25
SCAN_EXCLUDE =
FLOORPLAN_SETTINGS = CORE_WIDTH CORE_HEIGHT CORE_MARGIN BUFFER_X TABLE_X_SOUTH TABLE_X_NORTH TABLE_ARRANGEMENT TABLE_CHANNEL WEST_PINS EAST_PINS BUFFER_FACING BUFFER_CHANNEL MACRO_GAP MACRO_HALO \
    HOLD_BUFFERS_PER_INPUT HOLD_RESERVE_DENSITY TAP_DISTANCE SCAN_EXCLUDE

# global placement and scan chains
PLACE_DENSITY = 0.58
CELL_PAD = 1
SCAN_CHAINS = 4
SCAN_COLUMN = 5.0
PLACE_ROUTABILITY = 0
GLOBAL_PLACE_SETTINGS = PLACE_DENSITY CELL_PAD PLACE_ROUTABILITY SCAN_CHAINS SCAN_COLUMN

# detailed placement and repair. Repair keeps 10 ps in hand, since detailed routing moved the slack of
# B16 by up to 7 ps and the ECO's new routes by as much again.
SETUP_MARGIN = 10
MAX_FANOUT = 24
PLACE_SETTINGS = SETUP_MARGIN MAX_FANOUT

# clock tree
CLOCK_LAYER = M5
CLOCK_BUFFER = BUFx12
HOLD_MARGIN = 10
# clock pins farther than this from their tree buffer get a copy of it after the tree is built, after its
# repair and after the repair at global route
CLOCK_SINK_REACH = 40
CTS_SETTINGS = CLOCK_LAYER CLOCK_BUFFER HOLD_MARGIN CLOCK_SINK_REACH

# routing: signals on M2 to M5, since M1 holds the cell pins and rails and M6 and up belong to the top
MAX_ROUTING_LAYER = M5
ROUTE_ITERATIONS = 64
GLOBAL_ROUTE_ADJUSTMENTS = M2 0.45 M3 0.5 M4 0.05 M5 0.05
ROUTE_SETTINGS = MAX_ROUTING_LAYER ROUTE_ITERATIONS GLOBAL_ROUTE_ADJUSTMENTS

# hand-off
SPEF_CORNERS = slow typical fast
ABSTRACT_LEF_OPTIONS = -bloat_occupied_layers

# checks in CI
PIN_REACH = 2.0
