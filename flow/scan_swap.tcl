source flow/setup.tcl
read_db build/flow/1_floorplan.odb

# Every DFFHQN becomes the SDFH of the same drive and Vt. The flops of the TAP, and those that the TAP
# clock reaches, stay plain. Flops with an asynchronous reset are DFFASRHQN and are not touched.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
set tap_clock [$block findNet $scan_unclocked_by]

proc clock_root {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return $net
        }
        set master [[$driver getInst] getMaster]
        if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt]} {
        continue
    }
    set plain_name [string map {\\ {}} $name]
    set excluded 0
    foreach pattern $scan_exclude {
        if {[string match $pattern $plain_name]} {
            set excluded 1
        }
    }
    if {[clock_root [[$inst findITerm CLK] getNet]] eq $tap_clock} {
        set excluded 1
    }
    if {$excluded} {
        incr kept
        continue
    }

    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    if {$group ne "NULL"} {
        $group addInst $scan_flop
    }
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    # Until the chains are stitched after global placement, each scan input reads the flop's own output.
    if {![dict exists $connections QN]} {
        set output [odb::dbNet_create $block "${plain_name}_scan_loop"]
        [$scan_flop findITerm QN] connect $output
        dict set connections QN $output
    }
    [$scan_flop findITerm SI] connect [dict get $connections QN]
    incr swapped
}
puts "Scan swap: $swapped flops now SDFH, $kept kept plain"
if {$swapped == 0} {
    error "no flop was swapped"
}

write_db build/flow/2_scan.odb
write_def build/flow/2_scan.def
