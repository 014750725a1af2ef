# The constraints of one sign-off mode, written out with every delay and reference pin resolved, so that
# the file stands alone. The routed database is timed at SS and FF with its SPEF read ahead of the SDC,
# and SIGNOFF_MODE is set as sign-off sets it, which holds the scan controls in mode func.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# LIBERTY
suppress_message STA 1111
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}

# DESIGN
read_db $::env(MODE_ODB)
read_spef $::env(MODE_SPEF)
set ::clock_tree_built 1

# CONSTRAINTS
# A warning while the SDC is read stops the session, as in the flow's stages.
set ::env(SIGNOFF_MODE) $::env(MODE_NAME)
rename ::sta::sta_warn ::sta::sta_warn_only
proc ::sta::sta_warn {id message} {
    ::sta::sta_error $id "while reading the SDC: $message"
}
read_sdc $::env(MODE_SDC)
rename ::sta::sta_warn {}
rename ::sta::sta_warn_only ::sta::sta_warn

# OUTPUT
write_sdc -no_timestamp -digits 3 $::env(MODE_OUTPUT)
