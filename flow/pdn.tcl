# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^vccd1$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^vssd1$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# met1 rails, met4 straps in the channels and met5 straps across the whole block. The met5
# strap ends on the west and east edges are the supply pins. Each met4 strap and the via
# stacks from the rails beneath it take about a third of a gcell's vertical tracks, so the
# straps stand every 54.28 um, where the block's drop is far below its share.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 54.28 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM rings
# Each macro has vccd1 and vssd1 rings on met4 at its sides, which the met5 straps cross.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells sky130_sram_1kbyte_1rw1r_32x256_8 \
    -halo [lrepeat 4 $::env(MACRO_HALO)] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
