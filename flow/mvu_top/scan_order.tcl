# Top scan chain order after the clock tree

# Each core_clk chain keeps its flops but visits them in windows of clock
# arrival, from the latest window to the earliest, so that a shift path
# launches at most one window before the flop it feeds is clocked. Ordered
# by location alone, neighbours in a chain sat up to 50 ps apart in either
# direction, and hold repair found 5,280 endpoints, most of them scan
# inputs. The reg_clk chain keeps its order.

namespace eval scan_order {
  variable chains {32 33 34 35 36 37 38}
  variable register_chain 39
  variable buffers [dict create]
  variable window 25.0
  variable first_stages {*first_stage*}
}

# Flops of a chain in shift order, through any buffer on the way
proc scan_order::members {index} {
  set members {}
  set net [scan::input_net "scan_in\[$index\]"]
  while { 1 } {
    set next ""
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [[$iterm getMTerm] getName] eq "SI" } {
        set next $inst
        break
      }
      if { [scan::is_buffer $inst] && [[$inst findITerm Y] getNet] != "NULL" } {
        set found [scan_order::follow [[$inst findITerm Y] getNet]]
        if { $found ne "" } {
          dict set scan_order::buffers [$inst getName] 1
          set next $found
          break
        }
      }
    }
    if { $next eq "" } {
      break
    }
    lappend members $next
    set net [scan::output_net $next]
  }
  return $members
}

# Scan flop behind a chain of buffers, or ""
proc scan_order::follow {net} {
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [[$iterm getMTerm] getName] eq "SI" } {
      return $inst
    }
    if { [scan::is_buffer $inst] && [[$inst findITerm Y] getNet] != "NULL" } {
      set found [scan_order::follow [[$inst findITerm Y] getNet]]
      if { $found ne "" } {
        dict set scan_order::buffers [$inst getName] 1
        return $found
      }
    }
  }
  return ""
}

# Remove the buffers that the old order passed through and that now drive
# nothing
proc scan_order::remove_dead_buffers {} {
  variable buffers
  set removed 0
  set changed 1
  while { $changed } {
    set changed 0
    foreach name [dict keys $buffers] {
      set inst [[scan::block] findInst $name]
      if { $inst == "NULL" } {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      set loads [llength [$output getBTerms]]
      foreach iterm [$output getITerms] {
        incr loads [$iterm isInputSignal]
      }
      if { $loads > 0 } {
        continue
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      dict unset buffers $name
      incr removed
      set changed 1
    }
  }
  return $removed
}

# Order and connect every core_clk chain, with arrivals brought up to date
sta::worst_slack_cmd max
set block [scan::block]
set dbu [$block getDbUnitsPerMicron]
set orders [dict create]
foreach index $scan_order::chains {
  set members [scan_order::members $index]
  if { [llength $members] == 0 } {
    utl::error FLW 9401 "scan order: chain $index has no flops"
  }

  # Sort the flops into windows of clock arrival, latest first, and walk
  # each window along the strip, turning at its ends. A 25-ps window at the
  # slow corner is about 15 ps at the fast one, within the 25 ps that a
  # scan flop's clock-to-output leaves over its scan input's hold and the
  # hold margin.
  set flops {}
  foreach inst $members {
    set box [$inst getBBox]
    lappend flops [list $inst [expr { [$box yMin] / double($dbu) }] [clock_report::arrival [$inst findITerm CLK]]]
  }
  set latest [tcl::mathfunc::max {*}[lmap flop $flops { lindex $flop 2 }]]
  set windows [dict create]
  foreach flop $flops {
    dict lappend windows [expr { int(($latest - [lindex $flop 2]) / $scan_order::window) }] $flop
  }
  set order {}
  set upward 0
  foreach window [lsort -integer [dict keys $windows]] {
    set walk [lsort -real [expr { $upward ? "-increasing" : "-decreasing" }] -index 1 [dict get $windows $window]]
    lappend order {*}[lmap flop $walk { lindex $flop 0 }]
    set upward [expr { !$upward }]
  }

  # Keep a synchronizer's first stage off the end of the chain
  foreach pattern $scan_order::first_stages {
    if { [string match $pattern [[lindex $order end] getName]] } {
      set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
    }
  }

  # Connect the chain in the new order
  foreach inst $order {
    [$inst findITerm SI] disconnect
  }
  set previous [scan::input_net "scan_in\[$index\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [scan::output_net $inst]
  }
  scan::drive_output "scan_out\[$index\]" $previous

  dict set orders $index $order
  utl::info FLW 9402 [format "scan order: chain %d: %d flops in %d windows from %.1f ps down" \
    $index [llength $order] [dict size $windows] $latest]
}

# Write the chains in shift order over the placement's report, which the
# shift simulation reads
dict set orders $scan_order::register_chain [scan_order::members $scan_order::register_chain]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "# chain, length, first and last flop, then the chain in shift order"
foreach index [lsort -integer [dict keys $orders]] {
  set order [dict get $orders $index]
  puts $report "chain $index [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
}
close $report
utl::info FLW 9403 "scan order: removed [scan_order::remove_dead_buffers] buffers left without loads"
