# Leakage recovery on the routed database

set ::clock_tree_built 1
set stage_input $::env(RESULTS_DIR)/5_3_eco.odb
source flow/load.tcl
read_spef -corner slow $::env(RESULTS_DIR)/5_3_eco.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_3_eco.spef

# Margins
# Every endpoint keeps 15 ps of setup at SS and 5 ps of hold at FF, or its
# slack before the recovery where that was lower. The pixel path's tables,
# multiplies and dither add and the solver's sum across lanes keep their Vt
# under 60 ps, so that the paths that wanted SLVT keep room for integration.
# Cells whose output slew at SS is over 80% of the 320 ps limit are left.
set setup_margin 15.0
set hold_margin 5.0
set critical_margin 60.0
set critical_units {u_degamma u_apply u_regamma u_dither u_solver}
set slew_share 0.8
set leaf_early 15.0
# Rounds at falling setup slack, one Vt step a round (SLVT to LVT, LVT to
# RVT), so a cell with room steps twice.
if {[info exists ::env(RECOVER_THRESHOLDS)]} {
  set thresholds $::env(RECOVER_THRESHOLDS)
} else {
  set thresholds {300 200 140 100 70 50 35 25}
}

set db [ord::get_db]
set block [ord::get_db_block]
set report_file $::env(REPORTS_DIR)/5_4_recover.rpt
set report [open $report_file w]
proc note {text} {
  puts $::report $text
  flush $::report
  utl::info FLW 760 $text
}

# Flavour pairs with the same footprint
# A swap keeps the routing, so only masters with equal size, pin shapes and
# routing obstructions are paired.
proc master_shapes {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend shapes [list [$mterm getName] [$mterm getIoType] [lsort $boxes]]
  }
  # Obstructions on routing and cut layers count; the Vt implant, which the
  # kit's abstracts also list as an obstruction, is the flavour itself.
  set boxes {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] ni {ROUTING CUT}} {
      continue
    }
    lappend boxes [list [expr {$layer eq "NULL" ? "" : [$layer getName]}] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lappend shapes [lsort $boxes]
  return $shapes
}
set pairs 0
set refused {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $name -> base flavour]} {
      continue
    }
    set twin_name ${base}_ASAP7_75t_[dict get {SL L L R} $flavour]
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL" || [get_lib_cells -quiet */$twin_name] eq ""} {
      continue
    }
    if {[master_shapes $master] ne [master_shapes $twin]} {
      lappend refused $name
      continue
    }
    set up($name) $twin_name
    set down($twin_name) $name
    incr pairs
  }
}
note "$pairs flavour pairs with equal size, pins and obstructions; [llength $refused] pairs refused for their shapes ([lrange $refused 0 4])"

# Endpoint slack before the recovery
proc endpoint_slacks {kind scene limit} {
  set result {}
  foreach path [find_timing_paths -path_delay $kind -scenes $scene -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $limit] {
    lappend result [get_full_name [get_property $path endpoint]] [get_property $path slack] $path
  }
  return $result
}
foreach {pin slack path} [endpoint_slacks max slow $setup_margin] {
  set base_setup($pin) $slack
}
foreach {pin slack path} [endpoint_slacks min fast $hold_margin] {
  set base_hold($pin) $slack
}
note [format "before: worst setup %.1f ps at SS, worst hold %.1f ps at FF; %d setup and %d hold endpoints under the margins" \
  [expr {[sta::worst_slack -max]}] [expr {[sta::worst_slack -min]}] \
  [array size base_setup] [array size base_hold]]

# Clock network
# The tree above the leaves keeps its Vt: every register behind it shares
# its delay, and the port budgets, SRAM leads and aclk's alignment were built
# on it. Traced from the ports, so the skew buffers added after the tree are
# found too.
foreach pin [all_registers -clock_pins] {
  if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
    set register_clock([get_full_name $pin]) 1
  }
}
set clock_cells {}
set leaves {}
set frontier {}
foreach name {clk aclk} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 764 "no clock port $name"
  }
  lappend frontier [$bterm getNet]
}
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
        continue
      }
      if {[info exists seen($inst)]} {
        continue
      }
      set seen($inst) 1
      lappend clock_cells $inst
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend next [$out getNet]
        }
      }
    }
  }
  set frontier $next
}
foreach inst $clock_cells {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set leaf 1
  foreach pin [get_pins -quiet -of_objects [sta::find_instance [$inst getName]] -filter "direction==output"] {
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==input"] {
      if {![info exists register_clock([get_full_name $load])]} {
        set leaf 0
      }
    }
  }
  if {$leaf} {
    lappend leaves $inst
  }
}
set paired 0
foreach inst $clock_cells {
  set name [[$inst getMaster] getName]
  if {[info exists up($name)] || [info exists down($name)]} {
    incr paired
  }
}
note "[llength $clock_cells] clock cells traced from the clock ports, $paired of them with a flavour pair, [llength $leaves] leaves"
foreach inst $clock_cells {
  set in_clock($inst) 1
}

