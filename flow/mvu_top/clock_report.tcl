# Top clock latency and skew by sink group

# The core_clk sinks fall into groups, each below one root that
# clock_tree.tcl built or found:
#   tile       a tile branch buffer, whose tile's sinks lie between the
#              tiles' earliest and latest internal insertion beyond its
#              clock pin (two times for each tile)
#   registers  the register tap, with the free registers and the memories
#   gate       a clock gate on the gate tap, with the registers behind it
# Arrivals are late, rising, at the first corner of CORNERS (the slow one),
# with the derates and the port driving cell of the loaded constraints.

namespace eval clock_report {
  variable corner default
  if { [info exists ::env(CORNERS)] && [llength $::env(CORNERS)] > 0 } {
    set corner [lindex $::env(CORNERS) 0]
  }
}

# The late derate of the functional constraints, which flat timing applies
# to the cells and wires of the tiles' own trees as well. The views carry
# their insertion without it (they are written with no derate, and the top
# derates each arc once, at the tile's clock pin), so the group of a tile
# stood 5% of its insertion, about 12 ps, earlier here than in flat timing
# (run route_r10_top: 87.3 ps of skew here, 102.5 ps flat).
proc clock_report::late_derate {} {
  set path $::env(TOP_FLOW_DIR)/func.sdc
  set source [open $path]
  set text [read $source]
  close $source
  set found {}
  foreach kind {cell_delay net_delay} {
    if { ![regexp -line "^\\s*set_timing_derate\\s+-late\\s+(\\S+)\\s+-$kind\\s*\$" $text -> value] } {
      utl::error FLW 9328 "clock report: $path sets no design-wide late -$kind derate"
    }
    lappend found [expr { double($value) }]
  }
  if { [lindex $found 0] != [lindex $found 1] } {
    utl::error FLW 9329 "clock report: $path derates cells and wires late by different factors ($found)"
  }
  return [lindex $found 0]
}

# The tiles' internal insertion in ps, as {earliest latest}: TILE_INSERTION_PS
# if set (one figure serves for both, taken as it stands), else the rising
# min_clock_tree_path and max_clock_tree_path of the tile's slow Liberty
# view times the late derate. A tile's group spans both, so that balancing
# puts the middle of the tile's own spread (its memories lie about 80 ps
# ahead of its latest registers) at the middle of the top's groups, as flat
# timing sees it.
proc clock_report::tile_insertion {} {
  if { [info exists ::env(TILE_INSERTION_PS)] && $::env(TILE_INSERTION_PS) ne "" } {
    set values $::env(TILE_INSERTION_PS)
    if { [llength $values] == 1 } {
      lappend values [lindex $values 0]
    }
    if { [llength $values] != 2 } {
      utl::error FLW 9326 "clock report: TILE_INSERTION_PS is one figure or two, not '$values'"
    }
    return [list [expr { double([lindex $values 0]) }] [expr { double([lindex $values 1]) }]]
  }
  set source [open $::env(TILE_SLOW_LIB)]
  set text [read $source]
  close $source
  set insertion {}
  foreach side {min max} {
    set pattern [string map [list SIDE $side] {timing_type\s*:\s*SIDE_clock_tree_path\s*;\s*cell_rise\s*\([^)]*\)\s*\{\s*values\s*\(\s*"([-0-9.eE]+)"}]
    if { ![regexp $pattern $text -> value] } {
      utl::error FLW 9324 "clock report: $::env(TILE_SLOW_LIB) has no ${side}_clock_tree_path; set TILE_INSERTION_PS"
    }
    lappend insertion [expr { double($value) * [clock_report::late_derate] }]
  }
  if { [lindex $insertion 0] > [lindex $insertion 1] } {
    utl::error FLW 9327 "clock report: the tile's min_clock_tree_path exceeds its max_clock_tree_path"
  }
  return $insertion
}

proc clock_report::is_buffer {inst} {
  return [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]
}

proc clock_report::output_net {inst} {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Input pins at the ends of the buffer tree below a net. The tree builder's
# dummy loads, buffers with no output net, are left out.
proc clock_report::sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { ![clock_report::is_buffer $inst] } {
      lappend found $iterm
    } elseif { [clock_report::output_net $inst] != "NULL" } {
      lappend found {*}[clock_report::sinks [clock_report::output_net $inst]]
    }
  }
  return $found
}

# Roots of the groups: {kind instance input_pin}
proc clock_report::roots {} {
  set block [ord::get_db_block]
  set found {}
  foreach inst [$block getInsts] {
    if { [string match clock_branch_* [$inst getName]] } {
      lappend found [list tile $inst A]
    }
  }
  set register_tap [$block findInst clock_tap_registers]
  set gate_tap [$block findInst clock_tap_gates]
  if { $register_tap == "NULL" || $gate_tap == "NULL" } {
    utl::error FLW 9322 "clock report: the clock taps of clock_tree.tcl are missing"
  }
  lappend found [list registers $register_tap A]
  foreach iterm [clock_report::sinks [clock_report::output_net $gate_tap]] {
    lappend found [list gate [$iterm getInst] [[$iterm getMTerm] getName]]
  }
  return $found
}

