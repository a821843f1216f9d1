# Clock gates of the clk tree: where each stands, the sinks behind it, and their insertion at SS and FF
# against the registers that no gate stops. A macro gate has one sink, the macro's clock pin.
proc clock_driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            return $other
        }
    }
    return ""
}

# The first clock gate above a clock pin, or "none" where the tree reaches the port without one.
proc gate_above {iterm} {
    set steps 0
    while {[set driver [clock_driver $iterm]] ne ""} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return [string map {\\ {}} [$inst getName]]
        }
        set input ""
        foreach candidate [$inst getITerms] {
            if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
                set input $candidate
            }
        }
        if {$input eq "" || [incr steps] > 64} {
            error "clock path above [$iterm getName] ends at [$inst getName] ($master)"
        }
        set iterm $input
    }
    return none
}

proc clock_buffers_below {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
            incr count
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    incr count [clock_buffers_below [$output getNet]]
                }
            }
        }
    }
    return $count
}

set block [ord::get_db_block]
set arrivals [::clock_arrival::sinks clk]
if {![dict exists $arrivals ss] || ![dict exists $arrivals ff]} {
    error "no clk arrivals at SS and FF"
}
set groups {}
dict for {pin time} [dict get $arrivals ss] {
    set name [get_full_name $pin]
    set cut [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} {
        error "no instance for the clock pin $name"
    }
    set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]
    set corners [dict create ss $time ff [dict get $arrivals ff $pin]]
    dict lappend groups [gate_above $iterm] [list $inst $corners]
}

set report [open $reports/clock_gates.rpt w]
puts $report [format "%-40s %-22s %7s %16s %9s %9s %9s %9s %9s %9s %7s" gate cell sinks "gate at (um)" \
    "SS mean" "SS min" "SS max" "FF mean" "FF min" "FF max" buffers]
set means {}
foreach gate [lsort [dict keys $groups]] {
    set members [dict get $groups $gate]
    set sums {ss 0.0 ff 0.0}
    set lows {ss 1e9 ff 1e9}
    set highs {ss -1e9 ff -1e9}
    foreach member $members {
        lassign $member inst corners
        foreach corner {ss ff} {
            set time [dict get $corners $corner]
            dict set sums $corner [expr {[dict get $sums $corner] + $time}]
            dict set lows $corner [expr {min([dict get $lows $corner], $time)}]
            dict set highs $corner [expr {max([dict get $highs $corner], $time)}]
        }
    }
    set count [llength $members]
    foreach corner {ss ff} {
        dict set means $gate $corner [expr {[dict get $sums $corner] / $count}]
    }
    if {$gate eq "none"} {
        set cell "-"
        set place "-"
        set buffers [clock_buffers_below [[$block findBTerm clk] getNet]]
    } else {
        set inst [$block findInst $gate]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {[ \\[ ] \\]} $gate]]
        }
        set cell [[$inst getMaster] getName]
        lassign [$inst getLocation] x y
        set place [format "%.1f, %.1f" [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        set buffers [clock_buffers_below [[$inst findITerm GCLK] getNet]]
    }
    puts $report [format "%-40s %-22s %7d %16s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %7d" $gate $cell $count $place \
        [dict get $means $gate ss] [dict get $lows ss] [dict get $highs ss] \
        [dict get $means $gate ff] [dict get $lows ff] [dict get $highs ff] $buffers]
}

# Skew of each gated group's mean against the mean of the registers that no gate stops.
if {![dict exists $means none]} {
    error "no register of clk without a clock gate"
}
puts $report ""
foreach corner {ss ff} {
    set worst 0.0
    set worst_gate ""
    foreach gate [dict keys $means] {
        set offset [expr {[dict get $means $gate $corner] - [dict get $means none $corner]}]
        puts $report [format "%s %-40s %+7.1f ps against the ungated registers" $corner $gate $offset]
        if {abs($offset) >= abs($worst)} {
            set worst $offset
            set worst_gate $gate
        }
    }
    puts [format "Clock gates: %s ungated mean insertion %.1f ps, largest gated offset %+.1f ps (%s)" \
        $corner [dict get $means none $corner] $worst $worst_gate]
}
close $report
