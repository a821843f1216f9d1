source flow/setup.tcl

read_verilog build/synth/ppu_top.v
link_design ppu_top
read_sdc constraints/ppu_flow.sdc
source $platform/setRC.tcl
set_dont_use $dont_use

# FOOTPRINT
# The die and the signal pins come from the footprint file, which holds those of a released layout, so
# that a change of the cells moves neither. Supply pins are skipped here, since the power grid stage draws them.
set footprint flow/footprint.txt
set die {}
set footprint_pins {}
set file [open $footprint]
foreach line [split [read $file] \n] {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        units {}
        die {
            set die [lrange $words 1 end]
        }
        pin {
            lassign $words - name direction layer edge x0 y0 x1 y1
            if {$edge ne "none"} {
                dict lappend footprint_pins $name [list $layer $x0 $y0 $x1 $y1]
            }
        }
        default {
            error "$footprint: unparsed line: $line"
        }
    }
}
close $file
if {[llength $die] != 4 || [dict size $footprint_pins] == 0} {
    error "$footprint: no die or no signal pins"
}

# CORE SIZE
# The core keeps its margin inside the fixed die, in whole sites and rows.
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

lassign $die die_left die_bottom die_right die_top
set site_width 0.054
set row_height 0.270
set core_width [expr {$site_width * round(($die_right - $die_left - 2 * $core_margin) / $site_width)}]
set core_height [expr {$row_height * round(($die_top - $die_bottom - 2 * $core_margin) / $row_height)}]
puts [format "Floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.3f" \
    $cell_area $macro_area $core_width $core_height [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]

set core_left [expr {$die_left + $core_margin}]
set core_bottom [expr {$die_bottom + $core_margin}]
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area $die \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# MACROS
# Instances are found by master and ordered by the bank index in their names.
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

proc bank_index {inst group} {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp [string cat $group {\[([0-9]+)\]}] $name -> index]} {
        error "no bank index of $group in [$inst getName]"
    }
    return $index
}

