# synthesis of the 1200 grade: the same script with the lane module kept
SYNTH_1200_CMD = gatesyn tools/synth_1200.tcl
