# Top clock trunk and tap nets

namespace eval clock_tree {
  variable trunk_cell $::env(CLOCK_TRUNK_CELL)
  variable branch_cell $::env(CLOCK_BRANCH_CELL)
  variable tap_cell $::env(CLOCK_TAP_CELL)
  variable trunk_step $::env(CLOCK_TRUNK_STEP)
  variable tile_master $::env(TILE_MASTER)
  variable trunk_nets {}
  variable memory_pins {}
}

proc clock_tree::block {} {
  return [ord::get_db_block]
}

proc clock_tree::um {value} {
  return [ord::dbu_to_microns $value]
}

proc clock_tree::dbu {value} {
  return [ord::microns_to_dbu $value]
}

# Net of the port that an SDC clock is defined on
proc clock_tree::clock_net {clock} {
  set sources [get_property [get_clocks $clock] sources]
  if { [llength $sources] != 1 } {
    utl::error FLW 9301 "clock tree: $clock must have exactly one source port"
  }
  set port [[clock_tree::block] findBTerm [get_full_name [lindex $sources 0]]]
  if { $port == "NULL" || [$port getNet] == "NULL" } {
    utl::error FLW 9302 "clock tree: the source of $clock is not a connected port"
  }
  return [$port getNet]
}

proc clock_tree::pin_centre {port} {
  set box [[lindex [$port getBPins] 0] getBBox]
  return [list [clock_tree::um [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
            [clock_tree::um [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

proc clock_tree::iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [clock_tree::um [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
            [clock_tree::um [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

# Buffer at (x, y) um from net "input" to a new net; detailed placement
# legalizes it later
proc clock_tree::add_buffer {cell name input x y} {
  set block [clock_tree::block]
  set master [[ord::get_db] findMaster $cell]
  if { $master == "NULL" } {
    utl::error FLW 9303 "clock tree: no master $cell"
  }
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  set x [expr { $x - [clock_tree::um [$master getWidth]] / 2 }]
  set y [expr { $y - [clock_tree::um [$master getHeight]] / 2 }]
  $inst setLocation [clock_tree::dbu $x] [clock_tree::dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_tree::output_net {inst} {
  return [[$inst findITerm Y] getNet]
}

proc clock_tree::move {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# Find the tiles and the geometry of the trunk
set block [clock_tree::block]
set core_net [clock_tree::clock_net core_clk]
set register_net [clock_tree::clock_net reg_clk]
set core_port [lindex [$core_net getBTerms] 0]

set tiles {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == $clock_tree::tile_master } {
    lappend tiles $inst
  }
}
if { [llength $tiles] != 4 } {
  utl::error FLW 9304 "clock tree: expected 4 instances of $clock_tree::tile_master, found [llength $tiles]"
}

set die [$block getDieArea]
set die_centre_x [clock_tree::um [expr { ([$die xMin] + [$die xMax]) / 2 }]]
set west_east {}
set south_top {}
set north_bottom {}
foreach tile $tiles {
  set box [$tile getBBox]
  if { [clock_tree::um [$box xMax]] < $die_centre_x } {
    lappend west_east [clock_tree::um [$box xMax]]
  } else {
    set east_west [clock_tree::um [$box xMin]]
  }
  if { [clock_tree::um [$box yMin]] < [clock_tree::um [expr { ([$die yMin] + [$die yMax]) / 2 }]] } {
    lappend south_top [clock_tree::um [$box yMax]]
  } else {
    lappend north_bottom [clock_tree::um [$box yMin]]
  }
}
set spine_west [tcl::mathfunc::max {*}$west_east]
set channel_south [tcl::mathfunc::max {*}$south_top]
set channel_north [tcl::mathfunc::min {*}$north_bottom]
set centre_x [expr { ($spine_west + $east_west) / 2 }]
set centre_y [expr { ($channel_south + $channel_north) / 2 }]
lassign [clock_tree::pin_centre $core_port] trunk_x pin_y
utl::info FLW 9305 [format "clock tree: pin at (%.3f, %.3f), mid channel %.3f to %.3f um, centre (%.3f, %.3f)" \
  $trunk_x $pin_y $channel_south $channel_north $centre_x $centre_y]

# Sort the loads of core_clk
set tile_pins {}
set gate_pins {}
set register_pins {}
foreach iterm [$core_net getITerms] {
  if { ![$iterm isInputSignal] } {
    continue
  }
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if { [$master getName] == $clock_tree::tile_master } {
    lappend tile_pins $iterm
  } elseif { [$master isBlock] } {
    lappend clock_tree::memory_pins [list [$inst getName] [[$iterm getMTerm] getName]]
  } elseif { [regexp {^ICG} [$master getName]] } {
    lappend gate_pins $iterm
  } elseif { [$master isSequential] } {
    lappend register_pins $iterm
  } else {
    utl::error FLW 9306 "clock tree: [$inst getName] ([$master getName]) on core_clk is neither a register, a clock gate nor a macro"
  }
}
utl::info FLW 9307 "clock tree: core_clk drives [llength $tile_pins] tiles, [llength $clock_tree::memory_pins] memory pins, [llength $gate_pins] clock gates and [llength $register_pins] registers"

# Place a trunk buffer where the trunk enters the mid channel, then one
# every CLOCK_TRUNK_STEP um east along it, and the centre buffer
set previous $core_net
set length [expr { $centre_x - $trunk_x }]
set stages [expr { max(1, int(ceil($length / $clock_tree::trunk_step))) }]
for {set stage 0} {$stage < $stages} {incr stage} {
  set x [expr { $trunk_x + $stage * $length / $stages }]
  set buffer [clock_tree::add_buffer $clock_tree::trunk_cell "clock_trunk_$stage" $previous $x $centre_y]
  lappend clock_tree::trunk_nets $previous
  set previous [clock_tree::output_net $buffer]
}
set trunk_net $previous
set centre [clock_tree::add_buffer $clock_tree::trunk_cell clock_centre $trunk_net $centre_x $centre_y]
lappend clock_tree::trunk_nets $trunk_net
set centre_net [clock_tree::output_net $centre]
lappend clock_tree::trunk_nets $centre_net

# Give each tile clock pin a branch buffer beside it. The branches are
# equal because the tiles are mirror images about the centre.
foreach iterm $tile_pins {
  set tile [$iterm getInst]
  lassign [clock_tree::iterm_centre $iterm] x y
  set x [expr { $x < $centre_x ? $x + 1.0 : $x - 1.0 }]
  set branch [clock_tree::add_buffer $clock_tree::branch_cell "clock_branch_[$tile getName]" $centre_net $x $y]
  clock_tree::move $iterm [clock_tree::output_net $branch]
  lappend clock_tree::trunk_nets [clock_tree::output_net $branch]
  utl::info FLW 9308 [format "clock tree: branch to %s at (%.3f, %.3f), %.1f um from the centre" \
    [$tile getName] $x $y [expr { abs($x - $centre_x) + abs($y - $centre_y) }]]
}

# Resize every clock gate to CLOCK_GATE_CELL. The gates come from
# synthesis at the smallest size, which takes up to 130 ps to drive the root
# of a tree of a few hundred registers.
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
foreach iterm $gate_pins {
  [$iterm getInst] swapMaster $gate_master
}

# Give each group of a clock gate's registers a gate of its own where they
# lie more than CLOCK_GATE_SPAN_UM apart, and place every gate at the centre
# of its registers. In run area_r10_top the dequantizers' gate drove
# registers 126 um apart, north and south of the loop, and the tree builder
# hung the southern two on a northern branch: that leaf read 71 ps later at
# global route than at the tree, and the skew rose to 125 ps.
source $::env(TOP_FLOW_DIR)/clock_leaves.tcl
set copies 0
set gate_roots [dict create]
set queue $gate_pins
while { [llength $queue] > 0 } {
  set queue [lassign $queue iterm]
  set gate [$iterm getInst]
  set gated [[$gate findITerm GCLK] getNet]
  if { $gated == "NULL" } {
    continue
  }
  set points [clock_leaves::sink_points $gated]
  if { [llength $points] < 2 || [clock_leaves::span $points] <= $::env(CLOCK_GATE_SPAN_UM) } {
    clock_leaves::place_at_centre $gate $points
    continue
  }

  # Cut the registers at the widest gap along the longer side
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                   >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2 }]
  set points [lsort -integer -index $axis $points]
  set cut 1
  set widest -1
  for {set i 1} {$i < [llength $points]} {incr i} {
    set gap [expr { [lindex $points $i $axis] - [lindex $points [expr { $i - 1 }] $axis] }]
    if { $gap > $widest } {
      set widest $gap
      set cut $i
    }
  }
  set far [lrange $points $cut end]

  # Copy the gate, with the same clock, enable and test enable, for the far group
  # A copy is named after the gate that synthesis made, not after the copy
  # that it was cut from, so that names stay one level deep
  set root [expr { [dict exists $gate_roots [$gate getName]] ? [dict get $gate_roots [$gate getName]] : $gate }]
  set copy [odb::dbInst_create $block [$gate getMaster] "[$root getName]_copy_$copies"]
  set output [odb::dbNet_create $block "[[[$root findITerm GCLK] getNet] getName]_copy_$copies"]
  dict set gate_roots [$copy getName] $root
  incr copies
  $output setSigType CLOCK
  foreach pin {CLK ENA SE} {
    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  [$copy findITerm GCLK] connect $output
  foreach point $far {
    set sink [lindex $point 0]
    $sink disconnect
    $sink connect $output
  }
  utl::info FLW 9331 [format "clock tree: %s split, %d registers move to %s (gap %.1f um)" \
    [$gate getName] [llength $far] [$copy getName] [ord::dbu_to_microns $widest]]
  lappend gate_pins [$copy findITerm CLK]
  lappend queue $iterm [$copy findITerm CLK]
}
utl::info FLW 9332 "clock tree: $copies clock gates copied, [llength $gate_pins] in all"

# Move the registers and the clock gates to two taps, so that the gated
# registers can be balanced against the free ones. The taps sit beside the
# centre buffer on its input net, because the clock gates and the trees
# below them take two stages more than the tile branches.
set register_tap [clock_tree::add_buffer $clock_tree::tap_cell clock_tap_registers $trunk_net $centre_x $centre_y]
set gate_tap [clock_tree::add_buffer $clock_tree::tap_cell clock_tap_gates $trunk_net $centre_x $centre_y]
foreach iterm $register_pins {
  clock_tree::move $iterm [clock_tree::output_net $register_tap]
}
foreach iterm $gate_pins {
  clock_tree::move $iterm [clock_tree::output_net $gate_tap]
}

# Take the memory clock pins off the tree until post_cts.tcl hangs them
# on the register tree
foreach entry $clock_tree::memory_pins {
  lassign $entry name pin
  [[$block findInst $name] findITerm $pin] disconnect
}

# Draw the trunk and branches at three times the minimum width and twice
# the minimum spacing. The deck refuses M6 and M7 wires whose width is an
# even multiple of the minimum (M6.W.3, M7.W.3), which twice the width was.
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach name {M6 M7} {
  set layer [$tech findLayer $name]
  lappend widths $name [clock_tree::um [expr { 3 * [$layer getWidth] }]]
  lappend spacings $name [clock_tree::um [expr { 2 * [$layer getSpacing] }]]
}
foreach {name width} $widths {
  set multiple [expr { round($width / [clock_tree::um [[$tech findLayer $name] getWidth]]) }]
  if { $width <= 0.640 && $multiple % 2 == 0 } {
    utl::error FLW 9325 "clock tree: trunk width $width um on $name is an even multiple of the minimum"
  }
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
foreach net $clock_tree::trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Hand the tree builder both taps, every gated net and reg_clk
set tap_nets [list [[clock_tree::output_net $register_tap] getName] [[clock_tree::output_net $gate_tap] getName]]
foreach iterm $gate_pins {
  set gated [[[$iterm getInst] findITerm GCLK] getNet]
  if { $gated != "NULL" } {
    lappend tap_nets [$gated getName]
  }
}
lappend tap_nets [$register_net getName]

# Pass -clk_nets as a plain string, not a Tcl list, because the tree builder
# splits it at spaces and reads the names as the database spells them. It
# also skips a net whose driver is one of its own buffer cells, so
# CLOCK_TAP_CELL must stay out of CLOCK_TREE_CELLS.
#
# The tree builder draws its nets at the default rule (-apply_ndr none). Its
# own rule, double spacing on every root net, put 172 nets on 86 rules, and
# the last passes of detailed routing worked on the register file's entry
# tree roots that it had drawn so (runs/route_r6_top.rst). The trunk and
# branches keep the rule above.
set ::env(CTS_ARGS) [list -clk_nets [join $tap_nets " "] -sink_clustering_enable \
  -buf_list $::env(CLOCK_TREE_CELLS) -apply_ndr none]
utl::info FLW 9309 "clock tree: [llength $clock_tree::trunk_nets] trunk nets, [llength $tap_nets] tap nets for the tree builder"

# Estimate clock wires on M5, where the tree is routed
set_wire_rc -clock -layer M5
