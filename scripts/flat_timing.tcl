set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set spef_dir $::env(FLAT_SPEF_DIR)
set result [open $::env(FLAT_RESULT) w]
sta::set_thread_count $::env(THREADS)
sta::suppress_msg 1212

proc result {args} {
    puts $::result [join $args " "]
    flush $::result
}

set started [clock seconds]
proc stage {name} {
    puts "flat timing: $name at [expr {[clock seconds] - $::started}] s"
}

# LIBERTY
# Every threshold at the corner's process. The memories have a typical view only.
stage liberty
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}

# NETLISTS
# The partition's netlist defines module tsu_port, so the top's instances of it link to its cells.
stage netlists
read_verilog $::env(FLAT_PORT_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(FLAT_DESIGN)

set instances {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq $::env(FLAT_PARTITION)} {
        lappend instances [get_full_name $cell]
    }
}
set instances [lsort $instances]
if {[llength $instances] == 0} {
    error "no instance of $::env(FLAT_PARTITION) in $::env(FLAT_DESIGN)"
}
result instances {*}$instances

# PARASITICS
# Nets that cross a partition pin come from the joined file, the rest from each level's own SPEF.
proc read_parasitics {} {
    stage "parasitics begin"
    foreach instance $::instances {
        read_spef -path $instance $::spef_dir/partition.spef
    }
    read_spef $::spef_dir/top.spef
    read_spef $::spef_dir/boundary.spef
    stage "parasitics end"
}
read_parasitics

# CONSTRAINTS
# A warning while the SDC is read fails the run, so a name that matches nothing can't pass.
stage constraints
set ::clock_tree_built 1
rename ::sta::sta_warn ::sta::sta_warn_only
proc ::sta::sta_warn {id message} {
    ::sta::sta_error $id "while reading the SDC: $message"
}
read_sdc $::env(FLAT_SDC)
rename ::sta::sta_warn {}
rename ::sta::sta_warn_only ::sta::sta_warn

# CLOCK GATES HELD OPEN
# OpenSTA drops the ICG's unconditioned rising CLK to GCLK arc once ENA or SE is constant 1, which leaves
# every register behind the gate without a clock in shift. Such an SE pin is set to 0 instead. The gate
# then still passes the clock with the same arc, and ENA gets a gating check that shift does not need.
sta::suppress_msg 1521
set opened 0
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set pin [get_pins [get_full_name $cell]/SE]
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
        set_case_analysis 0 $pin
        incr opened
    }
}
result opened_gates $opened

# MEMORY DERATES
# Both memories have a typical view only. The top's SDC derates its own, and the partition's is derated
# here as its SDC does.
foreach memory {fakeregfile_128x64 fakeram_256x64} {
    set cells [get_lib_cells */$memory]
    if {[llength $cells] == 0} {
        error "no Liberty cell $memory"
    }
    set_timing_derate -early 0.90 -cell_delay $cells
    set_timing_derate -late 1.10 -cell_delay $cells
}

# A load set after the SPEF is timed without the wire until the nets are annotated again.
read_parasitics

# ANNOTATION
# Drivers with no load (dummy clock loads, unread inputs, unused memory outputs) need no wire.
stage annotation
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set section ""
set unannotated 0
set partial 0
set missing {}
foreach line [split $text "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
        set section unannotated
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
        set section partial
    } elseif {[regexp {^ (\S+)$} $line -> name] && $section eq "unannotated"} {
        set pin [get_pins -quiet $name]
        if {$pin ne ""} {
            set net [get_nets -quiet -of_objects $pin]
        } else {
            set net [get_nets -quiet $name]
        }
        if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
            incr unannotated
            lappend missing $name
        }
    } elseif {[regexp {^ (\S+)$} $line -> name] && $section eq "partial"} {
        incr partial
        lappend missing $name
    }
}
if {[llength [regexp -all -inline {Found \d+ (?:partially )?unannotated drivers} $text]] != 2} {
    error "unparsed annotation report: $text"
}
result annotation unannotated $unannotated partial $partial
foreach name [lrange $missing 0 19] {
    puts "flat timing: not annotated $name"
}

# UNCLOCKED REGISTERS
stage unclocked
sta::redirect_string_begin
check_setup -verbose -no_clock
set text [sta::redirect_string_end]
set unclocked 0
foreach line [split $text "\n"] {
    if {[regexp {^\s+(\S+/\S+)$} $line]} {
        incr unclocked
    }
}
result unclocked $unclocked
if {$unclocked > 0} {
    puts $text
}

# PATHS
# Worst path to every endpoint through a partition pin, sorted by where it starts and ends
proc inside {pin} {
    foreach instance $::instances {
        if {[string first "$instance/" [get_full_name $pin]] == 0} {
            return $instance
        }
    }
    return ""
}

proc slack_summary {check kind slacks} {
    set worst ""
    set total 0.0
    set failing 0
    foreach slack $slacks {
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    if {$worst eq ""} {
        set worst none
    } else {
        set worst [format %.1f $worst]
    }
    result $check $kind wns $worst tns [format %.1f $total] failing $failing endpoints [llength $slacks]
}

proc boundary_paths {check} {
    set side [expr {$check eq "setup" ? "max" : "min"}]
    set boundary [get_pins [lmap instance $::instances {format "%s/*" $instance}]]
    # An endpoint can head a path in more than one group, so each keeps its least slack.
    set worst {}
    foreach path [find_timing_paths -through $boundary -path_delay $side -group_path_count 1000000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set start [inside [get_property $path startpoint]]
        set end [inside [get_property $path endpoint]]
        if {$start eq "" && $end ne ""} {
            set kind into
        } elseif {$start ne "" && $end eq ""} {
            set kind out
        } elseif {$start ne "" && $end ne "" && $start ne $end} {
            set kind between
        } else {
            set kind other
        }
        set key [list $kind [get_full_name [get_property $path endpoint]]]
        set slack [get_property $path slack]
        if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
            dict set worst $key $slack
        }
    }
    foreach kind {into out between other} {
        set slacks {}
        dict for {key slack} $worst {
            if {[lindex $key 0] eq $kind} {
                lappend slacks $slack
            }
        }
        slack_summary $check $kind $slacks
    }
}