# Late rising arrival of core_clk at a pin, in ps
proc clock_report::arrival {iterm} {
  set pin [get_pins [$iterm getName]]
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set latest ""
  while { [$paths has_next] } {
    set path [$paths next]
    if { ![regexp {^\S+ (\S+) \S+ (\S+) ([v^])} [$path tag] -> corner clock mark] } {
      continue
    }
    if { $corner ne $clock_report::corner || $clock ne "core_clk" || $mark ne "^" } {
      continue
    }
    set time [sta::time_sta_ui [$path arrival]]
    if { $latest eq "" || $time > $latest } {
      set latest $time
    }
  }
  $paths finish
  if { $latest eq "" } {
    utl::error FLW 9320 "clock report: no core_clk arrival at [$iterm getName]"
  }
  return $latest
}

proc clock_report::summary {times} {
  set count [llength $times]
  if { $count == 0 } {
    return [dict create count 0 mean 0.0 min 0.0 max 0.0]
  }
  return [dict create count $count mean [expr { [tcl::mathop::+ {*}$times] / $count }] \
            min [tcl::mathfunc::min {*}$times] max [tcl::mathfunc::max {*}$times]]
}

# Arrivals of every group, as a list of {kind instance pin times}
proc clock_report::measure {tile_insertion} {
  sta::worst_slack_cmd max
  set found {}
  foreach root [clock_report::roots] {
    lassign $root kind inst pin
    set times {}
    set net [clock_report::output_net $inst]
    if { $net != "NULL" } {
      foreach iterm [clock_report::sinks $net] {
        set time [clock_report::arrival $iterm]
        if { $kind eq "tile" } {
          lassign $tile_insertion earliest latest
          lappend times [expr { $time + $earliest }] [expr { $time + $latest }]
        } else {
          lappend times $time
        }
      }
    }
    lappend found [list $kind $inst $pin $times]
  }
  return $found
}

# Write every group, the kinds, and insertion and skew over all sinks
proc clock_report::write {path tile_insertion} {
  set groups [clock_report::measure $tile_insertion]
  set report [open $path w]
  puts $report [format "# core_clk late arrival (ps) at corner %s; tiles at their clock pin plus %.1f and %.1f ps" \
    $clock_report::corner {*}$tile_insertion]
  puts $report [format "%-10s %6s %8s %8s %8s  %s" kind count mean min max root]
  set kinds [dict create]
  set all {}
  foreach group $groups {
    lassign $group kind inst pin times
    if { [llength $times] == 0 } {
      continue
    }
    set summary [clock_report::summary $times]
    puts $report [format "%-10s %6d %8.1f %8.1f %8.1f  %s" $kind [dict get $summary count] \
      [dict get $summary mean] [dict get $summary min] [dict get $summary max] [$inst getName]]
    dict lappend kinds $kind {*}$times
    lappend all {*}$times
  }
  puts $report ""
  dict for {kind times} $kinds {
    set summary [clock_report::summary $times]
    puts $report [format "%-10s %6d %8.1f %8.1f %8.1f" $kind [dict get $summary count] \
      [dict get $summary mean] [dict get $summary min] [dict get $summary max]]
  }
  set summary [clock_report::summary $all]
  set insertion [dict get $summary max]
  set skew [expr { $insertion - [dict get $summary min] }]
  puts $report [format "insertion_ps %.1f" $insertion]
  puts $report [format "skew_ps %.1f" $skew]
  close $report
  utl::info FLW 9321 [format "clock report: insertion %.1f ps, skew %.1f ps over %d core_clk sinks (%s)" \
    $insertion $skew [llength $all] [file tail $path]]
}

# Worst slacks and paths of each corner
proc clock_report::timing {stem} {
  set corners [expr { [info exists ::env(CORNERS)] ? $::env(CORNERS) : "default" }]
  set summary [open ${stem}_timing.txt w]
  foreach corner $corners {
    foreach {side name} {max setup min hold} {
      sta::redirect_string_begin
      report_checks -path_delay $side -scenes $corner -format slack_only -digits 1
      set text [sta::redirect_string_end]
      set slacks {}
      foreach line [split $text "\n"] {
        if { [regexp {^(.*\S)\s+(-?[0-9]+\.[0-9]+)$} $line -> group slack] } {
          lappend slacks $slack
          puts $summary "$corner $name [string map {" " _} $group] $slack"
        }
      }
      if { [llength $slacks] == 0 } {
        utl::error FLW 9323 "clock report: no $name slack at corner $corner"
      }
      puts $summary "$corner $name worst [tcl::mathfunc::min {*}$slacks]"
    }
  }
  close $summary
  report_checks -path_delay max -scenes [lindex $corners 0] -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap input_pin fanout} -digits 1 > ${stem}_setup.rpt
  report_checks -path_delay min -scenes [lindex $corners end] -group_path_count 10 -endpoint_path_count 1 \
    -digits 1 > ${stem}_hold.rpt
  report_clock_skew > ${stem}_skew.rpt
}
