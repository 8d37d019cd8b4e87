# Clock-gated layouts of the 1.2 GHz grade. At-speed capture mode, as in constraints/g12/capture.sdc
source [file join [file dirname [info script]] .. g12 capture.sdc]
