# Checks of the placed layout: macros and supplies

source [file join [file dirname [info script]] read_design.tcl]

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures 0
proc fail {text} {
    global failures
    puts "FAIL $text"
    incr failures
}

# Macros: placed and fixed inside the core, upright or mirrored, apart from each other
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        fail "macro $name is turned [$inst getOrient], which moves its M4 pins off their tracks"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name reaches outside the core"
    }
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < [$box xMax] && [$row_box xMax] > [$box xMin] &&
            [$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]} {
            fail "macro $name stands on row [$row getName]"
            break
        }
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getName] >= [$second getName]} {
            continue
        }
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [$first getName] and [$second getName] overlap"
        }
    }
}
puts "check: [llength $macros] macros placed"

# Supplies: every cell on VDD and VSS, and each grid whole
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            incr open
            if {$open <= 10} {
                fail "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
            }
        }
    }
}
puts "check: $open supply pins off their nets"
foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
        fail "the $net grid is not connected"
    }
}

# Standard cells legal
if {[catch {check_placement -verbose} message]} {
    fail "placement is not legal: $message"
}

if {$failures} {
    error "checks: $failures failures"
}
puts "checks: macros, supplies and placement pass"
