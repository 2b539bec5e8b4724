#!/usr/bin/env tclsh
# Rule vector of the dither automaton, writes rtl/pdl_dither_pkg.sv
# Usage: tclsh scripts/dither_rule.tcl ?steps?
#
# Polynomials over GF(2) are Tcl integers with bit n holding the coefficient
# of x^n, so the degree-64 arithmetic runs on Tcl bignums.

set cells 64
set steps [expr {$argc > 0 ? [lindex $argv 0] : 1000000}]
set order [expr {(1 << $cells) - 1}]

set output [file normalize [file join [file dirname [info script]] .. rtl pdl_dither_pkg.sv]]

# Subpixel taps (high bit, low bit)
set taps {R {37 5} G {48 16} B {59 27}}
set zero_seed_substitute 0x9E3779B97F4A7C15

# GF(2) arithmetic modulo p
proc mulmod {a b p degree} {
    set top [expr {1 << $degree}]
    set r 0
    for {set i [expr {$degree - 1}]} {$i >= 0} {incr i -1} {
        set r [expr {$r << 1}]
        if {$r & $top} {
            set r [expr {$r ^ $p}]
        }
        if {($b >> $i) & 1} {
            set r [expr {$r ^ $a}]
        }
    }
    return $r
}

proc powmod {base exponent p degree} {
    set r 1
    for {set i [expr {[bitlength $exponent] - 1}]} {$i >= 0} {incr i -1} {
        set r [mulmod $r $r $p $degree]
        if {($exponent >> $i) & 1} {
            set r [mulmod $r $base $p $degree]
        }
    }
    return $r
}

proc bitlength {v} {
    set n 0
    while {$v > 0} {
        set v [expr {$v >> 1}]
        incr n
    }
    return $n
}

# p_k = (x + d_k) p_(k-1) + p_(k-2), p_0 = 1, p_(-1) = 0
proc charpoly {rule cells} {
    set previous 0
    set current 1
    for {set k 0} {$k < $cells} {incr k} {
        set d [expr {($rule >> $k) & 1}]
        set next [expr {($current << 1) ^ ($d ? $current : 0) ^ $previous}]
        set previous $current
        set current $next
    }
    return $current
}

# Prime factors of 2^64 - 1
set factors {3 5 17 257 641 65537 6700417}
set product 1
foreach q $factors {
    set product [expr {$product * $q}]
    for {set t 2} {$t * $t <= $q} {incr t} {
        if {$q % $t == 0} {
            error "factor $q is not prime"
        }
    }
}
if {$product != $order} {
    error "factors do not multiply to 2^$cells - 1"
}
puts "2^$cells - 1 = [join $factors { * }], every factor prime"

proc primitive {p cells order factors} {
    if {[powmod 2 $order $p $cells] != 1} {
        return 0
    }
    foreach q $factors {
        if {[powmod 2 [expr {$order / $q}] $p $cells] == 1} {
            return 0
        }
    }
    return 1
}

# Search upward from the balanced vector
set rule 0x5555555555555555
set tried 0
while {1} {
    incr tried
    set p [charpoly $rule $cells]
    if {[primitive $p $cells $order $factors]} {
        break
    }
    incr rule
}
set rule_hex [format %016llX $rule]
puts "RULE = 0x$rule_hex after $tried candidates"
puts "characteristic polynomial = 0x[format %017llX $p] (bit n is x^n)"

# Streams from the zero-seed substitute
# Tcl keeps 64-bit values as bignums, so we step the two 32-bit halves.
set half_mask 0xFFFFFFFF
set rule_lo [expr {$rule & $half_mask}]
set rule_hi [expr {$rule >> 32}]
set lo [expr {$zero_seed_substitute & $half_mask}]
set hi [expr {$zero_seed_substitute >> 32}]

set names {R G B}
foreach name $names {
    lassign [dict get $taps $name] tap_hi tap_lo
    set shift_hi($name) [expr {$tap_hi & 31}]
    set word_hi($name) [expr {$tap_hi >> 5}]
    set shift_lo($name) [expr {$tap_lo & 31}]
    set word_lo($name) [expr {$tap_lo >> 5}]
}

