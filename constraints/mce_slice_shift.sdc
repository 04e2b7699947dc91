# mce_slice, scan shift (ps, fF)

# shift clock, 200 MHz
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Shift holds scan enable high, which selects every scan input and opens
# every clock gate.
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views exist for the typical corner only, so their arcs get twice
# the cell derate at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# The spine's side of every port takes 60% of the shift period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set spine_side 3000

# scan chains
set_input_delay {*}$outside -max $spine_side [get_ports {scan_in* test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in* test_mode}]
set_output_delay {*}$outside -max $spine_side [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# functional ports, held by the tester during shift
set_input_delay {*}$outside -max $spine_side [get_ports {rst dsp_* tbl_* xrs_* bkq_*}]
set_input_delay {*}$outside -min 0 [get_ports {rst dsp_* tbl_* xrs_* bkq_*}]
set_output_delay {*}$outside -max $spine_side [get_ports {acc_* sts_* xrq_* bks_*}]
set_output_delay {*}$outside -min 0 [get_ports {acc_* sts_* xrq_* bks_*}]
