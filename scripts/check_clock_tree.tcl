# Clock arrival, skew and slew of a finished level, one corner and mode a session (openroad, with LEVEL set)
source flow/asap7.tcl
source flow/lib/flow.tcl
source flow/$::env(LEVEL)/setup.tcl

proc setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set final_dir [setting FINAL_DIR $build]

# With CLOCK_TREE_STAGE=5_cts the clock-tree stage's database is checked on
# placement estimates, so that the tree can be judged before routing.
set stage [setting CLOCK_TREE_STAGE final]
set figures_file [setting CLOCK_TREE_FIGURES $final_dir/[expr {$stage eq "final" ? "clock_tree.txt" : "clock_tree_$stage.txt"}]]
set corners {slow fast typical}
set modes {func shift}
set branches {south row0 row1 row2 row3}

# Every slice register within 30 ps either side of its mean, the window that
# sign-off gives port registers around the mean arrival.
set skew_max [setting CLOCK_SKEW_MAX_PS 60.0]

# A slice whose registers are clocked away from the spine's moves every port
# budget of that slice by the same amount; 30 ps is the same window. Each row
# branch of the top is held to it as well.
set balance_max [setting SLICE_BALANCE_MAX_PS 30.0]

# Sign-off's bar for clock-pin slew in ASAP7 holds at the typical corner only,
# so the other corners report the slew without a verdict.
set slew_max [setting CLOCK_SLEW_MAX_PS 60.0]

# Without CORNER, run each corner and mode in a session of its own and
# collect the figures, so that no corner sees another's Liberty and no mode
# another's constraints.
if {![info exists ::env(CORNER)]} {
  file delete $figures_file
  set failed {}
  foreach corner $corners {
    foreach mode $modes {
      set ::env(CORNER) $corner
      set ::env(MODE) $mode
      if {[catch {exec openroad -no_init -no_splash -exit [info script] >@ stdout 2>@ stderr}]} {
        lappend failed "$corner $mode"
      }
    }
  }
  set missing {}
  set figures ""
  if {[file exists $figures_file]} {
    set channel [open $figures_file]
    set figures [read $channel]
    close $channel
  }
  set expected {insertion_ps}
  if {[dict exists $block_views mce_slice]} {
    lappend expected slice_pin_spread_ps {*}[lmap branch $branches {string cat $branch _offset_ps}]
  }
  foreach corner $corners {
    foreach mode $modes {
      foreach name $expected {
        if {![regexp -line "^clk_${corner}_${mode}_$name " $figures]} {
          lappend missing clk_${corner}_${mode}_$name
        }
      }
    }
  }
  if {[llength $failed] || [llength $missing]} {
    puts "FAIL clock tree: sessions failed {[join $failed {, }]}, figures missing {[lrange $missing 0 5]}"
    exit 1
  }
  puts "PASS clock tree at $corners in $modes, figures in $figures_file"
  exit 0
}

set corner $::env(CORNER)
set mode [setting MODE func]
set failures 0
proc verdict {ok what} {
  global failures corner mode
  puts "[expr {$ok ? "PASS" : "FAIL"}] $corner $mode: $what"
  if {!$ok} {
    incr failures
  }
}

set figure_lines {}
proc figure {name value} {
  global figure_lines
  set value [expr {[string is integer -strict $value] ? $value : [format %.1f $value]}]
  lappend figure_lines "$name $value"
  puts [format "  %-40s %s" $name $value]
}

if {[dict exists $block_views mce_slice]} {
  dict set block_views mce_slice [setting SLICE_VIEWS [dict get $block_views mce_slice]]
}

set_thread_count $num_cores
read_db $final_dir/$stage.odb
read_corner_libs $corner
if {$stage eq "final"} {
  read_spef $final_dir/final_$corner.spef
}

