# Top scan chain order after the clock tree

# Each core_clk chain keeps its flops but visits them clock leaf by clock
# leaf, in the order of the clock tree above the leaves. A shift path then
# mostly joins two flops on one leaf, or on two leaves of one buffer, whose
# clock paths share all but their last stage. Ordered by location alone,
# neighbours in a chain often hung below different clock gates, where the
# 5% derate on the unshared clock path alone broke hold, and repair after
# the tree found 5,280 failing endpoints, most of them scan inputs. The
# reg_clk chain keeps its order.

namespace eval scan_order {
  variable chains {32 33 34 35 36 37 38}
  variable register_chain 39
  variable buffers [dict create]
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

# Drivers above a clock net, root first, through buffers and clock gates;
# the leaf's own driver is left out, so that siblings share a path
proc scan_order::tree_path {net} {
  set path {}
  set net [scan_order::parent_net $net]
  while { $net != "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set path [linsert $path 0 [[$driver getInst] getName]]
    set net [scan_order::parent_net $net]
  }
  return [join $path " "]
}

# Clock net above the driver of a clock net, or NULL at a port or a tap
proc scan_order::parent_net {net} {
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    return "NULL"
  }
  set inst [$driver getInst]
  foreach pin {A CLK} {
    set input [$inst findITerm $pin]
    if { $input != "NULL" && [$input getNet] != "NULL" } {
      return [$input getNet]
    }
  }
  return "NULL"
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

  # Group the flops by clock leaf, and walk the leaves in the order of the
  # tree above them, siblings along the strip, so that neighbours in the
  # chain share as much of their clock path as possible
  set leaves [dict create]
  foreach inst $members {
    set box [$inst getBBox]
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [list $inst [expr { [$box yMin] / double($dbu) }]]
  }
  set keyed {}
  dict for {leaf flops} $leaves {
    set height [expr { [tcl::mathop::+ {*}[lmap flop $flops { lindex $flop 1 }]] / [llength $flops] }]
    lappend keyed [list [scan_order::tree_path [$block findNet $leaf]] $height [lsort -real -index 1 $flops]]
  }
  set order {}
  foreach leaf [lsort -index 0 [lsort -real -index 1 $keyed]] {
    lappend order {*}[lmap flop [lindex $leaf 2] { lindex $flop 0 }]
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
  utl::info FLW 9402 "scan order: chain $index: [llength $order] flops over [dict size $leaves] clock leaves"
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
