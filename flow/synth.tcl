# reorder_part synthesis, slow corner
yosys -import

set design $::env(DESIGN)
set out_dir $::env(PART_DIR)
set report_dir $out_dir/synth
file mkdir $report_dir

# Cells and macros as black boxes
foreach lib [concat $::env(STD_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -lib -overwrite $lib
}

read_slang --top $design --compat vcs --ignore-assertions -j $::env(THREADS) {*}$::env(RTL_FILES)
hierarchy -check -top $design
setattr -unset init

# Generic synthesis, flat, without the kit's adder map
synth -top $design -flatten -noabc
opt_clean -purge

# Keep register names for equivalence
splitnets
yosys rename -wire t:*DFF*

set dont_use_args {}
foreach pattern $::env(DONT_USE) {
    lappend dont_use_args -dont_use $pattern
}

# Flops to DFFHQN only, so that each has an SDFH twin
dfflibmap -liberty $::env(DFF_LIB) {*}$dont_use_args
opt -purge

setundef -zero

# Logic mapping. The area script maps for delay with buffering and sizing, and
# at this size it timed better than the speed script on ASAP7.
set abc_constraints $out_dir/synth/abc.constr
set file [open $abc_constraints w]
puts $file "set_driving_cell $::env(ABC_DRIVER)"
puts $file "set_load 3.9"
close $file

abc -script "+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c" \
    -D $::env(CLOCK_PERIOD_PS) -constr $abc_constraints -liberty $::env(SYNTH_MERGED_LIB) {*}$dont_use_args

set liberty_args {}
foreach lib $::env(SYNTH_LIBS) {
    lappend liberty_args -liberty $lib
}

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)

# Reports
tee -o $report_dir/check.txt check -mapped
tee -o $report_dir/stat.txt stat {*}$liberty_args -liberty [lindex $::env(MACRO_LIBS) 0]
tee -o $report_dir/stat_no_buffers.txt stat {*}$liberty_args -liberty [lindex $::env(MACRO_LIBS) 0] \
    t:* t:BUF* %d
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
