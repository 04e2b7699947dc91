# Synthesis with yosys: yosys -c flow/scripts/synth.tcl (LEVEL, OUT, RTL, KIT_LIBS set by make)
yosys -import

source flow/asap7.tcl
source flow/$::env(LEVEL)/setup.tcl
set out $::env(OUT)
file mkdir $out

# Liberty for mapping, unpacked by make
set map_libs {}
foreach flavour $synth_flavours {
  foreach lib $cell_libs(slow,$flavour) {
    lappend map_libs $::env(KIT_LIBS)/[file rootname [file tail [string map {.gz ""} $lib]]].lib
  }
}
set liberty_args {}
foreach lib $map_libs {
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach pattern $kit_dont_use {
  lappend dont_use_args -dont_use $pattern
}

# cells, macros and hardened blocks as black boxes
foreach lib [concat $map_libs $sram_libs] {
  read_liberty -lib -overwrite $lib
}
set rtl $::env(RTL)
foreach module $synth_blackboxes {
  read_liberty -lib [dict get $block_views $module]/${module}_slow.lib
  set rtl [lsearch -all -inline -not $rtl */$module.sv]
}

# elaboration
read_slang -D SYNTHESIS --ignore-assertions --keep-hierarchy --top $design {*}$rtl
setattr -unset init
hierarchy -check -top $design

# Flattened cells keep the RTL's instance path with dots (u_bridge.u_path0.u_macro),
# which the layout and sign-off read as plain names. A slash would be escaped.
scratchpad -set flatten.separator .

# Small arrays become registers before yosys can merge their words, and state
# machines keep their RTL encoding, so every register keeps its RTL name for
# the register comparison.
yosys proc
memory_collect
memory_map
opt_clean

# generic synthesis
synth -top $design -flatten -nofsm -booth -noabc \
  -extra-map $flow_home/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt -purge

# Registers are named after the nets that they drive, which the equivalence
# check matches against the RTL.
splitnets
yosys rename -wire t:*DFF*

# flops
dfflibmap {*}$liberty_args {*}$dont_use_args
opt
setundef -zero

# gates, mapped for delay at the slow corner
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints
abc -script $flow_home/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args \
  -constr $out/abc.constr -D $synth_period
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# reports and netlist
tee -o $out/synth_check.txt check
tee -o $out/synth_stat.txt stat {*}$liberty_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
