# Parasitics of the one corner loaded: the SPEF that flow/extract_corner.tcl wrote for it
# (the largest RC at the slow corner, the least at the fast). The views build stops when it
# is missing.
set extreme [dict get {slow max fast min} [lindex $::env(CORNERS) 0]]
set spef $::env(HANDOFF_WORK)/$extreme.spef
if {![file exists $spef]} {
    error "no parasitics for the $extreme extreme: $spef is missing"
}
read_spef $spef
