source flow/fde/setup.tcl
source flow/lib/flow.tcl

read_libraries
read_db $build/floorplan.odb

# SUPPLY NETS
# The kit's cells use VPWR and VGND and the SRAMs vccd1 and vssd1. All share
# one supply, whose met5 straps are the block's pins.
add_global_connection -net VPWR -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VGND -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name Core -power VPWR -ground VGND

# STANDARD CELL GRID
define_pdn_grid -name core_grid -voltage_domains Core -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $stripe_width -pitch $stripe_pitch -offset [expr {$stripe_pitch / 4.0}]
add_pdn_stripe -grid core_grid -layer met5 -width $strap_width -pitch $strap_pitch -spacing [expr {$strap_pitch / 2.0 - $strap_width}] -offset [expr {$strap_pitch / 4.0}] -extend_to_boundary

# The rails of the row-end rows end 0.05 um short of the first stripe, so
# each row end gets a pair of stripes of its own, centred in its rows.
set row_end_rows [expr {$row_end - $macro_halo}]
set row_end_spacing [expr {$row_end_rows - 2 * $stripe_width - 2 * $row_end_stripe_margin}]
set row_end_pitch [expr {$core_width - $row_end_rows}]
add_pdn_stripe -grid core_grid -layer met4 -width $stripe_width -spacing $row_end_spacing -pitch $row_end_pitch -offset [expr {$row_end_stripe_margin + $stripe_width / 2.0}] -number_of_straps 2
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# SRAM RINGS
# The met5 straps run over the macros, and vias drop to the vertical met4
# sides of each ring.
define_pdn_grid -name sram_grid -voltage_domains Core -macro -cells $sram_masters -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen

check_supplies
foreach net {VPWR VGND} {
  check_power_grid -net $net
}
write_stage pdn
