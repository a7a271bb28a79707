source $::env(FLOW_SCRIPTS)/keepout.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set keepout_top [ord::dbu_to_microns [lindex [keepout_box $block] 3]]

proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_name $port }
}

proc span {side from to} {
    format "%s:%.2f-%.2f" $side $from $to
}

set centre [expr {$width / 2}]

set_io_pin_constraint -pin_names [port_names {core_clk core_rst_n}] \
    -region [span top [expr {$centre - 10}] [expr {$centre + 10}]]
set_io_pin_constraint -pin_names [port_names {reg_clk reg_rst_n}] \
    -region [span top [expr {$centre - 120}] [expr {$centre - 100}]]
set_io_pin_constraint -pin_names [port_names {cfg_*}] \
    -region [span top [expr {$centre - 700}] [expr {$centre - 140}]]

set_io_pin_constraint -pin_names [port_names {dot_in_*}] \
    -region [span left [expr {0.30 * $height}] [expr {0.80 * $height}]]
set_io_pin_constraint -pin_names [port_names {dot_out_*}] \
    -region [span right [expr {$keepout_top + 100}] [expr {$height - 100}]]

set_io_pin_constraint -pin_names [port_names {scan_en test_mode scan_in* scan_out*}] \
    -region [span bottom [expr {0.05 * $width}] [expr {0.45 * $width}]]
