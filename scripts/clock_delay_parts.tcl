# Insertion delay of the clk registers by part of the tree (openroad)
# Usage: DATABASE=FILE SPEF=FILE TREE_DATABASE=FILE BALANCE_DATABASE=FILE REPAIR_DATABASE=FILE
#        [CORNER=slow|fast] [GROUP_COUNT=N] [GROUPS_OUT=FILE]
#        openroad -exit -no_init scripts/clock_delay_parts.tcl

proc fail {message} {
  puts "clock_delay_parts: FAIL, $message"
  exit 1
}

foreach name {DATABASE SPEF TREE_DATABASE BALANCE_DATABASE REPAIR_DATABASE} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
  if {![file readable $::env($name)]} {
    fail "cannot read $::env($name)"
  }
}
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
if {$corner ni {slow fast}} {
  fail "unknown corner $corner"
}
set group_count [expr {[info exists ::env(GROUP_COUNT)] ? $::env(GROUP_COUNT) : 15}]
if {![string is integer -strict $group_count] || $group_count < 1} {
  fail "GROUP_COUNT $group_count is not a positive count"
}

# Skew buffers by the stage that added them
# Each stage numbers its buffers on from the highest it finds, so a name is
# never reused, and a buffer belongs to the first stage database that holds it.
set skew_pattern {_skew_([0-9]+)$}
set stages {tree balance repair}
foreach stage $stages variable {TREE_DATABASE BALANCE_DATABASE REPAIR_DATABASE} {
  set stage_db [odb::dbDatabase_create]
  if {[catch {odb::read_db $stage_db $::env($variable)} message] || [$stage_db getChip] eq "NULL"} {
    fail "cannot read a design from $::env($variable)"
  }
  foreach inst [[[$stage_db getChip] getBlock] getInsts] {
    set name [$inst getName]
    if {[regexp $skew_pattern $name]} {
      if {![info exists added_by($name)]} {
        set added_by($name) $stage
        incr stage_added($stage)
      }
    }
  }
  odb::dbDatabase_destroy $stage_db
  if {![info exists stage_added($stage)]} {
    fail "$::env($variable) holds no skew buffer that an earlier stage lacks"
  }
}

# Libraries of the corner
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} elseif {[info exists ::env(FLOW_HOME)]} {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
} else {
  set platform_dir /opt/orfs/flow/platforms/asap7
}
set library_dir $platform_dir/lib/NLDM
if {[file exists $platform_dir/liberty_suppressions.tcl]} {
  source $platform_dir/liberty_suppressions.tcl
}
set process [dict get {slow SS fast FF} $corner]
foreach vt {RVT LVT SLVT} {
  foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set files [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_${version}.lib*]
    if {[llength $files] != 1} {
      fail "no library $group $vt $process"
    }
    read_liberty [lindex $files 0]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_liberty $library_dir/$macro.lib
}

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc [file join [file dirname [info script]] .. constraints pilchard_dpl.sdc]
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Drivers without parasitics
# A clock net that the SPEF misses would be timed as a bare pin load, so any
# such driver on a register's clock path fails the run below.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated_count]} {
  fail "cannot read the parasitic annotation report"
}
foreach line [split $annotation \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match Found* $line]} {
    set unannotated([string map {\\ {}} $line]) 1
  }
}

set to_ps [expr {[sta::unit_scale time] / 1e-12}]

proc arrival {path} {
  set pin [sta::find_pin $path]
  if {$pin eq "" || $pin eq "NULL"} {
    fail "no pin $path in the timing graph"
  }
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} {
    fail "no arrival at $path"
  }
  return [expr {$value * $::to_ps}]
}

proc clock_pins {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return {CLK GCLK}
  }
  if {[string match BUF* $master]} {
    return {A Y}
  }
  fail "[$inst getName] ($master) on the clk tree is neither a buffer nor a clock gate"
}

# Driver of a net: {port NAME} or {cell INST}
proc net_driver {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [list cell [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers [list port [$bterm getName]]
    }
  }
  if {[llength $drivers] != 1} {
    fail "net [$net getName] has [llength $drivers] drivers"
  }
  return [lindex $drivers 0]
}

proc check_annotated {path} {
  if {[info exists ::unannotated([string map {\\ {}} $path])]} {
    fail "$path drives a clock net that $::env(SPEF) does not annotate"
  }
}

