source flow/crossbar/slices.tcl
global_connect
