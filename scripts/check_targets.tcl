# Utilization, SLVT share and slice channels of a finished level (openroad, with LEVEL set)
source flow/asap7.tcl
source flow/lib/flow.tcl
source flow/$::env(LEVEL)/setup.tcl

proc setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set final_dir [setting FINAL_DIR $build]
set utilization_min [setting UTILIZATION_MIN 54.0]
set utilization_max [setting UTILIZATION_MAX 58.0]
set slvt_max [setting SLVT_MAX_PCT 32.0]
set channel_max [setting CHANNEL_MAX_UM 10.0]

set failures 0
proc verdict {ok what} {
  global failures
  puts "[expr {$ok ? "PASS" : "FAIL"}] $what"
  if {!$ok} {
    incr failures
  }
}

read_db $final_dir/final.odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# utilization of the slice, by the same rule as the flow's stage records
if {$design eq "mce_slice"} {
  set figures [utilization]
  set figure [dict get $figures utilization]
  verdict [expr {$figure >= $utilization_min && $figure <= $utilization_max}] \
    [format "utilization %.2f%% (cells %.1f um2, core %.1f um2, macros %.1f um2), bounds %.1f%% to %.1f%%" \
      $figure [dict get $figures cell_area] [dict get $figures core_area] [dict get $figures macro_area] \
      $utilization_min $utilization_max]
}

# SLVT share of the level's own cells. Fill, decap and tap cells carry no
# logic and are left out of the count.
set cells 0
set slvt 0
set unknown {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|SL|R)$} $master -> flavour]} {
    lappend unknown $master
    continue
  }
  incr cells
  if {$flavour eq "SL"} {
    incr slvt
  }
}
verdict [expr {![llength $unknown]}] "cells: $cells counted, [llength $unknown] of no known flavour [lrange [lsort -unique $unknown] 0 5]"
set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
verdict [expr {$cells > 0 && $share <= $slvt_max}] \
  [format "slvt %.2f%% of cells (%d of %d, fill, decap and tap left out), limit %.1f%%" $share $slvt $cells $slvt_max]

# Channels between vertically adjacent slices of one column. The gaps at the
# core edge are margins, not channels, and are not judged.
if {[dict size $block_views]} {
  set slices {}
  foreach block_name [dict keys $block_views] {
    lappend slices {*}[instances_of $block_name]
  }
  set columns {}
  foreach slice [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $slices] {
    set box [$slice getBBox]
    set last [lindex $columns end]
    if {[llength $last] && [[[lindex $last 0] getBBox] xMax] > [$box xMin]} {
      lset columns end [concat $last [list $slice]]
    } else {
      lappend columns [list $slice]
    }
  }
  set channels 0
  foreach column $columns {
    set column [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $column]
    for {set i 1} {$i < [llength $column]} {incr i} {
      set lower [lindex $column [expr {$i - 1}]]
      set upper [lindex $column $i]
      set width [expr {([[$upper getBBox] yMin] - [[$lower getBBox] yMax]) / $dbu}]
      incr channels
      verdict [expr {$width >= 0 && $width <= $channel_max}] \
        [format "channel %s to %s: %.2f um, limit %.1f um" [string map {\\ {}} [$lower getName]] [string map {\\ {}} [$upper getName]] $width $channel_max]
    }
  }
  verdict [expr {$channels > 0}] "channels: $channels between [llength $slices] slices in [llength $columns] columns"
}

if {$failures} {
  puts "$failures checks failed"
  exit 1
}
puts "all checks passed"