# Part of the tree that a clock cell belongs to
# Suffixes come first, because skew buffers and leaf splits carry the name
# of the cell they were added for.
proc cell_part {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp $::skew_pattern $name]} {
    if {![info exists ::added_by($name)]} {
      fail "skew buffer $name is in no stage database"
    }
    return skew_$::added_by($name)
  }
  if {[string match ICG* $master]} {
    return gate
  }
  if {[regexp {_(leaf|split_[0-9]+|delay_buffer_[0-9]+)$} $name]} {
    return other
  }
  if {[regexp {(^|/)delaybuf_[0-9]+_} $name]} {
    return builder
  }
  if {[string match clkbuf_* $name]} {
    return tree
  }
  fail "cannot tell which part of the tree $name ($master) belongs to"
}

# Parts of the path from the clk port to a clock cell's output
# The tree has one path to each pin and only non-inverting cells, so the
# latest rising arrivals along it differ by exactly the late arc delays of
# its cells and wires, derates included.
set parts {port tree builder skew_tree skew_balance skew_repair gate other wire}
proc path_parts {inst} {
  if {[info exists ::parts_of($inst)]} {
    return $::parts_of($inst)
  }
  lassign [clock_pins $inst] input output
  set name [$inst getName]
  set input_arrival [arrival $name/$input]
  set output_arrival [arrival $name/$output]
  set net [[$inst findITerm $input] getNet]
  if {$net eq "NULL"} {
    fail "$name has no clock input net"
  }
  lassign [net_driver $net] kind driver
  if {$kind eq "port"} {
    if {$driver ne "clk"} {
      fail "$name is clocked from port $driver"
    }
    check_annotated clk
    set record [dict create gate_name none count_tree 0 count_balance 0 count_repair 0 skew_wire 0.0]
    foreach part $::parts {
      dict set record $part 0.0
    }
    dict set record port $input_arrival
  } else {
    set record [path_parts $driver]
    set driver_output [lindex [clock_pins $driver] 1]
    check_annotated [$driver getName]/$driver_output
    set wire [expr {$input_arrival - $::output_arrival($driver)}]
    dict set record wire [expr {[dict get $record wire] + $wire}]
    if {[string match skew_* [cell_part $driver]]} {
      dict set record skew_wire [expr {[dict get $record skew_wire] + $wire}]
    }
  }
  set part [cell_part $inst]
  dict set record $part [expr {[dict get $record $part] + $output_arrival - $input_arrival}]
  if {[string match skew_* $part]} {
    dict incr record count_[string range $part 5 end]
  }
  if {$part eq "gate"} {
    dict set record gate_name $name
  }
  set ::output_arrival($inst) $output_arrival
  set ::cell_delay($inst) [expr {$output_arrival - $input_arrival}]
  set ::parts_of($inst) $record
  return $record
}

# Skew buffers in the chain right ahead of a cell, which the flow's trim can
# take off without moving any other group
proc own_skew {inst} {
  set delay 0.0
  set prefix [$inst getName]_skew_
  set net [[$inst findITerm [lindex [clock_pins $inst] 0]] getNet]
  while 1 {
    lassign [net_driver $net] kind driver
    if {$kind ne "cell" || [string first $prefix [$driver getName]] != 0
        || ![string is digit -strict [string range [$driver getName] [string length $prefix] end]]} {
      break
    }
    set delay [expr {$delay + $::cell_delay($driver)}]
    set net [[$driver findITerm A] getNet]
  }
  return $delay
}

# Register groups
# Registers are grouped by the cell that drives their clock net, as the
# flow's balance groups them, with clock gates and SRAMs left out.
set registers 0
foreach pin [all_registers -clock clk -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]] || [$master isBlock]} {
    continue
  }
  set clocks [lmap clock [get_property $pin clocks] {get_full_name $clock}]
  if {$clocks ne "clk"} {
    fail "[get_full_name $pin] is clocked by {$clocks}"
  }
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} {
    fail "no arrival at [get_full_name $pin]"
  }
  set net [$iterm getNet]
  lassign [net_driver $net] kind driver
  if {$kind ne "cell"} {
    fail "[get_full_name $pin] is clocked straight from port $driver"
  }
  path_parts $driver
  check_annotated [$driver getName]/[lindex [clock_pins $driver] 1]
  set unit [expr {[string first / [$inst getName]] > 0 ? [lindex [split [$inst getName] /] 0] : "(top)"}]
  lappend members($driver) [list [expr {$value * $to_ps}] $unit]
  incr registers
}
if {$registers == 0} {
  fail "no register of clk"
}

