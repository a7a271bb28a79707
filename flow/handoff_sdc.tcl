# Plain constraints of one mode for the chip. The constraints give each port budget against
# the mean clock arrival at the registers, through the sign-off helper, which the chip does
# not have. Here every port delay becomes a number against the clock port, the budget plus
# the mean insertion delay L of its clock for an input and the budget less L for an output.
# Each session loads one corner, because with several loaded the latencies mix, and
# measures L there for the -max or the -min delays. The session that finds both measured
# writes the SDC.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1

set mode $::env(HANDOFF_MODE)
set source_sdc $::env(HANDOFF_MODE_SDC)
set side $::env(HANDOFF_DELAY)
set work $::env(HANDOFF_WORK)
if {$side ni {max min}} {
    error "HANDOFF_DELAY is $side, not max or min"
}

# The constraints are run in an interpreter of their own, in which each constraint command
# writes itself out as plain SDC. A command that is not listed here stops the generator.
namespace eval plain {
    variable kept {
        create_clock set_clock_uncertainty set_propagated_clock set_case_analysis
        set_timing_derate set_load set_max_transition set_max_capacitance set_max_fanout
        set_max_delay set_min_delay set_false_path set_multicycle_path set_clock_groups
        set_disable_timing set_input_transition
    }
    variable queries {
        get_ports get_pins get_cells get_nets get_lib_cells all_inputs all_outputs
        all_clocks all_registers current_design
    }
    variable lines
    variable objects
    variable clocks
    variable helper
    variable noted
    variable latency

    proc emit {line} {
        variable lines
        if {$line eq "" && ([llength $lines] == 0 || [lindex $lines end] eq "")} return
        lappend lines $line
    }

    proc render {words} {
        variable objects
        join [lmap word $words { if {[dict exists $objects $word]} { set word } else { list $word } }]
    }

    proc keep {command args} {
        emit "$command [render $args]"
    }

    # a design query must match something in the routed layout, pattern by pattern
    proc query {command args} {
        variable objects
        if {$command ni {all_inputs all_outputs all_clocks all_registers current_design}} {
            set patterns [expr {[string match -* [lindex $args 0]] ? [list $args] : [lindex $args 0]}]
            foreach pattern $patterns {
                set found [expr {[string match -* [lindex $args 0]] ? [$command {*}$args] : [$command $pattern]}]
                if {![llength $found]} {
                    error "$command $pattern matches nothing in the routed layout"
                }
            }
        }
        set text "\[[list $command {*}$args]\]"
        dict set objects $text 1
        return $text
    }

    proc get_clocks {names} {
        variable objects
        variable clocks
        foreach name $names {
            if {![llength [lsearch -all -inline -glob [dict keys $clocks] $name]]} {
                error "get_clocks $name names no clock created before it"
            }
        }
        set text "\[[list get_clocks $names]\]"
        dict set objects $text 1
        return $text
    }

