# Spare cells of the spare population, split into those an ECO uses and those it does not
#
# The used spares are read from the list that an ECO stage writes (its first word a line is the
# spare's instance name), named by the environment variable USED_SPARES; empty or absent, no
# spare is in use. A list that is named but missing or unreadable, or that names a cell that is
# not a spare of this layout, fails the check. So does a spare that the list leaves out although
# it is in use: its output drives a pin other than a scan data input (unused spare gates have
# open outputs, and unused spare flops drive only the next flop's scan input), for it would be
# counted as a spare.
#
# used_spares CHECK fills the global dict used_spare (name -> 1) and returns the list's path,
# or "" where no list is given, and counts the list's faults in used_faults; spare_in_use INST
# tells whether a spare is wired into the logic.

set spare_pattern spare_*
set used_spare [dict create]
set used_faults 0

proc used_spares {check} {
    global used_spare used_faults spare_pattern block
    if {![info exists ::env(USED_SPARES)] || $::env(USED_SPARES) eq ""} {
        return ""
    }
    set path $::env(USED_SPARES)
    if {![file isfile $path] || ![file readable $path] || [catch {open $path} list]} {
        puts "$check: FAIL, the used-spare list $path (USED_SPARES) is missing or unreadable"
        error "used-spare list $path cannot be read"
    }
    set missing {}
    while {[gets $list line] >= 0} {
        set name [lindex [split [string trim $line] " "] 0]
        if {$name eq ""} {
            continue
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![string match $spare_pattern $name]} {
            lappend missing $name
            continue
        }
        dict set used_spare $name 1
    }
    close $list
    if {[llength $missing]} {
        incr used_faults
        puts "$check: FAIL, the used-spare list $path names [llength $missing] cells that are not spares of\
            this layout ([lrange $missing 0 2])"
    }
    return $path
}

proc spare_in_use {inst} {
    if {[[$inst getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal] && [$load getInst] ne $inst && [$load getMTerm] ne "NULL"
                && [[$load getMTerm] getName] ne "SCD"} {
                return 1
            }
        }
        if {[llength [[$iterm getNet] getBTerms]]} {
            return 1
        }
    }
    return 0
}
