# a copy of the hand-off views whose abstract has dot_in_valid's pin shape 10 um further north
set pin dot_in_valid
set shift 10.0
set source [file normalize $::env(CASE_VIEWS)]
set target $::env(CASE_OUT)
file delete -force $target
file mkdir $target
foreach path [glob -directory $source *] {
    if {[file tail $path] ne "dot_id_decoder.lef"} {
        file link -symbolic $target/[file tail $path] $path
    }
}

set channel [open $source/dot_id_decoder.lef r]
set lines [split [read $channel] \n]
close $channel
set inside 0
set moved ""
set edited {}
foreach line $lines {
    if {[regexp "^\\s*PIN $pin\\s*$" $line]} { set inside 1 }
    if {$inside && $moved eq "" && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$} $line -> head x1 y1 x2 y2 tail]} {
        set line [format "%s%.3f %.3f %.3f %.3f%s" $head $x1 [expr {$y1 + $shift}] $x2 [expr {$y2 + $shift}] $tail]
        set moved [format "%.3f %.3f to %.3f %.3f" $x1 $y1 $x1 [expr {$y1 + $shift}]]
    }
    if {[regexp "^\\s*END $pin\\s*$" $line]} { set inside 0 }
    lappend edited $line
}
if {$moved eq ""} {
    puts "no RECT of pin $pin in the abstract"
    exit 1
}
set channel [open $target/dot_id_decoder.lef w]
puts -nonewline $channel [join $edited \n]
close $channel
puts "moved pin $pin from $moved"
