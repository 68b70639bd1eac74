set platform $::env(PLATFORM_DIR)
set build $::env(LAYOUT_DIR)

# technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_64x256.lef

# setup at SS, hold at FF, macros on their typical view in both
define_corners ss ff
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner ss $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner ff $lib
}

proc read_stage {name} {
    read_db $::build/$name.odb
    set_routing_layers -signal M2-M7 -clock M5-M7
}

proc read_constraints {} {
    read_sdc $::env(SDC_FILE)
    source $::platform/setRC.tcl
}

proc write_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
}

set dont_use {}
set list [open $::env(DONT_USE_LIST)]
foreach line [split [string trim [read $list]] \n] {
    lappend dont_use [lindex $line 0]
}
close $list
set_dont_use $dont_use
