# Flat timing of the top with every slice copy, one mode and corner a session (sta)
source flow/asap7.tcl

proc setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set slice_dir [setting SLICE_DIR build/mce_slice]
set top_dir [setting TOP_DIR build/tarberon_mce]
set out_dir [setting FLAT_DIR build/flat_timing]
set modes [setting FLAT_MODES {func shift}]
set corners [setting FLAT_CORNERS {slow fast}]

# Without MODE and CORNER, run each pair in a session of its own and write
# the summary.
if {![info exists ::env(MODE)]} {
  file mkdir $out_dir
  set lines {}
  set failed 0
  foreach mode $modes {
    foreach corner $corners {
      set run_dir $out_dir/${mode}_$corner
      file delete -force $run_dir
      file mkdir $run_dir
      set ::env(MODE) $mode
      set ::env(CORNER) $corner
      set started [clock seconds]
      set status [catch {exec sta -no_init -no_splash -exit [info script] > $run_dir/sta.log 2>@1}]
      set seconds [expr {[clock seconds] - $started}]
      set channel [open $run_dir/sta.log]
      foreach line [split [read $channel] "\n"] {
        if {[regexp {^(PASS|FAIL|Error)} $line]} {
          puts "$mode $corner: $line"
        }
      }
      close $channel
      set result "$mode $corner - - - - FAIL"
      if {[file exists $run_dir/result.txt]} {
        set channel [open $run_dir/result.txt]
        set result [string trim [read $channel]]
        close $channel
      }
      if {$status || ![string match *PASS $result]} {
        set failed 1
        regsub {PASS$} $result FAIL result
      }
      lappend lines "$result $seconds"
    }
  }
  set channel [open $out_dir/summary.txt w]
  set lines [linsert $lines 0 "mode corner setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps result seconds"]
  puts $channel [join $lines "\n"]
  close $channel
  puts [join $lines "\n"]
  puts [expr {$failed ? "FAIL flat timing, summary in $out_dir/summary.txt" : "PASS flat timing, summary in $out_dir/summary.txt"}]
  exit $failed
}

set mode $::env(MODE)
set corner $::env(CORNER)
set run_dir $out_dir/${mode}_$corner
file mkdir $run_dir
set failures 0
proc verdict {ok what} {
  global failures
  puts "[expr {$ok ? "PASS" : "FAIL"}] $what"
  if {!$ok} {
    incr failures
  }
}

sta::set_thread_count [setting NUM_CORES 4]

# cells of every flavour and the SRAMs, one corner
suppress_msg 1212
foreach flavour $kit_flavours {
  foreach lib $cell_libs($corner,$flavour) {
    read_liberty $lib
  }
}
foreach lib $sram_libs {
  read_liberty $lib
}

# The top's netlist instantiates mce_slice, which the slice's netlist defines.
read_verilog $slice_dir/final.v
read_verilog $top_dir/final.v
link_design tarberon_mce

set leaves [get_cells -hierarchical -filter "is_hierarchical == 0" *]
set unresolved {}
foreach cell $leaves {
  if {[get_property $cell liberty_cell] in {"" NULL}} {
    lappend unresolved [get_full_name $cell]
  }
}
verdict [expr {[llength $leaves] > 0 && ![llength $unresolved]}] \
  "link: [llength $leaves] cells, [llength $unresolved] without a Liberty cell [lrange $unresolved 0 5]"

set copies {}
foreach slice [get_cells -filter "ref_name == mce_slice" *] {
  lappend copies [get_full_name $slice]
}
verdict [expr {[llength $copies] > 0}] "[llength $copies] slice copies: $copies"

# The top's parasitics come first: OpenSTA joins each copy's port nets to the
# top's nets only when the copy is read after the top. A copy may take its
# own folder (SLICE_DIR_<index>).
proc read_parasitics {} {
  global top_dir slice_dir corner copies
  read_spef $top_dir/final_$corner.spef
  foreach copy $copies {
    regexp {\[(\d+)\]} $copy -> index
    read_spef -path $copy [setting SLICE_DIR_$index $slice_dir]/final_$corner.spef
  }
}
read_parasitics

