# mce_slice, functional mode (ps, fF)

# core clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Functional mode holds the test inputs low, so scan enable selects every
# flop's data input and each clock gate follows its own enable. Timing views
# leave them free, so that the model keeps their arcs for the top's test modes.
if {![info exists ::view_sdc] || !$::view_sdc} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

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
# Timing views leave the clock port's driver out, because the timing model
# would add its delay to every arc.
if {![info exists ::view_sdc] || !$::view_sdc} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# Every slice port is registered at its pin and the spine's register of the
# same port is in the slice's row, so the spine's side takes 60% of the period
# from the mean clock arrival and the slice keeps 40%.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set spine_side 566

# block start, table access, reset and scan control
set_input_delay {*}$outside -max $spine_side [get_ports {rst dsp_* tbl_*}]
set_input_delay {*}$outside -min 0 [get_ports {rst dsp_* tbl_*}]
set_input_delay {*}$outside -max $spine_side [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode scan_in*}]

# sums and table status
set_output_delay {*}$outside -max $spine_side [get_ports {acc_* sts_*}]
set_output_delay {*}$outside -min 0 [get_ports {acc_* sts_*}]

# crossbar requester
set_output_delay {*}$outside -max $spine_side [get_ports xrq_*]
set_output_delay {*}$outside -min 0 [get_ports xrq_*]
set_input_delay {*}$outside -max $spine_side [get_ports xrs_*]
set_input_delay {*}$outside -min 0 [get_ports xrs_*]

# crossbar bank port
set_input_delay {*}$outside -max $spine_side [get_ports bkq_*]
set_input_delay {*}$outside -min 0 [get_ports bkq_*]
set_output_delay {*}$outside -max $spine_side [get_ports bks_*]
set_output_delay {*}$outside -min 0 [get_ports bks_*]

# scan chains
set_output_delay {*}$outside -max $spine_side [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
