# Experiment, not used by the flow: the top's post-tree script with shared
# balance pads (runs/route_r5_top.rst, "Balance pads at the register file").
#
# It differs from flow/mvu_top/post_cts.tcl only in the balance loop: clock
# gates on one input net, in the same 10-um square, that ask for the same
# number of pads share one chain of pads at their centre, instead of a chain
# each at the gate. Run it on a copy of the placed top:
#
#   make TOP=$PWD/build/top_pad POST_CTS_TCL=$PWD/flow/mvu_top/experiments/post_cts_shared_pads.tcl do-top-cts
#
# after copying build/mvu_top/results (stages 1 to 3) and objects into
# build/top_pad.

# Top clock balance and timing repair after the tree

source $::env(TOP_FLOW_DIR)/clock_report.tcl

namespace eval clock_tree {
  variable pad_cell $::env(CLOCK_PAD_CELL)
  variable tile_insertion [clock_report::tile_insertion]
}
utl::info FLW 9316 [format "clock tree: tiles' internal insertion %.1f ps" $clock_tree::tile_insertion]

# Leaf nets below a tap: nets that drive at least one register
proc clock_tree::leaf_nets {net} {
  set leaves {}
  set below {}
  set drives_register 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { ![clock_report::is_buffer $inst] } {
      set drives_register 1
    } elseif { [[$inst findITerm Y] getNet] != "NULL" } {
      lappend below [[$inst findITerm Y] getNet]
    }
  }
  if { $drives_register } {
    lappend leaves $net
  }
  foreach child $below {
    lappend leaves {*}[clock_tree::leaf_nets $child]
  }
  return $leaves
}

proc clock_tree::driver_centre {net} {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [clock_tree::iterm_centre $iterm]
    }
  }
  utl::error FLW 9310 "clock tree: net [$net getName] has no driver"
}

