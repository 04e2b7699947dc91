# Clock arrival, skew and slew of a finished level, one corner a session (openroad, with LEVEL set)
source flow/asap7.tcl
source flow/lib/flow.tcl
source flow/$::env(LEVEL)/setup.tcl

proc setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set final_dir [setting FINAL_DIR $build]
set figures_file [setting CLOCK_TREE_FIGURES $final_dir/clock_tree.txt]
set corners {slow fast typical}

# Every slice register within 30 ps either side of its mean, the window that
# sign-off gives port registers around the mean arrival.
set skew_max [setting CLOCK_SKEW_MAX_PS 60.0]

# A slice whose registers are clocked away from the spine's moves every port
# budget of that slice by the same amount; 30 ps is the same window.
set balance_max [setting SLICE_BALANCE_MAX_PS 30.0]

# Without CORNER, run each corner in a session of its own and collect the
# figures, so that no corner sees another's Liberty.
if {![info exists ::env(CORNER)]} {
  file delete $figures_file
  set failed {}
  foreach corner $corners {
    set ::env(CORNER) $corner
    if {[catch {exec openroad -no_init -no_splash -exit [info script] >@ stdout 2>@ stderr}]} {
      lappend failed $corner
    }
  }
  set missing {}
  set figures ""
  if {[file exists $figures_file]} {
    set channel [open $figures_file]
    set figures [read $channel]
    close $channel
  }
  foreach corner $corners {
    if {![regexp -line "^clk_${corner}_insertion_ps " $figures]} {
      lappend missing $corner
    }
  }
  if {[llength $failed] || [llength $missing]} {
    puts "FAIL clock tree: corners failed {$failed}, figures missing for {$missing}"
    exit 1
  }
  puts "PASS clock tree at $corners, figures in $figures_file"
  exit 0
}

set corner $::env(CORNER)
set failures 0
proc verdict {ok what} {
  global failures corner
  puts "[expr {$ok ? "PASS" : "FAIL"}] $corner: $what"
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
read_db $final_dir/final.odb
read_corner_libs $corner
read_spef $final_dir/final_$corner.spef

# The slice is measured as its views are written, without a driver on the
# clock port, so that its insertion delay counts from the pin as in the
# abstract.
set ::view_sdc [expr {$design eq "mce_slice"}]
set ::clock_tree_built 1
read_sdc [setting SDC constraints/${design}_func.sdc]
set_propagated_clock [all_clocks]

# Every loaded net must carry extracted parasitics. Drivers are listed one
# space in; the tree builder's dummy loads drive nothing and are left out.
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
# the port budgets take it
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
  foreach clock $clocks {
    set name [get_name $clock]
    dict lappend arrivals $name,$kind [list [string map {\\ {}} [get_full_name $pin]] $arrival]
    dict lappend slews $name [list [string map {\\ {}} [get_full_name $pin]] [get_property $pin slew_max]]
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
  figure ${clock}_${corner}_registers [llength $registers]
  figure ${clock}_${corner}_arrival_min_ps $low
  figure ${clock}_${corner}_arrival_max_ps $high
  figure ${clock}_${corner}_insertion_ps $mean
  figure ${clock}_${corner}_skew_ps $skew
  set slowest [lindex [lsort -real -index 1 [dict get $slews $clock]] end]
  figure ${clock}_${corner}_slew_max_ps [lindex $slowest 1]
  puts "  slowest clock pin of $clock: [lindex $slowest 0]"
  if {[dict exists $arrivals $clock,gate]} {
    set gates [dict get $arrivals $clock,gate]
    lassign [statistics $gates] low high mean
    figure ${clock}_${corner}_gates [llength $gates]
    figure ${clock}_${corner}_gate_arrival_min_ps $low
    figure ${clock}_${corner}_gate_arrival_max_ps $high
    figure ${clock}_${corner}_gate_arrival_mean_ps $mean
  }
  if {$design eq "mce_slice" && $clock eq "clk"} {
    verdict [expr {$skew <= $skew_max}] [format "%s skew %.1f ps over %d registers, limit %.1f ps" $clock $skew [llength $registers] $skew_max]
  }
}

# At the top the slices' registers are seen only through the insertion delay
# that the slice Liberty publishes, which is added to the arrival at each
# slice's clock pin and held against the spine's mean.
proc published_insertion {lib_file} {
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
  if {![regexp {timing_type\s*:\s*max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE+]+)"\)} $body -> delay]} {
    error "$lib_file: no max_clock_tree_path on pin clk"
  }
  return $delay
}

if {[dict exists $block_views mce_slice] && (![dict exists $arrivals clk,block] || ![dict exists $arrivals clk,register])} {
  verdict 0 "clk reaches no slice or no spine register"
} elseif {[dict exists $block_views mce_slice]} {
  set spine_mean [lindex [statistics [dict get $arrivals clk,register]] 2]
  set insertion [published_insertion [dict get $block_views mce_slice]/mce_slice_$corner.lib]
  figure clk_${corner}_slice_insertion_ps $insertion

  # The Liberty gives the latest register, so the slice's own mean, where its
  # figures exist, is shown beside it without a verdict.
  set slice_mean ""
  set slice_figures [setting SLICE_CLOCK_FIGURES build/mce_slice/clock_tree.txt]
  if {[file exists $slice_figures]} {
    set channel [open $slice_figures]
    regexp -line "^clk_${corner}_insertion_ps (\\S+)" [read $channel] -> slice_mean
    close $channel
  }
  foreach entry [lsort -index 0 [dict get $arrivals clk,block]] {
    lassign $entry pin arrival
    set slice [string map {/clk ""} $pin]
    set offset [expr {$arrival + $insertion - $spine_mean}]
    figure ${slice}_${corner}_pin_arrival_ps $arrival
    figure ${slice}_${corner}_offset_ps $offset
    if {$slice_mean ne ""} {
      figure ${slice}_${corner}_mean_offset_ps [expr {$arrival + $slice_mean - $spine_mean}]
    }
    verdict [expr {abs($offset) <= $balance_max}] \
      [format "%s: pin %.1f ps + published insertion %.1f ps against the spine mean %.1f ps: %+.1f ps, limit %.1f ps" \
        $slice $arrival $insertion $spine_mean $offset $balance_max]
  }
  set slices [llength [dict get $arrivals clk,block]]
  verdict [expr {$slices == [llength [instances_of mce_slice]]}] "$slices of [llength [instances_of mce_slice]] slices clocked by clk"
}

set out [open $figures_file a]
puts $out [join $figure_lines "\n"]
close $out

if {$failures} {
  puts "$corner: $failures checks failed"
  exit 1
}
puts "$corner: all checks passed"