# The top's SDC holds no SRAM of its own, so the slices' SRAMs get here the
# doubled derate of the slice constraints: their views are typical-only.
#
# The port budgets count from the reference register that the top's own
# timing chooses (at_mean_arrival), with the slices as blocks: read flat, the
# SDC would take the mean over every slice register too, and its reference
# moves. That register comes from a session on the top alone, and the SDC is
# read here with it in place of at_mean_arrival.
set ::clock_tree_built 1
set sdc_file [setting SDC_DIR constraints]/tarberon_mce_$mode.sdc
set reference_file $run_dir/reference.txt
file delete $reference_file
set env(REFERENCE_FILE) $reference_file
set env(TOP_DIR) $top_dir
if {[catch {exec openroad -no_init -no_splash -exit -log $run_dir/reference.log scripts/flat_reference.tcl >& /dev/null}] || ![file exists $reference_file]} {
  verdict 0 "reference: the top-only session stopped, see $run_dir/reference.log"
  set references {}
} else {
  set channel [open $reference_file]
  set references [string trim [read $channel]]
  close $channel
}
set channel [open $sdc_file]
set sdc_text [read $channel]
close $channel
set replaced 0
set unmatched {}
foreach {call clock} [regexp -all -inline {\[at_mean_arrival (\w+)\]} $sdc_text] {
  set pin ""
  foreach line [split $references "\n"] {
    if {[lindex $line 0] eq $clock} {
      set pin [lindex $line 1]
    }
  }
  if {$pin eq ""} {
    lappend unmatched $clock
    continue
  }
  set pattern [string map {[ \\[ ] \\]} $pin]
  if {[llength [get_pins -quiet $pattern]] != 1} {
    lappend unmatched "$clock ($pin not found)"
    continue
  }
  set sdc_text [string map [list $call "\[list -clock $clock -reference_pin \[get_pins {$pattern}\]\]"] $sdc_text]
  incr replaced
}
verdict [expr {$replaced > 0 && ![llength $unmatched]}] \
  "reference: $replaced port-budget references from the top alone ([join [split $references \n] {; }]), none for [list $unmatched]"
set flat_sdc $run_dir/tarberon_mce_$mode.sdc
set channel [open $flat_sdc w]
puts $channel "# written by scripts/flat_timing.tcl from $sdc_file: each at_mean_arrival\n# replaced with the top-only session's reference register\n$sdc_text"
close $channel
read_sdc $flat_sdc
# at_mean_arrival timed the design while the SDC was read, and the copies'
# parasitics read again below are timed right only after such an update:
# without it, the slices' own paths read up to 170 ps slower than alone.
sta::worst_slack_cmd max
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]
set_propagated_clock [all_clocks]

# The SDC's port loads come after the parasitics, which OpenSTA then times
# wrongly until they are read again.
read_parasitics

# Every loaded net annotated, counted by copy. Drivers are listed one space
# in; the tree builder's dummy loads drive nothing and are left out.
proc loaded {pin} {
  foreach net [get_nets -quiet -of_objects [get_pins $pin]] {
    if {$net ne "NULL" && ([llength [get_pins -quiet -of_objects $net]] > 1 || [llength [get_ports -quiet -of_objects $net]])} {
      return 1
    }
  }
  return 0
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set channel [open $run_dir/annotation.rpt w]
puts $channel $annotation
close $channel
set missing {}
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} {
    continue
  }
  if {![regexp {^ (\S+)$} $line -> pin] || ($section eq "unannotated" && ![loaded $pin])} {
    continue
  }
  set name [string map {\\ {}} $pin]
  set owner top
  foreach copy $copies {
    if {[string first $copy/ $name] == 0} {
      set owner $copy
    }
  }
  dict incr missing $owner
}
foreach owner [concat top $copies] {
  set count [expr {[dict exists $missing $owner] ? [dict get $missing $owner] : 0}]
  verdict [expr {$count == 0}] "parasitics: $owner, $count loaded nets without or in part"
}

# Slack, the worst paths, and the failing endpoints counted by copy, the
# copy with most first
proc failing_endpoints {side} {
  global copies
  sta::redirect_string_begin
  report_checks -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 -format end
  set text [sta::redirect_string_end]
  set counts {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+) .*\(VIOLATED\)$} $line -> endpoint]} {
      continue
    }
    set owner top
    foreach copy $copies {
      if {[string first $copy/ [string map {\\ {}} $endpoint]] == 0} {
        set owner $copy
      }
    }
    dict incr counts $owner
  }
  return [join [lsort -stride 2 -index 1 -integer -decreasing $counts]]
}

set figures {}
foreach {check side} {setup max hold min} {
  set worst_ps [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total_ps [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  verdict [expr {abs($worst_ps) < 1e6 && $worst_ps >= 0}] \
    [format "%s %s %s: worst slack %.1f ps, total negative %.1f ps, failing endpoints {%s}" \
      $check $mode $corner $worst_ps $total_ps [failing_endpoints $side]]
  lappend figures [format %.1f $worst_ps] [format %.1f $total_ps]
  report_checks -path_delay $side -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $run_dir/$check.rpt
}

set channel [open $run_dir/result.txt w]
puts $channel "$mode $corner [join $figures " "] [expr {$failures ? "FAIL" : "PASS"}]"
close $channel
exit [expr {$failures > 0}]
