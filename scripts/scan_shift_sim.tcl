source [file dirname [info script]]/../flow/common/platform.tcl

# netlist, flattened through the partitions
suppress_message ORD 2011
read_lef [tech_lef]
foreach lef [concat [cell_lefs $::env(VT_LIST)] [macro_lefs]] {
    read_lef $lef
}
foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
}
link_design $::env(TOP)
set block [ord::get_db_block]

# each chain is traced back from its scan output to the scan input of the same index
set chains 0
while {[$block findBTerm "scan_out\[$chains\]"] ne "NULL"} {
    incr chains
}
if {$chains == 0} {
    error "scan trace: $::env(TOP) has no scan_out port"
}

set report [open $::env(OUT) w]
set on_chain [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set flops 0
    set inversions 0
    set segments {}
    while {1} {
        if {$net eq "NULL"} {
            error "scan trace: chain $chain has an unconnected pin after $flops flops"
        }
        set outputs {}
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                lappend outputs $iterm
            }
        }
        set inputs {}
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                lappend inputs [$bterm getName]
            }
        }
        if {[llength $outputs] + [llength $inputs] != 1} {
            error "scan trace: net [$net getName] of chain $chain has [llength $outputs] cell and [llength $inputs] port drivers"
        }
        if {[llength $inputs] == 1} {
            if {[lindex $inputs 0] ne "scan_in\[$chain\]"} {
                error "scan trace: chain $chain starts at port [lindex $inputs 0]"
            }
            break
        }

        set inst [[lindex $outputs 0] getInst]
        set master [[$inst getMaster] getName]
        if {[dict exists $on_chain [$inst getName]]} {
            error "scan trace: [$inst getName] is on chains [dict get $on_chain [$inst getName]] and $chain"
        }
        dict set on_chain [$inst getName] $chain
        switch -glob $master {
            SDFH* {
                incr flops
                incr inversions
                set pin SI
                set owner [expr {[string first / [$inst getName]] > 0 ? [lindex [split [$inst getName] /] 0] : $::env(TOP)}]
                if {[lindex $segments end-1] eq $owner} {
                    lset segments end [expr {[lindex $segments end] + 1}]
                } else {
                    lappend segments $owner 1
                }
            }
            INV* - CKINV* {
                incr inversions
                set pin A
            }
            BUF* - HB* - CKBUF* {
                set pin A
            }
            AND2* {
                set pin A
            }
            default {
                error "scan trace: chain $chain passes through [$inst getName], a $master"
            }
        }
        set net [[$inst findITerm $pin] getNet]
    }
    puts $report "$chain $flops [expr {$inversions % 2}]"
    set order {}
    foreach {owner count} $segments {
        set order [linsert $order 0 "$count in $owner"]
    }
    puts "scan trace: chain $chain has $flops flops ([join $order {, }]) and $inversions inversions"
}
close $report

# every scan flop must be on a chain
set total 0
set missed {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr total
        if {![dict exists $on_chain [$inst getName]]} {
            lappend missed [$inst getName]
        }
    }
}
if {[llength $missed] > 0} {
    error "scan trace: [llength $missed] of $total scan flops are on no chain, first [lrange $missed 0 4]"
}
puts "scan trace: $chains chains hold all $total scan flops"
