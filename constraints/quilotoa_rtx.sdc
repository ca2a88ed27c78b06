# Quilotoa-RTX constraints

switch -- $timing_mode {
    func - flow {
        set core_period 1176
        set ring_period 10000
    }
    shift {
        set core_period 10000
        set ring_period 10000
    }
    default {
        error "timing_mode must be func, shift or flow, not '$timing_mode'"
    }
}

# Clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so they get twice the derate of the
# cells. Their setup checks grow by the same share, and their hold checks are
# left as characterized because an early derate there would relax them.
foreach macro {fakeram_256x128 fakeram_256x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
    set_timing_derate -late -cell_check 1.10 [get_lib_cells */$macro]
}

# Test controls
switch -- $timing_mode {
    func {
        # Functional mode: scan shift off and both synchronized resets live.
        set_case_analysis 0 [get_ports scan_en]
        # Functional mode: reset synchronizers and clock gates work normally.
        set_case_analysis 0 [get_ports test_mode]
    }
    shift {
        # Shift mode: test_mode is static for a whole test and holds both
        # synchronized resets inactive. scan_en is timed below.
        set_case_analysis 1 [get_ports test_mode]
    }
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers, so source
# the helper only now, after clocks, case analysis and loads.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set ring_reference [at_mean_arrival ring_clk]

# NACK records
set_input_delay {*}$core_reference -max 590 [get_ports {nack_valid nack_data[*]}]
set_input_delay {*}$core_reference -min 0 [get_ports {nack_valid nack_data[*]}]
set_output_delay {*}$core_reference -max 590 [get_ports nack_ready]
set_output_delay {*}$core_reference -min 0 [get_ports nack_ready]

# Trim notices
set_input_delay {*}$core_reference -max 530 [get_ports {trim_valid trim_data[*]}]
set_input_delay {*}$core_reference -min 0 [get_ports {trim_valid trim_data[*]}]
set_output_delay {*}$core_reference -max 530 [get_ports trim_ready]
set_output_delay {*}$core_reference -min 0 [get_ports trim_ready]

# Bursts
set_input_delay {*}$core_reference -max 470 [get_ports burst_ready]
set_input_delay {*}$core_reference -min 0 [get_ports burst_ready]
set_output_delay {*}$core_reference -max 470 [get_ports {burst_valid burst_data[*]}]
set_output_delay {*}$core_reference -min 0 [get_ports {burst_valid burst_data[*]}]

# Window updates
set_input_delay {*}$core_reference -max 530 [get_ports window_ready]
set_input_delay {*}$core_reference -min 0 [get_ports window_ready]
set_output_delay {*}$core_reference -max 530 [get_ports {window_valid window_data[*]}]
set_output_delay {*}$core_reference -min 0 [get_ports {window_valid window_data[*]}]

# Register ring
set_input_delay {*}$ring_reference -max 4000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_reference -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_reference -max 4000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_reference -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# Scan ports
#
# Chain 15 holds the ring-clock registers and chains 0 to 14 the core
# registers, so each scan port is timed on its own chain's clock. Scan ports
# get 40% of their clock's period, which is the 4.0 ns shift budget at 10 ns.
set core_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
    scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]
    scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
    scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
    scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set core_scan_budget [expr {0.4 * $core_period}]
set ring_scan_budget [expr {0.4 * $ring_period}]
set_input_delay {*}$core_reference -max $core_scan_budget $core_scan
set_input_delay {*}$core_reference -min 0 $core_scan
set_output_delay {*}$core_reference -max $core_scan_budget $core_scan_out
set_output_delay {*}$core_reference -min 0 $core_scan_out
set_input_delay {*}$ring_reference -max $ring_scan_budget [get_ports {scan_in[15]}]
set_input_delay {*}$ring_reference -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_reference -max $ring_scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$ring_reference -min 0 [get_ports {scan_out[15]}]

# Test controls are free in the flow, so that one netlist closes both modes.
# They take the scan share of the core period, which builds the scan enable
# tree for a capture edge at speed.
if {$timing_mode eq "flow"} {
    set_input_delay {*}$core_reference -max $core_scan_budget [get_ports {scan_en test_mode}]
    set_input_delay {*}$core_reference -min 0 [get_ports {scan_en test_mode}]
}

# Scan enable in shift
#
# scan_en falls after the last shift edge and must settle at every scan flop
# and clock gate before the capture edge one period later, then rise again
# before the next shift edge. It takes the scan share of the period from the
# core clock, which clocks all but one chain. The tester pulses both clocks
# from one tester clock in shift, so the ring chain sees the same edges.
if {$timing_mode eq "shift"} {
    set_input_delay {*}$core_reference -max $core_scan_budget [get_ports scan_en]
    set_input_delay {*}$core_reference -min 0 [get_ports scan_en]
}

# Clock domain crossings
#
# clk and ring_clk are asynchronous. Every crossing goes through a bit
# synchronizer or is held data that such a synchronizer qualifies. Bound each
# to one core period so that held data settles before the toggle that follows
# it, and drop the hold check, which has no meaning between unrelated edges.
# In shift the same holds, because only one of the two clocks pulses in a
# capture cycle and a flop takes its scan input at every shift edge.
#
# In shift scan_en is timed on clk and also reaches the ring chain, which
# shifts on the same tester edges. The core side's bound therefore runs from
# the core registers to the ring registers there, so that scan_en stays an
# ordinary shift path. Both ends name registers, because the block's timing
# model is one register with both clocks, and -from the clock with a -through
# list of register outputs made clock arrival reads about 500 times slower.
set core_to_ring [list -from [get_clocks clk] -to [get_clocks ring_clk]]
if {$timing_mode eq "shift"} {
    set core_to_ring [list -from [all_registers -clock clk] -to [all_registers -clock ring_clk]]
}
# Core to ring crossings, bounded to one core period.
set_max_delay -ignore_clock_latency 1176 {*}$core_to_ring
set_false_path -hold {*}$core_to_ring
# Ring to core crossings, bounded as above.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Asynchronous resets
#
# rst_n and ring_rst_n are asynchronous at the pins and reach only the
# asynchronous clears of their two-stage reset synchronizers. Bound them like
# a crossing and drop the hold check for the same reason.
set_max_delay -ignore_clock_latency 1176 -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
