source $::env(ROUTE_LAYERS_TCL)
source flow/ingress/pin_strips.tcl