# Swaps
set swapped_total 0
proc swap {inst master_name} {
  replace_cell [sta::find_instance [$inst getName]] [lindex [get_lib_cells */$master_name] 0]
}
proc worst_pin_slack {inst kind} {
  set worst 1e30
  foreach pin [get_pins -quiet -of_objects [sta::find_instance [$inst getName]]] {
    set slack [get_property $pin slack_$kind]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
proc output_slew_share {inst} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [sta::find_instance [$inst getName]] -filter "direction==output"] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew]} {
      set worst [expr {max($worst, $slew / 320.0)}]
    }
  }
  return $worst
}
proc is_critical {inst} {
  set name [$inst getName]
  foreach unit $::critical_units {
    if {[string match $unit/* $name]} {
      return 1
    }
  }
  return 0
}

# Pins over their slew or capacitance limit, with the slack of the check
proc electrical_violations {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set result {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin_name check_slack]} {
      lappend result $pin_name $check_slack
    } elseif {[string match *VIOLATED* $line]} {
      utl::error FLW 763 "unparsed limit report line: $line"
    }
  }
  return $result
}
foreach {pin_name check_slack} [electrical_violations] {
  if {![info exists base_electrical($pin_name)] || $check_slack < $base_electrical($pin_name)} {
    set base_electrical($pin_name) $check_slack
  }
}

# Cells of this round on paths under their margins, and on pins over their
# electrical limits (or further over than before the recovery)
proc offenders {round_cells} {
  # Keyed by the timer's name, which carries no escapes.
  foreach inst $round_cells {
    set in_round([get_full_name [sta::find_instance [$inst getName]]]) $inst
  }
  set ::unexplained {}
  set found {}
  set paths 0
  foreach {kind scene margin} [list max slow $::setup_margin min fast $::hold_margin] {
    foreach {pin slack path} [endpoint_slacks $kind $scene $margin] {
      upvar #0 [expr {$kind eq "max" ? "base_setup" : "base_hold"}] base
      set limit $margin
      if {[info exists base($pin)] && $base($pin) < $limit} {
        set limit $base($pin)
      }
      if {$slack >= $limit - 0.05} {
        continue
      }
      incr paths
      set through 0
      foreach point [get_property $path points] {
        if {[catch {get_cells -of_objects [get_property $point pin]} cell] || $cell eq ""} {
          continue
        }
        set name [get_full_name $cell]
        if {[info exists in_round($name)]} {
          lappend found $in_round($name)
          set through 1
        }
        # A swapped cell that only loads a net of the path changes that
        # net's capacitance and so the delay of the path's driver.
        set point_pin [get_property $point pin]
        if {[get_property $point_pin direction] eq "output"} {
          foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $point_pin] -filter "direction==input"] {
            set name [get_full_name [get_cells -of_objects $load]]
            if {[info exists in_round($name)]} {
              lappend found $in_round($name)
              set through 1
            }
          }
        }
      }
      # A swapped flop's clock pin loads its clock leaf, which moves the
      # clock of every register on that leaf, and a swapped leaf moves them
      # all: the round's leaves and flops on the clock nets of the path's
      # two registers count as well.
      set points [get_property $path points]
      foreach point [list [lindex $points 0] [lindex $points end]] {
        # A port has no cell.
        if {[catch {get_cells -of_objects [get_property $point pin]} register] || $register eq ""} {
          continue
        }
        foreach leaf_pin [get_pins -quiet -of_objects $register] {
          if {![info exists ::register_clock([get_full_name $leaf_pin])]} {
            continue
          }
          foreach load [get_pins -quiet -of_objects [get_nets -of_objects $leaf_pin]] {
            set name [get_full_name [get_cells -of_objects $load]]
            if {[info exists in_round($name)]} {
              lappend found $in_round($name)
              set through 1
            }
          }
        }
      }
      if {!$through} {
        lappend ::unexplained "$kind $pin [format %.1f $slack]"
      }
    }
  }
  foreach {pin_name check_slack} [electrical_violations] {
    if {[info exists ::base_electrical($pin_name)] && $check_slack >= $::base_electrical($pin_name) - 0.05} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      continue
    }
    incr paths
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      set name [get_full_name [get_cells -of_objects $driver]]
      if {[info exists in_round($name)]} {
        lappend found $in_round($name)
      }
    }
  }
  return [list $paths [lsort -unique $found]]
}

proc run_round {label round_cells} {
  set steps {}
  foreach inst $round_cells {
    set name [[$inst getMaster] getName]
    lappend steps $inst $name
    swap $inst $::up($name)
  }
  set kept [llength $round_cells]
  for {set pass 0} {$pass < 20} {incr pass} {
    lassign [offenders $round_cells] paths found
    if {$paths == 0} {
      break
    }
    if {![llength $found]} {
      # Nothing of the round explains them: the whole round goes back.
      note "$label: $paths endpoints or pins under their margins through no cell of the round\
        ([lrange $::unexplained 0 3]), so the round goes back"
      break
    }
    foreach inst $found {
      set name [[$inst getMaster] getName]
      swap $inst $::down($name)
      set round_cells [lsearch -all -inline -not -exact $round_cells $inst]
      incr kept -1
    }
  }
  if {$paths} {
    # Twenty passes did not settle: the whole round goes back.
    foreach {inst name} $steps {
      if {[[$inst getMaster] getName] ne $name} {
        swap $inst $name
      }
    }
    set kept 0
  }
  incr ::swapped_total $kept
  return $kept
}

set round 0
foreach threshold $thresholds {
  incr round
  set cells {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![info exists up($name)] || [info exists in_clock($inst)] || [$inst isDoNotTouch]} {
      continue
    }
    set setup [worst_pin_slack $inst max]
    if {$setup < $threshold} {
      continue
    }
    if {[is_critical $inst] && $setup < $critical_margin} {
      continue
    }
    if {[worst_pin_slack $inst min] < $hold_margin} {
      continue
    }
    if {[output_slew_share $inst] > $slew_share} {
      continue
    }
    lappend cells $inst
  }
  set kept [run_round "round $round" $cells]
  note [format "round %d, setup slack at SS from %s ps: %d cells tried, %d kept; worst setup %.1f, worst hold %.1f" \
    $round $threshold [llength $cells] $kept \
    [expr {[sta::worst_slack -max]}] [expr {[sta::worst_slack -min]}]]
}

# Clock leaves
# Only leaves whose registers are at least 15 ps ahead of the clock's latest
# register, so the later arrival also narrows the skew.
proc register_arrivals {} {
  set result {}
  foreach pin [all_registers -clock_pins] {
    if {![info exists ::register_clock([get_full_name $pin])]} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend result [get_full_name [lindex $clocks 0]] [get_full_name $pin] $arrival
    }
  }
  return $result
}
proc latest {} {
  foreach {clock pin arrival} [register_arrivals] {
    if {![info exists result($clock)] || $arrival > $result($clock)} {
      set result($clock) $arrival
    }
  }
  return [array get result]
}
array set late_before [latest]
foreach {clock pin arrival} [register_arrivals] {
  set arrival_of($pin) [list $clock $arrival]
}
set cells {}
foreach inst $leaves {
  set name [[$inst getMaster] getName]
  if {![info exists up($name)]} {
    continue
  }
  set early 1
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects \
      [get_pins -of_objects [sta::find_instance [$inst getName]] -filter "direction==output"]] -filter "direction==input"] {
    set pin_name [get_full_name $pin]
    if {![info exists arrival_of($pin_name)]} {
      set early 0
      break
    }
    lassign $arrival_of($pin_name) clock arrival
    if {$arrival > $late_before($clock) - $leaf_early} {
      set early 0
    }
  }
  if {$early} {
    lappend cells $inst
  }
}
foreach inst $cells {
  set leaf_master($inst) [[$inst getMaster] getName]
}
set kept [run_round "clock leaves" $cells]
array set late_after [latest]
set moved {}
foreach clock [array names late_before] {
  if {$late_after($clock) > $late_before($clock) + 0.05} {
    lappend moved $clock
  }
}
if {[llength $moved]} {
  # A leaf's registers ended past the clock's latest: the leaves go back.
  foreach inst $cells {
    if {[[$inst getMaster] getName] ne $leaf_master($inst)} {
      swap $inst $leaf_master($inst)
    }
  }
  incr swapped_total [expr {-$kept}]
  set kept 0
}
note [format "clock leaves: %d tried, %d kept; latest register clk %.1f -> %.1f ps at SS" \
  [llength $cells] $kept $late_before(clk) $late_after(clk)]

# SRAM clock leads after the leaf swaps
# A slower leaf delays its registers and so the registers' mean, which
# widens every SRAM lead (run 012: 7 ps, one pin to 130.8 ps against 130).
# The leads are read as the clock-tree check reads them; where one is over
# 125 ps at SS, or the skew over 55 ps, the round's leaves go back.
source scripts/clock_sinks.tcl
proc lead_summary {} {
  set worst ""
  set text {}
  foreach entry [sram_clock_leads] {
    lassign $entry pin name lead
    if {$lead eq ""} {
      utl::error FLW 765 "$pin: $name reaches no register"
    }
    if {$worst eq "" || $lead > $worst} {
      set worst $lead
    }
    lappend text [format "%s %.1f" [file dirname [file dirname $pin]] $lead]
  }
  set values [dict get [dict get [clock_sink_arrivals] registers] clk]
  set skew [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  return [list $worst $skew [join $text ", "]]
}
lassign [lead_summary] worst_lead clk_skew text
note [format "after the leaves: clk skew %.1f ps at SS, SRAM leads %s ps" $clk_skew $text]
if {$kept && ($worst_lead > 125.0 || $clk_skew > 55.0)} {
  foreach inst $cells {
    if {[[$inst getMaster] getName] ne $leaf_master($inst)} {
      swap $inst $leaf_master($inst)
    }
  }
  incr swapped_total [expr {-$kept}]
  set kept 0
  lassign [lead_summary] worst_lead clk_skew text
  note [format "leaves back: clk skew %.1f ps at SS, SRAM leads %s ps" $clk_skew $text]
}

# Hold misses left by the repair
# The repair's routing can leave a few scan paths short of hold at FF (run
# 012: 24 endpoints under 5 ps, worst -4.7 ps), and the rounds above leave
# every cell of such a path alone. Each such path's cells, the launching
# flop included and the capturing one not, step one Vt slower where their
# setup slack at SS is at least 60 ps, at most three times.
for {set pass 0} {$pass < 3} {incr pass} {
  # The paths' cells are all read before any slack query, which would
  # update the timing under the path objects.
  set path_cells {}
  foreach {pin slack path} [endpoint_slacks min fast 0.5] {
    foreach point [lrange [get_property $path points] 0 end-1] {
      if {[catch {get_cells -of_objects [get_property $point pin]} cell] || $cell eq ""} {
        continue
      }
      lappend path_cells $cell
    }
  }
  set cells {}
  foreach cell [lsort -unique $path_cells] {
    set inst [sta::sta_to_db_inst $cell]
    set name [[$inst getMaster] getName]
    if {[info exists in_clock($inst)] || ![info exists up($name)] || [info exists hold_step($inst)]} {
      continue
    }
    if {[worst_pin_slack $inst max] < 60.0} {
      continue
    }
    set hold_step($inst) 1
    lappend cells $inst
  }
  if {![llength $cells]} {
    break
  }
  foreach inst $cells {
    swap $inst $up([[$inst getMaster] getName])
  }
  incr swapped_total [llength $cells]
  note [format "hold pass %d: %d cells one Vt slower; worst setup %.1f ps, worst hold %.1f ps" $pass \
    [llength $cells] [expr {[sta::worst_slack -max]}] [expr {[sta::worst_slack -min]}]]
  array unset hold_step
}

note [format "after: %d swaps, worst setup %.1f ps at SS, worst hold %.1f ps at FF" $swapped_total \
  [expr {[sta::worst_slack -max]}] [expr {[sta::worst_slack -min]}]]

# A swap changes no shape, so the routing is kept; the check confirms that
# every cell is still placed on its site.
check_placement -verbose
write_db $::env(RESULTS_DIR)/5_4_recover.odb

# Timing after extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_recover.spef
read_spef -corner slow $::env(RESULTS_DIR)/5_4_recover.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_4_recover.spef
set setup [expr {[sta::worst_slack -max]}]
set hold [expr {[sta::worst_slack -min]}]
note [format "extracted: worst setup %.1f ps, worst hold %.1f ps" $setup $hold]
lassign [lead_summary] worst_lead clk_skew text
note [format "extracted: clk skew %.1f ps at SS, SRAM leads %s ps" $clk_skew $text]
close $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
if {$setup < 0 || $hold < 0} {
  utl::error FLW 762 [format "recovery left setup %.1f ps and hold %.1f ps" $setup $hold]
}
