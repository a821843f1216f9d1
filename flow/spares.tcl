source flow/setup.tcl
read_db build/flow/4_1_global.odb

set block [ord::get_db_block]
set db [ord::get_db]

proc microns {value} {
    ord::microns_to_dbu $value
}

# GROUP
# The tie cell comes first in the row, then the cells of spare_group in their order.
set members [list [list tie_0 [$db findMaster $spare_tie]]]
foreach {role cell count} $spare_group {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
        error "spare_group names $cell, which no library holds"
    }
    for {set index 0} {$index < $count} {incr index} {
        lappend members [list ${role}_$index $master]
    }
}
set group_width 0
foreach member $members {
    incr group_width [[lindex $member 1] getWidth]
}

# CLOSED PLACES
# Macros with their halos, the pin channels between mirrored macros (channel_width between the reliability
# banks and half of it between the syndrome banks) and the bank register fences.
set halo [microns $macro_halo]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set closed {}
set channels 0
foreach macro $macros {
    lassign $macro x0 y0 x1 y1
    lappend closed [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
    set neighbour {}
    foreach other $macros {
        lassign $other u0 v0 u1 v1
        if {$u0 >= $x1 && $v0 < $y1 && $y0 < $v1 && ($neighbour eq {} || $u0 < [lindex $neighbour 0])} {
            set neighbour $other
        }
    }
    if {$neighbour eq {}} {
        continue
    }
    lassign $neighbour u0 v0 u1 v1
    set gap [expr {$u0 - $x1}]
    if {$gap >= [microns [expr {$channel_width / 2}]] && $gap <= [microns $channel_width]} {
        lappend closed [list $x1 [expr {max($y0, $v0)}] $u0 [expr {min($y1, $v1)}]]
        incr channels
    }
}
set fences 0
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend closed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        incr fences
    }
}

# FREE ROW SEGMENTS
# Taps and end caps are the only fixed cells in the rows so far. The other cells only have global places,
# and the timed placement moves them around the spares.
set fixed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

set segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y0 [$box yMin]
    set y1 [$box yMax]
    set taken [expr {[dict exists $fixed $y0] ? [dict get $fixed $y0] : {}}]
    foreach area $closed {
        lassign $area a0 b0 a1 b1
        if {$b0 < $y1 && $y0 < $b1} {
            lappend taken [list $a0 $a1]
        }
    }
    set origin [$box xMin]
    set end [$box xMax]
    set middle [expr {($y0 + $y1) / 2}]
    set start $origin
    foreach span [concat [lsort -integer -index 0 $taken] [list [list $end $end]]] {
        lassign $span a0 a1
        set a0 [expr {min($a0, $end)}]
        if {$a0 - $start >= $group_width} {
            lappend segments [list $start $a0 $row $origin [$row getSpacing] $middle]
        }
        set start [expr {max($start, $a1)}]
        if {$start >= $end} {
            break
        }
    }
}

# GRID
# Groups are numbered row by row from the south-west corner of a grid centred on the core.
set core [$block getCoreArea]
set pitch [microns $spare_pitch]
set columns [expr {int(round(double([$core xMax] - [$core xMin]) / $pitch))}]
set lines [expr {int(round(double([$core yMax] - [$core yMin]) / $pitch))}]
set grid_left [expr {([$core xMin] + [$core xMax] - ($columns - 1) * $pitch) / 2}]
set grid_bottom [expr {([$core yMin] + [$core yMax] - ($lines - 1) * $pitch) / 2}]

# PLACES
# Each group takes the legal place whose middle is nearest its grid point, which is the grid point itself
# wherever that is open.
proc nearest_place {x y} {
    global segments group_width
    set best {}
    set best_distance 1e30
    set index 0
    foreach segment $segments {
        lassign $segment start end row origin step middle
        set low [expr {$origin + $step * int(ceil(double($start - $origin) / $step))}]
        set high [expr {$origin + $step * int(floor(double($end - $group_width - $origin) / $step))}]
        if {$low <= $high} {
            set left [expr {$origin + $step * int(round(double($x - $group_width / 2 - $origin) / $step))}]
            set left [expr {min(max($left, $low), $high)}]
            set distance [expr {hypot($left + $group_width / 2 - $x, $middle - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [list $index $left]
            }
        }
        incr index
    }
    if {$best eq {}} {
        error "no free row segment of [ord::dbu_to_microns $group_width] um is left for a spare group"
    }
    lassign $best index left
    set segment [lindex $segments $index]
    set segments [lreplace $segments $index $index \
        [lreplace $segment 1 1 $left] [lreplace $segment 0 0 [expr {$left + $group_width}]]]
    list [lindex $segment 2] $left $best_distance
}

# INSERTION
# Every input but the flop's clock hangs on the group's tie cell, and every output stays open. The flop
# clocks on clk like the core registers, so that sign-off does not find an unclocked register.
set clock_net [[$block findBTerm clk] getNet]
if {$clock_net eq "NULL"} {
    error "the port clk has no net"
}
set placed 0
set area 0.0
set moved 0
set farthest 0.0
for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
        set group [expr {$line * $columns + $column}]
        set x [expr {$grid_left + $column * $pitch}]
        set y [expr {$grid_bottom + $line * $pitch}]
        lassign [nearest_place $x $y] row left distance
        # A tap in the way shifts a group by a few sites at most, so a group a quarter pitch away was
        # closed out of its point.
        set distance [ord::dbu_to_microns [expr {round($distance)}]]
        if {$distance > $spare_pitch / 4} {
            incr moved
            set farthest [expr {max($farthest, $distance)}]
            puts [format "Spare group %d: grid point (%.3f, %.3f) closed, placed %.1f um from it" $group \
                [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $distance]
        }

        set prefix [format spare_g%03d $group]
        set low [odb::dbNet_create $block ${prefix}_low]
        set orientation [$row getOrient]
        set bottom [[$row getBBox] yMin]
        foreach member $members {
            lassign $member role master
            set inst [odb::dbInst_create $block $master ${prefix}_$role]
            $inst setOrient $orientation
            $inst setLocation $left $bottom
            $inst setPlacementStatus LOCKED
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} {
                    continue
                }
                if {[$mterm getName] eq "CLK"} {
                    $iterm connect $clock_net
                } elseif {[$mterm getIoType] eq "INPUT" || [$master getName] eq $spare_tie} {
                    $iterm connect $low
                }
            }
            incr left [$master getWidth]
            incr placed
            set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        }
    }
}
global_connect

# DONT TOUCH
# The repairs must neither size nor remove the gates, the ties or their nets. The flop stays free, because
# the clock tree builder leaves a dont_touch sink off its tree.
set gates {}
set flops {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        if {[$inst findITerm CLK] eq "NULL"} {
            lappend gates [$inst getName]
        } else {
            lappend flops [$inst getName]
        }
    }
}
set_dont_touch [get_cells $gates]
set_dont_touch [get_nets spare_*_low]

set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
        incr cells
        set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
}
puts [format "Spare cells: %d groups on a grid of %d x %d at %.1f um, %d cells (%d flops), %.1f um2, %.2f %% of the %d cells so far and %.2f %% of their area" \
    [expr {$columns * $lines}] $columns $lines $spare_pitch $placed [llength $flops] $area \
    [expr {100.0 * $placed / $cells}] $cells [expr {100.0 * $area / $cell_area}]]
puts [format "Spare cells: %d groups moved off a closed grid point, the farthest by %.1f um, with %d pin channels and %d fences closed" \
    $moved $farthest $channels $fences]

write_db build/flow/4_1_spares.odb
write_def build/flow/4_1_spares.def
