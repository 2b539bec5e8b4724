#!/usr/bin/env tclsh
# Scan shift simulation of a netlist written from the database, under Icarus
# Usage: tclsh scripts/scan_shift.tcl ?-netlist FILE? ?-chains FILE? ?-out DIR?

set root [file normalize [file join [file dirname [info script]] ..]]
set netlist $root/build/pilchard_dpl/6_final.v
set chain_file $root/build/pilchard_dpl/reports/scan_chains.txt
set out_dir $root/build/pilchard_dpl/scan_shift
foreach {option value} $argv {
  switch -- $option {
    -netlist { set netlist [file normalize $value] }
    -chains { set chain_file [file normalize $value] }
    -out { set out_dir [file normalize $value] }
    default {
      puts stderr "scan_shift: unknown option $option"
      exit 2
    }
  }
}
set flow_home /opt/orfs/flow
if {[info exists env(FLOW_HOME)]} {
  set flow_home $env(FLOW_HOME)
}
set verilog_dir $flow_home/platforms/asap7/verilog
file mkdir $out_dir

proc fail {message} {
  puts "scan_shift: FAIL, $message"
  exit 1
}

proc read_file {name} {
  if {[catch {open $name} channel]} {
    fail "cannot read $name"
  }
  set text [read $channel]
  close $channel
  return $text
}

# Chain list
# One line a flop: chain, position from scan_in, instance.
set chains [dict create]
set line_number 0
foreach line [split [read_file $chain_file] \n] {
  incr line_number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[llength $line] != 3 || ![string is integer -strict [lindex $line 0]]
      || ![string is integer -strict [lindex $line 1]]} {
    fail "line $line_number of $chain_file cannot be read: $line"
  }
  lassign $line chain position instance
  if {$chain < 0 || $chain > 7} {
    fail "line $line_number of $chain_file names chain $chain"
  }
  set count [expr {[dict exists $chains $chain] ? [llength [dict get $chains $chain]] : 0}]
  if {$position != $count} {
    fail "line $line_number of $chain_file puts $instance at position $position, out of order"
  }
  dict lappend chains $chain $instance
}
for {set chain 0} {$chain < 8} {incr chain} {
  if {![dict exists $chains $chain]} {
    fail "chain $chain is missing from $chain_file"
  }
}

# Every scan flop of the netlist sits in exactly one chain.
set scan_flops [dict create]
foreach line [split [read_file $netlist] \n] {
  if {[regexp {^\s*SDFH\w*\s+\\?(\S+)\s*\(} $line -> name]} {
    dict set scan_flops $name 0
  }
}
if {[dict size $scan_flops] == 0} {
  fail "no scan flop in $netlist"
}
foreach {chain flops} $chains {
  foreach flop $flops {
    if {![dict exists $scan_flops $flop]} {
      fail "chain $chain names $flop, which is not a scan flop of the netlist"
    }
    if {[dict get $scan_flops $flop]} {
      fail "$flop is in more than one chain"
    }
    dict set scan_flops $flop 1
  }
}
set left_out [dict keys [dict filter $scan_flops value 0]]
if {[llength $left_out]} {
  fail "[llength $left_out] scan flops are in no chain, first [lrange $left_out 0 2]"
}

# Cell models
# The kit ships RVT models only, so each module is copied under its LVT and
# SLVT names. The primitives are defined in several files and are kept once.
# Flop outputs get 10 ps, because in a zero-delay clock tree a flop several
# buffers down the tree would otherwise take its neighbour's new value on the
# same edge.
set models [open $out_dir/cells.v w]
puts $models "`timescale 1ns / 10ps"
set primitives [dict create]
foreach file [lsort [glob $verilog_dir/stdcell/asap7sc7p5t_*_RVT_TT_*.v]] {
  set block ""
  foreach line [split [read_file $file] \n] {
    if {[regexp {^\s*(module|primitive)\s+(\w+)} $line -> kind name]} {
      set block $line
      continue
    }
    if {$block eq ""} {
      continue
    }
    append block \n $line
    if {![regexp {^\s*end(module|primitive)\M} $line]} {
      continue
    }
    if {$kind eq "primitive"} {
      if {![dict exists $primitives $name]} {
        dict set primitives $name 1
        puts $models $block
      }
    } else {
      if {[string match *altos_dff* $block]} {
        set block [regsub -all {\n(\s*)buf \((Q|QN), } $block "\n\\1buf #0.01 (\\2, "]
      }
      foreach suffix {R L SL} {
        puts $models [regsub {_ASAP7_75t_R\M} $block _ASAP7_75t_$suffix]
      }
    }
    set block ""
  }
}
foreach cell {TAPCELL FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
  foreach suffix {R L SL} {
    puts $models "module ${cell}_ASAP7_75t_$suffix;\nendmodule"
  }
}
close $models

# Icarus cannot parse the edge-sensitive path in the specify block of the
# platform's fakeram models, so we copy them without it.
set sram_models {}
foreach macro {fakeram_256x128 fakeram_256x64} {
  set kept {}
  set skipping 0
  foreach line [split [read_file $verilog_dir/$macro.v] \n] {
    if {[regexp {^\s*specify\M} $line]} {
      set skipping 1
    }
    if {!$skipping} {
      lappend kept $line
    }
    if {[regexp {^\s*endspecify\M} $line]} {
      set skipping 0
    }
  }
  if {[llength $kept] == 0} {
    fail "cannot read $macro.v"
  }
  set copy [open $out_dir/$macro.v w]
  puts $copy [join $kept \n]
  close $copy
  lappend sram_models $out_dir/$macro.v
}

proc run {log args} {
  set status [catch {exec {*}$args >& $log} message]
  return [list $status [read_file $log]]
}

lassign [run $out_dir/compile.log iverilog -g2012 -s scan_shift_tb -o $out_dir/scan_shift.vvp \
  $root/tests/scan_shift_tb.sv $netlist $out_dir/cells.v {*}$sram_models] status text
if {$status} {
  puts $text
  fail "Icarus did not compile the netlist (see $out_dir/compile.log)"
}

set lengths {}
foreach chain [lsort -integer [dict keys $chains]] {
  lappend lengths +length_$chain=[llength [dict get $chains $chain]]
}
lassign [run $out_dir/simulation.log vvp -n $out_dir/scan_shift.vvp {*}$lengths] status text
puts -nonewline $text
set lines [split $text \n]
if {$status || "scan_shift: PASS" ni $lines || [lsearch -glob $lines *FAIL*] >= 0} {
  puts "scan_shift: FAIL"
  exit 1
}
exit 0
