# Scan shift mode; times in ps, capacitance in fF

# scan_clk, 100 MHz from the tester, reaches every register through the
# clock muxes
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# The clock muxes pass scan_clk, clock gates are forced on and scan flops
# capture SI
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_enable]

source flow/rss_environment.sdc

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

# Chains, and the functional ports that the tester drives and samples while
# shifting
set shift_inputs [get_ports -filter "direction == input" {scan_in* ray_in_* node_* ray_out_* m_axi_* s_axil_*}]
set shift_outputs [get_ports -filter "direction == output" {scan_out* ray_in_* node_* ray_out_* m_axi_* s_axil_*}]
set_input_delay {*}$scan_outside -max 2000 $shift_inputs
set_input_delay {*}$scan_outside -min 0 $shift_inputs
set_output_delay {*}$scan_outside -max 2000 $shift_outputs
set_output_delay {*}$scan_outside -min 0 $shift_outputs

# Reset inputs fall at any time. They reach only the reset synchronisers,
# directly or through their asynchronous flops, and the first stage of the
# synchroniser in each crossing phase; each of these samples them through
# two flops. Those paths get a bound and no hold check. Everything behind
# the synchronisers, the clocked reset of the logic included, is timed on
# its clock.
set reset_ports [get_ports {core_rst_n cfg_rst_n noc_rst_n}]
set reset_sampling [get_cells {u_core_reset_sync.* u_cfg_reset_sync.* u_noc_reset_sync.* u_axi_master.u_core_phase.u_reset_sync.value_sync_stage1* u_axi_master.u_noc_phase.u_reset_sync.value_sync_stage1*}]
set_max_delay 1000 -ignore_clock_latency -from $reset_ports -to $reset_sampling
set_false_path -hold -from $reset_ports -to $reset_sampling
