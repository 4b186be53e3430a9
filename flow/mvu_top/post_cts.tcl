# Top clock balance and timing repair after the tree

source $::env(TOP_FLOW_DIR)/clock_report.tcl

namespace eval clock_tree {
  variable pad_cell $::env(CLOCK_PAD_CELL)
  variable tile_insertion [clock_report::tile_insertion]
}
utl::info FLW 9316 [format "clock tree: tiles' internal insertion %.1f to %.1f ps" {*}$clock_tree::tile_insertion]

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

# Spread the clock gates that the tree builder left in a knot. It moves
# each gate to the centre of the registers that the gate drives, so gates
# whose registers share one region (the register file's 32 entries,
# interleaved over the same 45 um) land on one spot, with every tree's root
# buffer beside its gate. Give each gate a slot of its own on a
# CLOCK_GATE_PITCH grid, the free slot nearest to where it stands, outside
# the macros, and move its tree's root buffer beside it. The balance pads
# below then stand at the gates, and detailed placement legalizes all.
proc clock_tree::gate_slots {gates pitch} {
  set block [clock_tree::block]
  set core [$block getCoreArea]
  set x0 [clock_tree::um [$core xMin]]
  set y0 [clock_tree::um [$core yMin]]
  set x1 [clock_tree::um [$core xMax]]
  set y1 [clock_tree::um [$core yMax]]
  set blocked {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend blocked [list [expr { [clock_tree::um [$box xMin]] - 3.0 }] [expr { [clock_tree::um [$box yMin]] - 3.0 }] \
                            [expr { [clock_tree::um [$box xMax]] + 3.0 }] [expr { [clock_tree::um [$box yMax]] + 3.0 }]]
    }
  }
  set taken [dict create]
  set moved 0
  foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
    set box [$gate getBBox]
    set gx [clock_tree::um [expr { ([$box xMin] + [$box xMax]) / 2 }]]
    set gy [clock_tree::um [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    set ci [expr { int(round(($gx - $x0) / $pitch)) }]
    set cj [expr { int(round(($gy - $y0) / $pitch)) }]
    set best ""
    set found -1
    for {set ring 0} {$ring < 20 && $best eq ""} {incr ring} {
      set found $ring
      set best_distance 1e9
      for {set i [expr { $ci - $ring }]} {$i <= $ci + $ring} {incr i} {
        for {set j [expr { $cj - $ring }]} {$j <= $cj + $ring} {incr j} {
          if { max(abs($i - $ci), abs($j - $cj)) != $ring || [dict exists $taken "$i,$j"] } {
            continue
          }
          set x [expr { $x0 + $i * $pitch }]
          set y [expr { $y0 + $j * $pitch }]
          if { $x < $x0 + 1.0 || $x > $x1 - 1.0 || $y < $y0 + 1.0 || $y > $y1 - 1.0 } {
            continue
          }
          set free 1
          foreach area $blocked {
            lassign $area bx0 by0 bx1 by1
            if { $x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1 } {
              set free 0
              break
            }
          }
          if { !$free } {
            continue
          }
          set distance [expr { hypot($x - $gx, $y - $gy) }]
          if { $distance < $best_distance } {
            set best_distance $distance
            set best [list $i $j $x $y]
          }
        }
      }
    }
    if { $best eq "" } {
      utl::error FLW 9317 "clock tree: no free slot for [$gate getName] within 20 pitches"
    }
    lassign $best i j x y
    dict set taken "$i,$j" 1
    if { $found > 0 } {
      set master [$gate getMaster]
      $gate setLocation [clock_tree::dbu [expr { $x - [clock_tree::um [$master getWidth]] / 2 }]] \
        [clock_tree::dbu [expr { $y - [clock_tree::um [$master getHeight]] / 2 }]]
      incr moved
      # The tree's root buffer, if the gate drives one alone, goes beside it
      set gated [[$gate findITerm GCLK] getNet]
      if { $gated != "NULL" } {
        set loads {}
        foreach iterm [$gated getITerms] {
          if { [$iterm isInputSignal] } {
            lappend loads [$iterm getInst]
          }
        }
        if { [llength $loads] == 1 && [clock_report::is_buffer [lindex $loads 0]] } {
          set root [lindex $loads 0]
          $root setLocation [clock_tree::dbu [expr { $x + [clock_tree::um [$master getWidth]] / 2 }]] \
            [clock_tree::dbu [expr { $y - [clock_tree::um [$master getHeight]] / 2 }]]
        }
      }
    }
  }
  return $moved
}
set gate_insts {}
foreach inst [$block getInsts] {
  if { [regexp {^ICG} [[$inst getMaster] getName]] } {
    lappend gate_insts $inst
  }
}
set moved [clock_tree::gate_slots $gate_insts $::env(CLOCK_GATE_PITCH)]
utl::info FLW 9318 [format "clock tree: %d of %d clock gates moved to a slot of their own on a %.2f-um grid" \
  $moved [llength $gate_insts] $::env(CLOCK_GATE_PITCH)]

