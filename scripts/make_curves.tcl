#!/usr/bin/env tclsh
# Test curves for the degamma, regamma and contrast-sensitivity tables, writes
# tests/cases/pdl_curves.svh
# Usage: tclsh scripts/make_curves.tcl

set output [file normalize [file join [file dirname [info script]] .. tests cases pdl_curves.svh]]

# Full scale is code 1024, linear 16384 and code12 4096, so knot 32 of the
# degamma sits on the top of the curve. Knots that reach full scale are clamped
# to their field.
proc srgb_to_linear {v} {
    if {$v <= 0.04045} {
        return [expr {$v / 12.92}]
    }
    return [expr {pow(($v + 0.055) / 1.055, 2.4)}]
}

proc linear_to_srgb {v} {
    if {$v <= 0.0031308} {
        return [expr {12.92 * $v}]
    }
    return [expr {1.055 * pow($v, 1.0 / 2.4) - 0.055}]
}

proc clamp {v high} {
    return [expr {$v > $high ? $high : $v}]
}

# Degamma
set degamma_srgb {}
set degamma_dark {}
for {set k 0} {$k <= 32} {incr k} {
    set v [expr {$k / 32.0}]
    lappend degamma_srgb [clamp [expr {round(16384 * [srgb_to_linear $v])}] 16383]
    lappend degamma_dark [clamp [expr {round(16384 * pow($v, 2.6))}] 16383]
}

proc degamma {knots code} {
    set k [expr {$code >> 5}]
    set f [expr {$code & 31}]
    return [expr {([lindex $knots $k] * (32 - $f) + [lindex $knots [expr {$k + 1}]] * $f + 16) >> 5}]
}

# Regamma segment and 8-bit fraction of a 14-bit linear value
proc segment_of {x} {
    if {$x < 64} {
        return [list 0 [expr {($x & 63) << 2}]]
    }
    set j 13
    while {!(($x >> $j) & 1)} {
        incr j -1
    }
    set q [expr {($x >> ($j - 2)) & 3}]
    set o [expr {$x & ((1 << ($j - 2)) - 1)}]
    if {$j <= 10} {
        set f8 [expr {$o << (10 - $j)}]
    } else {
        set f8 [expr {$o >> ($j - 10)}]
    }
    return [list [expr {1 + 4 * ($j - 6) + $q}] $f8]
}

# Regamma knot positions
set positions {0}
for {set j 6} {$j <= 13} {incr j} {
    for {set q 0} {$q < 4} {incr q} {
        lappend positions [expr {(1 << $j) + $q * (1 << ($j - 2))}]
    }
}
lappend positions 16384

set sampled {}
foreach position $positions {
    lappend sampled [clamp [expr {round(4096 * [linear_to_srgb [expr {$position / 16384.0}]])}] 4095]
}

# Segment and fraction of every code after the degamma
for {set code 0} {$code < 1024} {incr code} {
    lassign [segment_of [degamma $degamma_srgb $code]] segment fraction
    set code_segment($code) $segment
    set code_fraction($code) $fraction
}

# Round trip error in code12 units against 4 * code, at unity gain
proc worst_error {knots} {
    global code_segment code_fraction
    set worst 0
    for {set code 0} {$code < 1024} {incr code} {
        set s $code_segment($code)
        set f $code_fraction($code)
        set code12 [expr {([lindex $knots $s] * (256 - $f) + [lindex $knots [expr {$s + 1}]] * $f + 128) >> 8}]
        set e [expr {abs($code12 - 4 * $code)}]
        if {$e > $worst} {
            set worst $e
        }
    }
    return $worst
}

puts "regamma sampled from the curve: worst [worst_error $sampled] code12"

