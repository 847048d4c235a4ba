# the compact's settings, by stage, beside those of every fenced level

# floorplan: release 1.2's height at 3,974 sites, the largest width within the
# area goal
$(COMPACT_BUILD)/%: export DIE_AREA = 0 0 216.756 155.79
$(COMPACT_BUILD)/%: export CORE_AREA = 1.08 1.08 215.676 154.71
$(COMPACT_BUILD)/%: export CORE_UTILIZATION = 68.5
$(COMPACT_BUILD)/%: export CORE_ASPECT_RATIO = 1.397
$(COMPACT_BUILD)/%: export LIST_BAND = 4.32
$(COMPACT_BUILD)/%: export MIDDLE_ROW = 3.24

# Halos and pin faces are as deep as the kit's spacing and pin access call
# for, with room for hold buffers at the pins. A row ends 31 nm from a
# memory's M1 and M2 obstruction at least, and an M4 via pad 72 nm from its M4
# obstruction. Two rows keep the core M5 straps out of the four M5 tracks
# that the pins' vias take. Bank 0 stands one halo and its pin face from the
# list writer's band.
$(COMPACT_BUILD)/%: export MACRO_HALO = 0.54
$(COMPACT_BUILD)/%: export TABLE_FACE_DEPTH = 0.54
$(COMPACT_BUILD)/%: export BANK_FACE_DEPTH = 1.08
$(COMPACT_BUILD)/%: export LANE_BANK_GAP = 1.62

# south pins up to the control port's group (um) keep release 1.2's places
$(COMPACT_BUILD)/%: export SOUTH_PINS_KEPT = 120

# lane columns sized from each lane's cell area at the first placement
$(COMPACT_BUILD)/%: export LANE_AREAS = $(COMPACT_FLOW)/lane_areas.tsv

# power grid: the grade's, over the new width
$(COMPACT_BUILD)/%: export TOP_STRAPS = 20

# placement: each chain's slice walked in six columns, which halves the chains'
# length, and every scan input back on its flop's output after design repair
$(COMPACT_BUILD)/%: export SCAN_COLUMNS = 6
$(COMPACT_BUILD)/%: export SCAN_REJOIN = 1

# eco: slew repaired on the extracted wires to 10% inside the limit
$(COMPACT_BUILD)/%: export ECO_SLEW_MARGIN = 10