# Split the leaves that gather registers far apart. The tree builder
# clusters sinks by its buffers' load, and some leaves reached over 100 um,
# or stood 90 um from their registers, which slewed their clock pins at up
# to 88 ps at TT. A leaf whose sinks span more than CLOCK_LEAF_SPAN_UM (half
# perimeter) is cut at its widest gap, up to three times, and a leaf buffer
# that stands that far from its sinks moves to their centre.
source $::env(TOP_FLOW_DIR)/clock_leaves.tcl
proc clock_tree::leaves {} {
  set leaves {}
  foreach net [[clock_tree::block] getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![clock_report::is_buffer [$driver getInst]] } {
      continue
    }
    set registers 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential] } {
        incr registers
      }
    }
    if { $registers > 0 } {
      lappend leaves $net
    }
  }
  return $leaves
}
set split 0
for {set pass 0} {$pass < 3} {incr pass} {
  set wide {}
  foreach net [clock_tree::leaves] {
    set points [clock_leaves::sink_points $net]
    if { [llength $points] > 1 && [clock_leaves::span $points] > $::env(CLOCK_LEAF_SPAN_UM) } {
      lappend wide $net
    }
  }
  if { [llength $wide] == 0 } {
    break
  }
  foreach net $wide {
    if { [clock_leaves::split $net clock_leaf_split] ne "" } {
      incr split
    }
  }
}
set moved 0
foreach net [clock_tree::leaves] {
  set points [clock_leaves::sink_points $net]
  set driver [$net getFirstOutput]
  lassign [$driver getAvgXY] ok x y
  if { [clock_leaves::span [concat $points [list [list $driver $x $y]]]] > $::env(CLOCK_LEAF_SPAN_UM) } {
    clock_leaves::place_at_centre [$driver getInst] $points
    incr moved
  }
}
utl::info FLW 9319 "clock tree: $split leaves split in $pass passes, $moved leaf buffers moved to their sinks"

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
      # and only with gates on the same net within the same CLOCK_PAD_SHARE_UM square
      set box [$inst getBBox]
      set cell "[expr { int(floor([clock_tree::um [$box xMin]] / $::env(CLOCK_PAD_SHARE_UM))) }],[expr { int(floor([clock_tree::um [$box yMin]] / $::env(CLOCK_PAD_SHARE_UM))) }]"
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
# with scan_mode free as at placement (pre_resize.tcl), then setup and hold
# at both corners with scan_mode at 0 again (repair.tcl), and legalize
unset_case_analysis [get_ports scan_mode]
repair_design_helper
set_case_analysis 0 [get_ports scan_mode]
source $::env(TOP_FLOW_DIR)/repair.tcl
repair_timing_by_class
detailed_placement
check_placement -verbose
clock_tree::update
clock_report::write $::env(REPORTS_DIR)/4_clock_tree_repaired.txt $clock_tree::tile_insertion
clock_report::timing $::env(REPORTS_DIR)/4_cts
