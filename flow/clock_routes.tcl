# Balance steps used on global-route parasitics

# Root of a clock tree
# Each clock port drives only its port buffer, so the tree and its delay
# buffers hang on that buffer's output.
proc clock_root_net {clock} {
  set block [ord::get_db_block]
  set buffer [$block findInst ${clock}_port_buffer]
  if {$buffer eq "NULL"} {
    return [[$block findBTerm $clock] getNet]
  }
  return [[$buffer findITerm Y] getNet]
}

# Loads of a clock tree's root, its driver left out
proc clock_root_loads {clock} {
  set loads {}
  foreach iterm [[clock_root_net $clock] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Late clock gates sized up
# The gates come from synthesis as ICGx1. Where the tree builder hangs a
# gated tree's first buffers far from its gate, that gate's own stage took
# 88 ps at the slow corner against 29 ps for the others (three knot gates of
# the solver, tree stage of run 012). A gate whose registers come late is
# given the next size up; it is then placed again beside its loads.
proc upsize_late_gates {groups target tolerance} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set count 0
  dict for {name mean} [group_means $groups] {
    if {$mean - $target <= $tolerance} {
      continue
    }
    set inst [$block findInst $name]
    if {![regexp {^ICGx([0-9]+)(_ASAP7_75t_.*)$} [[$inst getMaster] getName] -> size suffix] || $size >= 5} {
      continue
    }
    set master [$db findMaster ICGx[expr {$size + 1}]$suffix]
    if {$master eq "NULL"} {
      continue
    }
    $inst swapMaster $master
    unset -nocomplain ::clock_cell_placed($inst)
    incr count
  }
  return $count
}

# Early groups delayed by a fixed step per buffer
# On global-route parasitics each BUFx2 ahead of a gate or leaf adds about
# 20 ps at the slow corner, steadily along a chain, while the step measured
# per group after one buffer scattered with the moves of the legalizer and
# overshot. A group more than half a step early gets the nearest whole
# number of buffers.
proc delay_early_groups {groups target step master} {
  set block [ord::get_db_block]
  set added 0
  dict for {name mean} [group_means $groups] {
    set count [expr {int(round(($target - $mean) / $step))}]
    if {$count > 0} {
      delay_clock_input [$block findInst $name] $count $master
      incr added $count
    }
  }
  return $added
}

# aclk kept with clk
# The balance delays most clk groups, so clk's mean arrival moves. The
# earlier tree gets buffers between its port and its root, one for every
# step of the gap between the means.
proc delay_clock_root {clock master count} {
  set block [ord::get_db_block]
  set index 0
  for {set added 0} {$added < $count} {incr added} {
    while {[$block findInst ${clock}_delay_buffer_$index] ne "NULL"} {
      incr index
    }
    set port_net [clock_root_net $clock]
    set loads [clock_root_loads $clock]
    set buffer [odb::dbInst_create $block $master ${clock}_delay_buffer_$index]
    set net [odb::dbNet_create $block ${clock}_delay_$index]
    $net setSigType CLOCK
    foreach load $loads {
      $load disconnect
      $load connect $net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[[[lindex $loads 0] getInst] getLocation]
    $buffer setPlacementStatus PLACED
  }
}
