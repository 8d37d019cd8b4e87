# Clock-gated layouts of the 1.2 GHz grade. Functional mode, as in constraints/g12/func.sdc
source [file join [file dirname [info script]] .. g12 func.sdc]