# Group and register figures
# A register's parts are its group's path parts plus the wire from the
# group's driver to its own clock pin.
set arrivals {}
foreach name [concat $parts {skew_wire own_skew}] {
  set total($name) 0.0
}
set groups {}
foreach driver [array names members] {
  set record $parts_of($driver)
  set sum 0.0
  foreach entry $members($driver) {
    lassign $entry value unit
    set sum [expr {$sum + $value}]
    lappend arrivals $value
    set leaf_wire [expr {$value - $output_arrival($driver)}]
    foreach part $parts {
      set share [dict get $record $part]
      if {$part eq "wire"} {
        set share [expr {$share + $leaf_wire}]
      }
      set total($part) [expr {$total($part) + $share}]
      if {![info exists unit_total($unit,$part)]} {
        set unit_total($unit,$part) 0.0
      }
      set unit_total($unit,$part) [expr {$unit_total($unit,$part) + $share}]
    }
    incr unit_count($unit)
    set unit_sum($unit) [expr {[info exists unit_sum($unit)] ? $unit_sum($unit) + $value : $value}]
  }
  set count [llength $members($driver)]
  set mean [expr {$sum / $count}]
  dict set record wire [expr {[dict get $record wire] + $mean - $output_arrival($driver)}]
  set check 0.0
  foreach part $parts {
    set check [expr {$check + [dict get $record $part]}]
  }
  if {abs($check - $mean) > 0.01} {
    fail [format "parts of %s add to %.3f ps, its mean arrival is %.3f ps" [$driver getName] $check $mean]
  }
  set added 0.0
  foreach stage $stages {
    set added [expr {$added + [dict get $record skew_$stage]}]
  }
  set own [own_skew $driver]
  set box [$driver getBBox]
  dict set record name [$driver getName]
  dict set record master [[$driver getMaster] getName]
  dict set record registers $count
  dict set record mean $mean
  dict set record added $added
  dict set record own_skew $own
  dict set record floor [expr {$mean - $added - [dict get $record skew_wire]}]
  dict set record x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  dict set record y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  foreach name {skew_wire own_skew} {
    set total($name) [expr {$total($name) + $count * [dict get $record $name]}]
  }
  lappend groups $record
}

# Skew buffers in the database and on register paths
# Each chain stands ahead of the cell named in its buffers' names.
foreach stage $stages {
  set in_database($stage) 0
  set on_path($stage) 0
  set numbers($stage) {}
  foreach level {gate leaf upper} {
    set ahead($stage,$level) 0
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp $skew_pattern $name -> number]} {
    if {![info exists added_by($name)]} {
      fail "skew buffer $name is in no stage database"
    }
    incr in_database($added_by($name))
    lappend numbers($added_by($name)) $number
    if {[info exists parts_of($inst)]} {
      incr on_path($added_by($name))
    }
    set owner_name [string range $name 0 [expr {[string last _skew_ $name] - 1}]]
    set owner [$block findInst $owner_name]
    if {$owner eq "NULL"} {
      fail "skew buffer $name stands ahead of no cell $owner_name"
    }
    if {[string match ICG* [[$owner getMaster] getName]]} {
      set level gate
    } else {
      set level leaf
      foreach load [[[$owner findITerm [lindex [clock_pins $owner] 1]] getNet] getITerms] {
        if {[$load isInputSignal] && [regexp {^(BUF|ICG)} [[[$load getInst] getMaster] getName]]} {
          set level upper
        }
      }
    }
    incr ahead($added_by($name),$level)
  }
}

# Report
set arrivals [lsort -real $arrivals]
set minimum [lindex $arrivals 0]
set maximum [lindex $arrivals end]
set mean_arrival [expr {[tcl::mathop::+ {*}$arrivals] / $registers}]
set quantile [lindex $arrivals [expr {int(0.95 * ($registers - 1))}]]
puts "clock_delay_parts: $::env(DATABASE), $corner corner, parasitics from $::env(SPEF)"
puts "Latest rising arrivals (arrival_max_rise) at the clk register clock pins, in ps"
puts ""
puts [format "%-10s %9s %9s %9s %9s %9s %9s" Registers Groups Minimum Mean Maximum Skew "95% point"]
puts [format "%-10d %9d %9.1f %9.1f %9.1f %9.1f %9.1f" $registers [llength $groups] $minimum $mean_arrival $maximum \
  [expr {$maximum - $minimum}] $quantile]
puts ""

