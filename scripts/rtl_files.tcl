# files of design.json, else the package first
if {[file exists design.json]} {
    package require json
    set channel [open design.json r]
    set design [json::json2dict [read $channel]]
    close $channel
    puts [join [dict get $design files] " "]
} else {
    set package rtl/dot_id_pkg.sv
    set others [lsort [lsearch -all -inline -not -exact [glob -nocomplain rtl/*.sv] $package]]
    puts [join [concat [glob -nocomplain $package] $others] " "]
}
