# Port drivers, loads and budgets, in ps and fF
# The mode file sets sdc_mode (func, capture, shift or flow) before sourcing this.
# Budgets count from the mean clock arrival at the port registers, so they come
# after clocks, case analysis and loads.

source /opt/signoff/sdc.tcl

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set dfe_ports [get_ports {dfe_a_valid dfe_a_data[*] dfe_b_valid dfe_b_data[*]}]
set pulse_ports [get_ports {pulse_a[*] pulse_b[*]}]
set ring_inputs [get_ports {ring_in[*] ring_in_valid}]
set ring_outputs [get_ports {ring_out[*] ring_out_valid}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

if {$sdc_mode eq "shift"} {
    # Shift: every port on scan_clk
    # scan_clk is the only clock at the scan flops, so the functional ports
    # are held to the north-edge budget on it as well.
    set test_clock [at_mean_arrival scan_clk]
    set inputs [concat $dfe_ports $ring_inputs $scan_inputs [get_ports {rst_bb_n rst_dsm_n rst_ring_n test_mode scan_en}]]
    set outputs [concat $pulse_ports $ring_outputs $scan_outputs]
    set_input_delay {*}$test_clock -max 5000 $inputs
    set_input_delay {*}$test_clock -min 0 $inputs
    set_output_delay {*}$test_clock -max 5000 $outputs
    set_output_delay {*}$test_clock -min 0 $outputs
} else {
    # DFE inputs, west edge, clk_bb
    set_input_delay {*}[at_mean_arrival clk_bb] -max 710 $dfe_ports
    set_input_delay {*}[at_mean_arrival clk_bb] -min 50 $dfe_ports

    # Pulse outputs, east edge, clk_dsm
    # The serializer needs 30 ps of hold, hence the negative minimum.
    set_output_delay {*}[at_mean_arrival clk_dsm] -max 400 $pulse_ports
    set_output_delay {*}[at_mean_arrival clk_dsm] -min -30 $pulse_ports

    # Register ring, north edge
    # In capture the ring flops run on scan_clk through the ring mux, so the ring
    # ports follow them there.
    if {$sdc_mode eq "capture"} {
        set ring_clock [at_mean_arrival scan_clk]
    } else {
        set ring_clock [at_mean_arrival clk_ring]
    }
    set_input_delay {*}$ring_clock -max 5000 $ring_inputs
    set_input_delay {*}$ring_clock -min 0 $ring_inputs
    set_output_delay {*}$ring_clock -max 5000 $ring_outputs
    set_output_delay {*}$ring_clock -min 0 $ring_outputs

    # Scan ports, north edge, scan_clk
    set test_clock [at_mean_arrival scan_clk]
    set_input_delay {*}$test_clock -max 5000 $scan_inputs
    set_input_delay {*}$test_clock -min 0 $scan_inputs
    set_output_delay {*}$test_clock -max 5000 $scan_outputs
    set_output_delay {*}$test_clock -min 0 $scan_outputs

    # Test controls
    # In the sign-off modes scan_en is a constant and keeps the north-edge
    # budget. In the layout flow scan_en and test_mode are free. They change
    # only while scan_clk is low and they reach the controllers' output gates
    # and the ring mux, which gate scan_clk, so there they are timed from the
    # falling edge and without a reference pin, which lies behind those gates.
    if {$sdc_mode eq "flow"} {
        set test_controls [get_ports {scan_en test_mode}]
        set_input_delay -clock scan_clk -clock_fall -max 2500 $test_controls
        set_input_delay -clock scan_clk -clock_fall -min 0 $test_controls
    } else {
        set_input_delay {*}$test_clock -max 5000 [get_ports scan_en]
        set_input_delay {*}$test_clock -min 0 [get_ports scan_en]
    }
}
