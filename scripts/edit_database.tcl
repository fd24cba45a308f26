# ----------------------------------------------------------------------
# edit_database.tcl
# Copy of a database with one edit applied
# ----------------------------------------------------------------------
# Reads CASE_INPUT, sources the edit in CASE_SCRIPT and writes the result
# to CASE_OUTPUT. The input database is never written.

source flow/platform.tcl

foreach name {CASE_INPUT CASE_SCRIPT CASE_OUTPUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "edit_database: $name is not set"
    }
}
if {[file normalize $::env(CASE_INPUT)] eq [file normalize $::env(CASE_OUTPUT)]} {
    error "edit_database: the output would overwrite $::env(CASE_INPUT)"
}

read_db $::env(CASE_INPUT)
source $::env(CASE_SCRIPT)
file mkdir [file dirname $::env(CASE_OUTPUT)]
write_db $::env(CASE_OUTPUT)
puts "edit_database: $::env(CASE_SCRIPT) applied to $::env(CASE_INPUT), written to $::env(CASE_OUTPUT)"
