# unit that no instance name starts with: flow/spares.tcl must stop
SPARE_UNITS = fifo u_fifo
