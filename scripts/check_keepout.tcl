# Process monitor keep-out at the north-east corner of the die
# Usage: DATABASE=FILE openroad -exit -no_init scripts/check_keepout.tcl

if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
} elseif {[info exists ::env(RESULTS_DIR)]} {
  set database $::env(RESULTS_DIR)/6_final.odb
} else {
  puts "check_keepout: FAIL, set DATABASE or RESULTS_DIR"
  exit 1
}
if {![file readable $database]} {
  puts "check_keepout: FAIL, cannot read $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
puts "check_keepout: $database"

set failures 0
proc judge {ok what} {
  if {$ok} {
    puts "PASS $what"
  } else {
    puts "FAIL $what"
    incr ::failures
  }
}

proc listed {found} {
  set text "[llength $found] found"
  if {[llength $found]} {
    append text ", first [lrange $found 0 2]"
  }
  return $text
}

# Corner
set size 24
set die [$block getDieArea]
if {[$die dx] <= 0 || [$die dy] <= 0} {
  puts "check_keepout: FAIL, the database has no die area"
  exit 1
}
set keepout_x [expr {[$die xMax] - $size * $dbu}]
set keepout_y [expr {[$die yMax] - $size * $dbu}]
set die_x [$die xMax]
set die_y [$die yMax]
puts [format "keep-out %.3f %.3f to %.3f %.3f um" \
  [expr {double($keepout_x) / $dbu}] [expr {double($keepout_y) / $dbu}] \
  [expr {double($die_x) / $dbu}] [expr {double($die_y) / $dbu}]]

# A shape that only touches the edge is outside.
proc inside_rect {x_min y_min x_max y_max} {
  return [expr {$x_max > $::keepout_x && $y_max > $::keepout_y
                && $x_min < $::die_x && $y_min < $::die_y}]
}

proc inside {box} {
  return [inside_rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc covers {box} {
  return [expr {[$box xMin] <= $::keepout_x && [$box yMin] <= $::keepout_y
                && [$box xMax] >= $::die_x && [$box yMax] >= $::die_y}]
}

set top_layer [$tech findLayer M7]
if {$top_layer eq "NULL"} {
  puts "check_keepout: FAIL, no layer M7 in the technology"
  exit 1
}
set top_level [$top_layer getRoutingLevel]

# Cut layers count up to the one below M7, whose shapes all sit in M1 to M7
# enclosures anyway.
proc signal_layer {layer} {
  if {[$layer getType] eq "CUT"} {
    set upper [$layer getUpperLayer]
    return [expr {$upper ne "NULL" && [$upper getRoutingLevel] <= $::top_level}]
  }
  set level [$layer getRoutingLevel]
  return [expr {$level >= 1 && $level <= $::top_level}]
}

# Layer names of the shapes of a wire or via that lie in the keep-out. Via
# boxes are stored about the via's origin.
proc shapes_inside {shape via} {
  if {$via eq "NULL"} {
    if {[inside $shape] && [signal_layer [$shape getTechLayer]]} {
      return [list [[$shape getTechLayer] getName]]
    }
    return {}
  }
  lassign [$shape getViaXY] x y
  set layers {}
  foreach box [$via getBoxes] {
    if {[inside_rect [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
           [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        && [signal_layer [$box getTechLayer]]} {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  return $layers
}

# Cells
set cells {}
foreach inst [$block getInsts] {
  if {[inside [$inst getBBox]]} {
    lappend cells [$inst getName]
  }
}
judge [expr {[llength $cells] == 0}] "no instance in the keep-out ([listed $cells])"

# Routed wires
set wire_shapes {}
set routed_nets 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed_nets
  set walker [odb::dbWirePathItr]
  $walker begin $wire
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set via NULL
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
      }
      foreach layer [shapes_inside $shape $via] {
        lappend wire_shapes "[$net getName] on $layer"
      }
    }
  }
}
puts "$routed_nets nets carry routing"
judge [expr {[llength $wire_shapes] == 0}] "no routed wire or via on M1 to M7 in the keep-out ([listed [lsort -unique $wire_shapes]])"

# Special wires
set special_shapes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![inside $sbox]} {
        continue
      }
      set via NULL
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
      }
      foreach layer [shapes_inside $sbox $via] {
        lappend special_shapes "[$net getName] on $layer"
      }
    }
  }
}
judge [expr {[llength $special_shapes] == 0}] "no special wire or via on M1 to M7 in the keep-out ([listed [lsort -unique $special_shapes]])"

# Pins and fill
set pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[inside $box] && [signal_layer [$box getTechLayer]]} {
        lappend pins [$bterm getName]
      }
    }
  }
}
judge [expr {[llength $pins] == 0}] "no pin on M1 to M7 in the keep-out ([listed $pins])"

set fills {}
foreach fill [$block getFills] {
  if {[inside [$fill getRect]] && [signal_layer [$fill getTechLayer]]} {
    lappend fills [[$fill getTechLayer] getName]
  }
}
judge [expr {[llength $fills] == 0}] "no metal fill on M1 to M7 in the keep-out ([listed $fills])"

# Blockages
set blocked 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [covers [$blockage getBBox]]} {
    set blocked 1
  }
}
judge $blocked "hard placement blockage over the keep-out"

for {set level 1} {$level <= $top_level} {incr level} {
  set layer [$tech findRoutingLayer $level]
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [covers $box]} {
      set covered 1
    }
  }
  judge $covered "routing blockage on [$layer getName] over the keep-out"
}

if {$failures} {
  puts "check_keepout: $failures failed"
  exit 1
}
puts "check_keepout: all passed"
