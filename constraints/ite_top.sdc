# ---------------------------------------------------------------------------
# ite_top.sdc : top-level constraints for every mode
# ---------------------------------------------------------------------------

# Mode from SIGNOFF_MODE (func, func_sw_off, scan_shift, mbist). Without it
# the file gives the implementation mode "flow": func timing with scan_en and
# test_mode left free, so that placement and repair also see the test paths.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} else {
    set mode flow
}
if {$mode ni {flow func func_sw_off scan_shift mbist}} {
    error "ite_top.sdc: unknown mode $mode"
}

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

set shift_period 40.0
if {$mode eq "scan_shift"} {
    set clk_period      $shift_period
    set ring_clk_period $shift_period
} else {
    set clk_period      7.142
    set ring_clk_period 20.0
}

create_clock -name clk      -period $clk_period      [get_ports clk]
create_clock -name ring_clk -period $ring_clk_period [get_ports ring_clk]

set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# Implementation mode only: hold checks at the slices' clock pins carry
# 0.15 ns more than the clock's 0.05. The top is repaired on the slice's
# views from its tree, whose fast-corner hold times at the slice inputs lie
# up to 0.09 ns below those of the routed slice that sign-off reads
# (scan_in[1] 0.368 against 0.459 ns, run r29), and the port paths into the
# slices lost up to 0.12 ns more from the global route to sign-off's
# extraction. With 0.25 or 0.30 ns in all, repair at global route on run
# r29's database stopped on GRT-0183 (heap underflow) in a new hold
# buffer's net.
if {$mode eq "flow"} {
    set slice_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == ite_slice"] \
                              -filter "lib_pin_name == clk || lib_pin_name == ring_clk"]
    set_clock_uncertainty -hold 0.20 $slice_clock_pins
}

# ---------------------------------------------------------------------------
# Test controls
# ---------------------------------------------------------------------------

if {$mode in {func func_sw_off mbist}} {
    # Functional operation and memory BIST hold scan_en low
    set_case_analysis 0 [get_ports scan_en]
    # Functional operation and memory BIST hold test_mode low
    set_case_analysis 0 [get_ports test_mode]
}

if {$mode eq "scan_shift"} {
    # Every scan test runs with test_mode high, which hands the resets to the
    # ports and holds the clamps open
    set_case_analysis 1 [get_ports test_mode]
}

# ---------------------------------------------------------------------------
# Switched slices off
# ---------------------------------------------------------------------------

# The clamps of slices 2 and 3 are AND cells (clamp to 0) and OR cells (clamp
# to 1) of any drive strength, since repair may resize them (one and2_2 in
# run r33's tree database), found by their instance names; their enable
# inputs are the B pins
set switched_slices {}
foreach slice [get_cells -hierarchical -filter "ref_name == ite_slice"] {
    if {[regexp {([0-9])[^0-9]*$} [get_full_name $slice] -> index] && $index >= 2} {
        lappend switched_slices $slice
    }
}
set clamp_and [get_cells -hierarchical -filter "ref_name =~ sg13g2_and2_*" *_clamp*]
set clamp_or  [get_cells -hierarchical -filter "ref_name =~ sg13g2_or2_*"  *_clamp*]

if {$mode eq "func_sw_off"} {
    # VDD_SW is off only with slices 2 and 3 isolated: every AND clamp's
    # enable is low, so nothing of those slices reaches always-on logic
    set_case_analysis 0 [get_pins -of_objects $clamp_and -filter "lib_pin_name == B"]
    # Every OR clamp's enable is high with slices 2 and 3 isolated
    set_case_analysis 1 [get_pins -of_objects $clamp_or -filter "lib_pin_name == B"]
    # The reset pins stay out of the list and keep their func timing, so
    # that the core reset's crossing into a slice's ring domain keeps its
    # bound in this mode too
    set switched_inputs {}
    foreach pin [get_pins -of_objects $switched_slices -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] ni {clk ring_clk rst_n ring_rst_n}} {
            lappend switched_inputs $pin
        }
    }
    # With VDD_SW off, slices 2 and 3 capture nothing: paths into them are
    # false. Their outputs reach always-on logic only through the clamps,
    # which the case analysis above holds constant. The power-off simulation
    # forces every output of slices 2 and 3 unknown while they are off, and
    # after power-up and reset checks that phys 4 to 7 complete I/O again.
    set_false_path -to $switched_inputs
}