set check [expr {$corner eq "slow" ? "setup" : "hold"}]
set side [expr {$check eq "setup" ? "max" : "min"}]
stage "$check paths"
set worst [worst_slack -$side]
set total [total_negative_slack -$side]
result $check all wns [format %.1f $worst] tns [format %.1f $total]
boundary_paths $check

# MEMORY PATHS
# Paths into and out of the memories rest on their typical views, derated, so they are reported apart as
# estimates.
set memories [get_cells -hierarchical -filter "ref_name =~ fake*"]
if {[llength $memories] == 0} {
    error "no memory instances"
}
foreach {direction option} {in -to out -from} {
    set slacks {}
    foreach path [find_timing_paths $option $memories -path_delay $side -group_path_count 1000000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint] {
        lappend slacks [get_property $path slack]
    }
    if {[llength $slacks] == 0} {
        error "no $check path $direction of the memories"
    }
    result memory $check $direction wns [format %.1f [tcl::mathfunc::min {*}$slacks]] paths [llength $slacks]
}

set reports $::env(FLAT_REPORTS)
report_checks -path_delay $side -group_path_count 5 -fields {fanout capacitance slew} -digits 1 \
    > $reports/${check}_$mode.rpt
report_checks -through [get_pins [lmap instance $instances {format "%s/*" $instance}]] -path_delay $side \
    -group_path_count 10 -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 1 \
    > $reports/${check}_${mode}_boundary.rpt

# TRANSMIT BOUNDARY
# Request ports into their partition's registers, and the partition's registers out to the response ports
if {$check eq "setup" && $mode eq "func"} {
    stage transmit
    foreach instance $::instances {
        regexp {(\d+)$} $instance -> port
        set requests [get_ports "p${port}_txreq_*"]
        set responses [get_ports "p${port}_txrsp_*"]
        if {[llength $requests] == 0 || [llength $responses] == 0} {
            error "no transmit ports for $instance"
        }
        foreach {direction ports} [list in $requests out $responses] {
            set arguments [expr {$direction eq "in" ? [list -from $ports] : [list -to $ports]}]
            set slacks {}
            set foreign 0
            foreach path [find_timing_paths {*}$arguments -path_delay max -group_path_count 100000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint] {
                set register [expr {$direction eq "in" ? [get_property $path endpoint] : [get_property $path startpoint]}]
                if {[inside $register] ne $instance} {
                    incr foreign
                    continue
                }
                lappend slacks [get_property $path slack]
            }
            if {[llength $slacks] == 0} {
                error "no transmit $direction path of $instance"
            }
            set worst [tcl::mathfunc::min {*}$slacks]
            result transmit $instance $direction wns [format %.1f $worst] paths [llength $slacks] foreign $foreign
        }
    }
    report_checks -from [get_ports p*_txreq_*] -path_delay max -group_path_count 4 -endpoint_path_count 1 \
        -fields {fanout capacitance slew} -digits 1 -format full_clock_expanded > $reports/transmit.rpt
    report_checks -to [get_ports p*_txrsp_*] -path_delay max -group_path_count 4 -endpoint_path_count 1 \
        -fields {fanout capacitance slew} -digits 1 -format full_clock_expanded >> $reports/transmit.rpt
}

# CLOCK ARRIVALS
# Rising-edge arrival at every register clock pin, midway between early and late. A clock gate whose
# enable is held at 1 passes no rising edge in OpenSTA, which leaves its registers untimed.
stage clocks
source $::env(FLAT_CLOCK_ARRIVALS)
sta::worst_slack_cmd max
set times {}
set no_edge {}
foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_memory]} continue
    set arrivals [rise_arrivals $pin]
    if {[dict size $arrivals] == 0} {
        lappend no_edge [get_full_name $pin]
        continue
    }
    if {![dict exists $arrivals clk_cap]} continue
    set level [inside $pin]
    if {$level eq ""} {
        set level top
    }
    foreach {name time} [dict get $arrivals clk_cap] {
        dict lappend times $level $time
    }
}
result no_rising_edge [llength $no_edge]

# The SDC's port budgets count from these registers. Without a database every register joins the mean,
# the partitions' too, where the top's own sign-off takes only the top's.
foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    set arrivals [rise_arrivals $::clock_arrival::chosen($key)]
    if {![dict exists $arrivals $clock]} {
        error "no $clock arrival at the reference $pin"
    }
    result reference $clock $pin arrival [format %.1f [lindex [dict get $arrivals $clock] 1]]
}
foreach name [lrange $no_edge 0 19] {
    puts "flat timing: no rising clock edge at $name"
}

if {$mode eq "func"} {
    foreach level [concat top $instances] {
        if {![dict exists $times $level]} {
            error "no clk_cap arrival at the registers of $level"
        }
        set values [dict get $times $level]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        result clock $level sinks [llength $values] min [format %.1f [tcl::mathfunc::min {*}$values]] \
            mean [format %.1f $mean] max [format %.1f [tcl::mathfunc::max {*}$values]]
    }
}

result done
close $result
