# Verilog netlist of one stage's database (openroad, with LEVEL, STAGE and NETLIST set)
source flow/asap7.tcl
source flow/lib/flow.tcl
source flow/$::env(LEVEL)/setup.tcl

read_db $build/$::env(STAGE).odb
write_verilog $::env(NETLIST)
