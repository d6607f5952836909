# Usage: BLOCK=name yosys -c flow/lib/synth.tcl
yosys -import
set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set block $::env(BLOCK)
source $flow_dir/kit/kit.tcl
set synth_keep {}
set synth_blackboxes {}
source $flow_dir/$block/setup.tcl
set out build/$block
file mkdir $out

# libraries
foreach lib [concat $kit_libs(ss) $kit_macro_libs] {
    read_liberty -lib $lib
}
set map_libs [lsearch -all -inline $kit_libs(ss) *_LVT_SS_*]
set seq_lib [lsearch -inline $map_libs *SEQ_LVT*]
set dont_use {}
foreach pattern $kit_dont_use {
    lappend dont_use -dont_use $pattern
}

# read and elaborate
foreach file $design_rtl {
    read_verilog -sv $file
}
foreach module $synth_blackboxes {
    blackbox $module
}
hierarchy -check -top $design_top
chformal -remove
foreach module $synth_keep {
    setattr -mod -set keep_hierarchy 1 $module
}

# generic synthesis
# The carry chains go to a Kogge-Stone prefix and the adders are left to ABC, because the kit's full-adder cells
# were slower at this size.
synth -top $design_top -flatten -noabc -extra-map +/choices/kogge-stone.v -run :check

# register names
# Each flop takes the name of the register bit it holds, so that equivalence and the scan script can match them.
# Nets must not be split or purged before this, or the flop takes the name of a wrapper's port instead.
yosys rename -wire -move-to-cell t:\$_*DFF*
yosys rename -wire -move-to-cell t:\$_*DLATCH*

# flops to DFFHQN, logic to LVT
dfflibmap -liberty $seq_lib {*}$dont_use
opt
setundef -zero
set abc_libs {}
foreach lib $map_libs {
    lappend abc_libs -liberty $lib
}
abc {*}$abc_libs {*}$dont_use -D $synth_abc_delay_ps
# splitnets adds the bit wires in the order of the bus wires' addresses in memory, which changes from run to run and
# from machine to machine; the order decides the names that the later passes give, and so the netlist that the layout
# starts from. sort puts the wires and cells in name order, so that the same sources give the same netlist.
splitnets
sort
opt_clean -purge
hilomap -singleton -hicell {*}$kit_tie_high -locell {*}$kit_tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean

# checks and reports
tee -o $out/synth_check.txt check -assert -mapped
tee -o $out/synth_stat.txt stat {*}$abc_libs -liberty $seq_lib
set report [open $out/synth_cells.txt w]
foreach {label pattern} {
    cells t:*
    flops t:DFF*
    lvt t:*_ASAP7_75t_L
    rvt t:*_ASAP7_75t_R
    slvt t:*_ASAP7_75t_SL
    buffers t:BUF*
    macros t:fake*
} {
    set count [llength [split [string trim [tee -q -s result.string select -list $design_top/$pattern]] "\n"]]
    if {[string trim [tee -q -s result.string select -list $design_top/$pattern]] eq ""} {
        set count 0
    }
    puts $report [format "%-8s %6d" $label $count]
}
close $report

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
