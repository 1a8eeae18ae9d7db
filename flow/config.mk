# PLATFORM
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
THREADS = 8
MACRO_MASTERS = fakeram7_256x32 fakeram_256x64 fakeram7_256x256 fakeram_256x128

# SYNTHESIS
ENTRIES_PER_BUCKET ?= 4

# ABC maps for this period in ps, 840 for the base revision and 806 for the ECO.
CLOCK_PERIOD ?= 840

# LVT comes first because dfflibmap maps every flop from the first flavour.
VT_LIST = L R SL

# DFFHQx4 has no scan twin, so it is kept out and every flop maps to DFFHQN.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*

ABC_DRIVER_CELL = BUFx2_ASAP7_75t_L
ABC_LOAD_FF = 4
TIEHI_CELL = TIEHIx1_ASAP7_75t_L H
TIELO_CELL = TIELOx1_ASAP7_75t_L L
BUFFER_CELL = BUFx2_ASAP7_75t_L A Y

# FLOORPLAN
FLOW_SDC ?= constraints/farad_mle.func.sdc
CORE_UTILIZATION ?= 52
CORE_ASPECT = 2

# Eight rows of margin hold the M4 and M5 pin shapes outside the core.
DIE_MARGIN = 2.16

# Facing macros share one pin channel. The bucket ways get two more microns
# because their 256-bit correction sits between them.
PAIR_CHANNEL = 12
WAY_CHANNEL = 14

# Rows are cut this far around each macro, which keeps cells off its pins.
MACRO_HALO = 2

# Taps every 25 um keep every cell within the 30 um that sign-off allows.
TAP_CELL = TAPCELL_ASAP7_75t_L
TAP_DISTANCE = 25

PIN_LAYER_H = M4
PIN_LAYER_V = M5

# POWER GRID
# M8 and M9 carry the mesh. Their resistances are the extraction rules' values,
# since the platform leaves them at zero and the drop analysis then stops.
M8_RESISTANCE = 8.4e-3
M9_RESISTANCE = 8.9e-3

# PLACEMENT
# Cells fill only a fifth of the area beside the macros. A density of 0.6 keeps
# each pipeline stage compact beside its macros instead of spreading it out.
PLACE_DENSITY = 0.60

SCAN_ENABLE = scan_en
SYNC_PATTERN = *sync_stage*
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7