    proc create_clock {args} {
        variable clocks
        set name [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
        if {[lsearch -exact $args -name] < 0} {
            error "create_clock without -name"
        }
        dict set clocks $name 1
        keep create_clock {*}$args
    }

    proc source {file} {
        variable helper
        if {$helper ne ""} {
            error "a second file sourced ($file), whose constraints would be lost"
        }
        set helper $file
    }

    proc mean_arrival {clock} {
        list -clock $clock -reference_pin "mean arrival of $clock"
    }

    proc driving_cell {args} {
        variable noted
        variable drivers
        lappend drivers [render $args]
        if {$noted} return
        set noted 1
        emit "# No set_driving_cell. The timing views are written from this file, and a driving"
        emit "# cell on the clock ports would count into every arc of their model. The chip's own"
        emit "# drivers take its place."
    }

    proc port_delay {command args} {
        variable latency
        set clock ""
        set reference ""
        set sides {}
        set flags {}
        set words {}
        for {set i 0} {$i < [llength $args]} {incr i} {
            set word [lindex $args $i]
            switch -- $word {
                -clock { set clock [lindex $args [incr i]] }
                -reference_pin { set reference [lindex $args [incr i]] }
                -max - -min { lappend sides [string range $word 1 end] }
                -rise - -fall - -clock_fall - -add_delay { lappend flags $word }
                default { lappend words $word }
            }
        }
        if {[llength $words] != 2 || $clock eq ""} {
            error "$command needs a clock, a delay and its ports"
        }
        lassign $words delay ports
        if {$reference eq ""} {
            keep $command {*}$args
            return
        }
        if {$reference ne "mean arrival of $clock"} {
            error "$command counts from a reference pin other than the mean arrival of $clock"
        }
        if {![llength $sides]} {
            set sides {max min}
        }
        foreach side $sides {
            set insertion [expr {[dict exists $latency $clock $side] ? [dict get $latency $clock $side] : 0.0}]
            set value [expr {$command eq "set_input_delay" ? $delay + $insertion : $delay - $insertion}]
            emit "[join [list $command -clock $clock {*}$flags -$side [format %.3f $value]]] [render [list $ports]] ;# budget $delay"
        }
    }

    # text of the constraints in FILE, each port delay taken against the clock port with the
    # insertion delays {clock {max L min L}}
    proc translate {file insertion} {
        variable kept
        variable queries
        variable lines {}
        variable objects {}
        variable clocks {}
        variable helper ""
        variable noted 0
        variable drivers {}
        variable latency $insertion

        set child [interp create]
        $child eval {
            proc unknown {name args} { error "$name is no constraint that the generator carries over" }
            set ::clock_tree_built 1
        }
        foreach command $kept {
            interp alias $child $command {} ::plain::keep $command
        }
        foreach command $queries {
            interp alias $child $command {} ::plain::query $command
        }
        foreach {command target} {
            create_clock create_clock get_clocks get_clocks source source
            at_mean_arrival mean_arrival set_driving_cell driving_cell
        } {
            interp alias $child $command {} ::plain::$target
        }
        interp alias $child set_input_delay {} ::plain::port_delay set_input_delay
        interp alias $child set_output_delay {} ::plain::port_delay set_output_delay

        set channel [open $file r]
        set text [read $channel]
        close $channel
        set chunk ""
        set number 0
        foreach line [split $text "\n"] {
            incr number
            if {$chunk eq ""} {
                if {[regexp {^\s*#} $line]} {
                    emit $line
                    continue
                }
                if {[string trim $line] eq ""} {
                    emit ""
                    continue
                }
                set start $number
            }
            append chunk $line "\n"
            if {![info complete $chunk]} continue
            if {[catch {$child eval $chunk} message]} {
                interp delete $child
                error "$file:$start: $message"
            }
            set chunk ""
        }
        interp delete $child
        if {$chunk ne ""} {
            error "$file:$start: unfinished command"
        }
        while {[lindex $lines end] eq ""} {
            set lines [lrange $lines 0 end-1]
        }
        return $lines
    }
}

# this corner: the constraints with no insertion delay, which leaves the clock trees as they
# are, then L of every clock
set measured $work/$mode.$side.sdc
set channel [open $measured w]
puts $channel [join [plain::translate $source_sdc {}] "\n"]
close $channel
read_sdc $measured

# L is measured with the constraints' driving cells on the clock ports, as sign-off times
# the block, although the plain constraints leave them out.
foreach driver $plain::drivers {
    eval set_driving_cell $driver
}
source $::env(FLOW_SCRIPTS)/corner_parasitics.tcl
if {$plain::helper eq ""} {
    error "$source_sdc sources no helper that gives the mean clock arrival"
}
source $plain::helper

set insertion {}
foreach clock [dict keys $plain::clocks] {
    set value [mean_clock_arrival $clock]
    if {$value <= 0.0} {
        error "$clock has no clock tree at $::env(HANDOFF_CORNER_NAME)"
    }
    dict set insertion $clock $value
    puts [format "sdc %s: %s L %.3f ns at %s (-%s)" $mode $clock $value $::env(HANDOFF_CORNER_NAME) $side]
}
set channel [open $work/$mode.$side w]
puts $channel [list $::env(HANDOFF_CORNER_NAME) $insertion]
close $channel

# both sides measured: the SDC
if {[file exists $work/$mode.max] && [file exists $work/$mode.min]} {
    set latency {}
    foreach delay {max min} {
        set channel [open $work/$mode.$delay r]
        lassign [read $channel] corner($delay) values
        close $channel
        dict for {clock value} $values {
            dict set latency $clock $delay $value
        }
    }

    set header [list \
        "# generated by flow/handoff_sdc.tcl for make views, from $source_sdc" \
        "" \
        "# Port delays count from the clock ports. The constraints give each port budget against" \
        "# the mean clock arrival at the block's registers, so an input delay is its budget plus" \
        "# the mean insertion delay L of its clock, and an output delay its budget less L. -max" \
        "# takes L at $corner(max) and -min at $corner(min)." \
        "#" \
        "# L is the mean over the rising-edge registers of the clock, macros and clock gates left" \
        "# out, of the midpoint of early and late clock arrival. It was measured on the routed" \
        "# layout with its extracted parasitics, one corner loaded a session, propagated clocks," \
        "# the derates below, and the driving cell of the block's constraints on the clock port," \
        "# which stands for the chip's clock buffer." \
    ]
    dict for {clock values} $latency {
        lappend header [format "#   %s %.3f ns at %s, %.3f ns at %s" $clock \
            [dict get $values max] $corner(max) [dict get $values min] $corner(min)]
    }
    lappend header ""

    set plain_sdc $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_$mode.sdc
    set channel [open $plain_sdc w]
    puts $channel [join [concat $header [plain::translate $source_sdc $latency]] "\n"]
    close $channel
    puts "sdc $mode: wrote $plain_sdc"
}
