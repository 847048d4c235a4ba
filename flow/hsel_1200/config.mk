# settings that differ from the 1.05 GHz block's, by stage
$(GRADE_BUILD)/%: export RESULTS_DIR = $(GRADE_BUILD)
$(GRADE_BUILD)/%: export REPORTS_DIR = $(GRADE_BUILD)/reports
$(GRADE_BUILD)/%: export SDC_FILE = $(GRADE_SDC)
$(GRADE_BUILD)/%: export GRADE_FLOW_DIR = $(GRADE_FLOW)

# floorplan: narrower port strips and wall channel, bank 0's halo and pin face
# beside the list writer's band, a middle row for the crossbar, release 1.2's pins
$(GRADE_BUILD)/%: export WEST_STRIP = 14
$(GRADE_BUILD)/%: export BUFFER_CHANNEL = 26
$(GRADE_BUILD)/%: export FITTER_STRIP = 14
$(GRADE_BUILD)/%: export LANE_BANK_GAP = 5.4
$(GRADE_BUILD)/%: export LIST_BAND = 5.4
$(GRADE_BUILD)/%: export MIDDLE_ROW = 2.70
$(GRADE_BUILD)/%: export TABLE_FACE_DEPTH = 1.08
$(GRADE_BUILD)/%: export GRADE_PINS = $(GRADE_FLOW)/pins.tsv

# power grid: M6 and M7 straps closer than the 1.05 GHz grid's, M8 and M9 as they are
$(GRADE_BUILD)/%: export M6_STRAP_PITCH = 5.4
$(GRADE_BUILD)/%: export TOP_STRAP_PITCH = 10.8
$(GRADE_BUILD)/%: export TOP_STRAPS = 21

# placement: SLVT on every path of the mean-timer compare under this slack (ps)
# before setup repair
$(GRADE_BUILD)/%: export SLVT_COMPARE_SLACK = 60

# clock tree: hold repaired to the 6 ps that release 1.2's comparison of the
# flow's timing with sign-off's calls for
$(GRADE_BUILD)/%: export HOLD_MARGIN = 6

# clock tree: each group of port registers brought to release 1.2's mean
# arrival by buffer stages while a stage makes its larger miss of the two
# corners smaller. The shares give a corner's mean from SS's late and FF's
# early arrival, as one-corner sessions of the placed tree read them.
$(GRADE_BUILD)/%: export CTS_TREE_SCRIPT = $(GRADE_FLOW)/arrivals.tcl
$(GRADE_BUILD)/%: export PORT_ARRIVALS = signoff/hsel_1200.port_arrivals.tsv
$(GRADE_BUILD)/%: export ARRIVAL_BUFFERS = BUFx4f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
$(GRADE_BUILD)/%: export ARRIVAL_SS_SHARE = 0.929
$(GRADE_BUILD)/%: export ARRIVAL_FF_SHARE = 1.077
