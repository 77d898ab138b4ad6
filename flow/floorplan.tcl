# Floorplan

source flow/platform.tcl
source flow/scan_rules.tcl
set build $::env(BUILD_DIR)

# Read the netlist
read_views slow
read_verilog $build/synth.v
link_design grossular_tai

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc master_area {master} {
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Sum cell and macro area, each flop at the size of its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne "" && ![scan_exempt [$inst getName]]} {
        set master [$db findMaster $twin]
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}

# Size the core for 56% utilization at 1.6:1, taps included
set utilization 0.56
set aspect 1.6
set row_height 0.27
set site_width 0.054
set tap_master [$db findMaster TAPCELL_ASAP7_75t_L]
set tap_area [master_area $tap_master]
set tap_pitch 50.0
set core_area [expr {($cell_area + $macro_area) / $utilization}]
for {set pass 0} {$pass < 4} {incr pass} {
    set core_width [expr {sqrt($core_area * $aspect)}]
    set core_height [expr {$core_width / $aspect}]
    set taps [expr {($core_height / $row_height) * ($core_width / $tap_pitch + 2)}]
    set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilization}]
}

# Snap to an even number of rows and whole sites
set core_height [expr {2 * $row_height * round($core_height / (2 * $row_height))}]
set core_width [expr {$site_width * round($core_area / $core_height / $site_width)}]
set margin 1.08
set core_x $margin
set core_y $margin
set core_right [expr {$core_x + $core_width}]
set core_top [expr {$core_y + $core_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "Floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# Find one macro by the name of its wrapper
proc find_macro {wrapper} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "*$wrapper*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one macro in $wrapper, found [llength $found]"
    }
    return [lindex $found 0]
}

proc macro_width {wrapper} {
    return [microns [[[find_macro $wrapper] getMaster] getWidth]]
}

proc macro_height {wrapper} {
    return [microns [[[find_macro $wrapper] getMaster] getHeight]]
}

# Place a macro with the centres of its 24 nm edge pins on an M3 track
# (0.009 + 0.036 k um), moving it by at most 18 nm. A pin whose nearest track
# lies on its edge leaves no legal via, and the detailed router then finds no
# path to it (DRT-0255).
#
# A macro placed R0 has its pins on its west edge. With an M5 track across
# the pins and the core grid's M5 strap pair 1 um west of them, the detailed
# router found no path to 17 of their pins (DRT-0255), while the R0 macro
# whose edge lay 2.1 um east of a pair, with no M5 track across its pins,
# routed. So an R0 macro moves east, by the least amount, to an x of
# 0.069 um modulo 0.144 um (pin centres on M3 tracks, M5 tracks clear of the
# pins) with its edge at least 2.1 um from the strap pairs on either side.
# The pairs are those of the power grid stage: VSS and VDD straps of 0.12 um,
# 0.072 um apart, on a pitch of 5.4 um from 0.3 um east of the core's edge.
set m5_pair_west [expr {$core_x + 0.3 - 0.06}]
set m5_pair_east [expr {$m5_pair_west + 0.312}]
set m5_pair_pitch 5.4
set r0_phase 0.069
set r0_clearance 2.1

proc r0_position_clear {x} {
    global m5_pair_west m5_pair_east m5_pair_pitch r0_phase r0_clearance
    set phase [expr {fmod($x - $r0_phase + 1000 * 0.144, 0.144)}]
    if {$phase > 0.0005 && $phase < 0.1435} {
        return 0
    }
    set k [expr {floor(($x - $m5_pair_east) / $m5_pair_pitch)}]
    set west_gap [expr {$x - ($m5_pair_east + $k * $m5_pair_pitch)}]
    set east_gap [expr {$m5_pair_west + ($k + 1) * $m5_pair_pitch - $x}]
    return [expr {$west_gap >= $r0_clearance && $east_gap >= $r0_clearance}]
}