puts "Skew buffers by the stage that added them: added, left in the database, on register paths, numbers, and the cells they stand ahead of"
puts [format "%-8s %7s %7s %8s %11s %7s %7s %7s" Stage Added Left "On paths" Numbers Gates Leaves Upper]
foreach stage $stages {
  set sorted [lsort -integer $numbers($stage)]
  puts [format "%-8s %7d %7d %8d %11s %7d %7d %7d" $stage $stage_added($stage) $in_database($stage) $on_path($stage) \
    [lindex $sorted 0]-[lindex $sorted end] $ahead($stage,gate) $ahead($stage,leaf) $ahead($stage,upper)]
}
puts ""

puts "Mean over the clk registers, in ps"
set labels {port "Port, driving cell and root wire" tree "Tree builder's buffers" builder "Tree builder's delay buffers" \
  skew_tree "Skew buffers, tree stage" skew_balance "Skew buffers, balance on global routes" \
  skew_repair "Skew buffers, repair" gate "Clock gates" other "Other clock cells (leaf splits, root delay)" wire "Wires"}
set sum 0.0
foreach part $parts {
  set value [expr {$total($part) / $registers}]
  set sum [expr {$sum + $value}]
  puts [format "%-44s %8.1f" [dict get $labels $part] $value]
}
puts [format "%-44s %8.1f" "Sum (mean insertion delay)" $sum]
puts [format "%-44s %8.1f" "of the wires, on nets of skew buffers" [expr {$total(skew_wire) / $registers}]]
if {abs($sum - $mean_arrival) > 0.01} {
  fail [format "parts add to %.3f ps, the mean arrival is %.3f ps" $sum $mean_arrival]
}
puts ""

puts "Mean over the registers of each unit, in ps"
puts [format "%-16s %9s %8s %8s %8s %8s %8s %8s %8s %8s %8s %8s" Unit Registers Mean Port Tree Builder \
  "Skew T" "Skew B" "Skew R" Gate Other Wire]
foreach unit [lsort [array names unit_count]] {
  set line [format "%-16s %9d %8.1f" $unit $unit_count($unit) [expr {$unit_sum($unit) / $unit_count($unit)}]]
  foreach part $parts {
    append line [format " %8.1f" [expr {$unit_total($unit,$part) / $unit_count($unit)}]]
  }
  puts $line
}
puts ""

puts "Groups with the most skew buffer delay (cells of all stages), in ps, places of the drivers in um"
set header [format "%-56s %5s %7s %7s %-44s %7s %6s %6s %6s %6s %7s %7s" Driver Regs X Y "Gate above" Mean \
  "Tree" "Bal." "Rep." "Own" Floor "Buffers"]
puts $header
foreach record [lrange [lsort -real -decreasing -index end [lmap record $groups {list $record [dict get $record added]}]] 0 [expr {$group_count - 1}]] {
  set record [lindex $record 0]
  puts [format "%-56s %5d %7.1f %7.1f %-44s %7.1f %6.1f %6.1f %6.1f %6.1f %7.1f %7s" \
    [dict get $record name] [dict get $record registers] [dict get $record x] [dict get $record y] \
    [dict get $record gate_name] [dict get $record mean] [dict get $record skew_tree] \
    [dict get $record skew_balance] [dict get $record skew_repair] [dict get $record own_skew] [dict get $record floor] \
    [join [lmap stage $stages {dict get $record count_$stage}] +]]
}
puts "Own: skew buffers right ahead of the driver. Floor: mean less every skew buffer and the wires they drive."
puts "Buffers: skew buffers on the path from the tree, balance and repair stages."
puts ""

# Stacked delay
# A group's floor is its arrival less every skew buffer above it and the
# wires they drive. No trim can take a group below it, so the latest floors
# bound the lowest balance target. The floor is not timed again, and the
# nets that lose a buffer would see a slightly different load.
puts "Groups by the stages whose skew buffers they carry"
puts [format "%-32s %7s %9s %11s" Stages Groups Registers "Mean added"]
set by_stages [dict create]
foreach record $groups {
  set key {}
  foreach stage $stages {
    if {[dict get $record count_$stage] > 0} {
      lappend key $stage
    }
  }
  set key [expr {[llength $key] ? [join $key " + "] : "none"}]
  dict incr by_stages_groups $key
  dict set by_stages $key [expr {([dict exists $by_stages $key] ? [dict get $by_stages $key] : 0) + [dict get $record registers]}]
  set added_sum($key) [expr {([info exists added_sum($key)] ? $added_sum($key) : 0.0) + [dict get $record registers] * [dict get $record added]}]
}
foreach key [lsort [dict keys $by_stages]] {
  puts [format "%-32s %7d %9d %11.1f" $key [dict get $by_stages_groups $key] [dict get $by_stages $key] \
    [expr {$added_sum($key) / [dict get $by_stages $key]}]]
}
puts ""

