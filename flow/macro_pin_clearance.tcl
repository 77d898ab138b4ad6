# Clear the M5 power straps away from the SRAMs' pin edges
#
# The SRAMs' signal pins are small M4 shapes along one edge, under an
# obstruction that covers M1 to M4 of the macro, so the router reaches them
# by M4 from outside the edge or by a via up to M5. A core-grid M5 strap pair
# that runs along the edge, inside or outside, took the M5 tracks those
# accesses need: the detailed router found no path to the pins of u_sram_rec1
# (strap pair 0.06 um from its edge) and of u_sram_ivh1 and u_sram_buf1
# (1 um from theirs), DRT-0255. Here every M5 strap shape and every via to
# M5 of the supply nets that lies within the clearance of a macro's pin edge,
# along the macro's height and its keep-out, is removed; the straps' other
# pieces stay joined to the grid through the M6 straps that they cross.

proc clear_macro_pin_edges {block clearance halo} {
    set dbu [$block getDbUnitsPerMicron]
    set clear [expr {round($clearance * $dbu)}]
    set keep_out [expr {round($halo * $dbu)}]
    set tech [[ord::get_db] getTech]
    set m5 [$tech findLayer M5]
    set min_length [expr {round(1.0 * $dbu)}]

    # One window per macro: its pins' x range widened by the clearance, over
    # the macro's height and keep-out
    set windows {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set pin_min ""
        set pin_max ""
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
                continue
            }
            set box [$iterm getBBox]
            if {$pin_min eq "" || [$box xMin] < $pin_min} {
                set pin_min [$box xMin]
            }
            if {$pin_max eq "" || [$box xMax] > $pin_max} {
                set pin_max [$box xMax]
            }
        }
        if {$pin_min eq ""} {
            error "macro [$inst getName] has no signal pins"
        }
        set box [$inst getBBox]
        lappend windows [list [$inst getName] [expr {$pin_min - $clear}] [expr {[$box yMin] - $keep_out}] \
            [expr {$pin_max + $clear}] [expr {[$box yMax] + $keep_out}]]
    }

    set cut 0
    set vias 0
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                set x0 [$sbox xMin]
                set y0 [$sbox yMin]
                set x1 [$sbox xMax]
                set y1 [$sbox yMax]
                foreach window $windows {
                    lassign $window macro wx0 wy0 wx1 wy1
                    if {$x1 <= $wx0 || $x0 >= $wx1 || $y1 <= $wy0 || $y0 >= $wy1} {
                        continue
                    }
                    if {[$sbox isVia]} {
                        set via [$sbox getBlockVia]
                        if {$via eq "NULL"} {
                            set via [$sbox getTechVia]
                            set bottom [$via getBottomLayer]
                            set top [$via getTopLayer]
                        } else {
                            set bottom [$via getBottomLayer]
                            set top [$via getTopLayer]
                        }
                        if {[$bottom getName] eq "M5" || [$top getName] eq "M5"} {
                            odb::dbSBox_destroy $sbox
                            incr vias
                        }
                        break
                    }
                    if {[[$sbox getTechLayer] getName] ne "M5"} {
                        break
                    }
                    set type [$sbox getWireShapeType]
                    if {$wy0 - $y0 >= $min_length} {
                        odb::dbSBox_create $swire $m5 $x0 $y0 $x1 $wy0 $type
                    }
                    if {$y1 - $wy1 >= $min_length} {
                        odb::dbSBox_create $swire $m5 $x0 $wy1 $x1 $y1 $type
                    }
                    odb::dbSBox_destroy $sbox
                    incr cut
                    break
                }
            }
        }
    }
    return "$cut M5 strap pieces and $vias vias to M5 taken out of [llength $windows] macro pin edge windows"
}

