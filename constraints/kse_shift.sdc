# CLOCKS
# The tester runs both clocks at 10 ns while the chains shift.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name os_clk -period 10000 [get_ports os_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Clock-path slew, at every pin of both trees. A tree that meets 70 ps at the slow corner keeps
# the register clock pins within 60 ps at the typical one, as the plan derives.
set_max_transition -clock_path 70 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros come with a typical view only, so their arcs get twice the cells' margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]

# MODE
# Shift holds scan_en high, which selects every flop's scan input and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# CORE_CLK PORTS
set outside [at_mean_arrival core_clk]

# Scan chains 0 to 14, and the scan enable
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$outside -max 2500 [get_ports [concat scan_en $core_scan_in]]
set_input_delay {*}$outside -min 0 [get_ports [concat scan_en $core_scan_in]]
set_output_delay {*}$outside -max 2500 [get_ports $core_scan_out]
set_output_delay {*}$outside -min 0 [get_ports $core_scan_out]

# West and east edges
set_input_delay {*}$outside -max 2500 [get_ports {ingress_data[*] ingress_valid egress_ready cancel_credit}]
set_input_delay {*}$outside -min 0 [get_ports {ingress_data[*] ingress_valid egress_ready cancel_credit}]
set_output_delay {*}$outside -max 2500 [get_ports {ingress_ready egress_data[*] egress_verdict[*] egress_valid cancel_data[*] cancel_valid}]
set_output_delay {*}$outside -min 0 [get_ports {ingress_ready egress_data[*] egress_verdict[*] egress_valid cancel_data[*] cancel_valid}]

# OS_CLK PORTS
set outside [at_mean_arrival os_clk]

# Scan chain 15
set_input_delay {*}$outside -max 2500 [get_ports {scan_in[15]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$outside -max 2500 [get_ports {scan_out[15]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[15]}]

# North edge
set_input_delay {*}$outside -max 2500 [get_ports {event_data[*] event_valid}]
set_input_delay {*}$outside -min 0 [get_ports {event_data[*] event_valid}]
set_output_delay {*}$outside -max 2500 [get_ports event_ready]
set_output_delay {*}$outside -min 0 [get_ports event_ready]

# RESETS
# Each raw reset is asynchronous at its pin and enters only the first stages of its
# synchronizers, one in each clock domain. The zero input delay gives the pin a clock, the
# bound of 969.7 ps (one functional core period) keeps the wire to the synchronizers short, and
# hold is not checked, because the synchronizers absorb a change at any time.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock os_clk 0 [get_ports os_rst_n]

# Raw core reset into its core_clk and os_clk synchronizers
set_max_delay 969.7 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_cells {u_core_reset_core.u_sync.first_stage* u_core_reset_os.u_sync.first_stage*}]
# Raw core reset, hold left to the synchronizers
set_false_path -hold -from [get_ports core_rst_n]

# Raw os reset into its os_clk and core_clk synchronizers
set_max_delay 969.7 -ignore_clock_latency -from [get_ports os_rst_n] -to [get_cells {u_os_reset_os.u_sync.first_stage* u_os_reset_core.u_sync.first_stage*}]
# Raw os reset, hold left to the synchronizers
set_false_path -hold -from [get_ports os_rst_n]

# EVENT FIFO CROSSINGS
# The pointers cross in Gray code, one bit changing at a time. A bound of 969.7 ps (one
# functional core period) on every bit keeps their skew below a period of either clock, so a
# synchronizer never samples two changing bits of one word.

# Write pointer into core_clk
set_max_delay 969.7 -ignore_clock_latency -from [get_cells u_event_cdc.write_gray*] -to [get_cells u_event_cdc.u_write_pointer_sync.first_stage*]
# Write pointer, hold left to the synchronizer
set_false_path -hold -from [get_cells u_event_cdc.write_gray*] -to [get_cells u_event_cdc.u_write_pointer_sync.first_stage*]

# Read pointer into os_clk
set_max_delay 969.7 -ignore_clock_latency -from [get_cells u_event_cdc.read_gray*] -to [get_cells u_event_cdc.u_read_pointer_sync.first_stage*]
# Read pointer, hold left to the synchronizer
set_false_path -hold -from [get_cells u_event_cdc.read_gray*] -to [get_cells u_event_cdc.u_read_pointer_sync.first_stage*]

# Write-side reset flag into core_clk, a single bit
set_max_delay 969.7 -ignore_clock_latency -from [get_cells u_event_cdc.write_in_reset*] -to [get_cells u_event_cdc.u_write_reset_sync.first_stage*]
# Write-side reset flag, hold left to the synchronizer
set_false_path -hold -from [get_cells u_event_cdc.write_in_reset*] -to [get_cells u_event_cdc.u_write_reset_sync.first_stage*]

# Read-side reset flag into os_clk, a single bit
set_max_delay 969.7 -ignore_clock_latency -from [get_cells u_event_cdc.read_in_reset*] -to [get_cells u_event_cdc.u_read_reset_sync.first_stage*]
# Read-side reset flag, hold left to the synchronizer
set_false_path -hold -from [get_cells u_event_cdc.read_in_reset*] -to [get_cells u_event_cdc.u_read_reset_sync.first_stage*]

# An entry and the write pointer change on the same os_clk edge. The entry is read only after
# the pointer has passed the two core_clk synchronizer flops, and the register that takes it
# captures a core_clk period after that, so the same bound on its paths into the core domain
# leaves it settled before it is captured.
set_max_delay 969.7 -ignore_clock_latency -from [get_cells u_event_cdc.g_entry*word*] -to [get_clocks core_clk]
# Entries, stable while they are read
set_false_path -hold -from [get_cells u_event_cdc.g_entry*word*] -to [get_clocks core_clk]
