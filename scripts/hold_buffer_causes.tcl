# Hold buffers of a routed database sorted by the paths they fix (openroad)
# Usage: DATABASE=FILE (SPEF=FILE | PARASITICS=placement) SCAN_CHAINS=FILE
#        STAGE_DATABASES="FILE ..." [MODE=shift|func|flow] [CORNER=fast|slow]
#        [BUFFER_TABLE=FILE]
#        openroad -exit -no_init scripts/hold_buffer_causes.tcl
# STAGE_DATABASES lists the stage databases in flow order. A buffer belongs
# to the first of them that holds it.

proc fail {message} {
  puts "hold_buffer_causes: FAIL, $message"
  exit 1
}

foreach name {DATABASE SCAN_CHAINS STAGE_DATABASES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {[info exists ::env(SPEF)]} {
  set parasitics $::env(SPEF)
} elseif {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "placement"} {
  set parasitics placement
} else {
  fail "neither SPEF nor PARASITICS=placement is set"
}
foreach file [concat $::env(DATABASE) [expr {$parasitics eq "placement" ? {} : $parasitics}] \
    $::env(SCAN_CHAINS) $::env(STAGE_DATABASES)] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "shift"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "fast"}]
if {$mode ni {shift func flow}} {
  fail "unknown mode $mode"
}
if {$corner ni {slow fast}} {
  fail "unknown corner $corner"
}

# Instance names as the scan report writes them
proc plain {name} {
  return [string map {\\ {}} $name]
}

# Hold buffers of a database: {name output_net ...}
# repair_timing -hold names its buffers holdN, in the hierarchy of their load.
proc hold_buffers {block} {
  set buffers {}
  foreach inst [$block getInsts] {
    if {![regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      fail "[$inst getName] ([[$inst getMaster] getName]) has no output net"
    }
    lappend buffers [plain [$inst getName]] [plain [[$output getNet] getName]]
  }
  return $buffers
}

# Stage of origin
# A name that holds another output net in a later database was reused by a
# later repair, so it would be put in the wrong stage.
set stages {}
foreach file $::env(STAGE_DATABASES) {
  set stage [file rootname [file tail $file]]
  lappend stages $stage
  set stage_db [odb::dbDatabase_create]
  odb::read_db $stage_db $file
  set stage_block [[$stage_db getChip] getBlock]
  set count($stage) 0
  foreach {name net} [hold_buffers $stage_block] {
    if {![info exists origin($name)]} {
      set origin($name) $stage
      set first_net($name) $net
      incr count($stage)
    } elseif {$first_net($name) ne $net} {
      fail "$name drives $first_net($name) in $origin($name) and $net in $stage"
    }
  }
  odb::dbDatabase_destroy $stage_db
}

# Libraries of the corner
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir /opt/orfs/flow/platforms/asap7
}
set library_dir $platform_dir/lib/NLDM
source $platform_dir/liberty_suppressions.tcl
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

# Parasitics
# The placement estimate gives clock nets M5's figures, as the flow does.
# They come before the constraints, whose port budgets are measured from
# the clock arrivals.
if {$parasitics eq "placement"} {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  read_spef $parasitics
}

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc [file join [file dirname [info script]] .. constraints pilchard_dpl.sdc]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Buffers of the final database
set buffers {}
foreach {name net} [hold_buffers $block] {
  if {![info exists origin($name)]} {
    fail "$name is in [file tail $::env(DATABASE)] but in none of the stage databases"
  }
  if {$first_net($name) ne $net} {
    fail "$name drives $first_net($name) in $origin($name) and $net in the final database"
  }
  lappend buffers $name
  set is_hold($name) 1
  incr final_count($origin($name))
}
if {![llength $buffers]} {
  fail "no hold buffers in $::env(DATABASE)"
}

