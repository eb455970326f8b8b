# Hand-off constraints of one mode

source [file join [file dirname [info script]] common.tcl]
set mode $::env(SIGNOFF_MODE)
set sdc_file $::env(HANDOFF_SDC)

# Load the final database with its extracted parasitics at both corners
read_db $::env(DATABASE)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF)
}

# Read the mode's constraints once, against the extracted tree, so that each port budget names the register
# nearest the mean clock arrival at both corners
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Write them as plain SDC
write_sdc -no_timestamp $sdc_file
if {![file exists $sdc_file] || [file size $sdc_file] == 0} {
    error "handoff_sdc: $sdc_file was not written"
}
puts "handoff_sdc: wrote $sdc_file ($mode mode)"