# The slice is measured as its views are written, without a driver on the
# clock port, so that its insertion delay counts from the pin as in the
# abstract. Only the functional constraints leave that driver out.
set ::view_sdc [expr {$design eq "mce_slice"}]
set ::clock_tree_built 1
read_sdc constraints/${design}_${mode}.sdc
set_propagated_clock [all_clocks]

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so in
# the shift mode every register behind a gate would read unclocked. The tree
# is the same in both modes, so the case analysis on scan_en comes off here.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# Before routing the tree's wires are estimated on M5, as the clock-tree
# stage estimates them while it builds the tree.
if {$stage ne "final"} {
  source $kit_rc_file
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Every loaded net must carry extracted parasitics. Drivers are listed one
# space in; the tree builder's dummy loads drive nothing and are left out.
# On placement estimates there is no extraction to check.
proc loaded {pin} {
  foreach net [get_nets -quiet -of_objects [get_pins $pin]] {
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [get_pins -quiet -of_objects $net]] > 1 || [llength [get_ports -quiet -of_objects $net]]} {
      return 1
    }
  }
  return 0
}
if {$stage eq "final"} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set unannotated {}
  set section ""
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} {
      continue
    }
    if {[regexp {^ (\S+)$} $line -> pin] && ($section ne "unannotated" || [loaded $pin])} {
      lappend unannotated [string map {\\ {}} $pin]
    }
  }
  verdict [expr {![llength $unannotated]}] "[llength $unannotated] loaded nets without parasitics or with part [lrange $unannotated 0 5]"
} else {
  puts "NOTE $corner $mode: $stage on placement estimates, no extracted parasitics"
}

# Sinks: flop and SRAM clock pins, clock gates, and at the top the slices'
# clock pins. A gate is clocked ahead of the registers behind it, so gates are
# reported apart and take no part in the skew.
set sinks {}
foreach pin [all_registers -clock_pins] {
  set cell [[[$pin instance] cell] name]
  lappend sinks [list [expr {[dict exists $block_views $cell] ? "block" : "register"}] $pin]
}
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] -filter "name == CLK"] {
  lappend sinks [list gate $pin]
}

# Rising arrival of each sink, by clock, midway between early and late, as
# the port budgets take it, with its pin and slew
set unclocked {}
set arrivals {}
set slews {}
foreach sink $sinks {
  lassign $sink kind pin
  set clocks [get_property $pin clocks]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![llength $clocks] || ![string is double -strict $early] || ![string is double -strict $late] ||
      abs($early) > 1e6 || abs($late) > 1e6} {
    lappend unclocked [string map {\\ {}} [get_full_name $pin]]
    continue
  }
  set arrival [expr {($early + $late) / 2.0}]
  set slew [get_property $pin slew_max]
  foreach clock $clocks {
    set name [get_name $clock]
    dict lappend arrivals $name,$kind [list [string map {\\ {}} [get_full_name $pin]] $arrival $pin $slew]
    dict lappend slews $name [list [string map {\\ {}} [get_full_name $pin]] $slew]
  }
}
verdict [expr {[llength $sinks] > 0 && ![llength $unclocked]}] \
  "[llength $sinks] clock sinks, [llength $unclocked] reached by no clock [lrange $unclocked 0 5]"

proc statistics {entries} {
  set values [lmap entry $entries {lindex $entry 1}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $low $high [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [expr {$high - $low}]]
}

foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  if {![dict exists $arrivals $clock,register]} {
    verdict 0 "$clock reaches no register"
    continue
  }
  set registers [dict get $arrivals $clock,register]
  lassign [statistics $registers] low high mean skew
  figure ${clock}_${corner}_${mode}_registers [llength $registers]
  figure ${clock}_${corner}_${mode}_arrival_min_ps $low
  figure ${clock}_${corner}_${mode}_arrival_max_ps $high
  figure ${clock}_${corner}_${mode}_insertion_ps $mean
  figure ${clock}_${corner}_${mode}_skew_ps $skew
  set slowest [lindex [lsort -real -index 1 [dict get $slews $clock]] end]
  figure ${clock}_${corner}_${mode}_slew_max_ps [lindex $slowest 1]
  puts "  slowest clock pin of $clock: [lindex $slowest 0]"
  if {[dict exists $arrivals $clock,gate]} {
    set gates [dict get $arrivals $clock,gate]
    lassign [statistics $gates] low high mean
    figure ${clock}_${corner}_${mode}_gates [llength $gates]
    figure ${clock}_${corner}_${mode}_gate_arrival_min_ps $low
    figure ${clock}_${corner}_${mode}_gate_arrival_max_ps $high
    figure ${clock}_${corner}_${mode}_gate_arrival_mean_ps $mean
  }
  if {$design eq "mce_slice" && $clock eq "clk"} {
    verdict [expr {$skew <= $skew_max}] [format "%s skew %.1f ps over %d registers, limit %.1f ps" $clock $skew [llength $registers] $skew_max]
  }
}