proc banks {master_name group count} {
    set found {}
    foreach inst [macros_of $master_name] {
        lappend found [list [bank_index $inst $group] $inst]
    }
    if {[llength $found] != $count} {
        error "expected $count instances of $master_name, found [llength $found]"
    }
    return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

proc one_macro {master_name pattern} {
    set found {}
    foreach inst [macros_of $master_name] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master_name matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

proc master_size {inst} {
    set master [$inst getMaster]
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

proc put_macro {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

set reliability [banks fakeram_256x64 g_rel 12]
set syndrome [banks fakeregfile_32x46 g_syn 8]
set column_table [one_macro fakeram7_128x64 *u_mem_col*]
set row_table [one_macro fakeram7_256x32 *u_mem_row*]
set flip_log [one_macro fakeram7_256x32 *u_mem_log*]

# The reliability banks stand in two rows of three mirrored pairs, and each pair turns its pins to one
# shared channel. The lower row (banks 0 to 5) stands on the south edge. The upper row (banks 6 to 11)
# hangs from the north edge and is flipped, so that both rows turn their control pins towards the lanes.
lassign [master_size [lindex $reliability 0]] bank_width bank_height
set pair_width [expr {2 * $bank_width + $channel_width}]
set field_width [expr {3 * $pair_width + 2 * 2 * $macro_halo}]

lassign [master_size $column_table] column_width column_height
lassign [master_size $row_table] row_width row_height_table
set table_width [expr {max($column_width, $row_width) + 2 * $macro_halo}]
set spare_width [expr {$core_width - $field_width - $table_width}]
if {$spare_width < 10.0} {
    error [format "core too narrow for the bank field: %.1f um left for the west and east logic" $spare_width]
}
# The spare width all goes west. A strip east of the bank field (R11: 19 um) was a dead end behind the
# east pair, and the placer filled it with that pair's wrapper logic, whose wires then crossed the banks.
# The field stops 0.3 um short of the core edge, which covers the snap of the macros to the tracks.
set west_width [expr {$spare_width - 0.3}]
set field_left [expr {$core_left + $west_width + $table_width}]

set lower_y $core_bottom
# place_macro moves a macro onto the M4 tracks, up by at most one pitch, so the upper row starts one pitch lower.
set upper_y [expr {$core_top - $bank_height - 0.048}]
for {set pair 0} {$pair < 3} {incr pair} {
    set x [expr {$field_left + $pair * ($pair_width + 2 * $macro_halo)}]
    put_macro [lindex $reliability [expr {2 * $pair}]] $x $lower_y MY
    put_macro [lindex $reliability [expr {2 * $pair + 1}]] [expr {$x + $bank_width + $channel_width}] $lower_y R0
    put_macro [lindex $reliability [expr {6 + 2 * $pair}]] $x $upper_y R180
    put_macro [lindex $reliability [expr {6 + 2 * $pair + 1}]] [expr {$x + $bank_width + $channel_width}] $upper_y MX
}

# The tables stand west of the bank field with their pins towards the lanes, and the syndrome builder
# sits west of them.
set band_bottom [expr {$core_bottom + $bank_height + $macro_halo}]
set band_top [expr {$core_top - $bank_height - $macro_halo}]
set band_middle [expr {($band_bottom + $band_top) / 2}]
set table_x [expr {$core_left + $west_width + $macro_halo}]
put_macro $row_table $table_x [expr {$band_middle - $row_height_table / 2}] MY
put_macro $column_table $table_x [expr {$band_middle + $row_height_table / 2 + 2 * $macro_halo}] MY

# The syndrome banks stand in the middle band beside the flip trial unit, as four mirrored pairs in a row
# that ends one log width short of the bank field's east edge.
lassign [master_size [lindex $syndrome 0]] syndrome_width syndrome_height
lassign [master_size $flip_log] log_width log_height
set syndrome_channel [expr {$channel_width / 2}]
set syndrome_pair [expr {2 * $syndrome_width + $syndrome_channel}]
set syndrome_right [expr {$field_left + $field_width - $log_width - 2 * $macro_halo}]
set syndrome_left [expr {$syndrome_right - 4 * $syndrome_pair - 3 * 2 * $macro_halo}]
set syndrome_y [expr {$band_middle - $syndrome_height / 2}]
for {set pair 0} {$pair < 4} {incr pair} {
    set x [expr {$syndrome_left + $pair * ($syndrome_pair + 2 * $macro_halo)}]
    put_macro [lindex $syndrome [expr {2 * $pair}]] $x $syndrome_y MY
    put_macro [lindex $syndrome [expr {2 * $pair + 1}]] [expr {$x + $syndrome_width + $syndrome_channel}] $syndrome_y R0
}
# The flip log stands on the east edge of the core. In the band's east end it left two gaps of 9 um
# between its halo and the bank register fences, and all wires between the band and the east logic
# crowded through them.
set log_x [expr {$core_left + $site_width * floor(($core_width - $log_width) / $site_width)}]
put_macro $flip_log $log_x [expr {$band_middle - $log_height / 2}] R0

# BANK REGISTERS
# The crossbar registers that drive or capture a bank's pins are fenced in a strip across the mouth of
# that pair's pin channel, so that no bank pin lies more than 100 um from its register. The channel itself
# stays open for the wrapper's BIST logic and the hold buffers, because a fence is closed to all other cells.
proc is_register {inst} {
    regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}

proc registers_at {iterm depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || $depth == 0} {
        return {}
    }
    set found {}
    set backwards [$iterm isInputSignal]
    foreach other [$net getITerms] {
        if {$backwards ? ![$other isOutputSignal] : ![$other isInputSignal]} {
            continue
        }
        set inst [$other getInst]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        if {[is_register $inst]} {
            lappend found $inst
            continue
        }
        foreach next [$inst getITerms] {
            if {$backwards ? [$next isInputSignal] : [$next isOutputSignal]} {
                lappend found {*}[registers_at $next [expr {$depth - 1}]]
            }
        }
    }
    return $found
}

proc bank_registers {banks} {
    set found {}
    foreach bank $banks {
        foreach iterm [$bank getITerms] {
            if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
                continue
            }
            if {[string match *clk* [[$iterm getMTerm] getName]]} {
                continue
            }
            foreach inst [registers_at $iterm 4] {
                if {[regexp $::bank_register_pattern [string map {\\ {}} [$inst getName]]]} {
                    dict set found [$inst getName] $inst
                }
            }
        }
    }
    return $found
}

proc microns {value} {
    ord::microns_to_dbu $value
}

# A register found at two pairs stays free.
set pairs {}
for {set pair 0} {$pair < 6} {incr pair} {
    dict set pairs reliability_$pair [lrange $reliability [expr {2 * $pair}] [expr {2 * $pair + 1}]]
}
for {set pair 0} {$pair < 4} {incr pair} {
    dict set pairs syndrome_$pair [lrange $syndrome [expr {2 * $pair}] [expr {2 * $pair + 1}]]
}
set owner {}
dict for {name banks} $pairs {
    dict for {register inst} [bank_registers $banks] {
        if {[dict exists $owner $register] && [lindex [dict get $owner $register] 0] ne $name} {
            dict set owner $register [list shared $inst]
        } else {
            dict set owner $register [list $name $inst]
        }
    }
}

# The strip is as deep as the pair's registers need at the fence fill, and faces the middle band.
set held 0
dict for {name banks} $pairs {
    set members {}
    set area 0.0
    dict for {register entry} $owner {
        lassign $entry pair_name inst
        if {$pair_name eq $name} {
            lappend members $inst
            lassign [master_size $inst] width height
            set area [expr {$area + $width * $height}]
        }
    }
    if {[llength $members] == 0} {
        continue
    }
    set left [[lindex $banks 0] getBBox]
    set right [[lindex $banks 1] getBBox]
    set x0 [expr {[ord::dbu_to_microns [$left xMax]] - $bank_mouth_width}]
    set x1 [expr {[ord::dbu_to_microns [$right xMin]] + $bank_mouth_width}]
    set depth [expr {$row_height * ceil($area / $bank_fence_fill / ($x1 - $x0) / $row_height)}]
    set top [ord::dbu_to_microns [$left yMax]]
    set bottom [ord::dbu_to_microns [$left yMin]]
    if {$top + $macro_halo + $depth <= $band_top} {
        set y0 [expr {$top + $macro_halo}]
    } else {
        set y0 [expr {$bottom - $macro_halo - $depth}]
    }
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [microns $x0] [microns $y0] [microns $x1] [microns [expr {$y0 + $depth}]]
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
        incr held
    }
}
puts "Bank registers: $held held at the mouths of their channels"
if {$held == 0} {
    error "no register matches the bank register pattern $bank_register_pattern"
}

# KEEP-OUTS
# Rows stop one halo short of every macro. The pin channels stay open to the wrapper's BIST logic and the
# hold buffers of the SRAM inputs: the detailed placer treats a partial blockage as closed, and R13's
# channels at a 50% cap stayed empty while the band filled its rows completely.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# TAPS
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# Every signal port goes exactly where the footprint has it, and place_pin leaves it FIXED. A port that the
# footprint lacks, or a footprint pin that the design lacks, stops the stage.
set unlisted {}
foreach bterm [$block getBTerms] {
    if {![dict exists $footprint_pins [$bterm getName]]} {
        lappend unlisted [$bterm getName]
    }
}
if {[llength $unlisted] > 0} {
    error "[llength $unlisted] ports not in $footprint: [lrange $unlisted 0 9]"
}
set absent {}
foreach name [dict keys $footprint_pins] {
    if {[$block findBTerm $name] eq "NULL"} {
        lappend absent $name
    }
}
if {[llength $absent] > 0} {
    error "[llength $absent] pins of $footprint not in the design: [lrange $absent 0 9]"
}

dict for {name shapes} $footprint_pins {
    if {[llength $shapes] != 1} {
        error "$footprint: $name has [llength $shapes] shapes, the floorplan places one"
    }
    lassign [lindex $shapes 0] layer x0 y0 x1 y1
    place_pin -pin_name $name -layer $layer \
        -location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] \
        -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}
puts "Floorplan: die [join $die { }] um, [dict size $footprint_pins] pins placed from $footprint"

write_db build/flow/1_floorplan.odb
write_def build/flow/1_floorplan.def
