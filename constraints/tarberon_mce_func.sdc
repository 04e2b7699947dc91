# tarberon_mce, functional mode (ps, fF)

# core and APB clocks
create_clock -name clk -period 943 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Functional mode holds the test inputs low, so scan enable selects every
# flop's data input and each clock gate follows its own enable.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]
set apb_side [at_mean_arrival pclk]
set core_chains {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}
set core_chain_outputs {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}

# descriptors in
set_input_delay {*}$core_side -max 470 [get_ports {job_valid job_first job_data*}]
set_input_delay {*}$core_side -min 0 [get_ports {job_valid job_first job_data*}]
set_output_delay {*}$core_side -max 425 [get_ports job_ready]
set_output_delay {*}$core_side -min 0 [get_ports job_ready]

# results out
set_output_delay {*}$core_side -max 425 [get_ports {res_valid res_first res_data*}]
set_output_delay {*}$core_side -min 0 [get_ports {res_valid res_first res_data*}]
set_input_delay {*}$core_side -max 470 [get_ports res_ready]
set_input_delay {*}$core_side -min 0 [get_ports res_ready]

# APB
set_input_delay {*}$apb_side -max 4000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb_side -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$apb_side -max 4000 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb_side -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# Scan chains 0 to 7 run on clk and chain 8 on pclk. Scan enable is held
# low here, so the chain inputs reach only deselected scan-mux inputs and the
# chain outputs carry nothing that the chip samples. They are still timed as
# core ports. An input takes a tenth of the period outside (94 ps). A chain
# ends in its slice, up to 600 um from its output port, so an output leaves
# the outside 20 ps, about one buffer beside the port. The shift mode holds
# both to the tester's budget.
set_input_delay {*}$core_side -max 470 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_side -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_side -max 94 [get_ports $core_chains]
set_input_delay {*}$core_side -min 0 [get_ports $core_chains]
set_input_delay {*}$apb_side -max 4000 [get_ports {scan_in[8]}]
set_input_delay {*}$apb_side -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$core_side -max 20 [get_ports $core_chain_outputs]
set_output_delay {*}$core_side -min 0 [get_ports $core_chain_outputs]
set_output_delay {*}$apb_side -max 4000 [get_ports {scan_out[8]}]
set_output_delay {*}$apb_side -min 0 [get_ports {scan_out[8]}]

# Both resets are asynchronous and enter two-flop synchronizers. Their paths
# are held to one core period, so that the first stages of a reset see it
# within one cycle of each other, and have no hold check.
set_input_delay {*}$core_side 0 [get_ports rst_n]
set_input_delay {*}$apb_side 0 [get_ports presetn]
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# clk and pclk are asynchronous. Every path between their registers ends in
# a synchronizer or in a register that the handshake reads only after its
# synchronizer, so each is held to one core period and has no hold check.
set apb_registers [all_registers -clock pclk]
set core_registers [all_registers -clock clk]
set_max_delay 943 -ignore_clock_latency -from $apb_registers -to $core_registers
set_max_delay 943 -ignore_clock_latency -from $core_registers -to $apb_registers
set_false_path -hold -from $apb_registers -to $core_registers
set_false_path -hold -from $core_registers -to $apb_registers
