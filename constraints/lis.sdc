# MODE
# The layout flow reads this file without SIGNOFF_MODE. It then leaves scan_en free, so that the functional and the
# shift paths are timed and repaired together.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift flow}} {
  error "lis.sdc: unknown mode $mode"
}

# SPEED GRADE
# Release 1.0 runs the core clock at 800 MHz and the grade lis_900 at 900 MHz. The neighbours run at the same grade,
# so each core-clock port budget is a fixed share of the period.
set grade 800
if {[info exists ::env(LIS_GRADE)]} {
  set grade $::env(LIS_GRADE)
}
set grade_periods {800 1250 900 1111}
if {![dict exists $grade_periods $grade]} {
  error "lis.sdc: unknown speed grade $grade"
}
set core_period [dict get $grade_periods $grade]

# A budget is rounded up to 0.1 ps, which keeps it on the safe side of its share.
proc period_share {period percent} {
  expr {ceil($period * $percent * 10 / 100.0) / 10.0}
}
set dispatch_in [period_share $core_period 48]
set wakeup_in [period_share $core_period 40]
set agu_in [period_share $core_period 35.2]
set core_out [period_share $core_period 56]
if {$mode eq "shift"} {
  set core_period 10000
}
set ring_period 10000

# CLOCKS
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register-file macros come with a typical view only, so their own delays carry 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_32x46}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_32x46}]

# TEST CONTROLS
if {$mode eq "func"} {
  # Functional operation holds the scan enable and the test mode low.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode] ;# no test mode in functional operation
} elseif {$mode eq "shift"} {
  # Scan shift holds only the test mode, which bypasses the reset synchronizers; scan_en stays a timed input.
  set_case_analysis 1 [get_ports test_mode]
} else {
  # The layout flow holds the test mode low. It only selects the reset bypass, which mode shift times at 10 ns.
  set_case_analysis 0 [get_ports test_mode]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set ring_scan_in [get_ports {scan_in[7]}]
set ring_scan_out [get_ports {scan_out[7]}]
set resets [get_ports {core_rst_n ring_rst_n}]

if {$mode ne "shift"} {
  # NORTH EDGE
  set_input_delay {*}$core_outside -max $dispatch_in [get_ports dsp_*]
  set_input_delay {*}$core_outside -min 0 [get_ports dsp_*]
  set_input_delay {*}$core_outside -max $wakeup_in [get_ports wku_*]
  set_input_delay {*}$core_outside -min 0 [get_ports wku_*]
  set_output_delay {*}$core_outside -max $core_out [get_ports crd_*]
  set_output_delay {*}$core_outside -min 0 [get_ports crd_*]

  # SOUTH EDGE
  set_input_delay {*}$core_outside -max $agu_in [get_ports agu_*]
  set_input_delay {*}$core_outside -min 0 [get_ports agu_*]
  set_output_delay {*}$core_outside -max $core_out [get_ports iss_*]
  set_output_delay {*}$core_outside -min 0 [get_ports iss_*]

  # WEST EDGE
  set_input_delay {*}$ring_outside -max 4500 [get_ports ring_in_*]
  set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
  set_output_delay {*}$ring_outside -max 5500 [get_ports ring_out_*]
  set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

  # EAST EDGE
  set scan_enable_delay $dispatch_in
  if {$mode eq "flow"} {
    # The layout flow times scan_en at the functional clock only to repair hold on the shift paths. Its setup belongs
    # to the 10 ns shift clock, so it is taken to arrive at the clock edge.
    set scan_enable_delay 0
  }
  set_input_delay {*}$core_outside -max $scan_enable_delay [get_ports scan_en]
  set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
  if {$mode eq "flow" && $ring_period % $core_period != 0} {
    # scan_en also reaches the ring registers, a timed path only in scan shift, with both clocks at 10 ns. Where the
    # ring period is no whole number of core periods, the timer pairs scan_en with the nearest ring edge, 1 ps away
    # at 900 MHz, so its setup is bounded by the shift period instead. Hold stays timed for the shift paths' repair.
    set_max_delay $ring_period -from [get_ports scan_en] -to [get_clocks ring_clk]
  }
  set_input_delay {*}$core_outside -max $dispatch_in [get_ports test_mode]
  set_input_delay {*}$core_outside -min 0 [get_ports test_mode]
  set_input_delay {*}$core_outside -max $dispatch_in $core_scan_in
  set_input_delay {*}$core_outside -min 0 $core_scan_in
  set_output_delay {*}$core_outside -max $core_out $core_scan_out
  set_output_delay {*}$core_outside -min 0 $core_scan_out
  set_input_delay {*}$ring_outside -max 4500 $ring_scan_in
  set_input_delay {*}$ring_outside -min 0 $ring_scan_in
  set_output_delay {*}$ring_outside -max 5500 $ring_scan_out
  set_output_delay {*}$ring_outside -min 0 $ring_scan_out

  # RESETS
  # Both reset ports are asynchronous and enter through two-flop synchronizers. A bound of one period of their own
  # clock keeps the wires short, and hold does not apply to an asynchronous input.
  set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
  set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
  set_false_path -hold -from $resets ;# asynchronous reset inputs
  if {$mode eq "flow"} {
    # The layout flow's setup check wants a delay on every input. The bound above still governs these paths.
    set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
    set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
  }
} else {
  # SHIFT PORTS
  set core_inputs [get_ports {dsp_* wku_* agu_* scan_en test_mode core_rst_n}]
  set core_outputs [get_ports {crd_* iss_*}]
  set ring_inputs [get_ports {ring_in_* ring_rst_n}]
  set ring_outputs [get_ports ring_out_*]
  set_input_delay {*}$core_outside -max 4000 $core_inputs
  set_input_delay {*}$core_outside -min 0 $core_inputs
  set_input_delay {*}$core_outside -max 4000 $core_scan_in
  set_input_delay {*}$core_outside -min 0 $core_scan_in
  set_output_delay {*}$core_outside -max 6000 $core_outputs
  set_output_delay {*}$core_outside -min 0 $core_outputs
  set_output_delay {*}$core_outside -max 6000 $core_scan_out
  set_output_delay {*}$core_outside -min 0 $core_scan_out
  set_input_delay {*}$ring_outside -max 4000 $ring_inputs
  set_input_delay {*}$ring_outside -min 0 $ring_inputs
  set_input_delay {*}$ring_outside -max 4000 $ring_scan_in
  set_input_delay {*}$ring_outside -min 0 $ring_scan_in
  set_output_delay {*}$ring_outside -max 6000 $ring_outputs
  set_output_delay {*}$ring_outside -min 0 $ring_outputs
  set_output_delay {*}$ring_outside -max 6000 $ring_scan_out
  set_output_delay {*}$ring_outside -min 0 $ring_scan_out
}

# RING TO CORE HANDSHAKE
# The request and acknowledge levels pass two-flop synchronizers, and address, data and reply are held stable while
# their level is high. One period of the receiving clock bounds every register path between the two clocks, so the
# held words settle before the synchronized level that qualifies them. The bounds start at registers, because
# scan_en and test_mode are timed on core_clk and reach the ring registers as ordinary inputs.
set_max_delay $core_period -ignore_clock_latency -from [all_registers -clock ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [all_registers -clock ring_clk] -to [get_clocks core_clk] ;# asynchronous clocks
set_max_delay $ring_period -ignore_clock_latency -from [all_registers -clock core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [all_registers -clock core_clk] -to [get_clocks ring_clk] ;# asynchronous clocks