set late {}
set floors {}
foreach record $groups {
  if {[dict get $record mean] >= $quantile} {
    lappend late $record
  }
  for {set index 0} {$index < [dict get $record registers]} {incr index} {
    lappend floors [dict get $record floor]
  }
}
set floors [lsort -real $floors]
set late_registers 0
set late_names {mean added skew_tree skew_balance skew_repair own_skew skew_wire floor}
foreach name $late_names {
  set late_sum($name) 0.0
}
foreach record $late {
  incr late_registers [dict get $record registers]
  foreach name $late_names {
    set late_sum($name) [expr {$late_sum($name) + [dict get $record registers] * [dict get $record $name]}]
  }
}
set by_floor [lsort -real -decreasing -index end [lmap record $groups {list $record [dict get $record floor]}]]
set latest_floor [lindex $by_floor 0 1]
puts [format "Groups at or after the 95%% point (%.1f ps): %d groups, %d registers" $quantile [llength $late] $late_registers]
if {$late_registers} {
  puts [format "  mean arrival %.1f ps, of which skew buffers %.1f ps (%.1f ps right ahead of their drivers) and wires of skew buffers %.1f ps" \
    [expr {$late_sum(mean) / $late_registers}] [expr {$late_sum(added) / $late_registers}] \
    [expr {$late_sum(own_skew) / $late_registers}] [expr {$late_sum(skew_wire) / $late_registers}]]
  puts [format "  skew buffers by stage: tree %.1f ps, balance %.1f ps, repair %.1f ps" \
    [expr {$late_sum(skew_tree) / $late_registers}] [expr {$late_sum(skew_balance) / $late_registers}] \
    [expr {$late_sum(skew_repair) / $late_registers}]]
  puts [format "  without their own skew buffers (all that a trim at the driver can take) %.1f ps" \
    [expr {($late_sum(mean) - $late_sum(own_skew)) / $late_registers}]]
  puts [format "  floor without any skew buffer %.1f ps" [expr {$late_sum(floor) / $late_registers}]]
}
puts [format "Floors over the registers: mean %.1f ps, 95%% point %.1f ps, latest %.1f ps" \
  [expr {[tcl::mathop::+ {*}$floors] / $registers}] [lindex $floors [expr {int(0.95 * ($registers - 1))}]] $latest_floor]
puts ""
puts "Groups with the latest floors, in ps"
puts [format "%-56s %5s %-44s %7s %7s %7s %7s" Driver Regs "Gate above" Mean Added Floor Buffers]
foreach entry [lrange $by_floor 0 [expr {min(9, $group_count - 1)}]] {
  set record [lindex $entry 0]
  puts [format "%-56s %5d %-44s %7.1f %7.1f %7.1f %7s" [dict get $record name] [dict get $record registers] \
    [dict get $record gate_name] [dict get $record mean] [dict get $record added] [dict get $record floor] \
    [join [lmap stage $stages {dict get $record count_$stage}] +]]
}

if {[info exists ::env(GROUPS_OUT)]} {
  set sink [open $::env(GROUPS_OUT) w]
  puts $sink [join {driver master registers x_um y_um gate mean_ps port_ps tree_ps builder_ps skew_tree_ps skew_balance_ps \
    skew_repair_ps gate_ps other_ps wire_ps skew_wire_ps own_skew_ps floor_ps skew_tree skew_balance skew_repair} \t]
  foreach record [lsort -real -decreasing -index end [lmap record $groups {list $record [dict get $record mean]}]] {
    set record [lindex $record 0]
    set fields [list [dict get $record name] [dict get $record master] [dict get $record registers] \
      [format %.2f [dict get $record x]] [format %.2f [dict get $record y]] [dict get $record gate_name]]
    foreach name [concat mean $parts skew_wire own_skew floor] {
      lappend fields [format %.2f [dict get $record $name]]
    }
    foreach stage $stages {
      lappend fields [dict get $record count_$stage]
    }
    puts $sink [join $fields \t]
  }
  close $sink
}
puts "clock_delay_parts: done"
