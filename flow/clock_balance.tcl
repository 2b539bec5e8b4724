# Register groups of clk balanced by delay buffers ahead of their gate or leaf
# Shared by the tree stage, on the placement estimate, and by global routing,
# on its parasitics. ::balance_estimate holds the command that brings the
# parasitics up to date after an edit.

proc clock_input {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

# Groups keyed by the name of the clock gate above each register, or of the
# buffer or gate that drives its clock net.
proc register_groups {level} {
  set groups [dict create]
  foreach pin [all_registers -clock clk -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {[string match ICG* [$master getName]] || [$master isBlock]} {
      continue
    }
    set net [$iterm getNet]
    set key ""
    while {$net ne "NULL"} {
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq "" || ![regexp {^(BUF|ICG)} [[$driver getMaster] getName]]} {
        break
      }
      if {$level ne "gate" || [string match ICG* [[$driver getMaster] getName]]} {
        set key [$driver getName]
        break
      }
      set net [[clock_input $driver] getNet]
    }
    if {$key ne ""} {
      dict lappend groups $key $pin
    }
  }

  # A buffer that drives other clock buffers as well as registers is no leaf,
  # since a delay at its input would move every register below it.
  if {$level ne "gate"} {
    set block [ord::get_db_block]
    foreach key [dict keys $groups] {
      set inst [$block findInst $key]
      set output [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
      set mixed 0
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal] && [regexp {^(BUF|ICG)} [[[$load getInst] getMaster] getName]]} {
          set mixed 1
        }
      }
      if {$mixed == ($level eq "leaf")} {
        dict unset groups $key
      }
    }
  }
  return $groups
}

# Registers on a buffer that also drives other clock buffers get a leaf
# buffer of their own, so that they can be delayed apart.
proc split_mixed_leaves {master} {
  set block [ord::get_db_block]
  set count 0
  dict for {key pins} [register_groups mixed] {
    set driver [$block findInst $key]
    set leaf [odb::dbInst_create $block $master ${key}_leaf]
    set net [odb::dbNet_create $block ${key}_leaf_net]
    $net setSigType CLOCK
    set tree_net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
    set xs {}
    set ys {}
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin $pin]
      $iterm disconnect
      $iterm connect $net
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    [$leaf findITerm A] connect $tree_net
    [$leaf findITerm Y] connect $net
    $leaf setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $leaf setPlacementStatus PLACED
    incr count
  }
  return $count
}

proc group_means {groups} {
  set means [dict create]
  dict for {name pins} $groups {
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    dict set means $name [expr {$sum / [llength $pins]}]
  }
  return $means
}

proc delay_clock_input {inst count master} {
  set block [ord::get_db_block]
  set input [clock_input $inst]
  set net [$input getNet]
  lassign [$inst getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set name [$inst getName]_skew_[incr ::skew_buffers]
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $output
  }
  $input disconnect
  $input connect $net
}

# The first round adds one buffer to each early group to measure its delay
# there, and the later rounds what the measured delay says is still missing.
proc balance_groups {groups target tolerance master} {
  set block [ord::get_db_block]
  set step [dict create]
  set means [group_means $groups]
  for {set round 0} {$round < 3} {incr round} {
    set added 0
    set added_to [dict create]
    dict for {name mean} $means {
      set gap [expr {$target - $mean}]
      if {$gap <= $tolerance} {
        continue
      }
      set count 1
      if {[dict exists $step $name]} {
        set count [expr {int(round($gap / max(4.0, [dict get $step $name])))}]
      }
      if {$count > 0} {
        delay_clock_input [$block findInst $name] $count $master
        dict set added_to $name $count
        incr added $count
      }
    }
    if {$added == 0} {
      break
    }
    {*}$::balance_estimate
    set previous $means
    set means [group_means $groups]
    dict for {name count} $added_to {
      dict set step $name [expr {([dict get $means $name] - [dict get $previous $name]) / $count}]
    }
    utl::info FLW 508 "round $round: $added skew buffers on [dict size $added_to] of [dict size $groups] groups"
  }
}

# A leaf group far behind the target is hung one level up, on the input net
# of the buffer that drives it, and balanced again with the others.
proc hoist_late_leaves {groups target limit} {
  set block [ord::get_db_block]
  set count 0
  dict for {name mean} [group_means $groups] {
    if {$mean <= $target + $limit} {
      continue
    }
    set input [clock_input [$block findInst $name]]
    set parent ""
    foreach candidate [[$input getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set parent [$candidate getInst]
      }
    }
    if {$parent eq "" || ![string match BUF* [[$parent getMaster] getName]]} {
      continue
    }
    set upper [[clock_input $parent] getNet]
    if {[llength [$upper getBTerms]]} {
      continue
    }
    $input disconnect
    $input connect $upper
    incr count
  }
  return $count
}

proc register_spread {} {
  set arrivals {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {![string match ICG* [$master getName]] && ![$master isBlock]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return [lsort -real $arrivals]
}


# Skew buffers off groups that come late
# A group that the tree stage delayed on the placement estimate may come
# late on routed parasitics. Its skew buffers next to its gate or leaf are
# taken off, as many as its measured lateness allows, one buffer being
# counted at step_ps.
proc trim_late_groups {groups target tolerance step_ps} {
  set block [ord::get_db_block]
  set removed 0
  dict for {name mean} [group_means $groups] {
    set excess [expr {$mean - $target}]
    if {$excess <= $tolerance} {
      continue
    }
    set count [expr {max(1, int(floor($excess / $step_ps)))}]
    set inst [$block findInst $name]
    set input [clock_input $inst]
    while {$count > 0} {
      set driver ""
      foreach candidate [[$input getNet] getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      set prefix ${name}_skew_
      if {$driver eq "" || [string first $prefix [$driver getName]] != 0
          || ![string is digit -strict [string range [$driver getName] [string length $prefix] end]]} {
        break
      }
      set upstream [[$driver findITerm A] getNet]
      set net [$input getNet]
      $input disconnect
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      $input connect $upstream
      incr count -1
      incr removed
    }
  }
  return $removed
}
