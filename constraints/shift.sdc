source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

set_clock_uncertainty -setup 1.20 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# MODE
# Shift mode: every clock mux passes scan_clk and every flop takes SCD.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# SCAN PORTS
set scan_clock [at_mean_arrival scan_clk]
set_input_delay {*}$scan_clock -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_clock -min 1.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_clock -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_clock -min 0.0 [get_ports {scan_out[*]}]

# FUNCTIONAL PORTS
# Every flop takes SCD in this mode, but the timer keeps the functional D
# checks, so the functional inputs get the same budget as the scan inputs.
# The gate port flops shift with their chain, so its outputs toggle and are
# timed against scan_clk too.
set_input_delay {*}$scan_clock -max 10.0 [get_ports {smp_valid smp_data[*] gate_ready}]
set_input_delay {*}$scan_clock -min 1.0 [get_ports {smp_valid smp_data[*] gate_ready}]
set_output_delay {*}$scan_clock -max 10.0 [get_ports {gate_valid gate_data[*]}]
set_output_delay {*}$scan_clock -min 0.0 [get_ports {gate_valid gate_data[*]}]

# CROSSINGS
# Every flop takes SCD in this mode, so the functional paths between the
# three trees carry no data. They keep the 8.333 ns bound of func and no hold
# check, because scan_clk reaches the trees at different times and these D
# pins would otherwise be held to that skew. The scan shift simulation
# (tests/scan_shift) shows every chain delivering its pattern after exactly
# its length, so no flop captures its D pin in this mode.
foreach { fifo reader } { u_sample_fifo u_stream_decoder u_gate_fifo u_gate_port } {
  set first_stages [get_pins "$fifo.u_write_pointer_sync.stage*/D $fifo.u_read_pointer_sync.stage*/D \
    $fifo.u_write_exchange.u_request_sync.stage*/D $fifo.u_write_exchange.u_acknowledge_sync.stage*/D \
    $fifo.u_read_exchange.u_request_sync.stage*/D $fifo.u_read_exchange.u_acknowledge_sync.stage*/D"]
  set_max_delay 8.333 -ignore_clock_latency -to $first_stages
  set_false_path -hold -to $first_stages
  # The gate FIFO also returns the gate port's taken count to clk_core, a
  # Gray count under the same bound.
  if {$fifo eq "u_gate_fifo"} {
    set taken_stages [get_pins $fifo.g_taken.u_taken_sync.stage*/D]
    set_max_delay 8.333 -ignore_clock_latency -to $taken_stages
    set_false_path -hold -to $taken_stages
  }

  set words [get_cells $fifo.memory*]
  set_max_delay 8.333 -ignore_clock_latency -from $words -to [get_cells $reader.*]
  set_false_path -hold -from $words -to [get_cells $reader.*]
}
