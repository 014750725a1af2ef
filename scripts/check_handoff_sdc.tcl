# One hand-off SDC read alone with the hand-off netlists, in plain OpenSTA. A warning while it is read, a
# register without a clock, a loop, or an endpoint or port that no constraint reaches fails the check.
set handoff $::env(HANDOFF)
set sdc $::env(CHECK_SDC)
set mode $::env(CHECK_MODE)

proc stop {message} {
    puts "FAULT $message"
    exit 1
}

# LIBERTY
sta::suppress_msg 1212
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}

# NETLISTS
read_verilog $handoff/tsu_port.v
read_verilog $handoff/hornbill_tsu.v
link_design hornbill_tsu

# CONSTRAINTS
rename ::sta::sta_warn ::sta::sta_warn_only
proc ::sta::sta_warn {id message} {
    ::sta::sta_error $id "while reading [file tail $::sdc]: $message"
}
if {[catch {read_sdc $sdc} message]} {
    stop $message
}
rename ::sta::sta_warn {}
rename ::sta::sta_warn_only ::sta::sta_warn
puts "read [file tail $sdc]: [llength [all_clocks]] clocks"

# CLOCK GATES HELD OPEN
# OpenSTA drops the ICG's CLK to GCLK arc once SE is constant 1, which leaves every register behind the
# gate without a clock in shift. Such an SE pin is set to 0 here, as flat timing does.
sta::suppress_msg 1521
set opened 0
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set pin [get_pins [get_full_name $cell]/SE]
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
        set_case_analysis 0 $pin
        incr opened
    }
}
puts "clock gates held open by SE: $opened"

# COVERAGE
# check_setup lists each class of fault after a warning line. A listed endpoint or port whose max slack
# is finite is timed by a path delay (the reset pins' bound), so it counts as constrained.
set report [file join $::env(CHECK_LOGS) check_setup_$mode.txt]
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops \
    -generated_clocks > $report
set stream [open $report]
set lines [split [read $stream] "\n"]
close $stream
set class ""
set faults 0
set covered 0
foreach line $lines {
    if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> class]} continue
    if {[string trim $line] eq ""} continue
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        stop "unparsed check_setup line: $line"
    }
    switch -glob -- $class {
        "unconstrained endpoint*" {
            set object [get_pins -quiet $name]
            if {$object eq ""} {
                set object [get_ports -quiet $name]
            }
        }
        "input port* missing set_input_delay" - "output port* missing set_output_delay" {
            set object [get_ports -quiet $name]
        }
        default {
            set object ""
        }
    }
    set slack [expr {$object eq "" ? "" : [get_property $object slack_max]}]
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
        incr covered
        continue
    }
    puts "FAULT $class: $name"
    incr faults
}
puts "check_setup: $faults faults, $covered items timed by a path delay"
if {$faults} {
    exit 1
}
puts "checked [file tail $sdc]"
