# a copy of the hand-off views whose slow Liberty view has lost the setup arc of dot_in_valid
set pin dot_in_valid
set view dot_id_decoder_ss_100C_1v60.lib
set source [file normalize $::env(CASE_VIEWS)]
set target $::env(CASE_OUT)
file delete -force $target
file mkdir $target
foreach path [glob -directory $source *] {
    if {[file tail $path] ne $view} {
        file link -symbolic $target/[file tail $path] $path
    }
}

# Groups are cut by brace depth. A timing group of the pin goes when its type is setup_rising.
set channel [open $source/$view r]
set lines [split [read $channel] \n]
close $channel
set edited {}
set in_pin 0
set group {}
set depth 0
set removed 0
foreach line $lines {
    if {!$in_pin && [regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name] && $name eq $pin} {
        set in_pin 1
        set pin_depth 0
    }
    if {$in_pin && ![llength $group] && [regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
        set depth 0
    }
    if {$in_pin && ([llength $group] || [regexp {^\s*timing\s*\(\s*\)\s*\{} $line])} {
        lappend group $line
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$depth == 0} {
            if {[lsearch -regexp $group {timing_type\s*:\s*setup_rising\s*;}] >= 0} {
                incr removed
            } else {
                lappend edited {*}$group
            }
            set group {}
        }
        continue
    }
    if {$in_pin} {
        incr pin_depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$pin_depth <= 0} { set in_pin 0 }
    }
    lappend edited $line
}
if {$removed == 0} {
    puts "no setup_rising group of pin $pin in $view"
    exit 1
}
set channel [open $target/$view w]
puts -nonewline $channel [join $edited \n]
close $channel
puts "removed $removed setup_rising group of pin $pin from $view"
