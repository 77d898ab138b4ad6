# Interface budgets and clock crossings

source /opt/signoff/sdc.tcl

# Core clock ports, 40, 45 and 55% of the period (400, 450 and 550 ps at 1 GHz)
set core_clock [at_mean_arrival clk]
set ingress_budget [expr {0.40 * $clk_period}]
set egress_budget [expr {0.45 * $clk_period}]
set north_budget [expr {0.55 * $clk_period}]

# Ingress
set_input_delay {*}$core_clock -min 0 [get_ports {in_tvalid in_tdata* in_tkeep* in_tlast in_tuser*}]
set_input_delay {*}$core_clock -max $ingress_budget [get_ports {in_tvalid in_tdata* in_tkeep* in_tlast in_tuser*}]
set_output_delay {*}$core_clock -min 0 [get_ports in_tready]
set_output_delay {*}$core_clock -max $ingress_budget [get_ports in_tready]

# Egress
set_input_delay {*}$core_clock -min 0 [get_ports out_tready]
set_input_delay {*}$core_clock -max $egress_budget [get_ports out_tready]
set_output_delay {*}$core_clock -min 0 [get_ports {out_tvalid out_tdata* out_tkeep* out_tlast out_tuser*}]
set_output_delay {*}$core_clock -max $egress_budget [get_ports {out_tvalid out_tdata* out_tkeep* out_tlast out_tuser*}]

# Context and verdict
set_input_delay {*}$core_clock -min 0 [get_ports {ctx_valid ctx_slot* ctx_key* ctx_iv* ctx_hkey* ctx_tcp_seq* ctx_rec_seq* vrd_valid vrd_slot* vrd_alert*}]
set_input_delay {*}$core_clock -max $north_budget [get_ports {ctx_valid ctx_slot* ctx_key* ctx_iv* ctx_hkey* ctx_tcp_seq* ctx_rec_seq* vrd_valid vrd_slot* vrd_alert*}]
set_output_delay {*}$core_clock -min 0 [get_ports {ctx_ready vrd_ready}]
set_output_delay {*}$core_clock -max $north_budget [get_ports {ctx_ready vrd_ready}]

# Scan, 40% of the core period
set scan_budget [expr {0.40 * $clk_period}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_clock -max $scan_budget [get_ports {scan_en scan_in*}]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]
set_output_delay {*}$core_clock -max $scan_budget [get_ports scan_out*]

# Register ring, half the ring period (2.5 ns at 200 MHz)
set ring_clock [at_mean_arrival ring_clk]
set ring_budget [expr {0.50 * $ring_period}]
set_input_delay {*}$ring_clock -min 0 [get_ports {ring_in_valid ring_in_data* ring_node_id*}]
set_input_delay {*}$ring_clock -max $ring_budget [get_ports {ring_in_valid ring_in_data* ring_node_id*}]
set_output_delay {*}$ring_clock -min 0 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring_clock -max $ring_budget [get_ports {ring_out_valid ring_out_data*}]

# TAP, 8 ns in every mode
set tap_clock [at_mean_arrival tap_tck]
set_input_delay {*}$tap_clock -min 0 [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$tap_clock -max 8000 [get_ports {tap_tms tap_tdi}]
set_output_delay {*}$tap_clock -min 0 [get_ports tap_tdo]
set_output_delay {*}$tap_clock -max 8000 [get_ports tap_tdo]

# The three resets are asserted asynchronously and released through reset
# synchronizers, so they carry no input delay. Bound each to one core period
# from its pin to the synchronizer, and drop the removal check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n tap_trst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n tap_trst_n}]

# TCK is asynchronous to the core clock. Test mode, BIST select and start
# enter through synchronizers, and the BIST result is loaded only after its
# done flag has passed one, so bound each path to one core period and drop
# its hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks tap_tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tap_tck] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tap_tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tap_tck]

# The ring clock is asynchronous to the core clock at speed. Register
# accesses cross by a request and acknowledge handshake whose data is held
# until the other side has synchronized the request, so bound each path to one
# core period and drop its hold check. In shift both clocks come from the
# tester's scan clock and are timed together.
if {!$scan_shift} {
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
}