# Move each macro in x by the least multiple of 0.036 um (keeping its pins'
# centres on M3 tracks), at most 0.072 um, until no M5 track (0.012 um plus
# a multiple of 0.048 um) crosses any of its signal pins. A pin with an M5
# track across it gave the detailed router an access that it then found no
# path from (DRT-0255): every macro that stopped the router had such pins,
# and none of those that routed did.
proc m5_track_crosses {x_min x_max} {
    # x in database units; tracks at 12 + 48 k
    set k [expr {int(ceil(($x_min - 12) / 48.0))}]
    return [expr {12 + 48 * $k <= $x_max}]
}

proc macro_pins_cross_m5 {inst dx} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set box [$iterm getBBox]
        if {[m5_track_crosses [expr {[$box xMin] + $dx}] [expr {[$box xMax] + $dx}]]} {
            return 1
        }
    }
    return 0
}

proc align_macro_pins {block} {
    if {[$block getDbUnitsPerMicron] != 1000} {
        error "macro pin alignment expects 1000 database units per micron"
    }
    set report {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set moved ""
        foreach dx {0 36 -36 72 -72} {
            if {![macro_pins_cross_m5 $inst $dx]} {
                set moved $dx
                break
            }
        }
        if {$moved eq ""} {
            error "no place within 0.072 um leaves the M5 tracks off the pins of [$inst getName]"
        }
        if {$moved != 0} {
            lassign [$inst getLocation] x y
            set status [$inst getPlacementStatus]
            $inst setPlacementStatus PLACED
            $inst setLocation [expr {$x + $moved}] $y
            $inst setPlacementStatus $status
            lappend report "[$inst getName] [format %+.3f [expr {$moved / 1000.0}]] um"
        }
    }
    if {[llength $report] == 0} {
        return "no macro moved"
    }
    return "moved [join $report {, }]"
}

# Move each macro in y by the least amount, at most 0.024 um, that puts the
# centres of its signal pins on M4 tracks (0.012 um plus a multiple of
# 0.048 um). The pins are 24 nm high on a 48 nm pitch; placed between the
# tracks, every one was off the routing grid (DRT-0418, DRT-0419), and the
# router's access to two of them left a connection that its own check then
# refused (DRT-0206). The supply vias to the macro's M4 rails stay where they
# are: a rail is 96 nm high and a via's M4 shape 46 nm, so a move of 24 nm
# keeps every via on its rail.
proc m4_offset {y_min y_max} {
    # distance in database units from the pin centre up to the next track
    set centre [expr {($y_min + $y_max) / 2}]
    return [expr {(12 - $centre) % 48}]
}

proc align_macro_pins_y {block} {
    if {[$block getDbUnitsPerMicron] != 1000} {
        error "macro pin alignment expects 1000 database units per micron"
    }
    set report {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set offsets {}
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
                continue
            }
            set box [$iterm getBBox]
            dict incr offsets [m4_offset [$box yMin] [$box yMax]]
        }
        if {[dict size $offsets] != 1} {
            error "the signal pins of [$inst getName] lie at [dict size $offsets] offsets from the M4 tracks"
        }
        set up [lindex [dict keys $offsets] 0]
        set dy [expr {$up <= 24 ? $up : $up - 48}]
        # keep the macro inside the core
        set core [$block getCoreArea]
        set box [$inst getBBox]
        if {[$box yMin] + $dy < [$core yMin] || [$box yMax] + $dy > [$core yMax]} {
            set dy [expr {$dy > 0 ? $dy - 48 : $dy + 48}]
        }
        if {[$box yMin] + $dy < [$core yMin] || [$box yMax] + $dy > [$core yMax]} {
            error "no move of [$inst getName] within the core puts its pins on the M4 tracks"
        }
        if {$dy != 0} {
            lassign [$inst getLocation] x y
            set status [$inst getPlacementStatus]
            $inst setPlacementStatus PLACED
            $inst setLocation $x [expr {$y + $dy}]
            $inst setPlacementStatus $status
            lappend report "[$inst getName] [format %+.3f [expr {$dy / 1000.0}]] um"
        }
    }
    if {[llength $report] == 0} {
        return "no macro moved in y"
    }
    return "moved in y [join $report {, }]"
}
