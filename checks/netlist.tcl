proc read_text {path} {
    set channel [open $path rb]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    fconfigure $channel -translation auto -encoding utf-8
    set text [read $channel]
    close $channel
    return $text
}

# cell -> {flavour F kind K inputs N functions {...}}, kind one of ff, latch, gate, logic
proc liberty_cells {files} {
    set cells [dict create]
    foreach path $files {
        set text [read_text $path]
        if {![regexp {library\s*\(\s*"?([^)"]+)} $text -> library]} {
            error "$path: no library group"
        }
        set flavour ""
        regexp {_(LVT|RVT|SLVT|SRAM)_} $library -> flavour
        set cell ""
        set pin ""
        foreach line [split $text \n] {
            if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
                set cell $name
                set pin ""
                dict set cells $cell [dict create flavour $flavour kind logic inputs 0 functions {} library $library]
            } elseif {$cell eq ""} {
                continue
            } elseif {[regexp {^\s*pin\s*\(\s*"?([A-Za-z0-9_]+)} $line -> pin]} {
                continue
            } elseif {$pin ne "" && [regexp {^\s*direction\s*:\s*"?(\w+)} $line -> direction]} {
                if {$direction eq "input"} {
                    dict with cells $cell {incr inputs}
                }
            } elseif {$pin ne "" && [regexp {^\s*function\s*:\s*"([^"]*)"} $line -> function]} {
                dict with cells $cell {lappend functions $function}
            } elseif {[regexp {^\s*ff\s*\(} $line]} {
                dict set cells $cell kind ff
            } elseif {[regexp {^\s*latch\s*\(} $line]} {
                dict set cells $cell kind latch
            } elseif {[regexp {^\s*clock_gating_integrated_cell\s*:} $line]} {
                dict set cells $cell kind gate
            }
        }
    }
    if {[dict size $cells] == 0} {
        error "no cell in the Liberty files"
    }
    return $cells
}

# an inverting and-or: every literal negated, several products, one of them of two literals or more
proc is_and_or_invert {function} {
    set products [split [string map {( "" ) "" " " ""} $function] +]
    if {[llength $products] < 2} {
        return 0
    }
    set wide 0
    foreach product $products {
        set literals [split $product *]
        foreach literal $literals {
            if {![string match !* $literal]} {
                return 0
            }
        }
        if {[llength $literals] > 1} {
            set wide 1
        }
    }
    return $wide
}

proc is_macro {inst} {
    [$inst getMaster] isBlock
}

proc has_signal_pins {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK}} {
            return 1
        }
    }
    return 0
}

# one signal input and one signal output: buffers, inverters and delay cells
proc is_repeater {inst} {
    set inputs 0
    set outputs 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        switch [$mterm getIoType] {
            INPUT {incr inputs}
            OUTPUT {incr outputs}
            default {return 0}
        }
    }
    expr {$inputs == 1 && $outputs == 1}
}

proc is_inverter {inst} {
    string match -nocase *INV* [[$inst getMaster] getName]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Spare cells are kept for metal-only changes, with every input tied off and on no scan chain.
proc is_spare {inst} {
    string match spare_* [$inst getName]
}

proc is_gate {inst} {
    set master [$inst getMaster]
    expr {[$master findMTerm GCLK] ne "NULL" && [$master findMTerm ENA] ne "NULL"}
}

# Walks each clock port's tree through repeaters and clock gates. The result maps every
# instance reached to {root R role tree|sink|other gates {...}}, gates nearest first.
proc clock_network {block ports} {
    set reached [dict create]
    foreach port $ports {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "no clock port $port"
        }
        set pending [list [list [$bterm getNet] {}]]
        while {[llength $pending]} {
            lassign [lindex $pending 0] net gates
            set pending [lrange $pending 1 end]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set name [$inst getName]
                if {[dict exists $reached $name]} {
                    continue
                }
                set pin [[$iterm getMTerm] getName]
                if {[is_repeater $inst]} {
                    dict set reached $name [dict create root $port role tree gates $gates inst $inst]
                    set output [output_iterm $inst]
                    if {[$output getNet] ne "NULL"} {
                        lappend pending [list [$output getNet] $gates]
                    }
                } elseif {[is_gate $inst] && $pin eq "CLK"} {
                    dict set reached $name [dict create root $port role gate gates $gates inst $inst]
                    set output [$inst findITerm GCLK]
                    if {[$output getNet] ne "NULL"} {
                        lappend pending [list [$output getNet] [linsert $gates 0 $name]]
                    }
                } elseif {$pin in {CLK clk}} {
                    dict set reached $name [dict create root $port role sink gates $gates inst $inst]
                } else {
                    dict set reached $name [dict create root $port role other gates $gates inst $inst pin $pin]
                }
            }
        }
    }
    return $reached
}
