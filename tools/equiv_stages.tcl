# ==================================================================
# equiv_stages.tcl : synthesis run that keeps gatesyn's inner stages
# ==================================================================

# Words: the stages folder, the synthesis script, then the script's own
# words, which it reads from argv as usual.
set stages_dir [lindex $argv 0]
set script     [lindex $argv 1]
set argv       [lrange $argv 2 end]

# Every synthesize call also writes its stages. They guide the search of
# eqcheck and leave the netlist as it is, byte for byte.
rename synthesize synthesize_without_stages
proc synthesize {args} {
    synthesize_without_stages {*}$args -stages $::stages_dir
}

source $script
