# Detailed routing of the nets in route_nets, with every other net held

set block [ord::get_db_block]
foreach net $route_nets {
  if {[$net isSpecial]} {
    utl::error FLW 730 "net [$net getName] is special and can't be routed here"
  }
  set routed($net) 1
}

# Pin access
# The router's own pin access crashes on pins of special signal nets, so the
# access points are made first, with every net still regular, and reused.
pin_access

# Held nets as special wiring
# The router never rips up special wiring. A held net's wire is detached
# for the run and its shapes go in as special wiring, so that the same wire
# can be put back. Guides of a special net stop the router (DRT-0218), so
# they come out as well.
set held {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
# Deleting a dbWirePathItr from Tcl corrupts the heap, so one serves all nets.
set shapes [odb::dbWirePathItr]
foreach net [$block getNets] {
  if {[info exists routed($net)] || [$net isSpecial]} {
    continue
  }
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] \
      [$guide isJumper] [$guide isConnectedToTerm]]
  }
  $net clearGuides
  $net setSpecial
  set wire [$net getWire]
  set swire NULL
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net FIXED]
    $shapes begin $wire
    while {[$shapes getNextPath $path]} {
      while {[$shapes getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          odb::dbSBox_create $swire $via $x $y NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
      }
    }
    $wire detach
  }
  lappend held [list $net $wire $swire $guides]
}
utl::info FLW 731 "[llength $route_nets] nets to route, [llength $held] nets held"

# Routing
# Markers between held nets alone can't be repaired, and the router would
# spend all of its 64 iterations on them. Every iteration still visits the
# whole die: on run 007's database with 96 nets to route, the first had
# reached 10% after 5.6 minutes at 4 threads, with 14.5 GB. So the router
# stops after its first iteration, and the markers on routed nets are
# counted below.
detailed_route \
  -output_drc $route_nets_drc \
  -no_pin_access \
  -droute_end_iter 1 \
  -verbose 1

# Held nets back
# The router writes every special signal net out again as a regular wire,
# sometimes with patches added. That copy is dropped for the original.
foreach entry $held {
  lassign $entry net wire swire guides
  if {$swire ne "NULL"} {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  set copy [$net getWire]
  if {$copy ne "NULL"} {
    odb::dbWire_destroy $copy
  }
  if {$wire ne "NULL"} {
    $wire attach $net
  }
  foreach guide $guides {
    lassign $guide layer via_layer x1 y1 x2 y2 congested jumper connected
    set box [odb::Rect]
    $box init $x1 $y1 $x2 $y2
    set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $connected
  }
}

# Checks
foreach net $route_nets {
  if {[$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    utl::error FLW 732 "net [$net getName] has no wire after routing"
  }
}
if {![file exists $route_nets_drc]} {
  utl::error FLW 733 "the router wrote no marker report"
}
set report [open $route_nets_drc]
set markers [read $report]
close $report
set on_routed 0
foreach marker [lrange [split [string map {"violation type" \x01} $markers] \x01] 1 end] {
  foreach {match name} [regexp -all -inline {net:(\S+)} $marker] {
    set net [$block findNet [string map {\\ {}} $name]]
    if {$net ne "NULL" && [info exists routed($net)]} {
      incr on_routed
      break
    }
  }
}
utl::info FLW 734 "[regexp -all {violation type} $markers] router markers, $on_routed of them on routed nets"