set count_bits {R1 R0 G1 G0 B1 B0}
foreach v {R G B R1 R0 G1 G0 B1 B0} {
    set sum($v) 0
    set square($v) 0
}
set pairs {{R G} {R B} {G B} {R1 R0} {G1 G0} {B1 B0}}
foreach pair $pairs {
    set cross([join $pair -]) 0
}

for {set n 0} {$n < $steps} {incr n} {
    set half(0) $lo
    set half(1) $hi
    foreach name $names {
        set b1 [expr {($half($word_hi($name)) >> $shift_hi($name)) & 1}]
        set b0 [expr {($half($word_lo($name)) >> $shift_lo($name)) & 1}]
        set bit(${name}1) $b1
        set bit(${name}0) $b0
        set value($name) [expr {2 * $b1 + $b0}]
    }
    foreach v {R G B} {
        incr sum($v) $value($v)
        incr square($v) [expr {$value($v) * $value($v)}]
    }
    foreach v $count_bits {
        incr sum($v) $bit($v)
        incr square($v) $bit($v)
    }
    incr cross(R-G) [expr {$value(R) * $value(G)}]
    incr cross(R-B) [expr {$value(R) * $value(B)}]
    incr cross(G-B) [expr {$value(G) * $value(B)}]
    incr cross(R1-R0) [expr {$bit(R1) & $bit(R0)}]
    incr cross(G1-G0) [expr {$bit(G1) & $bit(G0)}]
    incr cross(B1-B0) [expr {$bit(B1) & $bit(B0)}]

    # c'[i] = c[i-1] ^ c[i+1] ^ (RULE[i] & c[i]) with c[-1] = c[64] = 0
    set new_lo [expr {((($lo << 1) & $half_mask) ^ ($lo >> 1) ^ (($hi & 1) << 31) ^ ($rule_lo & $lo))}]
    set new_hi [expr {((($hi << 1) & $half_mask) ^ ($lo >> 31) ^ ($hi >> 1) ^ ($rule_hi & $hi))}]
    set lo $new_lo
    set hi $new_hi
}

proc correlation {n sum_a sum_b square_a square_b cross} {
    set covariance [expr {double($n) * $cross - double($sum_a) * $sum_b}]
    set var_a [expr {double($n) * $square_a - double($sum_a) * $sum_a}]
    set var_b [expr {double($n) * $square_b - double($sum_b) * $sum_b}]
    return [expr {$covariance / sqrt($var_a * $var_b)}]
}

set report {}
foreach pair $pairs {
    lassign $pair a b
    set label [join $pair -]
    set rho [correlation $steps $sum($a) $sum($b) $square($a) $square($b) $cross($label)]
    lappend report [format "%-6s %+.5f" $label $rho]
    puts [format "correlation %-6s %+.5f" $label $rho]
}
set means {}
foreach v {R G B} {
    lappend means [format "%s %.4f" $v [expr {double($sum($v)) / $steps}]]
}
puts "mean d: [join $means {, }] (ideal 1.5)"
puts [format "standard error for independent streams: %.5f" [expr {1.0 / sqrt($steps)}]]

# Package
set file [open $output w]
puts $file "// Generated by scripts/dither_rule.tcl. Do not edit."
puts $file "//"
puts $file "// Characteristic polynomial 0x[format %017llX $p] is primitive (period 2^64 - 1)."
puts $file "// Zero-lag correlation over $steps steps from seed 0x[format %016llX $zero_seed_substitute]:"
foreach line $report {
    puts $file "//   $line"
}
puts $file "package pdl_dither_pkg;"
puts $file ""
puts $file "  localparam int CELLS = $cells;"
puts $file "  localparam logic \[63:0\] RULE = 64'h[string range $rule_hex 0 7]_[string range $rule_hex 8 15];"
puts $file ""
foreach name $names {
    lassign [dict get $taps $name] tap_hi tap_lo
    puts $file "  localparam int TAP_${name}_HI = $tap_hi;"
    puts $file "  localparam int TAP_${name}_LO = $tap_lo;"
}
puts $file ""
puts $file "endpackage"
close $file
puts "wrote $output"
