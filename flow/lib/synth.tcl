yosys -import

source $::env(FLOW_DESIGN)/setup.tcl
set build $::env(FLOW_BUILD)

# kit cells and macros as black boxes
foreach flavour $libraries(all_flavours) {
    foreach lib [glob $build/lib/slow/*_${flavour}_*.lib] {
        read_liberty -overwrite -setattr liberty_cell -lib $lib
    }
}
foreach macro $design(macros) {
    read_liberty -overwrite -setattr liberty_cell -lib $build/lib/slow/$macro.lib
}

# sources
set slang_args [list -D SYNTHESIS --top $::env(FLOW_TOP)]
foreach dir $::env(FLOW_INCLUDE) {
    lappend slang_args -I $dir
}
foreach define $::env(FLOW_DEFINES) {
    lappend slang_args -D $define
}
read_slang {*}$slang_args {*}$::env(FLOW_SOURCES)
setattr -unset init
hierarchy -check -top $::env(FLOW_TOP)

# generic synthesis, flat, with Kogge-Stone carry chains
synth -flatten -top $::env(FLOW_TOP) -run :fine -noabc -nofsm -extra-map $synth(carry_map)
synth -top $::env(FLOW_TOP) -run fine: -noabc -nofsm -extra-map $synth(carry_map)
chformal -remove
delete {t:$print}
opt

# Flops take the names of the RTL bits they hold (q[3]_reg), so that
# equivalence and scan stitching find them in the netlist. State machines keep
# their RTL encoding (-nofsm above). Net names are purged only after the
# renaming: a purging opt_clean names each net after the alphabetically first
# of its aliases (a port, a parent's net, or a net equal to the flop only after
# optimisation), while a plain one keeps the variable that the flop drives.
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}
opt_clean -purge

# flops
set dont_use_args {}
foreach pattern $synth(dont_use) {
    lappend dont_use_args -dont_use $pattern
}
set primary [lindex $libraries(flavours) 0]
dfflibmap -liberty [glob $build/lib/slow/asap7sc7p5t_SEQ_${primary}_*.lib] {*}$dont_use_args
opt
setundef -zero

# logic
set liberty_args {}
foreach flavour $libraries(flavours) {
    foreach lib [lsort [glob $build/lib/slow/*_${flavour}_*.lib]] {
        lappend liberty_args -liberty $lib
    }
}
set constraints [open $build/objects/abc.constr w]
puts $constraints "set_driving_cell $synth(driver)"
puts $constraints "set_load $synth(load)"
close $constraints
abc -script $synth(abc_script) {*}$liberty_args {*}$dont_use_args \
    -constr $build/objects/abc.constr -D $synth(clock_period)

# netlist clean-up
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$synth(tie_high) -locell {*}$synth(tie_low)
insbuf -buf {*}$synth(pass_buffer)

# reports
set stat_args {}
foreach flavour $libraries(all_flavours) {
    foreach lib [lsort [glob $build/lib/slow/*_${flavour}_*.lib]] {
        lappend stat_args -liberty $lib
    }
}
foreach macro $design(macros) {
    lappend stat_args -liberty $build/lib/slow/$macro.lib
}
tee -o $build/reports/1_synth_check.txt check -assert -mapped
tee -o $build/reports/1_synth_stat.txt stat {*}$stat_args

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
