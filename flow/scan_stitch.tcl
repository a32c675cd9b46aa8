# Scan chain stitching

# Group the scan flip-flops by the clock that reaches them in func
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFHx* [[$inst getMaster] getName]]} {
        continue
    }
    set clocks [lsort -unique [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] { get_name $clock }]]
    if {[llength $clocks] != 1} {
        error "scan: [$inst getName] is clocked by {$clocks}, not by one clock"
    }
    dict lappend domains [lindex $clocks 0] $inst
}

# Share the chains out so that the longest is as short as it can be
set chains_of {}
dict for {clock insts} $domains {
    dict set chains_of $clock 1
}
for {set chain [dict size $domains]} {$chain < $scan_chains} {incr chain} {
    set longest ""
    set length 0
    dict for {clock insts} $domains {
        set each [expr {double([llength $insts]) / [dict get $chains_of $clock]}]
        if {$each > $length} {
            set longest $clock
            set length $each
        }
    }
    dict incr chains_of $longest
}

# Order each domain in columns, then each chain as a snake through its column
proc location {inst} {
    lassign [$inst getLocation] x y
    return [list $x $y]
}
set chains {}
dict for {clock insts} $domains {
    set count [dict get $chains_of $clock]
    set by_x [lsort -integer -index 1 [lmap inst $insts { list $inst {*}[location $inst] }]]
    set total [llength $by_x]
    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * $total / $count}]
        set last [expr {($part + 1) * $total / $count - 1}]
        set column [lrange $by_x $first $last]
        set rows {}
        foreach entry $column {
            dict lappend rows [expr {[lindex $entry 2] / (10 * $dbu)}] $entry
        }
        set ordered {}
        set flip 0
        foreach row [lsort -integer [dict keys $rows]] {
            set entries [lsort -integer -index 1 [dict get $rows $row]]
            if {$flip} {
                set entries [lreverse $entries]
            }
            lappend ordered {*}[lmap entry $entries { lindex $entry 0 }]
            set flip [expr {!$flip}]
        }
        lappend chains [list $clock $ordered]
    }
}

# Net on an output pin, made if the pin drives nothing yet
proc output_net {block iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[[$iterm getInst] getName]_QN"]
        $iterm connect $net
    }
    return $net
}

# Stitch scan_in[i] through the chain to scan_out[i]
# scan_out stands tied low in the RTL, so its tie cell goes once nothing else reads it.
set report [open $::env(RESULT).scan_chains w]
set index 0
foreach entry $chains {
    lassign $entry clock insts
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$index"]
        $scan_in connect $net
    }
    foreach inst $insts {
        [$inst findITerm SI] connect $net
        set net [output_net $block [$inst findITerm QN]]
        puts $report "$index $clock [$inst getName]"
    }
    set tied [$scan_out getNet]
    $scan_out disconnect
    if {$tied ne "NULL"} {
        if {[llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
            set tie [[lindex [$tied getITerms] 0] getInst]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tied
        }
    }
    $scan_out connect $net
    puts "scan: chain $index on $clock, [llength $insts] flip-flops"
    incr index
}
close $report