# At the top the slices' registers are seen only through the insertion delay
# that the slice Liberty publishes, which is added to the arrival at each
# slice's clock pin and held against the spine's mean.
proc published_insertion {lib_file {timing_type max_clock_tree_path}} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    error "$lib_file: time unit is not 1ps"
  }
  if {![regexp -indices {pin\s*\(\s*"?clk"?\s*\)} $text start]} {
    error "$lib_file: no pin clk"
  }
  set start [lindex $start 1]
  if {![regexp -indices -start $start {\n\s*pin\s*\(} $text end]} {
    set end [list [string length $text]]
  }
  set body [string range $text $start [lindex $end 0]]
  set pattern [string map [list TYPE $timing_type] {timing_type\s*:\s*TYPE;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE+]+)"\)}]
  if {![regexp $pattern $body -> delay]} {
    error "$lib_file: no $timing_type on pin clk"
  }
  return $delay
}

if {[dict exists $block_views mce_slice] && (![dict exists $arrivals clk,block] || ![dict exists $arrivals clk,register])} {
  verdict 0 "clk reaches no slice or no spine register"
} elseif {[dict exists $block_views mce_slice]} {
  set spine_mean [lindex [statistics [dict get $arrivals clk,register]] 2]
  set insertion [published_insertion [dict get $block_views mce_slice]/mce_slice_$corner.lib]
  figure clk_${corner}_${mode}_slice_insertion_ps $insertion

  # The Liberty gives the latest register, so the slice's own mean, where its
  # figures exist, is shown beside it. These offsets against the whole
  # spine's mean are figures only: the row-node tree balances each row's
  # spine registers against that row's slices, and the branch verdicts below
  # judge that.
  set slice_mean ""
  set slice_figures [setting SLICE_CLOCK_FIGURES build/mce_slice/clock_tree.txt]
  if {[file exists $slice_figures]} {
    set channel [open $slice_figures]
    regexp -line "^clk_${corner}_func_insertion_ps (\\S+)" [read $channel] -> slice_mean
    close $channel
  }
  foreach entry [lsort -index 0 [dict get $arrivals clk,block]] {
    lassign $entry pin arrival
    set slice [string map {/clk ""} $pin]
    set offset [expr {$arrival + $insertion - $spine_mean}]
    figure ${slice}_${corner}_${mode}_pin_arrival_ps $arrival
    figure ${slice}_${corner}_${mode}_offset_ps $offset
    if {$slice_mean ne ""} {
      figure ${slice}_${corner}_${mode}_mean_offset_ps [expr {$arrival + $slice_mean - $spine_mean}]
    }
    puts [format "  %s: pin %.1f ps + published insertion %.1f ps against the spine mean %.1f ps: %+.1f ps" \
      $slice $arrival $insertion $spine_mean $offset]
  }
  set slices [llength [dict get $arrivals clk,block]]
  verdict [expr {$slices == [llength [instances_of mce_slice]]}] "$slices of [llength [instances_of mce_slice]] slices clocked by clk"
}

# Branches of the top's tree. Each row's spine registers are held against
# the mean of the row's two slices, the south end's against all eight. A
# slice's registers count as its pin's arrival plus the mean of the shortest
# and longest clock path that its Liberty publishes.
proc tree_branch {iterm} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[regexp {^clock_tap_(?:(south)|row_(\d+))$} [$inst getName] -> south row]} {
      return [expr {$south ne "" ? "south" : "row$row"}]
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm CLK]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

