# Functional mode; times in ps, capacitance in fF

# core_clk, 850 MHz from the cluster PLL
create_clock -name core_clk -period 1176.5 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# cfg_clk, 425 MHz from the same PLL, rising edges aligned with core_clk
create_clock -name cfg_clk -period 2353 [get_ports cfg_clk]
set_clock_uncertainty -setup 70 [get_clocks cfg_clk]
set_clock_uncertainty -hold 10 [get_clocks cfg_clk]

# core_clk and cfg_clk paths, timed both ways
set_clock_uncertainty -setup 70 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -setup 70 -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 10 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -hold 10 -from [get_clocks cfg_clk] -to [get_clocks core_clk]

# noc_clk, 1 GHz from the fabric PLL
create_clock -name noc_clk -period 1000 [get_ports noc_clk]
set_clock_uncertainty -setup 30 [get_clocks noc_clk]
set_clock_uncertainty -hold 10 [get_clocks noc_clk]

# The clock muxes pass the functional clocks and scan flops capture D
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_enable]

source flow/rss_environment.sdc

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

proc set_port_budget {outside budget pattern} {
  set inputs [get_ports -filter "direction == input" $pattern]
  set outputs [get_ports -filter "direction == output" $pattern]
  set_input_delay {*}$outside -max $budget $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -max $budget $outputs
  set_output_delay {*}$outside -min 0 $outputs
}

# Ray input, node port and ray output, next to the crossbar
set core_outside [at_mean_arrival core_clk]
set_port_budget $core_outside 470 ray_in_*
set_port_budget $core_outside 470 node_*
set_port_budget $core_outside 470 ray_out_*

# AXI4 memory master
set noc_outside [at_mean_arrival noc_clk]
set_port_budget $noc_outside 400 m_axi_*

# AXI4-Lite, across the cluster from the control hub
set cfg_outside [at_mean_arrival cfg_clk]
set_port_budget $cfg_outside 1290 s_axil_*

# core_clk and noc_clk meet only in Gray-coded FIFOs and two-flop
# synchronisers, so each crossing gets a bound of one noc_clk period and no
# hold check
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks noc_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks noc_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks noc_clk]
set_false_path -hold -from [get_clocks noc_clk] -to [get_clocks core_clk]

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

# Scan ports. Chains 0 to 5 run on core_clk, chain 6 on noc_clk and chain 7
# on cfg_clk. Outside shift mode nothing drives or samples them, so each gets
# half a period of its clock outside.
set_input_delay {*}$core_outside -max 588 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_output_delay {*}$core_outside -max 588 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$noc_outside -max 500 [get_ports {scan_in[6]}]
set_input_delay {*}$noc_outside -min 0 [get_ports {scan_in[6]}]
set_output_delay {*}$noc_outside -max 500 [get_ports {scan_out[6]}]
set_output_delay {*}$noc_outside -min 0 [get_ports {scan_out[6]}]
set_input_delay {*}$cfg_outside -max 1176 [get_ports {scan_in[7]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$cfg_outside -max 1176 [get_ports {scan_out[7]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[7]}]
