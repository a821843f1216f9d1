source flow/setup.tcl
read_db build/flow/4_1_spares.odb

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 24
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]

# CLOCK DOMAINS
# A flop's domain is the clock port at the root of its clock net, through buffers, inverters and clock gates.
proc clock_port {net} {
    while {$net ne "NULL"} {
        set ports [$net getBTerms]
        if {[llength $ports] > 0} {
            return [[lindex $ports 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^ICG} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "clock of [$driver getInst] is driven by $master"
        }
    }
    return ""
}

# The first clock gate above a flop, or an empty name where its clock comes from the port without one.
proc gate_above {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set source [$driver getInst]
        if {[regexp {^ICG} [[$source getMaster] getName]]} {
            return [$source getName]
        }
        set net [[$source findITerm A] getNet]
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The spare flops stay out of the chains. Their SI and SE are tied low until a metal change takes one.
set flops {}
set spares 0
foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
        continue
    }
    if {[string match spare_* [$inst getName]]} {
        incr spares
        continue
    }
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {$clock ni {clk axi_clk}} {
        error "scan flop [$inst getName] is clocked by '$clock'"
    }
    lassign [centre $inst] x y
    lappend flops [list $inst $clock $x $y [gate_above $inst]]
}
set total [llength $flops]
if {$total < $chain_count} {
    error "only $total scan flops"
}

# CHAINS BY LOCATION
# The core is cut into as many slices west to east as there are chains, each holding an equal share of
# the flops, so the chains differ by one flop at most. Chain k takes the slice at the rank of scan_in[k]
# among the scan inputs from west to east.
set ports {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
        error "no port scan_in\[$chain\]"
    }
    set box [$port getBBox]
    lappend ports [list $chain [$box xMin]]
}
set chain_by_slice [lmap entry [lsort -integer -index 1 $ports] { lindex $entry 0 }]

set by_x [lsort -integer -index 2 $flops]
set share [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]
set start 0
set slices {}
for {set slice 0} {$slice < $chain_count} {incr slice} {
    set size [expr {$share + ($slice < $extra ? 1 : 0)}]
    dict set slices [lindex $chain_by_slice $slice] [lrange $by_x $start [expr {$start + $size - 1}]]
    incr start $size
}

# Within a slice the chain runs north along its west half and back south along its east half, so that
# it starts and ends near the scan ports on the south edge.
proc snake {members} {
    if {[llength $members] < 2} {
        return $members
    }
    set sorted [lsort -integer -index 2 $members]
    set half [expr {[llength $sorted] / 2}]
    set west [lsort -integer -index 3 [lrange $sorted 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 3 [lrange $sorted $half end]]
    concat $west $east
}

# A chain never ends on the first stage of a synchronizer, so such a flop trades places with the one before.
proc is_first_stage {inst} {
    regexp {_sync\.first_stage} [string map {\\ {}} [$inst getName]]
}

# STITCHING
proc input_net {port_name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $port_name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port_name]
        $port connect $net
    }
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[string map {\\ {}} [$inst getName]]_scan_out"]
        $iterm connect $net
    }
    return $net
}

proc feed {inst net} {
    set iterm [$inst findITerm SI]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

file mkdir build/flow
set listing [open build/flow/chains.txt w]
puts $listing "# chain order cell clock"
set lockups 0
# Within a slice the clk flops go gate by gate, each gate's flops in a snake of their own. A link between
# the branches of two gates carries their skew, and such links, a tenth of the total, took three quarters of
# the hold buffers on scan inputs in run R21.
proc by_gate {members} {
    set groups {}
    foreach entry $members {
        dict lappend groups [lindex $entry 4] $entry
    }
    set ordered {}
    foreach gate [lsort [dict keys $groups]] {
        lappend ordered {*}[snake [dict get $groups $gate]]
    }
    return $ordered
}

foreach chain [lsort -integer [dict keys $slices]] {
    set members [dict get $slices $chain]
    set core_part [by_gate [lsearch -all -inline -exact -index 1 $members clk]]
    set axi_part [snake [lsearch -all -inline -exact -index 1 $members axi_clk]]
    set ordered [concat $core_part $axi_part]
    set last [expr {[llength $ordered] - 1}]
    if {[is_first_stage [lindex $ordered $last 0]] && $last > 0} {
        set ordered [lreplace $ordered [expr {$last - 1}] $last [lindex $ordered $last] [lindex $ordered [expr {$last - 1}]]]
    }

    set net [input_net "scan_in\[$chain\]"]
    set order 0
    set previous_clock ""
    set previous_inst ""
    foreach entry $ordered {
        lassign $entry inst clock x y gate
        # A DLLx1 on the launching flop's clock net holds the data through its high phase into the axi_clk flops.
        if {$previous_clock eq "clk" && $clock eq "axi_clk"} {
            set name "scan_lockup_$chain"
            set latch [odb::dbInst_create $block $lockup_master $name]
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
            set net [odb::dbNet_create $block "${name}_q"]
            [$latch findITerm Q] connect $net
            lassign [centre $previous_inst] lx ly
            $latch setLocation $lx $ly
            $latch setPlacementStatus PLACED
            puts $listing "$chain $order $name clk"
            incr order
            incr lockups
        }
        feed $inst $net
        set net [output_net $inst]
        puts $listing "$chain $order [string map {\\ {}} [$inst getName]] $clock"
        incr order
        set previous_clock $clock
        set previous_inst $inst
    }

    # The scan output took a tie cell in synthesis. The port now hangs on the last flop's output.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    if {$old ne "NULL"} {
        foreach iterm [$old getITerms] {
            set inst [$iterm getInst]
            if {[regexp {^TIE} [[$inst getMaster] getName]] && [llength [[$iterm getNet] getITerms]] == 1} {
                odb::dbInst_destroy $inst
            }
        }
        $port disconnect
        if {[llength [$old getITerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }
    $port connect $net
}
close $listing

# The loops that held each scan input until now are left without loads.
set dropped 0
foreach net [$block getNets] {
    if {[string match *_scan_loop [$net getName]] && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr dropped
    }
}

puts "Scan stitch: $total flops in $chain_count chains of $share to [expr {$share + ($extra > 0)}], $lockups lockup latches, $dropped loops removed, $spares spare flops left out"

write_db build/flow/4_2_stitch.odb
write_def build/flow/4_2_stitch.def
