yosys -import
source $::env(FLOW_DIR)/common/platform.tcl

set top $::env(DESIGN_NAME)
set out $::env(STAGE_DIR)
set libs [cell_libs SS [lindex $::env(VT_LIST) 0]]

# kit cells and macros as black boxes
read_liberty -overwrite -setattr liberty_cell -lib {*}$libs {*}[macro_libs]

# hardened partitions keep only their ports
set blocks {}
foreach block $::env(BLOCKS) {
    lappend blocks --blackboxed-module $block
}

read_slang -D SYNTHESIS --top $top --compat=vcs --ignore-assertions --keep-hierarchy {*}$blocks {*}$::env(RTL_FILES)
hierarchy -check -top $top

# the netlist reader of openroad takes no parameters on an instance
foreach block $::env(BLOCKS) {
    foreach parameter $::env(BLOCK_PARAMETERS) {
        setparam -unset $parameter t:$block
    }
}

# units stay modules until mapping is done, so cells can be counted per unit
setattr -mod -set keep_hierarchy 1 $top/c:* %M

# booth multipliers, han-carlson adders and abc's own delay script: against the kogge-stone map with the
# speed script this took the partition from 47,500 to 39,300 cells at the same slack after placement
synth -top $top -flatten -booth -noabc -run :fine
techmap -map +/techmap.v -map +/choices/han-carlson.v
opt -fast
synth -top $top -noabc -run fine:

# Mapping continues in a fresh process. In this one the passes after this point gave a different netlist
# from run to run, although the design here was the same, and the difference carried on to placement.
write_rtlil $out/synth_generic.il
