# gatesyn script, run as: gatesyn tools/synth.tcl
# Settings come from the environment that tools/tools.mk exports.

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
set hierarchical [expr {[info exists ::env(SYNTH_HIERARCHICAL)] && $::env(SYNTH_HIERARCHICAL)}]
file mkdir $out_dir

set_thread_count $::env(NUM_CORES)

# libraries, macros last
foreach library $::env(SYNTH_LIBS) {
    read_liberty $library
}
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# sources
read_rtl -top $top -unit_per_file {*}$::env(SYNTH_FILES)

# registers stay as written, with the polarity of the source
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {$hierarchical} {
    set_keep_hierarchy -all -ports
}

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Synthesis times with a late derate 5% over the layout's, so that placed wires find
# some slack left on the deepest paths.
set_timing_derate -late 1.10

if {$hierarchical} {
    synthesize -effort $::env(SYNTH_EFFORT)
} else {
    synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages
}

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv

if {$hierarchical} {
    write_netlist $out_dir/$top.hier.v
} else {
    write_netlist -flat $out_dir/$top.v
}
