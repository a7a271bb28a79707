# stream_tech.tcl PLATFORM_LYT OUT_LYT
# The platform's map sends the DEF's fill to met1.FILL and so on, which it leaves
# unmapped. Each is mapped to the kit's fill layer of that metal.
lassign $argv source target
set channel [open $source r]
set text [read $channel]
close $channel

set fill_layers {met1 36/28 met2 41/28 met3 34/28 met4 51/28 met5 59/28}
foreach {metal layer} $fill_layers {
    set drawing "'$metal.drawing : "
    set at [string first $drawing $text]
    if {$at < 0} {
        error "no $metal.drawing in the layer map of $source"
    }
    set text [string replace $text $at $at "'$metal.FILL : $layer';'"]
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
