# Experiment, not used by the flow: static drop of the routed top with and
# without the ECO's extra M8 and M9 supply straps (runs/eco_r5_top.rst,
# "Supply straps").
#
# An OpenROAD session of its own, not sign-off's IR check: the memories
# draw the requirements' IR power (3 mW a 256x64 SRAM, 2 mW a smaller one),
# the other cells the power that OpenSTA gives them at the slow corner with
# its default activity, so absolute figures run higher than sign-off's and
# only the comparison between variants counts. Sources are the bump points
# of a bumps.toml on M9. The layers' sheet resistances (ohm a square) are
# those that sign-off's IR run sets. Run from build/mvu_top:
#
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=.../flow/mvu_top/config.mk CORNERS=slow \
#     run RUN_SCRIPT=.../flow/mvu_top/experiments/ir_straps.tcl
#
# with IR_NET (VDD), BUMPS (a bumps.toml), OUT (voltage file stem),
# IR_VARIANT (base, m8 or m89) and ECO_POWER (eco_power.tcl of commit 95df86a, since folded into pdn.tcl).
# The variant m89 needs a BUMPS written by bumps.py from a database that
# holds the extra M9 straps, since its pads then cover more straps: run it
# first with WRITE_DB set, then bumps.py on that database.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
                      M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401} {
  [$tech findLayer $layer] setResistance $ohms
}
source $::env(ECO_POWER)
switch $::env(IR_VARIANT) {
  base {}
  m8 { eco::add_layer_straps M8 M7 M9 }
  m89 { eco::add_power_straps }
  default { error "IR_VARIANT must be base, m8 or m89" }
}
# With WRITE_DB, write the database with the straps for bumps.py, and stop
if { [info exists ::env(WRITE_DB)] } {
  write_db $::env(WRITE_DB)
  exit
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master eq "fakeram_256x64" } {
    psm::set_inst_power $inst [sta::cmd_scene] 3e-3
  } elseif { $master in {fakeram7_128x64 fakeregfile_64x64} } {
    psm::set_inst_power $inst [sta::cmd_scene] 2e-3
  }
}

# The bump points of the net, as 0.2-um squares of one new pin on M9; the
# grid's own pins become plain wires
set source [open $::env(BUMPS)]
set inside 0
set points {}
foreach line [split [read $source] "\n"] {
  if { [string match "sources.$::env(IR_NET) = *" $line] } {
    set inside 1
  } elseif { $inside && [string trim $line] eq "\]" } {
    break
  } elseif { $inside && [regexp {\["M9", ([0-9.]+), ([0-9.]+)\]} $line -> x y] } {
    lappend points $x $y
  }
}
close $source
set net [$block findNet $::env(IR_NET)]
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
foreach {x y} $points {
  set x [ord::microns_to_dbu $x]
  set y [ord::microns_to_dbu $y]
  odb::dbBox_create $pin [$tech findLayer M9] [expr { $x - 100 }] [expr { $y - 100 }] \
    [expr { $x + 100 }] [expr { $y + 100 }]
}
$pin setPlacementStatus FIRM
puts "ir_straps: [expr { [llength $points] / 2 }] source points"
foreach other [$block getNets] {
  if { [$other getSigType] eq "POWER" } {
    set_pdnsim_net_voltage -net [$other getName] -voltage 0.7
  } elseif { [$other getSigType] eq "GROUND" } {
    set_pdnsim_net_voltage -net [$other getName] -voltage 0
  }
}
analyze_power_grid -net $::env(IR_NET) -voltage_file $::env(OUT).csv
