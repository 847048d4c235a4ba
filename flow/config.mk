export DESIGN_NAME = hsel
export PLATFORM = asap7
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export MACRO_NAMES = fakeregfile_128x64 fakeram7_256x32 fakeram_256x128

# floorplan
# The outline is frozen: 4,263 sites by 569 rows inside a 1.08 um margin. The
# utilization and aspect that it was sized for stay for the checks.
export DIE_AREA = 0 0 232.362 155.79
export CORE_AREA = 1.08 1.08 231.282 154.71
export CORE_UTILIZATION = 62
export CORE_ASPECT_RATIO = 1.5
export MACRO_HALO = 2.16
export WEST_STRIP = 16.2
export BUFFER_CHANNEL = 30.24
export FITTER_STRIP = 16.2
export PIN_FACE_DEPTH = 3.24
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE = 25

# power grid
export CORE_STRAP_PITCH = 5.4
export UPPER_STRAP_PITCH = 10.8
export TOP_STRAP_PITCH = 21.6

# scan
export SCAN_CHAINS = 16

# placement
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PLACE_DENSITY = 0.70
export PLACE_PINS_HOR_LAYERS = M4 M6
export PLACE_PINS_VER_LAYERS = M5 M7

# clock tree
export CTS_TRUNK_BUFFER = BUFx12f_ASAP7_75t_L
export CTS_TRUNK_SPACING = 95
export CTS_TRUNK_LAYERS = M6-M7
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_MAX_SKEW = 30
export CTS_MEMORY_BUFFER = BUFx6f_ASAP7_75t_L
export HOLD_MARGIN = 5

# routing
export FILL_CELLS = FILLER*_ASAP7_75t_* DECAPx*_ASAP7_75t_*

# eco on the routed design
export ECO_HOLD_MARGIN = 5
export ECO_MEMORY_HOLD_MARGIN = 8
export ECO_HOLD_CELL = HB1xp67_ASAP7_75t_R
export ECO_ROUNDS = 3

# spare cells
# A mix entry is a master, its count in each island and the value its inputs
# are tied to. A unit pattern that matches several first parts of instance
# names gives each its own island, and the grid adds columns by rows of
# islands over the core. SPARE_SEARCH (um) bounds a cell's distance from its
# island's point.
export SPARE_MIX = NAND2x1_ASAP7_75t_R 3 1 NOR2x1_ASAP7_75t_R 3 0 INVx1_ASAP7_75t_R 3 0 \
  AO22x1_ASAP7_75t_R 2 0 OA22x2_ASAP7_75t_R 1 1 BUFx2_ASAP7_75t_R 2 0 DFFHQNx1_ASAP7_75t_R 2 0
export SPARE_TIE_HIGH = TIEHIx1_ASAP7_75t_R
export SPARE_TIE_LOW = TIELOx1_ASAP7_75t_R
export SPARE_UNITS = hit_writer u_hit_writer dispatcher u_dispatcher lane lanes* crossbar u_crossbar \
  list_store u_list_store regs u_regs axi_slave u_axi_slave buffer buffers*
export SPARE_GRID = 6 4
export SPARE_SEARCH = 30
