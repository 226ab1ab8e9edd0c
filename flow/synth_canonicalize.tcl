# REGISTER ARRAYS
# The Tcl command proc shadows the Yosys pass, so it is called through yosys.
yosys proc -norom
memory_collect
memory_map
