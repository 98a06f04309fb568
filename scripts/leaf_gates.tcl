# ----------------------------------------------------------------------
# leaf_gates.tcl
# Leaf clock gate latches hold their own AND gates
# ----------------------------------------------------------------------

# The shift constraints disable the arcs to Q of every leaf latch. That
# holds only while each latch drives its own AND gate alone and shares
# that gate's clock net, so that the enable changes only while the gate's
# clock is low. Every copy that the clock tree stage made is checked.

set build    [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set database [expr {[info exists ::env(HNF_TOP_ODB)] ? $::env(HNF_TOP_ODB) : "$build/tufa_hnf/6_final.odb"}]
set listed   10
set failures 0

proc result {item figure limit ok} {
    global failures
    if {!$ok} { incr failures }
    puts [format "%-30s %-62s %-8s %s" $item $figure $limit [expr {$ok ? "PASS" : "FAIL"}]]
}

if {![file exists $database]} {
    puts "LEAF GATES FAIL: no database $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Latches and their gates
# ----------------------------------------------------------------------

set latches 0
set gates   0
set wrong   {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {u_(core|ring)_gate\.u_and(_copy[0-9]+)?$} $name]} { incr gates }
    if {![regexp {^(.*\.u_(core|ring)_gate)\.u_latch(_copy[0-9]+)?$} $name -> scope kind copy]} continue
    incr latches
    if {![string match DLL* [[$inst getMaster] getName]]} {
        lappend wrong "$name is a [[$inst getMaster] getName]"
        continue
    }
    set gate [$block findInst $scope.u_and$copy]
    if {$gate eq "NULL"} {
        lappend wrong "$name has no AND gate $scope.u_and$copy"
        continue
    }

    # Output drives the gate's enable alone
    set output [[$inst findITerm Q] getNet]
    set loads {}
    if {$output ne "NULL"} {
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] eq $inst} continue
            lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    if {$loads ne [list "[$gate getName]/B"]} {
        lappend wrong "$name drives {$loads}, not [$gate getName]/B alone"
    }

    # Clock shared with the gate
    set latch_clock [[$inst findITerm CLK] getNet]
    set gate_clock  [[$gate findITerm A] getNet]
    if {$latch_clock eq "NULL" || $latch_clock ne $gate_clock} {
        lappend wrong "$name is clocked apart from [$gate getName]/A"
    }
}

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

puts "database $database"
result "leaf latches" "$latches latches, $gates AND gates" "equal" [expr {$latches > 0 && $latches == $gates}]
result "latch drives its gate alone" "[llength $wrong] wrong[expr {[llength $wrong] ? ", first [lindex $wrong 0]" : ""}]" \
    "none" [expr {[llength $wrong] == 0}]
foreach line [lrange $wrong 1 [expr {$listed - 1}]] {
    puts "    $line"
}
if {$failures} {
    puts "LEAF GATES FAIL: $failures items"
    exit 1
}
puts "LEAF GATES PASS"
