# Sign-off reads the slow corner's wire capacitance at 1.12 times the nominal extraction and the fast
# corner's at 0.88 times it, with resistance unscaled. The estimates take the platform's per-layer
# figures and scale them the same way.

proc scale_rc {command scale arguments} {
    set scaled {}
    set previous {}
    foreach word $arguments {
        if {$previous eq "-capacitance"} {
            set word [expr {$word * $scale}]
        }
        lappend scaled $word
        set previous $word
    }
    return $scaled
}

foreach command {set_layer_rc set_wire_rc} {
    rename $command nominal_$command
    proc $command {args} [string map [list COMMAND $command] {
        foreach {corner scale} {slow 1.12 typ 1.0 fast 0.88 slow_kit 1.12 typ_kit 1.0 fast_kit 0.88} {
            if {$corner in $::corners} {
                nominal_COMMAND {*}[scale_rc COMMAND $scale $args] -corner $corner
            }
        }
    }]
}

source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

foreach command {set_layer_rc set_wire_rc} {
    rename $command {}
    rename nominal_$command $command
}
