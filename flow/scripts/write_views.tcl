# LIBERTY
# One corner per session, so that no view takes another corner's clock-to-output.
set corner $::env(VIEWS_CORNER)
set design $::env(VIEWS_DESIGN)
set libs {}
foreach vt {L R SL} {
    foreach name [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
                      OA_${vt}VT_${corner}_nldm_211120.lib.gz SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
                      SEQ_${vt}VT_${corner}_nldm_220123.lib] {
        lappend libs $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$name
    }
}

# DESIGN
# A macro's view of this corner comes from VIEWS_MACRO_DIR where it has one there, the hardened
# partition's at the top, and otherwise from the platform.
read_db $::env(VIEWS_ODB)
set macro_dir [expr {[info exists ::env(VIEWS_MACRO_DIR)] ? $::env(VIEWS_MACRO_DIR) : ""}]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set master [[$inst getMaster] getName]
    if {$macro_dir ne "" && [file exists $macro_dir/${master}_$corner.lib]} {
        lappend libs $macro_dir/${master}_$corner.lib
    } else {
        lappend libs $::env(PLATFORM_DIR)/lib/NLDM/$master.lib
    }
}
foreach lib [lsort -unique $libs] {
    read_liberty $lib
}

# ROUTED DATABASE
# A routed database comes with its SPEF, which is read ahead of the SDC, so that the register at the
# mean clock arrival is picked with the real wires. Its clock tree is built, so the clock propagates.
set routed [info exists ::env(VIEWS_SPEF)]
if {$routed} {
    read_spef $::env(VIEWS_SPEF)
    set ::clock_tree_built 1
}

# CONSTRAINTS
# The driving cell is dropped, because write_timing_model would count its delay into every arc.
set skipped_drivers 0
proc set_driving_cell {args} {
    incr ::skipped_drivers
}
read_sdc $::env(VIEWS_SDC)
puts "set_driving_cell skipped $skipped_drivers times"

# PARASITICS
# The SDC's set_load leaves the extracted nets timed wrongly until the SPEF is read once more.
if {$routed} {
    read_spef $::env(VIEWS_SPEF)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# VIEWS
set lib $::env(VIEWS_DIR)/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $lib

# SUPPLY PINS
# write_timing_model lists VDD and VSS as signal inputs. They are rewritten as pg_pins, so the Liberty's
# signal pins are those of the RTL and the LEF.
set file [open $lib]
set text [read $file]
close $file
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> volts]} {
    error "$lib: no nom_voltage"
}
set found [regsub {(nom_voltage\s*:\s*[0-9.]+;)} $text \
    "\\1\n  voltage_map(VDD, $volts);\n  voltage_map(VSS, 0.0);" text]
foreach {net type} {VDD primary_power VSS primary_ground} {
    incr found [regsub "pin\\(\"$net\"\\) \\{\[^\}\]*\\}" $text \
        "pg_pin(\"$net\") {\n      voltage_name : $net;\n      pg_type : $type;\n    }" text]
}
if {$found != 3} {
    error "$lib: expected nom_voltage and the VDD and VSS pins, rewrote $found"
}

# SLEW LIMIT
# write_timing_model gives the pins no slew limit, so nothing at the level above would bound the slew
# into an input, which drives a port buffer inside, or the load on an output, which one drives. Every
# signal pin takes the standard cells' default_max_transition of this corner. The level above then
# repairs the nets at these pins by slew, and sign-off checks them.
set cell_lib [lsearch -inline -glob $libs *SEQ_*.lib]
set file [open $cell_lib]
set cell_text [read $file]
close $file
if {![regexp {default_max_transition\s*:\s*([0-9.]+)\s*;} $cell_text -> max_slew]} {
    error "$cell_lib: no default_max_transition"
}
set signal_pins [regexp -all {\n\s*pin\("[^"]+"\) \{\n\s*direction : (input|output);} $text]
set limited [regsub -all {(\n(\s*)pin\("[^"]+"\) \{\n\s*direction : (?:input|output);)} $text \
    "\\1\n\\2  max_transition : $max_slew;" text]
if {$limited == 0 || $limited != $signal_pins} {
    error "$lib: gave max_transition to $limited of $signal_pins signal pins"
}
puts "max_transition $max_slew on $limited signal pins"

# CLOCK TREE PATH
# With no tree yet, the clock port drives every flop, and write_timing_model takes the bare net's delay
# (over 600 ps at SS) as insertion, which the top then takes off every output arc. Until the partition
# has its tree, that insertion is written as zero, as the output arcs already assume.
set clock_loads [llength [[[[ord::get_db_block] findBTerm clk_cap] getNet] getITerms]]
if {$clock_loads > 64} {
    set pattern {(max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[0-9.]+("\);\s*\}\s*}
    append pattern {cell_fall\(scalar\) \{\s*values\(")[0-9.]+}
    if {[regsub $pattern $text {\10.00000\20.00000} text] != 1} {
        error "$lib: no max_clock_tree_path on clk_cap"
    }
}
set file [open $lib w]
puts -nonewline $file $text
close $file
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$design.lef
}
