# The SEQ views are read as copies without the condition on the clock gates' falling-only CLK to
# GCLK arc, as sign-off reads them. With SE held at 1 (shift) that condition is always true, and
# OpenSTA then disables the default arc that carries the rising edge, so no gated register is clocked.
proc seq_liberty_copies {libs dir} {
    file mkdir $dir
    set copies {}
    foreach lib $libs {
        if {![string match *_SEQ_* [file tail $lib]]} {
            lappend copies $lib
            continue
        }
        set file [open $lib rb]
        set text [read $file]
        close $file
        if {[string match *.gz $lib]} {
            set text [zlib gunzip $text]
        }
        set gates [regexp -all {cell \(ICG[^)]*\)} $text]
        set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
        if {$count != $gates} {
            error "[file tail $lib] has $gates clock gates and $count conditions to take out"
        }
        set copy $dir/[regsub {\.gz$} [file tail $lib] {}]
        set file [open $copy wb]
        puts -nonewline $file $text
        close $file
        lappend copies $copy
    }
    return $copies
}
