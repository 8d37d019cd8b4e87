# Release 1.2, the 1.2 GHz grade. Place-and-route constraints, as in constraints/flow.sdc, with the
# grade's periods and uncertainties from periods.sdc beside this file
set sdc_periods [file join [file dirname [info script]] periods.sdc]
source [file join [file dirname [info script]] .. flow.sdc]
