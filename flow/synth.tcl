# Synthesis

yosys -import
source flow/platform.tcl

set top grossular_tai
set out_dir $::env(BUILD_DIR)
set rtl_files $::env(RTL_FILES)
set ghash_digit $::env(GHASH_DIGIT)
file mkdir $out_dir/lib $out_dir/reports

# Unpack the slow corner for ABC, which reads no compressed Liberty
set slow_libs {}
foreach lib [concat [cell_libs SS] $macro_libs] {
    set name [file tail $lib]
    if {[file extension $name] eq ".gz"} {
        set name [file rootname $name]
        exec gzip -dc $lib > $out_dir/lib/$name
    } else {
        file copy -force $lib $out_dir/lib/$name
    }
    lappend slow_libs $out_dir/lib/$name
}

# Read the cells and macros as black boxes
foreach lib $slow_libs {
    read_liberty -lib -overwrite $lib
}

# Read the RTL
read_slang --top $top -G GHASH_DIGIT=$ghash_digit {*}$rtl_files
hierarchy -check -top $top

# Keep register wires until the flops are named, or port names replace them
yosys proc
setattr -set keep 1 -set register_wire 1 {t:$*dff* %co:+[Q] w:* %i}

# Elaborate and flatten, keeping hierarchical names and the RTL's encoding
# of every state register: recoded by Yosys, the cutter's segment mode left
# sign-off's RTL check with 4,539 registers not proved on the synthesis
# netlist of run Release pass, and with the encodings kept it passed
synth -top $top -flatten -noabc -nofsm -run :fine
synth -top $top -flatten -noabc -nofsm -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v -run fine:check

# Keep the stages of the RTL's parallel-prefix carries. ABC's delay model
# has no wire load, so at the 600 ps target it folded such a prefix into a
# chain: the cutter's record number increment (rec_carry) became 20 OR cells,
# the slowest path of run Paired north row pass (u_cutter.s5_seq, -95.6 ps at
# SS after the hold stage, 24 cells from register to register), and the
# record tracker's (rec_seq_carry) the next after the tree stage. The output
# of every cell made from a prefix line of the RTL is kept, so it stays an
# output of ABC's logic and the mapped prefix keeps the RTL's depth (10 cells
# to s5_seq instead of 24). Each line must give cells, or synthesis stops.
set prefix_lines {
    tai_cutter.sv 185 tai_cutter.sv 638 tai_cutter.sv 639
    tai_record_tracker.sv 224 tai_record_tracker.sv 188 tai_record_tracker.sv 189
    tai_tcp_tracker.sv 115 tai_tcp_tracker.sv 116
    tai_ingress.sv 187 tai_ingress.sv 188
}
foreach {file line} $prefix_lines {
    yosys select -assert-min 20 a:src=*$file:$line.* %co:+\[Y\] w:* %i
    setattr -set keep 1 a:src=*$file:$line.* %co:+\[Y\] w:* %i
}

# Name every flop after its register bit
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}
setattr -unset keep a:register_wire
opt_clean -purge

# Map flops to LVT, which also sets the clock-to-output of every path
set dont_use_args {}
foreach cell $dont_use_cells {
    lappend dont_use_args -dont_use $cell
}
set seq_lib [lsearch -inline $slow_libs *SEQ_LVT_SS*]
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt -purge

# Map logic for delay over all three flavours. ABC gets no load model, so it
# adds no buffers; repair buffers the placed nets instead.
set liberty_args {}
foreach lib $slow_libs {
    if {[string match *fakeram* $lib]} {
        continue
    }
    lappend liberty_args -liberty $lib
}
abc -D $::env(ABC_DELAY_PS) {*}$liberty_args {*}$dont_use_args
opt_clean -purge

# Tie constants and split buses
setundef -zero
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
splitnets
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# Check and report
check -assert -mapped
tee -o $out_dir/reports/synth_stat.txt stat {*}$liberty_args

write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
