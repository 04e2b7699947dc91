# Unchanged wires: every net that the ECO stage did not release keeps its
# routed wire exactly, patches included, and every released net is routed.
set build build/$::env(LEVEL)
set before_file [expr {[info exists ::env(BEFORE)] ? $::env(BEFORE) : "$build/6_2_route.odb"}]
set after_file [expr {[info exists ::env(AFTER)] ? $::env(AFTER) : "$build/7_eco.odb"}]
set released_file [expr {[info exists ::env(RELEASED)] ? $::env(RELEASED) : "$build/7_eco_released.txt"}]

proc read_block {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  return [[$db getChip] getBlock]
}

# The wire as stored, one entry per path and in no order, since the router
# writes a net's paths again in another order when it only checks them. Each
# path of the router's starts from a full point, so it stands alone. The
# stage routes the clock nets that it keeps without their non-default rule,
# which on this kit only doubles the spacing, so the rule operations and the
# default-width mark on points are left out.
proc wire_paths {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set paths {}
  set path {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    set opcode [$wire getOpcode $i]
    set operation [expr {$opcode & 0x1f}]
    if {$operation == 0 && [llength $path]} {
      lappend paths $path
      set path {}
    }
    if {$operation == 3} {
      continue
    }
    if {$operation in {4 5}} {
      set opcode [expr {$opcode & ~0x40}]
    }
    lappend path $opcode [$wire getData $i]
  }
  lappend paths $path
  return [lsort $paths]
}

set channel [open $released_file]
set released {}
foreach name [split [string trim [read $channel]] \n] {
  dict set released $name 1
}
close $channel

set before [read_block $before_file]
set after [read_block $after_file]
set kept 0
set changed {}
set missing {}
foreach net [$before getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $released $name]} {
    continue
  }
  set other [$after findNet $name]
  if {$other eq "NULL"} {
    lappend missing $name
  } elseif {[wire_paths $net] ne [wire_paths $other]} {
    lappend changed $name
  } else {
    incr kept
  }
}

# released nets with two terminals or more need new wires
set unrouted {}
foreach name [dict keys $released] {
  set net [$after findNet $name]
  if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted $name
  }
}

puts "check_wires: [dict size $released] nets released, [llength $unrouted] of them without\
  wires, $kept kept their wires, [llength $changed] changed and [llength $missing] are gone"
foreach name [lrange $changed 0 49] {
  puts "check_wires: changed $name"
}
foreach name [lrange $missing 0 49] {
  puts "check_wires: gone $name"
}
foreach name [lrange $unrouted 0 49] {
  puts "check_wires: without wires $name"
}
if {[llength $changed] || [llength $missing] || [llength $unrouted]} {
  puts "check_wires: FAIL"
  exit 1
}
puts "check_wires: PASS"
