# Clock leaf splitting

namespace eval clock_leaves {
  variable count 0
}

proc clock_leaves::sink_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    if { !$ok } {
      set box [[$iterm getInst] getBBox]
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
    lappend points [list $iterm $x $y]
  }
  return $points
}

# Half perimeter of the points' bounding box, in um
proc clock_leaves::span {points} {
  if { [llength $points] == 0 } {
    return 0.0
  }
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  return [ord::dbu_to_microns [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                                        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]]
}

proc clock_leaves::place_at_centre {inst points} {
  set sx 0
  set sy 0
  foreach point $points {
    set sx [expr { $sx + [lindex $point 1] }]
    set sy [expr { $sy + [lindex $point 2] }]
  }
  set master [$inst getMaster]
  set x [expr { round($sx / [llength $points] - [$master getWidth] / 2.0) }]
  set y [expr { round($sy / [llength $points] - [$master getHeight] / 2.0) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Split a leaf net at the widest gap between its sinks along the longer side
# of their bounding box. A copy of the leaf buffer, on the same input net,
# takes the group farther from the driver; each buffer moves to its group's
# centre. Returns the new buffer, or "" if the net cannot be split.
proc clock_leaves::split {net prefix} {
  set block [ord::get_db_block]
  set driver [$net getFirstOutput]
  set points [clock_leaves::sink_points $net]
  if { $driver eq "NULL" || $driver eq "" || [llength $points] < 2 } {
    utl::warn FLW 9326 "clock leaves: net [$net getName] has no driver or fewer than two sinks; left as it is"
    return ""
  }
  set buffer [$driver getInst]
  set master [$buffer getMaster]
  if { ![regexp {^BUF} [$master getName]] } {
    utl::warn FLW 9327 "clock leaves: net [$net getName] is driven by [$master getName], not a buffer; left as it is"
    return ""
  }
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set axis [expr { $width >= $height ? 1 : 2 }]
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
  set near [lrange $points 0 [expr { $cut - 1 }]]
  set far [lrange $points $cut end]

  # Keep the group nearer to the driver on it
  lassign [$driver getAvgXY] ok dx dy
  set driver_coord [expr { $axis == 1 ? $dx : $dy }]
  if { abs($driver_coord - [lindex $far 0 $axis]) < abs($driver_coord - [lindex $near end $axis]) } {
    lassign [list $far $near] near far
  }

  set index $clock_leaves::count
  incr clock_leaves::count
  set copy [odb::dbInst_create $block $master "${prefix}_$index"]
  set output [odb::dbNet_create $block "${prefix}_${index}_net"]
  $output setSigType CLOCK
  [$copy findITerm A] connect [[$buffer findITerm A] getNet]
  [$copy findITerm Y] connect $output
  foreach point $far {
    set iterm [lindex $point 0]
    $iterm disconnect
    $iterm connect $output
  }
  clock_leaves::place_at_centre $buffer $near
  clock_leaves::place_at_centre $copy $far
  utl::info FLW 9328 [format "clock leaves: %s split: %d sinks stay on %s, %d move to %s (gap %.1f um)" \
    [$net getName] [llength $near] [$buffer getName] [llength $far] [$copy getName] [ord::dbu_to_microns $widest]]
  return $copy
}