if {[dict exists $block_views mce_slice] && [dict exists $arrivals clk,block] && [dict exists $arrivals clk,register]} {
  set lib_file [dict get $block_views mce_slice]/mce_slice_$corner.lib
  set shortest [published_insertion $lib_file min_clock_tree_path]
  set longest [published_insertion $lib_file max_clock_tree_path]
  set slice_insertion [expr {($shortest + $longest) / 2.0}]
  figure clk_${corner}_${mode}_slice_insertion_min_ps $shortest
  figure clk_${corner}_${mode}_slice_insertion_mean_ps $slice_insertion

  # Views written without the slice's own tree publish a shortest path of
  # zero and a longest of several periods, and would balance nothing.
  verdict [expr {$shortest > 0 && $shortest <= $longest}] \
    [format "published slice insertion %.1f to %.1f ps in %s" $shortest $longest [file tail $lib_file]]

  # Spine registers and gates take their branch from their names, or else
  # from the tap that they hang on, and the two must agree.
  set spine {}
  set branch_slews {}
  set by_tree 0
  set unplaced {}
  set misplaced {}
  foreach kind {register gate} {
    foreach entry [expr {[dict exists $arrivals clk,$kind] ? [dict get $arrivals clk,$kind] : {}}] {
      lassign $entry name arrival pin slew
      set named [spine_branch [get_full_name [$pin instance]]]
      set hung [tree_branch [sta::sta_to_db_pin $pin]]
      if {$named eq ""} {
        set named $hung
        incr by_tree
      }
      if {$named eq ""} {
        lappend unplaced $name
        continue
      }
      if {$hung ne $named} {
        lappend misplaced "$name ($named on [expr {$hung eq "" ? "no tap" : $hung}])"
      }
      if {$kind eq "register"} {
        dict lappend spine $named $arrival
      }
      dict lappend branch_slews $named [list $name $slew]
    }
  }
  figure clk_${corner}_${mode}_sinks_branch_by_tap $by_tree
  verdict [expr {![llength $unplaced]}] "[llength $unplaced] spine clock sinks on no branch [lrange $unplaced 0 5]"
  verdict [expr {![llength $misplaced]}] "[llength $misplaced] spine clock sinks on another branch's tap [lrange $misplaced 0 5]"

  # slice registers by row, and the insertion from the port to each pin
  set slice_rows {}
  set pin_arrivals {}
  foreach entry [dict get $arrivals clk,block] {
    lassign $entry name arrival pin slew
    regexp {\[(\d+)\]/clk$} $name -> index
    set row row[expr {$index / 2}]
    dict lappend slice_rows $row [expr {$arrival + $slice_insertion}]
    dict lappend branch_slews $row [list $name $slew]
    lappend pin_arrivals $arrival
  }
  set all_slices [lmap arrival $pin_arrivals {expr {$arrival + $slice_insertion}}]
  set pin_low [tcl::mathfunc::min {*}$pin_arrivals]
  set pin_high [tcl::mathfunc::max {*}$pin_arrivals]
  figure clk_${corner}_${mode}_slice_pin_min_ps $pin_low
  figure clk_${corner}_${mode}_slice_pin_max_ps $pin_high
  figure clk_${corner}_${mode}_slice_pin_spread_ps [expr {$pin_high - $pin_low}]

  # Slices of different rows meet through the spine's cross-row buses, so
  # their pins are held to the window of a slice's own registers.
  verdict [expr {$pin_high - $pin_low <= $skew_max}] \
    [format "insertion to the %d slice pins %.1f to %.1f ps, spread %.1f ps, limit %.1f ps" \
      [llength $pin_arrivals] $pin_low $pin_high [expr {$pin_high - $pin_low}] $skew_max]

  foreach branch $branches {
    if {![dict exists $spine $branch]} {
      verdict 0 "$branch: no spine registers"
      continue
    }
    set values [dict get $spine $branch]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    if {$branch eq "south"} {
      set targets $all_slices
      set target_name "all slices"
    } elseif {[dict exists $slice_rows $branch]} {
      set targets [dict get $slice_rows $branch]
      set target_name "row slices"
    } else {
      verdict 0 "$branch: no slice clocked"
      continue
    }
    set target [expr {[tcl::mathop::+ {*}$targets] / [llength $targets]}]
    set offset [expr {$target - $mean}]
    set slowest [lindex [lsort -real -index 1 [dict get $branch_slews $branch]] end]
    figure clk_${corner}_${mode}_${branch}_registers [llength $values]
    figure clk_${corner}_${mode}_${branch}_spine_mean_ps $mean
    figure clk_${corner}_${mode}_${branch}_slice_mean_ps $target
    figure clk_${corner}_${mode}_${branch}_offset_ps $offset
    figure clk_${corner}_${mode}_${branch}_spread_ps [expr {$high - $low}]
    figure clk_${corner}_${mode}_${branch}_slew_max_ps [lindex $slowest 1]
    verdict [expr {abs($offset) <= $balance_max}] \
      [format "%s: spine registers %.1f ps, %s %.1f ps (%d pins + %.1f ps): %+.1f ps, limit %.1f ps" \
        $branch $mean $target_name $target [llength $targets] $slice_insertion $offset $balance_max]
    verdict [expr {$high - $low <= $skew_max}] \
      [format "%s: %d spine registers %.1f to %.1f ps, spread %.1f ps, limit %.1f ps" \
        $branch [llength $values] $low $high [expr {$high - $low}] $skew_max]
    if {$corner eq "typical"} {
      verdict [expr {[lindex $slowest 1] <= $slew_max}] \
        [format "%s: clock-pin slew at most %.1f ps (%s), limit %.1f ps" $branch [lindex $slowest 1] [lindex $slowest 0] $slew_max]
    } else {
      puts [format "  %s: slowest clock pin %s" $branch [lindex $slowest 0]]
    }
  }
}

set out [open $figures_file a]
puts $out [join $figure_lines "\n"]
close $out

if {$failures} {
  puts "$corner $mode: $failures checks failed"
  exit 1
}
puts "$corner $mode: all checks passed"
