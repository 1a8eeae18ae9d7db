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
FLOW_SDC ?= constraints/farad_mle.flow.sdc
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

# SPARE CELLS
# Groups stand on a 25 um grid, so that no logic is more than about 18 um from
# one in the open bands. A row point left farther than 22 um from every group
# by the grid's gaps between macros gets a group of its own.
SPARE_PITCH = 25
SPARE_REACH = 22

# PLACEMENT
# Cells fill only a fifth of the area beside the macros. A density of 0.6 keeps
# each pipeline stage compact beside its macros instead of spreading it out.
PLACE_DENSITY = 0.60

SCAN_ENABLE = scan_en
SYNC_PATTERN = *sync_stage*
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7

# CLOCK TREE
# From the tree on, one session times setup at SS and hold at FF, so that hold
# repair sees the fast corner. Reports add TT.
STAGE_CORNERS = SS FF
REPORT_CORNERS = SS FF TT
MIN_CLOCK_LAYER = M4
CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_L
CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L

# A clock gate's branch or a macro is moved when its sinks land more than
# 20 ps from the free-running flops at SS. One buffer step is 25 to 40 ps.
GATE_TOLERANCE = 20

# A leaf buffer more than 40 um from one of its flops gets a buffer among
# them, for the 60 ps clock slew limit at TT.
CLOCK_MAX_WIRE = 40
CTS_LEAF_BUFFER = BUFx8_ASAP7_75t_L
BALANCE_ROUNDS = 6
CTS_DELAY_BUFFER = BUFx4_ASAP7_75t_L

# The tree stage also loads TT, where every clock pin is held to 60 ps. A
# clock gate or macro clock input over 45 ps on placement estimates gets a
# repeater beside it, since routing added 5 ps to such pins in 1.0.
CTS_CORNERS = SS FF TT
CLOCK_PIN_SLEW = 45
CTS_REPEATER = BUFx4_ASAP7_75t_L
CTS_MACRO_BUFFER = BUFx8_ASAP7_75t_L

# Setup is repaired 10 ps past zero, since extraction after detailed routing
# came out 3 ps worse than the global route's estimate.
SETUP_MARGIN = 10

# Hold is repaired 10 ps past zero, because hold inside a block can read 4 to
# 6 ps worse when the chip is timed flat, and extraction moves it a few more.
HOLD_MARGIN = 10

# The first flops of the scan chains are repaired against 50 ps of hold
# uncertainty, the 10 ps of the constraints and 40 ps by which sign-off's
# choice of the mean register moved the port budgets.
PORT_HOLD_UNCERTAINTY = 50

# ROUTING
# Repair leaves a fifth of the slew and capacitance limits spare at global
# route, since extraction after detailed routing put 10 pins 10% over.
REPAIR_MARGIN = 20
REPAIR_MAX_FANOUT = 32

# These are the platform's own reductions of every routing layer's capacity.
ROUTING_ADJUSTMENTS = M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25

# REPAIR AFTER ROUTING
# Extracted parasitics are exact for sign-off's rules, so the slew and
# capacitance limits keep only 5% spare there. A round routes the whole block
# again (about 50 minutes), so one round is run and the next extraction only
# checks it.
POST_REPAIR_MARGIN = 5
POST_ROUTE_ROUNDS = 1

# FILL
# Every flavour gets its own fill, since a gap next to an RVT cell takes RVT fill.
FILL_CELLS = $(foreach vt,$(VT_LIST),$(addsuffix $(vt),FILLERxp5_ASAP7_75t_ FILLER_ASAP7_75t_ \
  DECAPx1_ASAP7_75t_ DECAPx2_ASAP7_75t_ DECAPx4_ASAP7_75t_ DECAPx6_ASAP7_75t_ DECAPx10_ASAP7_75t_))
