# Floorplan

source flow/platform.tcl
source flow/scan_rules.tcl
source flow/macro_pin_clearance.tcl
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

# Fix the outline; the core was sized for 56% utilization at 1.6:1, taps
# included, from the netlist of run Third routed pass
set die_width 308.664
set die_height 193.860
set core_x 1.08
set core_y 1.08
set core_width 306.50
set core_height 191.70
set core_right [expr {$core_x + $core_width}]
set core_top [expr {$core_y + $core_height}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "Floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.2f%% before taps" \
    $cell_area $macro_area $core_width $core_height [expr {100 * $utilization}]]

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

# Place a macro with its pins on the routing grid and clear of the M5 straps.
# The pins' centres go on M4 tracks in y (0.012 um plus a multiple of
# 0.048 um), and in x on an M3 track at 0.081 um modulo 0.144 um, where no
# M5 track crosses a pin. The window along the pin edge must meet no M5 strap
# pair. The macro takes the first such place east of the one asked, so that
# the channel west of it keeps its width.
set m5_phase 0.081
set m5_cycle 0.144
set m4_pitch 0.048

proc put_macro {wrapper x y orientation} {
    global core_x core_y core_right core_top m5_phase m5_cycle m4_pitch pin_clearance
    set inst [find_macro $wrapper]
    set master [$inst getMaster]
    set width [microns [$master getWidth]]
    set height [microns [$master getHeight]]

    # Snap y to the M4 pitch, inside the core
    set placed_y [expr {$m4_pitch * round($y / $m4_pitch)}]
    if {$placed_y < $core_y} {
        set placed_y [expr {$placed_y + $m4_pitch}]
    }
    if {$placed_y + $height > $core_top} {
        set placed_y [expr {$placed_y - $m4_pitch}]
    }

    # Snap x so that the pin centre lies on the phase
    lassign [placed_pin_span $master $x $orientation] low high
    set centre [expr {($low + $high) / 2}]
    set base [expr {$x + $m5_phase + $m5_cycle * round(($centre - $m5_phase) / $m5_cycle) - $centre}]

    # Step out from there to the first place whose window is clear
    set placed_x ""
    if {$base < $x - 0.0005} {
        set base [expr {$base + $m5_cycle}]
    }
    for {set step 0} {$step <= 40} {incr step} {
        set candidate [expr {round(($base + $step * $m5_cycle) * 1000) / 1000.0}]
        lassign [placed_pin_span $master $candidate $orientation] low high
        if {[llength [m5_pairs_near $core_x [expr {$low - $pin_clearance}] [expr {$high + $pin_clearance}]]] == 0} {
            set placed_x $candidate
            break
        }
    }
    if {$placed_x eq "" || $placed_x + $width > $core_right} {
        error "no place for $wrapper within 5.76 um east leaves its pin edge clear of the M5 straps"
    }
    puts [format "Floorplan: %s %s at x %.3f y %.3f (asked %.3f %.3f)" \
        $wrapper $orientation $placed_x $placed_y $x $y]
    place_macro -macro_name [$inst getName] -location [list $placed_x $placed_y] -orientation $orientation -exact
    return $placed_x
}

# Keep-out around every macro; the state macros' channels are routing only.
# A facing pair brings about 1,040 pins into its channel, which leaves only at
# one end, so the channel needs about twice the vertical tracks of the pins.
set halo $macro_halo
set state_channel 10.0
set pair_channel 36.0
set east_strip_min 15.0

# State macros south-west, pins facing east toward the tracker
set state_width [macro_width u_sram_rec0]
set tcp_height [macro_height u_sram_tcp0]
set x [put_macro u_sram_rec0 $core_x $core_y MY]
set x [put_macro u_sram_rec1 [expr {$x + $state_width + $state_channel}] $core_y MY]
set x [put_macro u_sram_tcp0 [expr {$x + $state_width + $state_channel}] $core_y MY]
put_macro u_sram_tcp1 $x [expr {$core_y + $tcp_height + 2 * $halo}] MY
set state_east [expr {$x + $state_width}]

