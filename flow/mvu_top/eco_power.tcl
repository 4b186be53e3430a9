# Extra M8 and M9 supply straps, for the ECO on the routed top
#
# M8 and M9 carry only power, so straps added there after routing meet no
# signal wire. On each of them, each supply gets a second strap halfway
# between two of its own, joined by the grid's own via arrays to every strap
# of the same net that it crosses on the layers below and above. This halves
# the distance that a memory's current runs along the M7 and M8 straps, and
# puts a second strap of each net under every bump's pad.

namespace eval eco {}

proc eco::boxes_of {net} {
  set found [dict create M7 {} M8 {} M9 {}]
  set vias [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set via [$box getBlockVia]
        if { $via ne "NULL" } {
          set key "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
          if { ![dict exists $vias $key] } {
            dict set vias $key $via
          }
        }
        continue
      }
      set layer [[$box getTechLayer] getName]
      if { [dict exists $found $layer] } {
        dict lappend found $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [list $found $vias]
}

proc eco::clear_of {box others spacing} {
  lassign $box x0 y0 x1 y1
  foreach other $others {
    lassign $other a0 b0 a1 b1
    if { $x0 - $spacing < $a1 && $a0 < $x1 + $spacing && $y0 - $spacing < $b1 && $b0 < $y1 + $spacing } {
      return 0
    }
  }
  return 1
}

# Is a box taller than it is wide
proc eco::vertical {box} {
  lassign $box x0 y0 x1 y1
  return [expr { ($y1 - $y0) > ($x1 - $x0) }]
}

# Add the straps of one layer: each existing strap copied half a pitch over,
# where it stays inside the outermost strap and clear of every shape of that
# layer, with a via array at each crossing with a strap of the same net on
# the layers below and above
proc eco::add_layer_straps {layer below above} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set shapes [dict create]
  set taken {}
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      utl::error FLW 9420 "eco power: no net $name"
    }
    dict set shapes $name [eco::boxes_of $net]
    lappend taken {*}[dict get [lindex [dict get $shapes $name] 0] $layer]
  }
  set straps_added 0
  set vias_added 0
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    lassign [dict get $shapes $name] found vias
    set straps [dict get $found $layer]
    if { [llength $straps] < 2 } {
      utl::error FLW 9422 "eco power: $name has fewer than two $layer straps"
    }
    set vertical [eco::vertical [lindex $straps 0]]
    # Position along the axis across the straps: x for vertical straps
    set low [expr { $vertical ? 0 : 1 }]
    set high [expr { $low + 2 }]
    set straps [lsort -integer -index $low $straps]
    set pitch [expr { [lindex $straps 1 $low] - [lindex $straps 0 $low] }]
    set shift [expr { $pitch / 2 }]
    set spacing [expr { [lindex $straps 0 $high] - [lindex $straps 0 $low] }]
    set limit [lindex $straps end $high]
    set swire [odb::dbSWire_create $net ROUTED]
    set tech_layer [$tech findLayer $layer]
    foreach strap $straps {
      set box $strap
      lset box $low [expr { [lindex $strap $low] + $shift }]
      lset box $high [expr { [lindex $strap $high] + $shift }]
      if { [lindex $box $high] > $limit || ![eco::clear_of $box $taken $spacing] } {
        continue
      }
      lassign $box x0 y0 x1 y1
      odb::dbSBox_create $swire $tech_layer $x0 $y0 $x1 $y1 STRIPE
      lappend taken $box
      incr straps_added
      foreach other_layer [list $below $above] key [list "$below-$layer" "$layer-$above"] {
        if { $other_layer eq "" } {
          continue
        }
        if { ![dict exists $vias $key] } {
          utl::error FLW 9421 "eco power: $name has no $key via to copy"
        }
        set via [dict get $vias $key]
        foreach other [dict get $found $other_layer] {
          lassign $other a0 b0 a1 b1
          if { $vertical } {
            set crosses [expr { $a0 <= $x0 && $a1 >= $x1 && $b0 >= $y0 && $b1 <= $y1 }]
          } else {
            set crosses [expr { $a0 >= $x0 && $a1 <= $x1 && $b0 <= $y0 && $b1 >= $y1 }]
          }
          if { $crosses } {
            odb::dbSBox_create $swire $via [expr { (max($a0, $x0) + min($a1, $x1)) / 2 }] \
              [expr { (max($b0, $y0) + min($b1, $y1)) / 2 }] STRIPE
            incr vias_added
          }
        }
      }
    }
  }
  utl::info FLW 9423 "eco power: $straps_added $layer straps and $vias_added via arrays added"
}

# M9 first, so that the new M8 straps meet the new M9 straps too
proc eco::add_power_straps {} {
  eco::add_layer_straps M9 M8 ""
  eco::add_layer_straps M8 M7 M9
}
