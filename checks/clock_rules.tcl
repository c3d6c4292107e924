# ============================================================================
# clock_rules.tcl -- clock nets that kept the tree's spacing rule
# ============================================================================

# Usage: openroad -no_init -exit checks/clock_rules.tcl with TREE and FINAL
# set to the clock tree's database and the final one. Every net to which
# the tree builder gave a non-default rule must carry the same rule in the
# final database.

proc open_block {path} {
    if {![file readable $path]} {
        puts "CLOCK RULES FAIL: cannot read $path"
        exit 1
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    return [[$db getChip] getBlock]
}

foreach name {TREE FINAL} {
    if {![info exists ::env($name)]} {
        puts "CLOCK RULES FAIL: $name is not set"
        exit 1
    }
}
set tree  [open_block $::env(TREE)]
set final [open_block $::env(FINAL)]

set ruled 0
set kept 0
set lost {}
foreach net [$tree getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} continue
    incr ruled
    set after [$final findNet [$net getName]]
    if {$after eq "NULL"} {
        lappend lost "[$net getName] (removed)"
        continue
    }
    set rule_after [$after getNonDefaultRule]
    if {$rule_after eq "NULL"} {
        lappend lost "[$net getName] (no rule)"
    } elseif {[$rule_after getName] ne [$rule getName]} {
        lappend lost "[$net getName] ([$rule_after getName])"
    } else {
        incr kept
    }
}

foreach item $lost {
    puts "without the tree's rule: $item"
}
if {$ruled == 0} {
    puts "CLOCK RULES FAIL: the tree's database holds no net with a rule"
    exit 1
}
if {[llength $lost]} {
    puts "CLOCK RULES FAIL: [llength $lost] of $ruled clock nets without the tree's rule"
    exit 1
}
puts "CLOCK RULES PASS: $kept of $ruled clock nets keep the tree's rule"
