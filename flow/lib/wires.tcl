# Routed wires by odb

# A net's wire encoded again with every path of the given type. The detailed
# router keeps a FIXED wire where it would move a ROUTED one. The decoder
# gives no patch rectangles, so they come from the raw opcodes in order.
proc set_wire_type {net type} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return
  }
  set rects {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    if {([$wire getOpcode $i] & 0x1f) == 14} {
      lappend rects [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
        [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
    }
  }

  # decode
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ops {}
  while {[set op [$decoder next]] != 12} {
    switch $op {
      0 { lappend ops [list path [$decoder getLayer]] }
      1 { lappend ops [list junction [$decoder getJunctionValue]] }
      2 { lappend ops [list short [$decoder getJunctionValue] [$decoder getLayer]] }
      3 { lappend ops [list vwire [$decoder getJunctionValue] [$decoder getLayer]] }
      4 { lappend ops [list point [$decoder getJunctionId] {*}[$decoder getPoint]] }
      5 { lappend ops [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]] }
      6 { lappend ops [list via [$decoder getJunctionId] [$decoder getVia]] }
      7 { lappend ops [list tech_via [$decoder getJunctionId] [$decoder getTechVia]] }
      8 {
        lappend ops [list rect {*}[lindex $rects 0]]
        set rects [lrange $rects 1 end]
      }
      9 { lappend ops [list iterm [$decoder getITerm]] }
      10 { lappend ops [list bterm [$decoder getBTerm]] }
      11 { lset ops end [linsert [lindex $ops end] end [$decoder getRule]] }
      default { error "set_wire_type: opcode $op in the wire of [$net getName]" }
    }
  }

  # encode
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set ids {}
  foreach entry $ops {
    set args [lrange $entry 1 end]
    switch [lindex $entry 0] {
      path { $encoder newPath [lindex $args 0] $type {*}[lrange $args 1 end] }
      junction { $encoder newPath [dict get $ids [lindex $args 0]] $type {*}[lrange $args 1 end] }
      short {
        $encoder newPathShort [dict get $ids [lindex $args 0]] [lindex $args 1] $type {*}[lrange $args 2 end]
      }
      vwire {
        $encoder newPathVirtualWire [dict get $ids [lindex $args 0]] [lindex $args 1] $type {*}[lrange $args 2 end]
      }
      point {
        lassign $args id x y
        dict set ids $id [$encoder addPoint $x $y]
      }
      point_ext {
        lassign $args id x y ext
        dict set ids $id [$encoder addPoint $x $y $ext]
      }
      via { dict set ids [lindex $args 0] [$encoder addVia [lindex $args 1]] }
      tech_via { dict set ids [lindex $args 0] [$encoder addTechVia [lindex $args 1]] }
      rect { $encoder addRect {*}$args }
      iterm { $encoder addITerm [lindex $args 0] }
      bterm { $encoder addBTerm [lindex $args 0] }
    }
  }
  $encoder end
}

# Nets named in a detailed router's violation report
proc violation_nets {file} {
  set names {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[string match net:* $source]} {
          lappend names [string range $source 4 end]
        } elseif {![string match *:* $source]} {
          lappend names $source
        }
      }
    }
  }
  close $channel
  return [lsort -unique $names]
}

proc violation_count {file} {
  set channel [open $file]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}
