create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name mgmt_clk -period 10000 [get_ports mgmt_clk]

source [file join [file dirname [info script]] penola_fcx_common.sdc]
source [file join [file dirname [info script]] penola_fcx_crossings.sdc]

# fanout
# Nets of 34 to 103 loads in one cluster are routed on M2 and M3 with two to three times the
# global route's cuts. Extracted, their loads reached 400 to 515 ps of slew at SS (route-8,
# route-11), about twice the estimate, and such nets carry the RC check's worst paths. Repair
# splits every net above 16 loads.
set_max_fanout 16 [current_design]

# test ports
# Placement and repair run in one session with the functional clocks. scan_mode and scan_enable
# are left free, so the shift paths, the enable net and the test mux in front of each reset are
# buffered and repaired along with the functional paths. Both reach registers of both clocks.
set test_controls [get_ports {scan_mode scan_enable}]
set_input_delay {*}$core_outside -max 400 $test_controls
set_input_delay {*}$core_outside -min 0 $test_controls
set_input_delay {*}$mgmt_outside -max 400 -add_delay $test_controls
set_input_delay {*}$mgmt_outside -min 0 -add_delay $test_controls

set_input_delay {*}$core_outside -max 400 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 400 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$mgmt_outside -max 4000 $mgmt_scan_in
set_input_delay {*}$mgmt_outside -min 0 $mgmt_scan_in
set_output_delay {*}$mgmt_outside -max 4000 $mgmt_scan_out
set_output_delay {*}$mgmt_outside -min 0 $mgmt_scan_out

# The test controls change at most once a shift cycle, so every path from them is bounded by the
# shift period. This also takes them out of the one-period bound between the clocks.
set_max_delay 10000 -from $test_controls

