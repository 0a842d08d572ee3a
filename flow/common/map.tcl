yosys -import
source $::env(FLOW_DIR)/common/platform.tcl

set top $::env(DESIGN_NAME)
set out $::env(STAGE_DIR)
set libs [cell_libs SS [lindex $::env(VT_LIST) 0]]

set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
    lappend dont_use -dont_use $pattern
}
set liberty {}
foreach file [concat $libs [macro_libs]] {
    lappend liberty -liberty $file
}

read_liberty -overwrite -setattr liberty_cell -lib {*}$libs {*}[macro_libs]
read_rtlil $out/synth_generic.il
chformal -remove
opt -purge

# flip-flops named after their register bits
splitnets
yosys rename -wire t:*DFF*

dfflibmap -liberty [lindex $libs 0] {*}$dont_use
opt
setundef -zero

set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell [base_cell BUFx2]"
puts $constraints "set_load 3.898"
close $constraints
abc {*}$liberty {*}$dont_use \
    -constr $out/abc.constr -D $::env(CLOCK_PERIOD_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell [base_cell TIEHIx1] H -locell [base_cell TIELOx1] L
insbuf -buf [base_cell BUFx2] A Y
check -assert -mapped

tee -q -o $out/synth_stat.txt stat {*}$liberty

# public names before flattening, so that every cell keeps its unit as a name prefix
yosys rename -enumerate
setattr -mod -unset keep_hierarchy *
flatten
opt_clean -purge
tee -q -o $out/synth_check.txt check -assert
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v.tmp
