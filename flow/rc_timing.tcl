source $::env(FLOW_DIR)/setup.tcl

read_db $::env(RC_DB)
set ::clock_tree_built 1
read_constraints

# Cut layers get the flow's via resistance before extraction, as sign-off sets them, because
# the technology LEF gives them none. The flow's values are in kilohms, the database's in ohms.
set tech [ord::get_db_tech]
set layer_rc [open $platform/setRC.tcl]
foreach line [split [read $layer_rc] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
        set layer [$tech findLayer $via]
        if {$layer eq "NULL"} {
            error "rc_timing: no cut layer $via in the technology"
        }
        $layer setResistance [expr {$kilohms * 1000.0}]
        puts "cut $via [format %.1f [expr {$kilohms * 1000.0}]] ohm"
    }
}
close $layer_rc

# extraction with the given rules, read back at each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RC_RULES)
set spef [expr {[info exists ::env(RC_SPEF)] ? $::env(RC_SPEF) : "[file rootname $::env(RC_DB)]_rc.spef"}]
write_spef $spef
foreach corner {ss ff} {
    read_spef -corner $corner $spef
}

proc figure {name value} {
    puts "FIGURE $name $value"
}

# worst slack, total negative slack and failing endpoints of one check at one corner
proc slack_figures {check corner delay} {
    set failing [dict create]
    foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000000 \
            -endpoint_path_count 1 -slack_max 0] {
        set slack [get_property $path slack]
        set endpoint [get_full_name [get_property $path endpoint]]
        if {$slack < 0 && (![dict exists $failing $endpoint] || $slack < [dict get $failing $endpoint])} {
            dict set failing $endpoint $slack
        }
    }
    set tns 0.0
    foreach slack [dict values $failing] {
        set tns [expr {$tns + $slack}]
    }

    set worst [lsort -real -index 0 [lmap path [find_timing_paths -path_delay $delay -corner $corner \
            -group_path_count 10 -endpoint_path_count 1] {
        list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]
    }]]
    if {[llength $worst] == 0} {
        error "rc_timing: no $check path at $corner"
    }
    figure ${check}_wns_$corner [format %.1f [lindex $worst 0 0]]
    figure ${check}_tns_$corner [format %.1f $tns]
    figure ${check}_failing_endpoints_$corner [dict size $failing]
    return $worst
}

set setup_paths [slack_figures setup ss max]
set hold_paths [slack_figures hold ff min]
slack_figures hold ss min

# insertion delay and skew at the register and macro clock pins, rising edge at SS
with_output_to_variable latency {report_clock_latency -corner ss -digits 1}
puts $latency
set clock ""
set edge ""
foreach line [split $latency \n] {
    if {[regexp {^Clock (\S+)} $line -> clock]} {
        continue
    }
    if {[regexp {^(rise|fall) -> } $line -> edge]} {
        continue
    }
    if {$edge ne "rise"} {
        continue
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> least greatest]} {
        figure insertion_min_${clock}_ss $least
        figure insertion_max_${clock}_ss $greatest
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+skew\s*$} $line -> skew]} {
        figure skew_${clock}_ss $skew
    }
}

# slew and load limits, over both corners
figure max_slew_violations [sta::max_slew_violation_count]
figure max_capacitance_violations [sta::max_capacitance_violation_count]

foreach path [lrange $setup_paths 0 9] {
    puts [format "endpoint setup ss %8.1f %s -> %s" {*}$path]
}
foreach path [lrange $hold_paths 0 4] {
    puts [format "endpoint hold ff %8.1f %s -> %s" {*}$path]
}
