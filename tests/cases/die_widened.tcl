# die one site wider to the east than the frozen outline
foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
}
read_def $::env(CASE_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + [ord::microns_to_dbu 0.46]}] [$die yMax]]
file mkdir [file dirname $::env(CASE_OUT)]
write_def $::env(CASE_OUT)
