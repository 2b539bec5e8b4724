#!/usr/bin/env tclsh
# Four-state reset simulation of the RTL under Icarus
# Usage: tclsh scripts/reset_x.tcl ?-rtl DIR? ?-out DIR?

set root [file normalize [file join [file dirname [info script]] ..]]
set rtl_dir $root/rtl
set out_dir $root/build/pilchard_dpl/reset_x
foreach {option value} $argv {
  switch -- $option {
    -rtl { set rtl_dir [file normalize $value] }
    -out { set out_dir [file normalize $value] }
    default {
      puts stderr "reset_x: unknown option $option"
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

# SRAM models
# Icarus cannot parse the edge-sensitive path in the specify block of the
# platform's fakeram models, so we copy them without it.
set models {}
foreach macro {fakeram_256x128 fakeram_256x64} {
  set source [open $verilog_dir/$macro.v]
  set kept {}
  set skipping 0
  foreach line [split [read $source] \n] {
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
  close $source
  set copy [open $out_dir/$macro.v w]
  puts $copy [join $kept \n]
  close $copy
  lappend models $out_dir/$macro.v
}
lappend models $verilog_dir/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Packages first
set sources {}
foreach package {pdl_pkg pdl_dither_pkg} {
  lappend sources $rtl_dir/$package.sv
}
foreach file [lsort [glob -directory $rtl_dir *.sv]] {
  if {$file ni $sources} {
    lappend sources $file
  }
}

proc run {log args} {
  set status [catch {exec {*}$args >& $log} message]
  set channel [open $log]
  set text [read $channel]
  close $channel
  return [list $status $text]
}

lassign [run $out_dir/compile.log iverilog -g2012 -s reset_x_tb -o $out_dir/reset_x.vvp \
  $root/tests/reset_x_tb.sv {*}$sources {*}$models] status text
if {$status} {
  puts $text
  puts "reset_x: FAIL, Icarus did not compile the design (see $out_dir/compile.log)"
  exit 1
}

lassign [run $out_dir/simulation.log vvp -n $out_dir/reset_x.vvp] status text
puts -nonewline $text
set lines [split $text \n]
if {$status || "reset_x: PASS" ni $lines || [lsearch -glob $lines *FAIL*] >= 0} {
  puts "reset_x: FAIL"
  exit 1
}
exit 0
