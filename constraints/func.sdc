# Wallflower-RRU functional mode

# Clocks
create_clock -name core_clk -period 1176 [get_ports core_clk]
create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Sign-off holds scan_en and test_mode at 0 here. The flow reads this file with
# TEST_CONTROLS_FREE=1 and leaves them free, so that one netlist is repaired
# for the functional and the shift paths alike.
if {![info exists ::env(TEST_CONTROLS_FREE)] || !$::env(TEST_CONTROLS_FREE)} {
  # Functional mode: scan shift and test bypass are off
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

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

# Rename interface, core_clk
set rename_inputs [get_ports {rn_lkp_idx[*] rn_alloc_valid rn_alloc_group[*] rn_alloc_rec[*]}]
set rename_outputs [get_ports {rn_lkp_tag[*] rn_lkp_share[*] rn_ready}]
set_input_delay {*}$core -max 470 $rename_inputs
set_input_delay {*}$core -min 0 $rename_inputs
set_output_delay {*}$core -max 470 $rename_outputs
set_output_delay {*}$core -min 0 $rename_outputs

# Retire, recovery and free-tag interfaces, core_clk
set retire_inputs [get_ports {rt_valid[*] rt_dst[*] rt_tag[*] rt_group[*] rt_last rc_valid rc_group[*] rc_slot[*]}]
set free_outputs [get_ports {ft_valid[*] ft_tag[*]}]
set_input_delay {*}$core -max 590 $retire_inputs
set_input_delay {*}$core -min 0 $retire_inputs
set_output_delay {*}$core -max 590 $free_outputs
set_output_delay {*}$core -min 0 $free_outputs

# AHB-Lite slave, fabric_clk
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric -max 1250 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1250 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Scan and test ports, 40% of the clock
# Chains 0 to 6 run on core_clk and chain 7 on fabric_clk. scan_en and
# test_mode are timed against core_clk, which has the most registers.
set core_scan_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 470.4 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 470.4 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$fabric -max 1000 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric -max 1000 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[7]}]

# Asynchronous resets
# Each reset pin is sampled by the two-flop synchronizer of its own domain. It
# gets the 40% budget of that clock, so that the synchronizer input counts as
# constrained, and the bound below of one period of that domain replaces the
# setup check. Hold is dropped, since a synchronizer does not need it.
set_input_delay {*}$core -max 470.4 [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]
set_input_delay {*}$fabric -max 1000 [get_ports fabric_rst_n]
set_input_delay {*}$fabric -min 0 [get_ports fabric_rst_n]
set_max_delay 1176 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 2500 -ignore_clock_latency -from [get_ports fabric_rst_n]
set_false_path -hold -from [get_ports fabric_rst_n]

# Crossings between core_clk and fabric_clk
# The bridge crosses its request, acknowledge and core reset state through
# two-flop synchronizers and holds address, write data and read data stable
# while the handshake is high. Bound every crossing by one core_clk period, so
# that a held bus settles before the synchronized handshake samples it, and
# drop hold, which has no meaning between the two asynchronous clocks.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
