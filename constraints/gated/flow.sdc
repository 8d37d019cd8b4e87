# Clock-gated layouts of the 1.2 GHz grade. Place-and-route constraints, as in constraints/g12/flow.sdc
source [file join [file dirname [info script]] .. g12 flow.sdc]
