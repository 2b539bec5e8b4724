# Hand-off abstract and netlist, read in OpenROAD as integration reads them
# Usage: VIEWS=DIR PART=abstract|netlist KEEPOUT_UM=N openroad -exit -no_init scripts/check_views.tcl
# abstract: the LEF with the kit's technology LEF. Every signal pin lies on
#   an edge of the outline, the supply pins are on M9 alone, M1 to M7 carry
#   obstructions, and none of them enters the keep-out corner (north-east,
#   KEEPOUT_UM square). Writes the pin list for the netlist part.
# netlist: the routed netlist linked on the kit's cell and SRAM abstracts;
#   its ports are the abstract's pins.

foreach name {VIEWS PART KEEPOUT_UM} {
  if {![info exists ::env($name)]} {
    puts "check_views: FAIL, $name is not set"
    exit 1
  }
}
set views $::env(VIEWS)
set part $::env(PART)
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir /opt/orfs/flow/platforms/asap7
}
set failures 0
proc judge {ok what} {
  if {$ok} {
    puts "PASS $what"
  } else {
    puts "FAIL $what"
    incr ::failures
  }
}
set pin_list $views/check_views_pins.txt

if {$part eq "abstract"} {
  set lef $views/pilchard_dpl.lef
  if {![file readable $lef]} {
    puts "check_views: FAIL, cannot read $lef"
    exit 1
  }
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  read_lef $lef
  set master [[ord::get_db] findMaster pilchard_dpl]
  if {$master eq "NULL"} {
    puts "check_views: FAIL, no macro pilchard_dpl in $lef"
    exit 1
  }
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set width [$master getWidth]
  set height [$master getHeight]
  puts [format "check_views: abstract %s, %.3f x %.3f um" $lef [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]

  set signal 0
  set off_edge {}
  set supply_layers {}
  set supplies 0
  set names {}
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes $box
      }
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
      incr supplies
      foreach box $boxes {
        lappend supply_layers [[$box getTechLayer] getName]
      }
      if {![llength $boxes]} {
        lappend supply_layers none
      }
      continue
    }
    incr signal
    lappend names [$mterm getName]
    set on_edge [llength $boxes]
    foreach box $boxes {
      if {[$box xMin] > 0 && [$box yMin] > 0 && [$box xMax] < $width && [$box yMax] < $height} {
        set on_edge 0
      }
    }
    if {!$on_edge} {
      lappend off_edge [$mterm getName]
    }
  }
  judge [expr {$signal > 0 && [llength $off_edge] == 0}] \
    "$signal signal pins, [llength $off_edge] not on an edge[expr {[llength $off_edge] ? " ([lrange $off_edge 0 4])" : ""}]"
  set supply_layers [lsort -unique $supply_layers]
  judge [expr {$supplies == 2 && $supply_layers eq "M9"}] "$supplies supply pins, on [join $supply_layers {, }]"

  set keepout [expr {round($::env(KEEPOUT_UM) * $dbu)}]
  set corner_x [expr {$width - $keepout}]
  set corner_y [expr {$height - $keepout}]
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} {
      continue
    }
    set name [$layer getName]
    lappend obstructed $name
    if {$name in {M1 M2 M3 M4 M5 M6 M7} && [$box xMax] > $corner_x && [$box yMax] > $corner_y} {
      lappend in_corner $name
    }
  }
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    judge [expr {[info exists obstructed] && $layer in $obstructed}] "obstruction on $layer"
  }
  judge [expr {![info exists in_corner]}] \
    "no obstruction on M1 to M7 in the keep-out corner[expr {[info exists in_corner] ? " ([lsort -unique $in_corner])" : ""}]"
  set sink [open $pin_list w]
  puts $sink [lsort $names]
  close $sink
} elseif {$part eq "netlist"} {
  set netlist $views/pilchard_dpl.v
  foreach file [list $netlist $pin_list] {
    if {![file readable $file]} {
      puts "check_views: FAIL, cannot read $file"
      exit 1
    }
  }
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro {fakeram_256x128 fakeram_256x64} {
    read_lef $platform_dir/lef/$macro.lef
  }
  read_verilog $netlist
  link_design pilchard_dpl
  set block [ord::get_db_block]
  set names {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
      lappend names [$bterm getName]
    }
  }
  set source [open $pin_list]
  set pins [string trim [read $source]]
  close $source
  puts "check_views: netlist $netlist, [llength [$block getInsts]] instances"
  set macros 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      incr macros
    }
  }
  judge [expr {$macros == 6}] "$macros SRAM instances, 6 expected"
  judge [expr {[lsort $names] eq $pins}] "[llength $names] ports, the abstract's [llength $pins] pins"
} else {
  puts "check_views: FAIL, unknown part $part"
  exit 1
}

if {$failures} {
  puts "check_views: $part, $failures failed"
  exit 1
}
puts "check_views: $part, all passed"
