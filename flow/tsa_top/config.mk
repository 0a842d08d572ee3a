DESIGN_NAME = tsa_top
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/tsa_top.json"))["files"]))' 2>/dev/null)
# the partition's RTL is read for its ports, and it names the table shape too
MACROS = fakeram7_128x64 fakeram7_256x32
VT_LIST = LVT RVT SLVT
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
SDC_FILE = constraints/tsa_top_func.sdc
MODE_SDC_FILES = constraints/tsa_top_func.sdc constraints/tsa_top_shift.sdc
FREE_PORTS = scan_en test_mode
THREADS = 4
# detailed routing and the ECO run at eight threads, once the partition has routed
ROUTE_THREADS = 8
ECO_THREADS = 8
# the ECO repairs slews against the cells' own limit (320 ps), not the flow's 150 ps
ECO_MAX_TRANSITION = 320

# hardened partition
BLOCKS = tsa_band
BLOCK_PARAMETERS = COEF_WIDTH
ABSTRACT_SOURCE ?= final
BLOCK_VIEW_DIR = $(if $(filter final,$(ABSTRACT_SOURCE)),build/tsa_band/views,build/tsa_top/abstract)
BLOCK_VIEWS = $(BLOCK_VIEW_DIR)/tsa_band.lef $(BLOCK_VIEW_DIR)/tsa_band_slow.lib $(BLOCK_VIEW_DIR)/tsa_band_fast.lib \
    $(BLOCK_VIEW_DIR)/tsa_band_slow.clock
BLOCK_GDS = build/tsa_band/final.gds
# the ECO and finishing stages read the final partition's views (make band-views)
FINAL_BLOCK_VIEW_DIR = build/tsa_band/views

# synthesis
CLOCK_PERIOD_PS = 909
SYNTH_SETTINGS = DESIGN_NAME RTL_FILES MACROS VT_LIST DONT_USE_CELLS CLOCK_PERIOD_PS BLOCKS BLOCK_PARAMETERS

# floorplan
CORE_MARGIN = 1.080
SPLITTER_WIDTH = 62.0
SPLITTER_GAP = 6.0
CHANNEL = 6.0
EAST_STRIP = 4.0
MACRO_HALO = 1.0
HOLD_BUFFERS_PER_INPUT = 5
HOLD_RESERVE_DENSITY = 0.5
TAP_DISTANCE = 25
M7_RESERVED_EVERY = 3
SCAN_EXCLUDE = u_reset_sync.*
FLOORPLAN_SETTINGS = CORE_MARGIN SPLITTER_WIDTH SPLITTER_GAP CHANNEL EAST_STRIP MACRO_HALO \
    HOLD_BUFFERS_PER_INPUT HOLD_RESERVE_DENSITY TAP_DISTANCE M7_RESERVED_EVERY SCAN_EXCLUDE

# global placement and scan chains
PLACE_DENSITY = 0.60
CELL_PAD = 1
SCAN_CHAINS = 8
SCAN_COLUMN = 5.0
# held crossing wires are spread over the height of their row, this far (um) from its partitions' edges
CROSSING_MARGIN = 18.0
GLOBAL_PLACE_SETTINGS = PLACE_DENSITY CELL_PAD SCAN_CHAINS SCAN_COLUMN CROSSING_MARGIN

# detailed placement and repair
SETUP_MARGIN = 0
MAX_FANOUT = 24
PLACE_SETTINGS = SETUP_MARGIN MAX_FANOUT

# clock tree
CLOCK_LAYER = M5
CLOCK_BUFFER = BUFx12
HOLD_MARGIN = 10
TOP_CLOCK_LEAD = 50
SRAM_CLOCK_LEAD = 80
CTS_SETTINGS = CLOCK_LAYER CLOCK_BUFFER HOLD_MARGIN TOP_CLOCK_LEAD SRAM_CLOCK_LEAD

# routing: signals on M2 to M7, M8 and M9 carry power
MAX_ROUTING_LAYER = M7
ROUTE_ITERATIONS = 64
# Over a partition M6 is the only horizontal layer, and the global router counts about four of its nine
# tracks in a gcell. At 0.1 that rounded down to three, and 121 crossings went round the partitions on M2
# and M4 along the channel with slews up to 720 ps (run T9). M6 and M7 carry no cell pins, so they keep
# every track.
GLOBAL_ROUTE_ADJUSTMENTS = M2 0.45 M3 0.3 M4 0.1 M5 0.1 M6 0 M7 0
ROUTE_SETTINGS = MAX_ROUTING_LAYER ROUTE_ITERATIONS GLOBAL_ROUTE_ADJUSTMENTS

# hand-off; the reserved M7 tracks must show free in the abstract, so its shapes are written as drawn
SPEF_CORNERS = slow typical fast
ABSTRACT_LEF_OPTIONS = -bloat_factor 0