# Scan chains
set chains [open $::env(SCAN_CHAINS)]
set line_number 0
while {[gets $chains line] >= 0} {
  incr line_number
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {![regexp {^(\d+) (\d+) (\S+)$} $line -> chain order name]} {
    fail "$::env(SCAN_CHAINS) line $line_number not understood: $line"
  }
  if {[$block findInst $name] eq "NULL" && [get_cells -quiet $name] eq ""} {
    fail "$::env(SCAN_CHAINS) line $line_number: no instance $name"
  }
  set position($name) [list $chain $order]
  set at($chain,$order) $name
}
close $chains
if {![array size position]} {
  fail "no scan flops in $::env(SCAN_CHAINS)"
}

# Registers, their clock pins, leaf drivers and clock gates
foreach pin [all_registers -clock_pins] {
  set clock_pin([plain [get_full_name [get_cells -of_objects $pin]]]) $pin
}

# {gate top}: the clock gate above a clock net (or the clock port for an
# ungated net) and the cell that the clock port drives on its way there
proc clock_source_of {net} {
  global source_of_net
  if {[info exists source_of_net($net)]} {
    return $source_of_net($net)
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set source [list [expr {[llength [$net getBTerms]] ? [[lindex [$net getBTerms] 0] getName] : ""}] ""]
  } else {
    set inst [$driver getInst]
    set name [plain [$inst getName]]
    set is_gate [string match ICG* [[$inst getMaster] getName]]
    set input [$inst findITerm [expr {$is_gate ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      set source [list $name $name]
    } else {
      lassign [clock_source_of [$input getNet]] gate top
      if {$is_gate} {
        set gate $name
      }
      set source [list $gate [expr {$top eq "" ? $name : $top}]]
    }
  }
  set source_of_net($net) $source
  return $source
}

foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  set clock_input [$inst findITerm CLK]
  if {$clock_input ne "NULL" && [$clock_input getNet] ne "NULL"} {
    set net [$clock_input getNet]
    set driver [$net getFirstOutput]
    set leaf($name) [expr {$driver eq "NULL" ? "" : [plain [[$driver getInst] getName]]}]
    lassign [clock_source_of $net] gate($name) top($name)
  }
  set scan_input [$inst findITerm SI]
  if {$scan_input ne "NULL" && [$scan_input getNet] ne "NULL"} {
    set driver [[$scan_input getNet] getFirstOutput]
    set buffered($name) [expr {$driver ne "NULL" && [info exists is_hold([plain [[$driver getInst] getName]])]}]
  }
}

# Relation of two registers in the clock tree
# The clk port drives the ungated tree and the tree of the clock gates
# separately, so a register on one and a register on the other share no
# clock cell and get no pessimism removal (disjoint), as do registers of
# different clocks.
proc relation {first second} {
  global leaf gate top
  if {![info exists leaf($first)] || ![info exists leaf($second)]} {
    return unknown
  }
  if {$leaf($first) eq $leaf($second)} {
    return same_leaf
  }
  if {$gate($first) eq $gate($second)} {
    return same_gate
  }
  if {$top($first) ne $top($second)} {
    return disjoint
  }
  return other_gate
}

# Every link of the chains, and whether its scan input has a hold buffer
foreach key [array names at] {
  lassign [split $key ,] chain order
  if {$order == 0} {
    continue
  }
  set to $at($key)
  if {![info exists buffered($to)]} {
    fail "$to has no connected scan input"
  }
  set kind [relation $at($chain,[expr {$order - 1}]) $to]
  incr links($kind)
  incr links($kind,$buffered($to))
}

set sram {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set sram [plain [$inst getName]] 1
  }
}

