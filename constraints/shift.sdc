# Wallflower-RRU scan shift mode

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Shift mode: every scan flop takes its scan input, clock gates are open and macro writes are blocked
set_case_analysis 1 [get_ports {scan_en test_mode}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -cell_delay -net_delay -early 0.95
set_timing_derate -cell_delay -net_delay -late 1.05

# Derate the SRAM macro by 10% each way, since its Liberty has only a typical
# view: its clock to output delay by 0.90 early and 1.10 late, and the setup and
# hold checks at its inputs both raised by 10% (a check arc takes the early
# derate for hold and the late one for setup)
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_32x46]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_32x46]
set_timing_derate -cell_check -early 1.10 [get_lib_cells */fakeram_32x46]
set_timing_derate -cell_check -late 1.10 [get_lib_cells */fakeram_32x46]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# Core ports, 40% of core_clk
set core_inputs [get_ports {rn_lkp_idx[*] rn_alloc_valid rn_alloc_group[*] rn_alloc_rec[*] rt_valid[*] rt_dst[*] rt_tag[*] rt_group[*] rt_last rc_valid rc_group[*] rc_slot[*]}]
set core_outputs [get_ports {rn_lkp_tag[*] rn_lkp_share[*] rn_ready ft_valid[*] ft_tag[*]}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# AHB-Lite slave, 40% of fabric_clk
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric -max 4000 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 4000 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Scan chains, 40% of the clock
# Chains 0 to 6 run on core_clk and chain 7 on fabric_clk.
set core_scan_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 4000 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 4000 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$fabric -max 4000 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[7]}]

# Asynchronous resets
# Each reset pin is sampled by the two-flop synchronizer of its own domain. It
# gets the 40% budget of that clock, so that the synchronizer input counts as
# constrained, and the bound below of one shift period replaces the setup
# check. Hold is dropped, since a synchronizer does not need it.
set_input_delay {*}$core -max 4000 [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]
set_input_delay {*}$fabric -max 4000 [get_ports fabric_rst_n]
set_input_delay {*}$fabric -min 0 [get_ports fabric_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]

# Crossings between core_clk and fabric_clk
# No chain mixes the clocks, so only the functional crossings of the bridge
# remain, each through a two-flop synchronizer or held by the handshake. Bound
# them by one shift period and drop hold between the asynchronous clocks.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