# The north row holds two facing pairs: the two key macros, then the two IV/H
# macros. Each pair's macros take the same write data and their read data
# meet in one slot-half multiplexer, so each write bit runs straight across
# its pair's channel and each read multiplexer sits at the channel's mouth.
set wide_width [macro_width u_sram_key0]
set north_y [expr {$core_top - [macro_height u_sram_key0]}]
set x [expr {$state_east + 2 * $halo}]
foreach kind {key ivh} {
    set x [put_macro u_sram_${kind}0 $x $north_y MY]
    set x [put_macro u_sram_${kind}1 [expr {$x + $wide_width + $pair_channel}] $north_y R0]
    set north_end [expr {$x + $wide_width}]
    set x [expr {$north_end + 2 * $halo}]
}
set north_east [expr {$x - 2 * $halo}]

# Inject buffers south-east as a facing pair, below the north row's east end.
# Each macro steps east to clear the M5 straps, which in run Two-site padding
# pass took the east one 5.5 um past the north row's end: the strip east of
# it then held rows of 8.9 um, which the row cut below drops, and the output
# ports on that stretch of the east edge had their buffers 25 to 48 um away.
# The pair is asked further west until the east one ends no further east than
# the north row.
set ask [expr {$north_east - 2 * $wide_width - $pair_channel}]
for {set try 0} {$try < 8} {incr try} {
    # place_macro locks a macro that it places: take the pair off again
    if {$try > 0} {
        foreach wrapper {u_sram_buf0 u_sram_buf1} {
            [find_macro $wrapper] setPlacementStatus UNPLACED
        }
    }
    set buf_west [put_macro u_sram_buf0 $ask $core_y MY]
    set buf_east [put_macro u_sram_buf1 [expr {$buf_west + $wide_width + $pair_channel}] $core_y R0]
    set overshoot [expr {$buf_east + $wide_width - $north_end}]
    if {$overshoot <= 0.0005} {
        break
    }
    set ask [expr {$ask - $overshoot}]
}
if {$overshoot > 0.0005} {
    error [format "the inject buffers end %.3f um east of the north row after %d tries" $overshoot $try]
}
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
set row_min_width 14.0
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width $row_min_width

# The output ports beside the inject buffers need rows east of them for their
# buffers: count the row width there
set buf_top [microns [[[find_macro u_sram_buf1] getBBox] yMax]]
set buf_right [microns [[[find_macro u_sram_buf1] getBBox] xMax]]
set east_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[microns [$box xMin]] >= $buf_right && [microns [$box yMax]] <= $buf_top} {
        incr east_rows
    }
}
set expected_rows [expr {int(($buf_top - $core_y) / 0.27) - 2}]
puts [format "Floorplan: %d rows east of the inject buffers, below y %.2f um" $east_rows $buf_top]
if {$east_rows < $expected_rows} {
    error "only $east_rows rows east of the inject buffers, expected at least $expected_rows"
}

# No blockage in the channels: the north channels hold the context register
# and the write path, which drive pins on both sides, and the inject buffers'
# channel their read multiplexer and BIST comparators. With the buffers'
# channel kept free of logic, their read data left it at its north end and
# crossed u_sram_buf0 on M6 to readers west of it.

# Pins by edge, on M4 to M7
set west_from [expr {$core_y + 2 * $tcp_height + 4 * $halo}]
set south_from [expr {$state_east + 2 * $halo}]
set south_to [expr {$buf_west - 2 * $halo}]
set_io_pin_constraint -pin_names {in_*} -region [format "left:%.2f-%.2f" $west_from $core_top]
set_io_pin_constraint -pin_names {out_*} -region "right:*"
# The key and IV/H context ports lie above their pair, the rest of the
# context and verdict ports above the state logic west of the north row
proc pair_span {west east} {
    return [format "top:%.2f-%.2f" [microns [[[find_macro $west] getBBox] xMin]] \
        [microns [[[find_macro $east] getBBox] xMax]]]
}
set_io_pin_constraint -pin_names {ctx_key* ctx_key256} -region [pair_span u_sram_key0 u_sram_key1]
set_io_pin_constraint -pin_names {ctx_iv* ctx_hkey*} -region [pair_span u_sram_ivh0 u_sram_ivh1]
set_io_pin_constraint -pin_names {ctx_valid ctx_ready ctx_slot* ctx_tcp_seq* ctx_rec_seq* vrd_*} \
    -region [format "top:%.2f-%.2f" $core_x [expr {$state_east + 2 * $halo}]]
set_io_pin_constraint -pin_names {ring_* tap_* scan_* clk rst_n} \
    -region [format "bottom:%.2f-%.2f" $south_from $south_to]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2.0 -min_distance 0.2

write_db $build/floorplan.odb
