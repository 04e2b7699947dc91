# CI check of a placed stage (openroad, with LEVEL and STAGE set)
source flow/asap7.tcl
source flow/lib/flow.tcl
source flow/$::env(LEVEL)/setup.tcl

set failures 0
proc verdict {ok what} {
  global failures
  puts "[expr {$ok ? "PASS" : "FAIL"}] $what"
  if {!$ok} {
    incr failures
  }
}

set_thread_count $num_cores
read_db $build/$::env(STAGE).odb
read_corner_libs slow

# constraints, every name found
sta::redirect_string_begin
read_sdc $flow_sdc
set messages [sta::redirect_string_end]
set unmatched [regexp -all -inline -line {^.*not found.*$} $messages]
verdict [expr {![llength $unmatched]}] "constraints: [llength $unmatched] names match nothing"
foreach line $unmatched {
  puts "  $line"
}

# every endpoint constrained
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set report [sta::redirect_string_end]
set unconstrained 0
regexp {There (?:are|is) (\d+) unconstrained endpoint} $report -> unconstrained
verdict [expr {$unconstrained == 0}] "timing: $unconstrained unconstrained endpoints"
if {$unconstrained} {
  puts [join [lrange [split [string trim $report] \n] 0 20] \n]
}

# macros inside the core, on the grid, apart and fixed
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : ""}}] {}]
for {set i 0} {$i < [llength $macros]} {incr i} {
  set inst [lindex $macros $i]
  set box [$inst getBBox]
  set name [$inst getName]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  lassign [$inst getLocation] x y
  set on_grid [expr {$x % $grid == 0 && $y % $grid == 0}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  set overlap {}
  foreach other [lrange $macros [expr {$i + 1}] end] {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend overlap [$other getName]
    }
  }
  verdict [expr {$inside && $on_grid && $fixed && ![llength $overlap]}] \
    "macro $name: inside core $inside, on grid $on_grid, fixed $fixed, overlaps {$overlap}"
}

# every supply pin on its net, and each grid whole
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict [expr {![llength $floating]}] "supplies: [llength $floating] supply pins off their nets"
foreach pin [lrange $floating 0 20] {
  puts "  $pin"
}
foreach net {VDD VSS} {
  verdict [expr {![catch {check_power_grid -net $net -floorplanning} message]}] "grid: $net connected"
}

if {$failures} {
  puts "$failures checks failed"
  exit 1
}
puts "all checks passed"
