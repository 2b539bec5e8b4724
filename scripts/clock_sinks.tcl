# Clock sinks, the registers' mean arrival and the SRAM clock leads
# One definition, sourced by the own clock-tree check (scripts/clock_tree.tcl)
# and by the flow's repair and recovery stages (flow/eco.tcl, flow/recover.tcl).
#
# Sinks are every register clock pin (all_registers -clock_pins) and, apart
# from them, the SRAM clock pins, which are clocked early on purpose. Clock
# gates are not sinks, the flops behind them are. A sink counts when exactly
# one clock reaches it. Its arrival is the latest rising arrival
# (arrival_max_rise, late derate included), which with both corners loaded is
# the slow corner's. A lead is the mean arrival of the SRAM's clock over its
# registers less the arrival at the SRAM's clock pin.
#
# Sign-off's mean_clock_arrival is a different figure: the midpoint of the
# early and late arrivals, about 5% of the insertion delay below the late
# one. The flow's port budgets use it, the clock-tree limits do not.

# SRAM clock pins: inputs of block masters that a clock reaches
proc sram_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin direction] eq "input" && [get_property $pin clocks] ne ""} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Returns a dict: registers {clock {arrival ...}}, macros {clock {{pin arrival} ...}},
# unclocked {pin ...}, with arrivals in ps.
proc clock_sink_arrivals {} {
  set to_ps [expr {[sta::unit_scale time] / 1e-12}]
  set macro_pins [sram_clock_pins]
  foreach pin $macro_pins {
    set is_macro([get_full_name $pin]) 1
  }
  set registers {}
  foreach pin [all_registers -clock_pins] {
    if {![info exists is_macro([get_full_name $pin])]} {
      lappend registers $pin
    }
  }
  set unclocked {}
  foreach pin [concat $registers $macro_pins] {
    set clocks [get_property $pin clocks]
    set arrival [get_property $pin arrival_max_rise]
    if {[llength $clocks] != 1 || ![string is double -strict $arrival]} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    set name [get_full_name [lindex $clocks 0]]
    set arrival [expr {$arrival * $to_ps}]
    if {[info exists is_macro([get_full_name $pin])]} {
      lappend macro_arrivals($name) [list [get_full_name $pin] $arrival]
    } else {
      lappend register_arrivals($name) $arrival
    }
  }
  return [dict create registers [array get register_arrivals] macros [array get macro_arrivals] \
    unclocked $unclocked]
}

# {clock mean_ps ...} over the registers of each clock
proc register_mean_arrivals {{sinks ""}} {
  if {$sinks eq ""} {
    set sinks [clock_sink_arrivals]
  }
  set means {}
  dict for {name values} [dict get $sinks registers] {
    dict set means $name [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

# {{pin clock lead_ps} ...}; lead_ps is empty where the clock reaches no register
proc sram_clock_leads {{sinks ""}} {
  if {$sinks eq ""} {
    set sinks [clock_sink_arrivals]
  }
  set means [register_mean_arrivals $sinks]
  set leads {}
  dict for {name entries} [dict get $sinks macros] {
    foreach entry $entries {
      lassign $entry pin arrival
      set lead [expr {[dict exists $means $name] ? [dict get $means $name] - $arrival : ""}]
      lappend leads [list $pin $name $lead]
    }
  }
  return $leads
}
