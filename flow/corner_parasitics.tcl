# parasitics of the one corner loaded, from the kit's extraction rules: the largest RC at the
# slow corner and the least at the fast, as sign-off extracts them
# The technology LEF gives the cut layers no resistance, so each gets the kit's figure for
# one cut, in ohms.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set extreme [dict get {slow max fast min} [lindex $::env(CORNERS) 0]]
define_process_corner -ext_model_index 0 $extreme
extract_parasitics -for_timing -ext_model_file $::env(PDK_ROOT)/$::env(PDK)/libs.tech/openlane/rules.openrcx.sky130A.$extreme.calibre
