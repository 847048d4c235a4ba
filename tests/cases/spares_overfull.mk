# spare mix that cannot fit: flow/spares.tcl must stop with "no room"
SPARE_MIX = DFFHQNx1_ASAP7_75t_R 60 0
SPARE_SEARCH = 5
