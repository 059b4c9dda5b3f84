# rosendale_gfp layout settings

export DESIGN_NAME = rosendale_gfp
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export RESULTS_DIR ?= build/flow
export MACROS = fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64

# Cells and layers
# The kit's sub-unit drives crowd the rows, and flops without a scan twin would block the swap. Setup repair may take
# SLVT cells onto the late paths that synthesis leaves, within the specification's 25% share.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* ICG* DHL* DLL*
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# Floorplan
export CORE_UTILIZATION = 53
export UTILIZATION_TOLERANCE = 1
export CORE_WIDTH_TO_HEIGHT = 1.5
export CORE_MARGIN = 1.08
export DIE_AREA_LIMIT = 75000
export KEEPOUT_SIZE = 25
export KEEPOUT_FROM_TOP = 55
export FAB_LOGIC_WIDTH = 12
export FIFO_KEEPOUT_GAP = 0.5
export FIFO_CHANNEL = 10
export BANK_CHANNEL = 12
export PAIR_GAP = 4
export EAST_GAP = 5
export VCG_FIFO_DROP = 40
export WEST_PIN_BELOW_MIDDLE = 30
export WEST_PIN_ABOVE_KEEPOUT = 20
export CLOCK_ENTRY_GAP = 10
export MACRO_ROWS_HALO = 2
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE = 25
export PIN_LAYER_HORIZONTAL = M4
export PIN_LAYER_VERTICAL = M5
export PIN_CORNER_AVOIDANCE = 5

# Scan
export SCAN_CHAINS = 10
export SCAN_DOMAINS = clk_line clk_fab clk_cfg
# Domain of each chain, from scan_in[0] up, as the integration guide gives it. A domain's chains take its columns
# in turn.
export SCAN_CHAIN_DOMAINS = clk_fab clk_line clk_line clk_line clk_line clk_line clk_line clk_line clk_line clk_cfg
export SCAN_OUT_GATE = AND2x2_ASAP7_75t_R
# Most scan links between regional clock trees, one at each boundary between a domain's trees
export SCAN_TREE_LINKS = 4

# Placement
export PLACE_DENSITY = 0.60
export PORT_BUFFER = BUFx2_ASAP7_75t_R
export SCAN_CLOCK_BUFFER = BUFx8_ASAP7_75t_R
export CLOCK_PORTS = clk_line clk_fab clk_cfg

# Clock tree trial
export CTS_BUFFERS = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
export CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_SL
export CTS_WIRE_LAYER = M5
export CTS_MAX_SKEW = 50

# Corners
export CORNERS = slow fast
export CORNER_PROCESSES = SS FF

# Clock trees
export CTS_TRUNK_BUFFER = BUFx16f_ASAP7_75t_SL
export CTS_TREE_BUFFERS = BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CTS_PAD_BUFFER = BUFx4_ASAP7_75t_SL
export CTS_GATE_CELL = ICGx4_ASAP7_75t_SL
export CTS_MUX_CELL = AO22x2_ASAP7_75t_SL
export CTS_TAP_SLACK = 8
export CTS_TAP_MERGE = 80
export CTS_PAD_TOLERANCE = 15
export CLOCK_INSERTION_LIMIT = 350
export CLOCK_SKEW_LIMIT = 80
export SETUP_SLACK_MARGIN = 5
# Hold margins of the repair: 10 ps at every endpoint, since a layout repaired to 14 ps read no hold slack under
# 12.8 ps in sign-off (run record "Hold recovery trials"), and 10 ps more at the ports, where the flow's session counts
# the budgets from another reference register than sign-off's, which read them up to 18.7 ps worse (run record
# "Hold repair classes").
export HOLD_SLACK_MARGIN = 10
export PORT_HOLD_GUARD = 10
# Delay cells that hold repair alone may use: the two largest, 29 and 38 ps at FF. With HB1xp67 and HB2xp67 too,
# one SRAM input in four took two to four cells in a row (run record "Power and hold trials").
export HOLD_DELAY_CELLS = HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# Monitor path from the keep-out to the north edge, blocked on M5 in the floorplan
export MONITOR_SIGNALS = 8
export PATH_LAYER = M5
export PATH_TRACKS = 16
export PATH_ENTRY = 5
export PATH_PIN_CLEARANCE = 10

# Routing
export FILL_CELLS = FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
export ROUTE_SETUP_FLOOR = -20
export ROUTE_SLEW_MARGIN = 10
export REGFILE_PIN_STRIP = 1.0
