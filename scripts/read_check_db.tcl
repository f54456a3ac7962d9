# Database under check, with an optional edit that makes a bad case

if {![file exists $::env(CHECK_DB)]} {
    error "database $::env(CHECK_DB) is missing"
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    puts "edit: $::env(CHECK_EDIT)"
    source $::env(CHECK_EDIT)
}
