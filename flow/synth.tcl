# Yosys synthesis at the slow corner (yosys -c flow/synth.tcl)

source [file join [file dirname [info script]] setup.tcl]
yosys -import

set out_dir $build_dir/synth
file mkdir $out_dir

# RTL files in design.json order, or every file in rtl/ before it exists
set design_json $project_dir/design.json
if {[file exists $design_json]} {
  set rtl_files [exec python3 -c "import json, sys; print('\\n'.join(json.load(open(sys.argv\[1\]))\['files'\]))" $design_json]
} else {
  set rtl_files [glob -directory $project_dir rtl/*.v]
}

# cells and macros as black boxes
set slow_libs [corner_libs SS]
foreach lib $slow_libs {
  read_liberty -lib -overwrite -setattr liberty_cell $lib
}

foreach file $rtl_files {
  read_verilog -defer [file join $project_dir $file]
}
hierarchy -check -top $design

# Flip-flops are kept until mapping, so that synthesis merges no equal
# registers and each keeps its RTL name. The sign-off's rtl check could not
# pair the registers once the Gray count's top bit had been merged into the
# binary count's at a synchronizer input. (Tcl's own proc hides Yosys's.)
yosys proc
setattr -set keep 1 {t:$*ff*}

# generic synthesis, flat
synth -top $design -flatten -noabc -booth -extra-map +/choices/kogge-stone.v
opt -purge
setattr -unset keep t:*DFF*
opt_clean -purge

# Keep register names for equivalence: one cell per bit, named after its output
splitnets
yosys rename -wire t:*DFF*

# flip-flops on LVT; every mapped flop has a scan twin
set lib_dont_use {}
foreach pattern $dont_use {
  lappend lib_dont_use -dont_use $pattern
}
dfflibmap -liberty $synth_flop_lib {*}$lib_dont_use
opt
setundef -zero

# logic on LVT, RVT and SLVT
set constraint_file $out_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell $synth_abc_driver"
puts $channel "set_load $synth_abc_load"
close $channel

set lib_args {}
foreach lib $slow_libs {
  lappend lib_args -liberty $lib
}
abc -script $synth_abc_script {*}$lib_args {*}$lib_dont_use -constr $constraint_file -D $clock_period

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$buffer_cell

# reports
tee -o $out_dir/check.txt check
tee -o $out_dir/stat.txt stat {*}$lib_args
tee -o $out_dir/flops.txt select -count t:*DFF*
check -assert -mapped

write_verilog -noexpr -noattr -nohex -nodec $out_dir/$design.v