# Mean arrival of each clock's registers, the reference of the port budgets
source [file join [file dirname [info script]] clock_sinks.tcl]
set means [register_mean_arrivals]

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# Facts of one path end, read before any pin query
# A pin's arrival query can retime the design and free the path ends that
# find_timing_paths returned (a crash in sta::Path::minMax), so every figure
# of the path ends of one buffer is copied out first.
proc path_facts {end} {
  set start_pin [get_property $end startpoint]
  set end_pin [get_property $end endpoint]
  set points {}
  foreach point [get_property $end points] {
    lappend points [plain [get_full_name [get_property $point pin]]] [get_property $point arrival]
  }
  return [dict create \
    start_pin $start_pin end_pin $end_pin \
    start [plain [get_full_name $start_pin]] finish [plain [get_full_name $end_pin]] \
    start_port [get_property $start_pin is_port] end_port [get_property $end_pin is_port] \
    slack [get_property $end slack] points $points \
    capture_pin [get_property $end endpoint_clock_pin] \
    start_clock [get_name [get_property $end startpoint_clock]] \
    end_clock [get_name [get_property $end endpoint_clock]] \
    arrival [ps [$end data_arrival_time]] required [ps [$end data_required_time]] \
    hold_time [ps [$end margin]] capture_delay [ps [$end target_clk_delay]]]
}

# One path: {class slack difference start end detail clocks}
# detail holds, for register launches, the parts of the slack:
# {buffers added data_without launch_spread uncertainty_less_crpr hold_time group}
proc path_row {facts} {
  global clock_pin position at sram means is_hold
  dict with facts {}
  set start_inst [expr {$start_port ? "" : [plain [get_full_name [get_cells -of_objects $start_pin]]]}]
  set end_inst [expr {$end_port ? "" : [plain [get_full_name [get_cells -of_objects $end_pin]]]}]

  # Hold buffers on the path and the delay they add
  set buffers 0
  set added 0.0
  set run_start ""
  foreach {pin_name pin_arrival} $points {
    set inst [file dirname $pin_name]
    if {[info exists is_hold($inst)]} {
      if {[file tail $pin_name] eq "A"} {
        incr buffers
        if {$run_start eq ""} {
          set run_start $pin_arrival
        }
      } else {
        set run_end $pin_arrival
      }
    } elseif {$run_start ne ""} {
      set added [expr {$added + $run_end - $run_start}]
      set run_start ""
    }
  }

  # Class
  if {$start_port || $end_port} {
    set class ports
  } elseif {[dict exists $sram $end_inst]} {
    set class sram
  } elseif {[file tail $finish] eq "SI" && [info exists position($end_inst)]} {
    lassign $position($end_inst) chain order
    set previous [expr {$order - 1}]
    if {!([info exists at($chain,$previous)] && $at($chain,$previous) eq $start_inst)} {
      fail "$finish is reached from $start, which is not the flop before it in chain $chain"
    }
    set class scan
  } elseif {[info exists clock_pin($start_inst)] && ![dict exists $sram $start_inst] && [llength $capture_pin]} {
    set class functional
  } else {
    set class other
  }

  # Clock arrivals, latest at the corner
  set launch_late ""
  set launch_early ""
  if {$start_port} {
    set launch_late [dict get $means $start_clock]
  } elseif {[info exists clock_pin($start_inst)]} {
    set launch_late [get_property $clock_pin($start_inst) arrival_max_rise]
    set launch_early [get_property $clock_pin($start_inst) arrival_min_rise]
  }
  set capture_late ""
  if {$end_port} {
    set capture_late [dict get $means $end_clock]
  } elseif {[llength $capture_pin]} {
    set capture_late [get_property $capture_pin arrival_max_rise]
  }
  set difference [expr {$launch_late ne "" && $capture_late ne "" ? $capture_late - $launch_late : ""}]

  set detail [list $buffers $added]
  if {$launch_early ne "" && !$end_port && $capture_late ne ""} {
    set data_without [expr {$arrival - $launch_early - $added}]
    set uncertainty_less_crpr [expr {$required - $hold_time - $capture_delay}]
    set group [relation $start_inst $end_inst]
    lappend detail $data_without [expr {$launch_late - $launch_early}] $uncertainty_less_crpr $hold_time $group
  }
  return [list $class $slack $difference $start $finish $detail "$start_clock>$end_clock"]
}

