# view_header.tcl TEXT NAMES FILE...
# Puts TEXT as a comment on the first line of each LEF or Liberty file, in place of the
# comment that the tool which wrote it signs it with. Any other line that names one of the
# tools in NAMES is replaced too if it is a comment of its own, and stops the script if not.
lassign $argv text names
set files [lrange $argv 2 end]
if {![llength $names] || ![llength $files]} {
    puts stderr "usage: view_header.tcl TEXT NAMES FILE..."
    exit 1
}

proc names_tool {line} {
    global names
    foreach name $names {
        if {[regexp -nocase "\\m[string map {. \\.} $name]\\M" $line]} { return 1 }
    }
    return 0
}

set failures 0
foreach file $files {
    switch -- [file extension $file] {
        .lef { set comment "# $text"; set pattern {^\s*#} }
        .lib { set comment "/* $text */"; set pattern {^\s*/\*.*\*/\s*$} }
        default {
            puts stderr "$file: neither LEF nor Liberty"
            exit 1
        }
    }
    set channel [open $file r]
    set lines [split [read -nonewline $channel] "\n"]
    close $channel
    if {![llength $lines]} {
        puts stderr "$file is empty"
        exit 1
    }

    set first [lindex $lines 0]
    if {$first ne $comment} {
        if {[regexp $pattern $first]} {
            set lines [lreplace $lines 0 0 $comment]
        } else {
            set lines [linsert $lines 0 $comment]
        }
    }
    set number 0
    foreach line $lines {
        incr number
        if {![names_tool $line]} continue
        if {[regexp $pattern $line]} {
            lset lines [expr {$number - 1}] $comment
        } else {
            puts stderr "$file:$number names a tool outside a comment: $line"
            incr failures
        }
    }

    set channel [open $file w]
    puts $channel [join $lines "\n"]
    close $channel
    puts "$file: [lindex $lines 0]"
}
exit [expr {$failures > 0}]
