# Slew and load on every net, then length on the nets into partition inputs alone. The partition's views
# give each input one setup and hold value, taken without input slew, while some inputs feed a hold cell
# whose delay in flat timing was 141 ps with 88 ps at the pin and 212 ps with 168 ps. Without any length
# limit, flat timing missed setup into a partition by 12.5 ps at 862.5 MHz, so these nets keep the limit
# that release 1.0 gave every net.
proc top_repair_design {} {
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

    set inputs [get_pins -of_objects [get_cells -filter "ref_name == tsu_port"] -filter "direction == input"]
    set partition_nets {}
    foreach net [get_nets -of_objects $inputs] {
        dict set partition_nets [get_full_name $net] 1
    }
    # Nets that are dont_touch already, such as the spare cells' ties, stay so afterwards.
    set block [ord::get_db_block]
    set others {}
    foreach net [get_nets *] {
        set name [get_full_name $net]
        if {[dict exists $partition_nets $name]} continue
        set db_net [$block findNet $name]
        if {$db_net ne "NULL" && [$db_net isDoNotTouch]} continue
        lappend others $net
    }
    set_dont_touch $others
    repair_design -max_wire_length $::env(PARTITION_WIRE_LENGTH) -slew_margin $::env(SLEW_MARGIN) \
        -cap_margin $::env(CAP_MARGIN)
    unset_dont_touch $others
    puts "length limit of $::env(PARTITION_WIRE_LENGTH) um on [dict size $partition_nets] nets into partition inputs"
}
