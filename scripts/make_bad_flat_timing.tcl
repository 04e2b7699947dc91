# Slice parasitics with every resistance and capacitance scaled up, for one
# copy of the slice in flat timing (sta, with SLICE_DIR and BAD_DIR set)
set scale [expr {[info exists ::env(SCALE)] ? $::env(SCALE) : 3.0}]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow fast"}]

file mkdir $::env(BAD_DIR)
foreach corner $corners {
  set in [open $::env(SLICE_DIR)/final_$corner.spef]
  set out [open $::env(BAD_DIR)/final_$corner.spef w]
  set section ""
  set scaled 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\*(\w+)} $line -> keyword]} {
      set section $keyword
    }
    if {($section eq "D_NET" && [string match {\*D_NET*} $line]) || ($section in {CAP RES} && [regexp {^\d+\s} $line])} {
      regexp {^(.*\s)(\S+)\s*$} $line -> head value
      set line $head[format %.6g [expr {$value * $scale}]]
      incr scaled
    }
    puts $out $line
  }
  close $in
  close $out
  if {!$scaled} {
    error "$::env(SLICE_DIR)/final_$corner.spef: no resistance or capacitance found"
  }
  puts "final_$corner.spef: $scaled values scaled by $scale"
}
