# Port buffers at their ports
#
# The flow puts a buffer on every port (buffer_ports, before global
# placement), and global placement then pulls each buffer to its loads. In
# run route_r6_top 44 of them stood over 100 um from their ports, up to
# 173 um: the scan inputs of the tiles' chains, which enter on the north
# edge and leave the top at the tiles' east edges, some register port data
# inputs and scan outputs. The port's own net then ran that far on the
# driver that the constraints assume at the port (a BUFx4), and the routed
# top broke the 320-ps slew limit at three of those buffers (344 ps at the
# scan_in[4] buffer at the slow corner).
#
# Move each port buffer beside its port, before design repair, so that the
# port drives one short net and the long net is the buffer's own, which
# design repair can buffer. Detailed placement legalizes the moved buffers.
# Sourced from pre_resize.tcl.

namespace eval port_buffers {}

# The port buffer on a port's net: the only cell pin on it, of a buffer
proc port_buffers::buffer_of {bterm} {
  set net [$bterm getNet]
  if { $net == "NULL" } {
    return ""
  }
  set iterms [$net getITerms]
  if { [llength $iterms] != 1 } {
    return ""
  }
  set inst [[lindex $iterms 0] getInst]
  set master [$inst getMaster]
  if { [$master isBlock] || ![string match "BUF*" [$master getName]] } {
    return ""
  }
  return $inst
}

# The centre of a hardened block's pin on the buffer's other net, or ""
proc port_buffers::block_pin_of {inst port_net} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || $net == $port_net || [$net getSigType] == "POWER"
         || [$net getSigType] == "GROUND" } {
      continue
    }
    foreach other [$net getITerms] {
      if { [[[$other getInst] getMaster] isBlock] } {
        set box [$other getBBox]
        return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
      }
    }
  }
  return ""
}

set port_buffers::block [ord::get_db_block]
set port_buffers::halfway 0
set port_buffers::dbu [$port_buffers::block getDbUnitsPerMicron]
set port_buffers::core [$port_buffers::block getCoreArea]
# Keep each buffer this far inside the core (um)
set port_buffers::inset 1.0
set port_buffers::moved 0
set port_buffers::farthest 0.0
foreach bterm [$port_buffers::block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$net getSigType] == "POWER" || [$net getSigType] == "GROUND" } {
    continue
  }
  set inst [port_buffers::buffer_of $bterm]
  if { $inst == "" } {
    continue
  }
  set box [$bterm getBBox]
  set port_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set port_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  # A buffer whose other net reaches a tile pin goes halfway between the
  # port and that pin: at the port, the long wire would run on the tile's
  # own output driver or input load, which design repair cannot buffer well
  # (run drt_load_r7_top: 355.6 ps on u_tile_0's scan_out[5] net)
  set block_pin [port_buffers::block_pin_of $inst $net]
  if { $block_pin ne "" } {
    lassign $block_pin pin_x pin_y
    set port_x [expr { ($port_x + $pin_x) / 2 }]
    set port_y [expr { ($port_y + $pin_y) / 2 }]
    incr port_buffers::halfway
  }
  set inset [expr { round($port_buffers::inset * $port_buffers::dbu) }]
  set master [$inst getMaster]
  set core $port_buffers::core
  set x [expr { min(max($port_x - [$master getWidth] / 2, [$core xMin] + $inset),
    [$core xMax] - $inset - [$master getWidth]) }]
  set y [expr { min(max($port_y - [$master getHeight] / 2, [$core yMin] + $inset),
    [$core yMax] - $inset - [$master getHeight]) }]
  lassign [$inst getLocation] old_x old_y
  set distance [expr { (abs($old_x - $x) + abs($old_y - $y)) / double($port_buffers::dbu) }]
  set port_buffers::farthest [expr { max($port_buffers::farthest, $distance) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr port_buffers::moved
}
utl::info FLW 9330 [format "port buffers: %d moved beside their ports (%d of them halfway to a tile pin), the farthest by %.1f um" \
  $port_buffers::moved $port_buffers::halfway $port_buffers::farthest]
if { $port_buffers::moved == 0 } {
  utl::error FLW 9331 "port buffers: no port buffer found"
}