# Least squares fit of knots 1 to 33 to 4 * code over all codes. Knot 0 stays
# at zero so that black stays black. Each code weights the two knots of its
# segment, so the normal equations are tridiagonal: diagonal(k), upper(k)
# between knots k and k + 1, right(k).
for {set k 1} {$k <= 33} {incr k} {
    set diagonal($k) 0.0
    set upper($k) 0.0
    set right($k) 0.0
}
for {set code 0} {$code < 1024} {incr code} {
    set s $code_segment($code)
    set high [expr {$code_fraction($code) / 256.0}]
    set low [expr {1.0 - $high}]
    set target [expr {4.0 * $code}]
    if {$s >= 1} {
        set diagonal($s) [expr {$diagonal($s) + $low * $low}]
        set right($s) [expr {$right($s) + $low * $target}]
        set upper($s) [expr {$upper($s) + $low * $high}]
    }
    set t [expr {$s + 1}]
    set diagonal($t) [expr {$diagonal($t) + $high * $high}]
    set right($t) [expr {$right($t) + $high * $target}]
}

# Tridiagonal solve, forward sweep then back substitution
set factor(1) [expr {$upper(1) / $diagonal(1)}]
set partial(1) [expr {$right(1) / $diagonal(1)}]
for {set k 2} {$k <= 33} {incr k} {
    set pivot [expr {$diagonal($k) - $upper([expr {$k - 1}]) * $factor([expr {$k - 1}])}]
    set factor($k) [expr {$upper($k) / $pivot}]
    set partial($k) [expr {($right($k) - $upper([expr {$k - 1}]) * $partial([expr {$k - 1}])) / $pivot}]
}
set knot(33) $partial(33)
for {set k 32} {$k >= 1} {incr k -1} {
    set knot($k) [expr {$partial($k) - $factor($k) * $knot([expr {$k + 1}])}]
}

set regamma {0}
for {set k 1} {$k <= 33} {incr k} {
    lappend regamma [clamp [expr {max(0, round($knot($k)))}] 4095]
}

set worst [worst_error $regamma]
puts "regamma fitted by least squares: worst $worst code12"
if {$worst > 4} {
    error "round trip beyond one code"
}

# Contrast sensitivity, Q3.13, knot k at L12 = 128k. The tolerance is lowest
# at about an eighth of full scale and rises toward black and toward white.
set csf {}
set valley 0.125
for {set k 0} {$k <= 32} {incr k} {
    set u [expr {$k / 32.0}]
    if {$u < $valley} {
        set tolerance [expr {0.5 + 1.5 * pow(($valley - $u) / $valley, 2)}]
    } else {
        set tolerance [expr {0.5 + 2.5 * pow(($u - $valley) / (1.0 - $valley), 1.5)}]
    }
    lappend csf [expr {round(8192 * $tolerance)}]
}

# Include file
proc array_text {values} {
    set lines {}
    set line {}
    foreach v $values {
        lappend line $v
        if {[llength $line] == 11} {
            lappend lines "    [join $line {, }]"
            set line {}
        }
    }
    if {[llength $line] > 0} {
        lappend lines "    [join $line {, }]"
    }
    return [join $lines ",\n"]
}

file mkdir [file dirname $output]
set file [open $output w]
puts $file "// Generated by scripts/make_curves.tcl. Do not edit."
puts $file ""
puts $file "// sRGB-like degamma (linear toe, 2.4 power)"
puts $file "localparam logic \[13:0\] DEGAMMA_SRGB \[0:32\] = '{\n[array_text $degamma_srgb]\n};"
puts $file ""
puts $file "// darker degamma (2.6 power)"
puts $file "localparam logic \[13:0\] DEGAMMA_DARK \[0:32\] = '{\n[array_text $degamma_dark]\n};"
puts $file ""
puts $file "// least-squares inverse of DEGAMMA_SRGB, round trip within $worst code12 of every code"
puts $file "localparam logic \[11:0\] REGAMMA_SRGB \[0:33\] = '{\n[array_text $regamma]\n};"
puts $file ""
puts $file "// contrast tolerance, Q3.13"
puts $file "localparam logic \[15:0\] CSF_TOLERANCE \[0:32\] = '{\n[array_text $csf]\n};"
close $file
puts "wrote $output"
