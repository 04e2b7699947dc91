# mce_slice ECO edits on extracted parasitics

# SRAM clock gates: the kit's smallest gate drives a macro's 25 fF clock pin
# with about 150 ps of slew at the typical corner, where the sign-off allows
# 60 ps, and the tree builder leaves a net with one sink alone. They are
# swapped before the estimator starts: after a swap in the database alone,
# every repair in the session stopped (EST-0104).
set strong_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
foreach inst [instances_of ICGx1_*] {
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$load getInst] getMaster] isBlock]} {
      $inst swapMaster $strong_gate
      puts "eco: [$inst getName] now [$strong_gate getName]"
      break
    }
  }
}

# Repairs see estimates from the global routes for the nets that they change
# and the extracted parasitics for every other net. The global router takes
# its routes from the guides in the database. With placement estimates,
# repair_timing stopped on buffering (RSZ-0074).
estimate_parasitics -global_routing
read_extracted_parasitics 6_2_route
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_gate_cloning
repair_timing -hold -hold_margin $eco_hold_margin
