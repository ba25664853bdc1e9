source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk_core -period 8.333 [get_ports clk_core]
create_clock -name clk_smp -period 25.0 [get_ports clk_smp]
create_clock -name clk_mom -period 10.0 [get_ports clk_mom]

set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -setup 0.75 [get_clocks clk_smp]
set_clock_uncertainty -setup 0.30 [get_clocks clk_mom]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_smp clk_mom}]

# MODE
# Functional mode: the clock muxes pass the functional clocks and no flop shifts.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# SAMPLE PORT
set sample_clock [at_mean_arrival clk_smp]
set sample_inputs [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$sample_clock -max 10.0 $sample_inputs
set_input_delay {*}$sample_clock -min 1.0 $sample_inputs

# GATE PORT
set gate_clock [at_mean_arrival clk_mom]
set_input_delay {*}$gate_clock -max 5.0 [get_ports gate_ready]
set_input_delay {*}$gate_clock -min 1.0 [get_ports gate_ready]
set_output_delay {*}$gate_clock -max 5.0 [get_ports {gate_valid gate_data[*]}]
set_output_delay {*}$gate_clock -min 0.0 [get_ports {gate_valid gate_data[*]}]

# SCAN PORTS
# Each chain stays in one clock domain, so its ports are timed on that clock.
# They get half a period so that the paths stay timed, with no budget of the
# specification, because scan_en is held low in this mode.
set smp_clock [at_mean_arrival clk_smp]
set mom_clock [at_mean_arrival clk_mom]
set core_clock [at_mean_arrival clk_core]
set core_scan_in [get_ports {scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$smp_clock -max 12.5 [get_ports {scan_in[0]}]
set_input_delay {*}$smp_clock -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$smp_clock -max 12.5 [get_ports {scan_out[0]}]
set_output_delay {*}$smp_clock -min 0.0 [get_ports {scan_out[0]}]
set_input_delay {*}$mom_clock -max 5.0 [get_ports {scan_in[1]}]
set_input_delay {*}$mom_clock -min 0.0 [get_ports {scan_in[1]}]
set_output_delay {*}$mom_clock -max 5.0 [get_ports {scan_out[1]}]
set_output_delay {*}$mom_clock -min 0.0 [get_ports {scan_out[1]}]
set_input_delay {*}$core_clock -max 4.0 $core_scan_in
set_input_delay {*}$core_clock -min 0.0 $core_scan_in
set_output_delay {*}$core_clock -max 4.0 $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out

# RESETS
# Each reset is asserted asynchronously and released through its own
# synchronizer, so the ports are bounded like a crossing and carry no hold check.
set reset_ports [get_ports {rst_core_n rst_smp_n rst_mom_n}]
set_max_delay 8.333 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# FIFO CROSSINGS
# Both FIFOs are bounded at the smaller period, 8.333 ns, because a Gray
# pointer can step on consecutive edges of its own clock. A crossing carries no
# hold check. The bounds end on the first synchronizer stages rather than
# start at the pointers, because synthesis merges the top Gray bit with the
# top bit of the binary count and the flop keeps the binary name.
foreach { fifo read_clock } { u_sample_fifo clk_core u_gate_fifo clk_mom } {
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

  # Words are written on one clock and read through the head mux on the other,
  # only after the pointer that covers them has passed its synchronizer.
  set words [get_cells $fifo.memory*]
  set_max_delay 8.333 -ignore_clock_latency -from $words -to [get_clocks $read_clock]
  set_false_path -hold -from $words -to [get_clocks $read_clock]
}
