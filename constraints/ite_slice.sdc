# ---------------------------------------------------------------------------
# ite_slice.sdc : slice constraints for every mode
# ---------------------------------------------------------------------------

# Mode from SIGNOFF_MODE (func, scan_shift, mbist). Without it the file gives
# the implementation mode "flow": func timing with scan_en and test_mode left
# free, so that placement and repair also see the shift and capture paths.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} else {
    set mode flow
}
if {$mode ni {flow func scan_shift mbist}} {
    error "ite_slice.sdc: unknown mode $mode"
}

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

if {$mode eq "scan_shift"} {
    set clk_period      40.0
    set ring_clk_period 40.0
} else {
    set clk_period      7.142
    set ring_clk_period 20.0
}

create_clock -name clk      -period $clk_period      [get_ports clk]
create_clock -name ring_clk -period $ring_clk_period [get_ports ring_clk]

set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ---------------------------------------------------------------------------
# Test controls
# ---------------------------------------------------------------------------

if {$mode in {func mbist}} {
    # Functional operation and memory BIST hold scan_en low
    set_case_analysis 0 [get_ports scan_en]
    # Functional operation and memory BIST hold test_mode low
    set_case_analysis 0 [get_ports test_mode]
}

if {$mode eq "scan_shift"} {
    # Every scan test runs with test_mode high, which hands the resets to the ports
    set_case_analysis 1 [get_ports test_mode]
}

# ---------------------------------------------------------------------------
# Drivers, loads and derates
# ---------------------------------------------------------------------------

# The top's timing views are written without drivers (ITE_VIEW), because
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
set clk_outside      [at_mean_arrival clk]
set ring_clk_outside [at_mean_arrival ring_clk]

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
# clk: top interface
# ---------------------------------------------------------------------------

# The top takes 55% of the period on each boundary net and the slice keeps
# 45%. The MBIST handshake runs to the top's controller on the same budget.
set top_share   [expr {0.55 * $clk_period}]
set top_inputs  [get_ports {req_* mbist_start}]
set top_outputs [get_ports {ret_* mbist_done mbist_fail}]

set_input_delay  {*}$clk_outside -max $top_share $top_inputs
set_input_delay  {*}$clk_outside -min 0.0        $top_inputs
set_output_delay {*}$clk_outside -max $top_share $top_outputs
set_output_delay {*}$clk_outside -min 0.0        $top_outputs

# ---------------------------------------------------------------------------
# clk: scan and test
# ---------------------------------------------------------------------------

# The clk chain ports pass through the top to its ports, on the top's share.
# scan_en is timed like a chain input in scan_shift: the tester moves it on
# the shift clock between shift and capture. test_mode is static in every
# test; it gets a delay only in the implementation mode, where it is free.
set scan_inputs [get_ports {scan_in[0]}]
if {$mode eq "scan_shift"} {
    lappend scan_inputs [get_ports scan_en]
}
if {$mode eq "flow"} {
    lappend scan_inputs [get_ports test_mode]
}

set_input_delay  {*}$clk_outside -max $top_share $scan_inputs
set_input_delay  {*}$clk_outside -min 0.0        $scan_inputs
set_output_delay {*}$clk_outside -max $top_share [get_ports {scan_out[0]}]
set_output_delay {*}$clk_outside -min 0.0        [get_ports {scan_out[0]}]

# In the implementation mode scan_en starts at the clock edge with no outside
# delay, so that repair builds its fanout as a tree that settles within one
# functional period (a 6,000-load net left untimed became a buffer chain)
if {$mode eq "flow"} {
    set_input_delay {*}$clk_outside 0.0 [get_ports scan_en]
}

if {$mode eq "flow"} {
    # Implementation mode only: test_mode is static while a test runs and is
    # constant in every sign-off mode. Here it stays free, so that repair
    # sees the reset bypass, but it is not timed at the functional rate.
    set_false_path -from [get_ports test_mode]
}

# ---------------------------------------------------------------------------
# ring_clk: ring and its scan chain
# ---------------------------------------------------------------------------

set_input_delay  {*}$ring_clk_outside -max 9.0 [get_ports ring_in_*]
set_input_delay  {*}$ring_clk_outside -min 0.0 [get_ports ring_in_*]
set_output_delay {*}$ring_clk_outside -max 9.0 [get_ports ring_out_*]
set_output_delay {*}$ring_clk_outside -min 0.0 [get_ports ring_out_*]

# The ring chain ports pass through the top like the clk chain's
set ring_share [expr {0.55 * $ring_clk_period}]

set_input_delay  {*}$ring_clk_outside -max $ring_share [get_ports {scan_in[1]}]
set_input_delay  {*}$ring_clk_outside -min 0.0         [get_ports {scan_in[1]}]
set_output_delay {*}$ring_clk_outside -max $ring_share [get_ports {scan_out[1]}]
set_output_delay {*}$ring_clk_outside -min 0.0         [get_ports {scan_out[1]}]

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------

set_input_delay {*}$clk_outside      0.0 [get_ports rst_n]
set_input_delay {*}$ring_clk_outside 0.0 [get_ports ring_rst_n]

# Reset assertion is asynchronous and release passes the reset synchronizers,
# so the port needs only a bound of one period. In scan_shift the raw port
# drives the flops, still within one shift period.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]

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

# The top brings clk and ring_clk to each slice from two ports over two
# trees with no common path, and times them with a 5% derate on each, so a
# crossing that passes here with the two pins at one instant loses hold at
# the top: up to 0.1 ns at the fast corner and 0.24 ns at the slow corner
# with the pins in phase, and the top's clock step leaves up to half a
# buffer between them (the design review's W-29; flat timing on run r45's
# top read -0.325 ns). In scan_shift, and in the implementation mode that
# times these hold checks as scan_shift does, each crossing keeps that much
# hold of its own. Run r47's slice after its tree, on placement estimates,
# had 31 crossing endpoints below this margin at the fast corner (worst
# -0.171 ns) and 4 at the slow corner, all from ring_clk to clk.
if {$mode in {flow scan_shift}} {
    set crossing_hold_uncertainty 0.30
    set_clock_uncertainty -hold $crossing_hold_uncertainty -from [get_clocks clk] -to [get_clocks ring_clk]
    set_clock_uncertainty -hold $crossing_hold_uncertainty -from [get_clocks ring_clk] -to [get_clocks clk]
}