# ---------------------------------------------------------------------------
# Drivers, loads and derates
# ---------------------------------------------------------------------------

# The chip's timing views are written without drivers (ITE_VIEW), because
# write_timing_model counts the clock port's driver into every arc
if {![info exists ::env(ITE_VIEW)]} {
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.015 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

source /opt/signoff/sdc.tcl

# Flat timing across both levels names the top register nearest the mean
# itself, because at_mean_arrival would average in the slices' registers,
# which are no hardened blocks in that netlist
if {[info exists ::flat_port_reference]} {
    set clk_outside      [list -clock clk      -reference_pin [get_pins [dict get $::flat_port_reference clk]]]
    set ring_clk_outside [list -clock ring_clk -reference_pin [get_pins [dict get $::flat_port_reference ring_clk]]]
} else {
    set clk_outside      [at_mean_arrival clk]
    set ring_clk_outside [at_mean_arrival ring_clk]
}

# ---------------------------------------------------------------------------
# clk: host interface
# ---------------------------------------------------------------------------

set host_inputs  [get_ports {host_desc_valid host_desc_data* host_cpl_ready}]
set host_outputs [get_ports {host_desc_ready host_cpl_valid host_cpl_data*}]

set_input_delay  {*}$clk_outside -max 2.9 $host_inputs
set_input_delay  {*}$clk_outside -min 0.0 $host_inputs
set_output_delay {*}$clk_outside -max 2.9 $host_outputs
set_output_delay {*}$clk_outside -min 0.0 $host_outputs

# ---------------------------------------------------------------------------
# clk: phy interface
# ---------------------------------------------------------------------------

set phy_inputs  [get_ports {phy_tx_ready* phy_rx_valid* phy_rx_data* phy_rx_sof* phy_rx_eof* phy_rx_type* phy_ev_*}]
set phy_outputs [get_ports {phy_tx_valid* phy_tx_data* phy_tx_sof* phy_tx_eof* phy_tx_type* phy_close* phy_rx_ready*}]

set_input_delay  {*}$clk_outside -max 3.6 $phy_inputs
set_input_delay  {*}$clk_outside -min 0.0 $phy_inputs
set_output_delay {*}$clk_outside -max 3.6 $phy_outputs
set_output_delay {*}$clk_outside -min 0.0 $phy_outputs

# ---------------------------------------------------------------------------
# clk: scan and test
# ---------------------------------------------------------------------------

# Test ports get 40% of their clock's period outside, as the host ports do.
# The MBIST controls come from the chip's test controller on clk. scan_en is
# timed like a chain input in scan_shift: the tester moves it on the shift
# clock between shift and capture. test_mode is static in every test; it
# gets a delay only in the implementation mode, where it is free.
set test_share    [expr {0.4 * $clk_period}]
set clk_chains    [get_ports {scan_in[0] scan_in[2] scan_in[4] scan_in[6] scan_in[8]}]
set clk_chain_out [get_ports {scan_out[0] scan_out[2] scan_out[4] scan_out[6] scan_out[8]}]
set test_inputs   [concat [get_ports mbist_start] $clk_chains]
if {$mode eq "scan_shift"} {
    lappend test_inputs [get_ports scan_en]
}
if {$mode eq "flow"} {
    lappend test_inputs [get_ports test_mode]
}
set test_outputs  [concat [get_ports {mbist_done mbist_fail}] $clk_chain_out]

set_input_delay  {*}$clk_outside -max $test_share $test_inputs
set_input_delay  {*}$clk_outside -min 0.0         $test_inputs
set_output_delay {*}$clk_outside -max $test_share $test_outputs
set_output_delay {*}$clk_outside -min 0.0         $test_outputs

# In the implementation mode scan_en starts at the clock edge with no outside
# delay, so that repair builds its fanout as a tree that settles within one
# functional period
if {$mode eq "flow"} {
    set_input_delay {*}$clk_outside 0.0 [get_ports scan_en]

    # Implementation mode only: scan_en moves only between shift and
    # capture on the shift clock, and sign-off times it in scan_shift at
    # 40 ns. Its paths into the slices' scan_en pins cannot be met at the
    # functional rate, since the slice's view puts its own scan_en tree into
    # a setup time of 4.6 ns, and the repair at run r33's global route spent
    # its rounds on them at -2.76 ns, so their setup is not timed here. The
    # top's own scan_en tree stays timed at the functional rate: without
    # that, repair left it a chain of 93 buffers behind fanout
    # buffers, and scan shift missed setup by 16.3 ns at sign-off (run r33).
    set_false_path -setup -from [get_ports scan_en] \
        -to [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == ite_slice"] -filter "lib_pin_name == scan_en"]

    # Implementation mode only: scan_en's paths into ring_clk registers took
    # the crossing bound of one clk period, and 426 of them missed by up to
    # 2.4 ns (run r60's tree). scan_shift, the one mode in which scan_en
    # moves, times both clocks as one at the shift period, which they get here.
    set_max_delay -ignore_clock_latency $shift_period -from [get_ports scan_en] -to [get_clocks ring_clk]
}

if {$mode eq "flow"} {
    # Implementation mode only: test_mode is static while a test runs and is
    # constant in every sign-off mode. Here it stays free, so that repair
    # sees the reset bypass and the clamp enables, but it is not timed at the
    # functional rate.
    set_false_path -from [get_ports test_mode]
}

# ---------------------------------------------------------------------------
# ring_clk: ring and its scan chains
# ---------------------------------------------------------------------------

set ring_chains    [get_ports {scan_in[1] scan_in[3] scan_in[5] scan_in[7] scan_in[9]}]
set ring_chain_out [get_ports {scan_out[1] scan_out[3] scan_out[5] scan_out[7] scan_out[9]}]
set ring_share     [expr {0.4 * $ring_clk_period}]

set_input_delay  {*}$ring_clk_outside -max 9.0 [get_ports ring_in_*]
set_input_delay  {*}$ring_clk_outside -min 0.0 [get_ports ring_in_*]
set_output_delay {*}$ring_clk_outside -max 9.0 [get_ports ring_out_*]
set_output_delay {*}$ring_clk_outside -min 0.0 [get_ports ring_out_*]

set_input_delay  {*}$ring_clk_outside -max $ring_share $ring_chains
set_input_delay  {*}$ring_clk_outside -min 0.0         $ring_chains
set_output_delay {*}$ring_clk_outside -max $ring_share $ring_chain_out
set_output_delay {*}$ring_clk_outside -min 0.0         $ring_chain_out

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------

set_input_delay {*}$clk_outside      0.0 [get_ports rst_n]
set_input_delay {*}$ring_clk_outside 0.0 [get_ports ring_rst_n]

# Reset assertion is asynchronous and release passes the reset synchronizers,
# so the port needs only a bound of one period. The clocked output of the core
# reset synchronizer samples the port at its first stage, under the same bound.
# In scan_shift the raw port drives the flops, still within one shift period.
#
# The implementation mode leaves test_mode free, so it also sees the raw
# port reach every register through the synchronizers' test-mode bypass, a
# path that exists only in scan_shift. At the functional period its 7,000
# reset pins missed by up to 2.2 ns and took the worst fifth of each repair
# (run r60's tree), so it gets the shift period here. The reset tree stays
# timed at the functional rate from the synchronizer's output.
if {$mode eq "flow"} {
    set_max_delay -ignore_clock_latency $shift_period -from [get_ports rst_n]
} else {
    set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
}

# Ring reset: asynchronous assertion, synchronized release, as rst_n
set_max_delay -ignore_clock_latency $ring_clk_period -from [get_ports ring_rst_n]

# Asynchronous resets have no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ---------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ---------------------------------------------------------------------------

# In scan_shift the tester drives both clocks in phase from one 25 MHz
# source, so the two domains are timed as one and need no exceptions
if {$mode ne "scan_shift"} {
    # Crossings use held words with a synchronized request and two-stage
    # synchronizers. A held word settles for two destination cycles before it is
    # taken, so one clk period bounds the skew between its bits.
    set_max_delay -ignore_clock_latency 7.142 -from [get_clocks clk] -to [get_clocks ring_clk]

    # Status words and acknowledges back to clk: the same bound
    set_max_delay -ignore_clock_latency 7.142 -from [get_clocks ring_clk] -to [get_clocks clk]

    # The clocks are asynchronous, so a crossing has no hold relation. The
    # implementation mode keeps the hold checks: both clocks rise at time 0,
    # so hold across a crossing is timed as in scan_shift, where the chains
    # pass through the synchronizers, and the flow's hold repair covers it.
    if {$mode ne "flow"} {
        set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
        set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
    }
}
