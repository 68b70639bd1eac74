set problems {}
set check_name check

proc figure {name value} {
    puts "FIGURE $name $value"
}

proc problem {text} {
    lappend ::problems $text
    puts "problem: $text"
}

proc note {text} {
    puts "note: $text"
}

proc finish {} {
    if {[llength $::problems]} {
        puts "FAIL $::check_name: [llength $::problems] problem(s)"
        exit 1
    }
    puts "PASS $::check_name"
    exit 0
}

# An error anywhere ends the check as a failure, never as a pass.
proc run_check {body} {
    if {[catch {uplevel #0 $body} message]} {
        puts "error: $message"
        puts "FAIL $::check_name: the check could not run"
        exit 1
    }
    finish
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "$name is not set"
    }
    return $default
}

proc input_file {name} {
    set path [setting $name]
    if {![file isfile $path]} {
        error "$name: no file $path"
    }
    return $path
}

proc platform_dir {} {
    if {[info exists ::env(PLATFORM_DIR)] && $::env(PLATFORM_DIR) ne ""} {
        return $::env(PLATFORM_DIR)
    }
    return [file join [setting FLOW_HOME] platforms asap7]
}

proc read_kit_lefs {} {
    set platform [platform_dir]
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram_256x128.lef
    read_lef $platform/lef/fakeram7_64x256.lef
}

# the kit's Liberty of one corner (SS, TT or FF), three flavours, macros on their typical view
proc kit_liberty {corner} {
    set folder [platform_dir]/lib/NLDM
    set files {}
    foreach flavour {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            set found [glob -nocomplain $folder/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]
            if {[llength $found] == 0} {
                error "no $group $flavour Liberty at $corner in $folder"
            }
            lappend files [lindex [lsort $found] 0]
        }
    }
    lappend files $folder/fakeram_256x128.lib $folder/fakeram7_64x256.lib
    return $files
}

# a DEF, or a Verilog netlist linked against the LEF views
proc read_design {path} {
    read_kit_lefs
    switch -glob $path {
        *.def {read_def $path}
        *.v {
            read_verilog $path
            link_design [setting TOP gather_engine]
        }
        default {error "can't read $path: neither DEF nor Verilog"}
    }
    set block [ord::get_db_block]
    if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
        error "$path holds no instances"
    }
    return $block
}

proc microns {value} {
    expr {$value / 1000.0}
}