# Put a pad buffer ahead of an instance's clock input, at the same place
proc clock_tree::pad_before {inst pin index} {
  set input [[$inst findITerm $pin] getNet]
  set box [$inst getBBox]
  set x [clock_tree::um [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  set y [clock_tree::um [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  set pad [clock_tree::add_buffer $clock_tree::pad_cell "clock_pad_$index" $input $x $y]
  clock_tree::move [$inst findITerm $pin] [clock_tree::output_net $pad]
  return $pad
}

# Put one pad buffer ahead of several instances' clock inputs, which share
# a net, at their centre
proc clock_tree::pad_shared {members index} {
  lassign [lindex $members 0] first first_pin
  set input [[$first findITerm $first_pin] getNet]
  set sum_x 0.0
  set sum_y 0.0
  foreach member $members {
    lassign $member inst pin
    set box [$inst getBBox]
    set sum_x [expr { $sum_x + ([$box xMin] + [$box xMax]) / 2.0 }]
    set sum_y [expr { $sum_y + ([$box yMin] + [$box yMax]) / 2.0 }]
  }
  set x [clock_tree::um [expr { round($sum_x / [llength $members]) }]]
  set y [clock_tree::um [expr { round($sum_y / [llength $members]) }]]
  set pad [clock_tree::add_buffer $clock_tree::pad_cell "clock_pad_$index" $input $x $y]
  foreach member $members {
    lassign $member inst pin
    clock_tree::move [$inst findITerm $pin] [clock_tree::output_net $pad]
  }
  return $pad
}

proc clock_tree::update {} {
  estimate_parasitics -placement
}

# Give each memory a leaf buffer of its own beside its clock pins, driven
# from the level above the nearest register leaf, so that the memory's pin
# and wire load no leaf that registers share
set block [clock_tree::block]
set register_tap [$block findInst clock_tap_registers]
set leaves [clock_tree::leaf_nets [clock_tree::output_net $register_tap]]
set memories [dict create]
foreach entry $clock_tree::memory_pins {
  lassign $entry name pin
  dict lappend memories $name $pin
}
set index 0
dict for {name pins} $memories {
  set inst [$block findInst $name]
  lassign [clock_tree::iterm_centre [$inst findITerm [lindex $pins 0]]] x y
  set best ""
  set best_distance 1e9
  foreach net $leaves {
    lassign [clock_tree::driver_centre $net] leaf_x leaf_y
    set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
    if { $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  set driver [[$best getFirstOutput] getInst]
  set parent [[$driver findITerm A] getNet]
  set x [expr { $x < [clock_tree::um [[$inst getBBox] xMin]] + 1.0 ? $x - 1.0 : $x + 1.0 }]
  set leaf [clock_tree::add_buffer $::env(CLOCK_MEMORY_CELL) "clock_memory_leaf_$index" $parent $x $y]
  incr index
  foreach pin $pins {
    [$inst findITerm $pin] connect [clock_tree::output_net $leaf]
  }
  utl::info FLW 9311 [format "clock tree: %s (%s) on a leaf buffer beside it, below %s" \
    $name [join $pins " "] [$parent getName]]
}

# Read the arrivals with the sign-off constraints and the tree built
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
clock_tree::update

# Balance every group to the latest one as the tree builder left them: the
# tile branches, the register tap and each clock gate. A group stands at
# the middle of its spread, so that the spread over all groups is as small
# as the widest group allows. Each round puts as many pad buffers ahead of
# a group's root as its lead asks for, rounded down unless it is within a
# quarter of a pad, so that no group passes the target by much. The first
# round pads the earliest group once, to measure a pad's delay.
set step 0.0
set pads 0
for {set round 0} {$round < $::env(CLOCK_PAD_ROUNDS)} {incr round} {
  set groups {}
  foreach group [clock_report::measure $clock_tree::tile_insertion] {
    lassign $group kind inst pin times
    if { [llength $times] > 0 } {
      set summary [clock_report::summary $times]
      lappend groups [list $inst $pin [expr { ([dict get $summary min] + [dict get $summary max]) / 2 }] $kind]
    }
  }
  set groups [lsort -real -index 2 $groups]
  if { $round == 0 } {
    lassign [lindex $groups end] latest pin target
    utl::info FLW 9315 [format "clock tree: latest group %s at %.1f ps" [$latest getName] $target]
    set groups [lrange $groups 0 0]
  }
  set padded 0
  set buckets [dict create]
  foreach group $groups {
    lassign $group inst pin middle kind
    set early [expr { $target - $middle }]
    set count [expr { $step == 0.0 ? 1 : int(floor($early / $step + 0.25)) }]
    if { $count > 0 } {
      # Only clock gates share pads; a tile branch or a tap keeps its own
      set net [[$inst findITerm $pin] getNet]
      # and only with gates on the same net within the same 10-um square
      set box [$inst getBBox]
      set cell "[expr { [$box xMin] / 10000 }],[expr { [$box yMin] / 10000 }]"
      set share [expr { $kind == "gate" ? "[$net getId]-$cell" : "[$net getId]-[$inst getId]" }]
      dict lappend buckets [list $share $count] [list $inst $pin]
    }
  }
  # Groups on one net that ask for the same count share one chain of pads
  dict for {key members} $buckets {
    set count [lindex $key 1]
    for {set index 0} {$index < $count} {incr index} {
      clock_tree::pad_shared $members $pads
      incr pads
    }
    incr padded [llength $members]
  }
  utl::info FLW 9312 [format "clock tree: round %d, target %.1f ps, %d groups padded, %d pads in all" \
    $round $target $padded $pads]
  if { $padded == 0 } {
    break
  }
  clock_tree::update
  if { $step == 0.0 } {
    lassign [lindex $groups 0] inst pin before
    set after [clock_report::summary [lindex [lsearch -inline -index 1 [clock_report::measure $clock_tree::tile_insertion] $inst] 3]]
    set step [expr { max(5.0, ([dict get $after min] + [dict get $after max]) / 2 - $before) }]
    utl::info FLW 9314 [format "clock tree: one %s adds %.1f ps" $clock_tree::pad_cell $step]
  }
}

# Source the constraints again so that the port budgets follow the tree
source $::env(TOP_SDC)
clock_tree::update
clock_report::write $::env(REPORTS_DIR)/4_clock_tree.txt $clock_tree::tile_insertion

# Order the scan chains by clock arrival
source $::env(PROJECT_ROOT)/flow/common/scan.tcl
source $::env(TOP_FLOW_DIR)/scan_order.tcl
clock_tree::update

# Repair slew and capacitance, which the tree and a freed scan_en can break,
# then setup and hold at both corners, and legalize
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
clock_tree::update
clock_report::write $::env(REPORTS_DIR)/4_clock_tree_repaired.txt $clock_tree::tile_insertion
clock_report::timing $::env(REPORTS_DIR)/4_cts