# Paths through each buffer
# The worst path gives the buffer its class. Up to five paths to each of
# twenty endpoints are looked at for the other classes a buffer serves.
set class_order {scan functional sram ports other}
set rows {}
set unconstrained {}
foreach name $buffers {
  set ends [find_timing_paths -through [get_pins $name/A] -path_delay min \
    -group_path_count 20 -endpoint_path_count 5 -unique_paths_to_endpoint]
  set all_facts {}
  foreach end $ends {
    if {![$end is_unconstrained]} {
      lappend all_facts [path_facts $end]
    }
  }
  set worst ""
  set classes {}
  foreach facts $all_facts {
    set row [path_row $facts]
    if {[lindex $row 0] ni $classes} {
      lappend classes [lindex $row 0]
    }
    if {$worst eq "" || [lindex $row 1] < [lindex $worst 1]} {
      set worst $row
    }
  }
  if {$worst eq ""} {
    lappend unconstrained $name
    continue
  }
  lappend rows [list $name $origin($name) $classes {*}$worst]
}

# Binning
set bins {{-1e9 -20} {-20 0} {0 20} {20 40} {40 60} {60 1e9}}
set bin_names {"< -20" "-20..0" "0..20" "20..40" "40..60" "> 60"}
proc bin_of {difference} {
  global bins
  if {$difference eq ""} {
    return none
  }
  set index 0
  foreach bin $bins {
    lassign $bin low high
    if {$difference >= $low && $difference < $high} {
      return $index
    }
    incr index
  }
  fail "difference $difference in no bin"
}

if {[info exists ::env(BUFFER_TABLE)]} {
  set table [open $::env(BUFFER_TABLE) w]
  puts $table [join {buffer stage classes class slack_ps difference_ps startpoint endpoint clocks buffers_on_path added_ps data_without_ps launch_spread_ps uncertainty_less_crpr_ps hold_time_ps group} \t]
  foreach row $rows {
    lassign $row name stage classes class slack difference start finish detail clocks
    set fields [list $name $stage [join $classes ,] $class [format %.2f $slack] \
      [expr {$difference eq "" ? "-" : [format %.2f $difference]}] $start $finish $clocks]
    foreach value $detail {
      lappend fields [expr {[string is double -strict $value] ? [format %.2f $value] : $value}]
    }
    puts $table [join $fields \t]
  }
  close $table
}

# Summary
puts "hold_buffer_causes: [file tail $::env(DATABASE)], [expr {$parasitics eq "placement" ? "placement estimate" : [file tail $parasitics]}], mode $mode, $corner corner"
puts "Hold buffers by the first stage database that holds them (and still in the final database)"
foreach stage $stages {
  puts [format "  %-16s %5d %5d" $stage $count($stage) [expr {[info exists final_count($stage)] ? $final_count($stage) : 0}]]
}
puts [format "  %-16s %5d" total [llength $buffers]]
puts "Buffers on no constrained path: [llength $unconstrained] [lrange $unconstrained 0 9]"

proc mean {values} {
  return [expr {[llength $values] ? [tcl::mathop::+ 0.0 {*}$values] / [llength $values] : 0.0}]
}
proc median {values} {
  set sorted [lsort -real $values]
  return [expr {[llength $sorted] ? [lindex $sorted [expr {[llength $sorted] / 2}]] : 0.0}]
}
proc cell {name} {
  return [expr {[info exists ::$name] ? [set ::$name] : 0}]
}

