# one new net with a met2 wire across the middle of the keep-out
foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
}
read_def $::env(CASE_DEF)
set block [ord::get_db_block]
source flow/keepout.tcl
lassign [keepout_box $block] left bottom right top

set net [odb::dbNet_create $block case_keepout_wire]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
set x [expr {($left + $right) / 2 / 460 * 460 + 230}]
$encoder newPath [[ord::get_db_tech] findLayer met2] ROUTED
$encoder addPoint $x [expr {$bottom + 20000}]
$encoder addPoint $x [expr {$bottom + 40000}]
$encoder end
puts "added a met2 wire of net [$net getName] at x [ord::dbu_to_microns $x] um in the keep-out"
write_def $::env(CASE_OUT)
