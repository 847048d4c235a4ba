# the grade's settings, by stage, beside those of every fenced level
# floorplan: bank 0's halo and pin face beside the list writer's band, and a
# middle row for the crossbar
$(GRADE_BUILD)/%: export LANE_BANK_GAP = 5.4
$(GRADE_BUILD)/%: export LIST_BAND = 5.4
$(GRADE_BUILD)/%: export MIDDLE_ROW = 2.70
$(GRADE_BUILD)/%: export TABLE_FACE_DEPTH = 1.08

# power grid: the M7 straps end where release 1.2's last ones do
$(GRADE_BUILD)/%: export TOP_STRAPS = 21

# clock tree: each group of port registers brought to release 1.2's mean
# arrival by buffer stages while a stage makes its larger miss of the two
# corners smaller. The shares give a corner's mean from SS's late and FF's
# early arrival, as one-corner sessions of the placed tree read them.
$(GRADE_BUILD)/%: export CTS_TREE_SCRIPT = $(GRADE_FLOW)/arrivals.tcl
$(GRADE_BUILD)/%: export PORT_ARRIVALS = signoff/hsel_1200.port_arrivals.tsv
$(GRADE_BUILD)/%: export ARRIVAL_BUFFERS = BUFx4f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
$(GRADE_BUILD)/%: export ARRIVAL_SS_SHARE = 0.929
$(GRADE_BUILD)/%: export ARRIVAL_FF_SHARE = 1.077