proc put_macro {wrapper x y orientation} {
    set inst [find_macro $wrapper]
    set width [microns [[$inst getMaster] getWidth]]
    set pin_edge [expr {$orientation eq "MY" ? $x + $width - 0.012 : $x + 0.012}]
    set track [expr {0.009 + 0.036 * round(($pin_edge - 0.009) / 0.036)}]
    set snapped [expr {round(($x + $track - $pin_edge) * 1000) / 1000.0}]
    set placed $snapped
    if {$orientation eq "R0"} {
        set step 0
        while {![r0_position_clear $placed]} {
            incr step
            if {$step > 160} {
                error "no position clear of the M5 straps within 5.76 um east of $wrapper"
            }
            set placed [expr {round(($snapped + 0.036 * $step) * 1000) / 1000.0}]
        }
    }
    puts [format "Floorplan: %s %s at x %.3f (asked %.3f), y %.3f" $wrapper $orientation $placed $x $y]
    place_macro -macro_name [$inst getName] -location [list $placed $y] -orientation $orientation -exact
    return $placed
}

# Keep-out around every macro; the state macros' channels are routing only.
# A facing pair brings about 1,040 pins into its channel, which leaves only at
# one end, so the channel needs about twice the vertical tracks of the pins.
set halo 2.0
set state_channel 10.0
set pair_channel 36.0
set east_strip_min 15.0

# State macros south-west, pins facing east toward the tracker
set state_width [macro_width u_sram_rec0]
set tcp_height [macro_height u_sram_tcp0]
set x $core_x
put_macro u_sram_rec0 $x $core_y MY
set x [expr {$x + $state_width + $state_channel}]
put_macro u_sram_rec1 $x $core_y MY
set x [expr {$x + $state_width + $state_channel}]
put_macro u_sram_tcp0 $x $core_y MY
put_macro u_sram_tcp1 $x [expr {$core_y + $tcp_height + 2 * $halo}] MY
set state_east [expr {$x + $state_width}]

# Key and IV/H macros in the north row, a facing pair for each slot half
set wide_width [macro_width u_sram_key0]
set north_y [expr {$core_top - [macro_height u_sram_key0]}]
set x [expr {$state_east + 2 * $halo}]
foreach half {0 1} {
    put_macro u_sram_key$half $x $north_y MY
    set x [expr {$x + $wide_width + $pair_channel}]
    set placed [put_macro u_sram_ivh$half $x $north_y R0]
    set north_end [expr {$placed + $wide_width}]
    set x [expr {$x + $wide_width + 2 * $halo}]
}
set north_east [expr {$x - 2 * $halo}]

# Inject buffers south-east as a facing pair, below the north row's east end
set x [expr {$north_east - 2 * $wide_width - $pair_channel}]
put_macro u_sram_buf0 $x $core_y MY
put_macro u_sram_buf1 [expr {$x + $wide_width + $pair_channel}] $core_y R0
set east_strip [expr {$core_right - $north_end}]
puts [format "Floorplan: state macros end at x %.2f, north row at x %.2f to %.2f, east strip %.2f um" \
    $state_east [expr {$state_east + 2 * $halo}] $north_end $east_strip]
if {$east_strip < $east_strip_min} {
    error "east strip of $east_strip um leaves no room for the egress stage"
}

# Cut the rows under the macros and their keep-outs
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 14.0

# Keep logic out of the channels between facing pairs, which carry the macro pins
foreach pair {{u_sram_key0 u_sram_ivh0} {u_sram_key1 u_sram_ivh1} {u_sram_buf0 u_sram_buf1}} {
    set west_box [[find_macro [lindex $pair 0]] getBBox]
    set east_box [[find_macro [lindex $pair 1]] getBBox]
    create_blockage -soft -region [list \
        [expr {[microns [$west_box xMax]] + $halo}] [microns [$west_box yMin]] \
        [expr {[microns [$east_box xMin]] - $halo}] [microns [$west_box yMax]]]
}

# Pins by edge, on M4 to M7
set west_from [expr {$core_y + 2 * $tcp_height + 4 * $halo}]
set south_from [expr {$state_east + 2 * $halo}]
set south_to [expr {$north_east - 2 * $wide_width - $pair_channel - 2 * $halo}]
set_io_pin_constraint -pin_names {in_*} -region [format "left:%.2f-%.2f" $west_from $core_top]
set_io_pin_constraint -pin_names {out_*} -region "right:*"
set_io_pin_constraint -pin_names {ctx_* vrd_*} -region "top:*"
set_io_pin_constraint -pin_names {ring_* tap_* scan_* clk rst_n} \
    -region [format "bottom:%.2f-%.2f" $south_from $south_to]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2.0 -min_distance 0.2

write_db $build/floorplan.odb
