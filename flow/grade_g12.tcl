# Release 1.2, the 1.2 GHz grade: what differs from releases 1.0 and 1.1

# Spare cells for later metal-only changes
set spare_cells [setting_from_env PNR_SPARE_CELLS 1]

# Leakage recovery
# LVT and SLVT cells go back to RVT where their paths keep the slack, in
# rounds from 150 ps of slack down to 25. A round's swaps on any path that
# falls below 10 ps of setup slack or below the hold margin are undone. The
# trees, the controllers, the ring mux and the spare cells keep their flavour.
set leakage_recovery 1
set leakage_steps {150 100 60 40 25}
set leakage_setup_floor 10.0
set leakage_hold_floor $hold_margin
set leakage_keep {^(u_occ_|u_ring_mux|spare_)}

# Pins
# The grade drops into release 1.1's place in the chip, so its pins come from
# the table of 1.1's pins, which the grade's checks compare with 1.1's DEF.
set pin_reference $root/grade/release_1_1_pins.txt