set other_examples {}
foreach row $rows {
  lassign $row name stage classes class slack difference start finish detail clocks
  incr by_clocks($class,$clocks)
  incr by_stage($class,$stage)
  incr by_bin($class,[bin_of $difference])
  lappend bin_slacks($class,[bin_of $difference]) $slack
  incr total($class)
  if {[llength $classes] > 1} {
    incr shared($class)
  }
  lappend slacks($class) $slack
  if {$class eq "other" && [llength $other_examples] < 8} {
    lappend other_examples "$start -> $finish ([format %.1f $slack] ps)"
  }
  if {[llength $detail] == 7} {
    set groups [list $class]
    if {$class eq "scan"} {
      set kind [lindex $detail 6]
      lappend groups "scan $kind"
      incr scan_buffers($kind)
      set scan_path($start,$finish) $kind
    }
    foreach group $groups {
      foreach index {0 1 2 3 4 5} item {buffers added data_without spread uncertainty_less_crpr hold_time} {
        lappend part($group,$item) [lindex $detail $index]
      }
      lappend part($group,difference) $difference
      lappend part($group,slack_without) [expr {$slack - [lindex $detail 1]}]
    }
  }
}

puts "Class by stage (buffers counted once, by their worst path; shared: on paths of more than one class)"
puts [format "  %-11s%s%8s%8s%8s%8s" class [join [lmap stage $stages {format %10s $stage}] ""] total shared "worst" median]
foreach class $class_order {
  set line [format "  %-11s" $class]
  foreach stage $stages {
    append line [format %10d [cell by_stage($class,$stage)]]
  }
  set values [expr {[info exists slacks($class)] ? $slacks($class) : {}}]
  set worst [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : 0.0}]
  puts [format "%s%8d%8d%8.1f%8.1f" $line [cell total($class)] [cell shared($class)] $worst [median $values]]
}

puts "Class by clock arrival difference (capture less launch, latest arrival, ps)"
puts [format "  %-11s%s%9s" class [join [lmap bin $bin_names {format %9s $bin}] ""] none]
foreach class $class_order {
  set line [format "  %-11s" $class]
  foreach index {0 1 2 3 4 5 none} {
    append line [format %9d [cell by_bin($class,$index)]]
  }
  puts $line
}

puts "Median hold slack by class and clock arrival difference (ps)"
foreach class $class_order {
  set line [format "  %-11s" $class]
  foreach index {0 1 2 3 4 5 none} {
    if {[info exists bin_slacks($class,$index)]} {
      append line [format %9.1f [median $bin_slacks($class,$index)]]
    } else {
      append line [format %9s -]
    }
  }
  puts $line
}

puts "Class by launch and capture clock"
foreach key [lsort [array names by_clocks]] {
  puts [format "  %-11s %-12s %6d" {*}[split $key ,] $by_clocks($key)]
}

foreach example $other_examples {
  puts "Other: $example"
}

foreach key [array names scan_path] {
  incr scan_paths($scan_path($key))
}
puts "Scan links by where launch and capture sit in the clock tree"
puts [format "  %-11s %8s %10s %10s %10s" relation links buffered paths buffers]
foreach kind {same_leaf same_gate other_gate disjoint unknown} {
  puts [format "  %-11s %8d %10d %10d %10d" $kind [cell links($kind)] [cell links($kind,1)] \
    [cell scan_paths($kind)] [cell scan_buffers($kind)]]
}

puts "Parts of the hold slack on the worst paths of register launches, means in ps"
puts [format "  %-17s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s" group buffers on_path added data_wo diff spread unc-crpr hold slack_wo "wo < 0"]
foreach group [concat $class_order {"scan same_gate" "scan other_gate" "scan disjoint"}] {
  if {![info exists part($group,buffers)]} {
    continue
  }
  set short 0
  foreach value $part($group,slack_without) {
    if {$value < 0} {
      incr short
    }
  }
  puts [format "  %-17s %7d %7.2f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7d" $group [llength $part($group,buffers)] \
    [mean $part($group,buffers)] [mean $part($group,added)] [mean $part($group,data_without)] \
    [mean $part($group,difference)] [mean $part($group,spread)] [mean $part($group,uncertainty_less_crpr)] \
    [mean $part($group,hold_time)] [mean $part($group,slack_without)] $short]
}
