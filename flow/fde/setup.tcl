set design fde
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set threads 8
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/fde"}]

# LIBRARIES
set cell_lib_dir $kit/sky130_fd_sc_hd/lib
set cell_libs [dict create \
  ss $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib \
  tt $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib \
  ff $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib]
set tech_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set cell_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
set sram_masters {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}
set sram_verilog_dir $kit/sky130_sram_macros/verilog

# The SRAM LEFs are run-time copies with antenna gate areas (make views).
set view_dir $build/views
set sram_libs {}
set sram_lefs {}
foreach master $sram_masters {
  lappend sram_libs $kit/sky130_sram_macros/lib/${master}_TT_1p8V_25C.lib
  lappend sram_lefs $view_dir/$master.lef
}

# and2_0 broke npc.2 at its left edge against an o21ai_0 and a buf_1 on the
# first converged layout, so and2_1 serves instead.
set dont_use {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
  sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__clkdlybuf4s*
  sky130_fd_sc_hd__dlygate4sd1_1 sky130_fd_sc_hd__sdlclkp_1
  sky130_fd_sc_hd__and2_0
}
set tie_cell sky130_fd_sc_hd__conb_1
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set port_buffer sky130_fd_sc_hd__buf_4

# CLOCKS AND MODES
set core_period 12.121
set reg_period 40.0
set test_period 40.0

# FLOORPLAN
# Core size and macro spacing are derived in the floorplan document.
set site unithd
set row_height 2.72
set site_width 0.46
set core_margin_x 10.12
set core_margin_y 10.88
set core_width 2538.74
set core_height 1360.00
set macro_gap 60.72
set row_end 14.72
set outer_channel 27.20
set macro_halo 2.0
set tap_distance 14
set pin_layer_horizontal met3
set pin_layer_vertical met2

# ROUTING
set signal_layers met1-met4
set clock_layers met3-met4
set top_signal_layer met4
# Global-route capacity held back on each layer, for the congestion trial and
# the route stage alike. With 0.3, 0.2, 0.1 and 0.05 the global router
# detoured 38 nets of layout D3 to over three times their half-perimeter,
# through the outer channels on met1 and met2: a 162 um net of a g_cmul
# flop went 2,077 um and reached 0.387 pF, and setup read -4.85 ns. With
# met3 and met4 given in full and 0.1 less on met1 and met2, the same
# database routed with no overflow and no such detour, at -1.52 ns.
set layer_adjustments {met1 0.2 met2 0.1 met3 0.0 met4 0.0}

# REPAIR
# Moves of the setup repair in the clock and route stages: the resizer's
# rebuffering move is left out. With the fitted wire values it built chains
# of single-fanout buf_1 cells: 41 deep on the final's layout FD2 and 37 on
# FD3, about 0.2 ns a cell, which held the final's worst path at global
# route (-2.47 ns, runs/layout_d2.rst). The same repair of FD3's placed
# database left chains of 36 with the move and none without it (-1.14 and
# -1.37 ns); with the LEF's wire values it had made none longer than two.
set setup_repair_moves unbuffer,sizeup,swap,clone,split

# PLACEMENT
set place_density 0.55
# The final revision fills the same outline to 47%. Its first layout with the
# fitted wire values (FD2, runs/wire_rc.rst) reached a 50 um bin at 0.98
# density below the port-0 face of u_bank2 after the clock tree, and 1,948
# global-route overflows there. Routability-driven placement cured that
# but spread the complex multipliers so far that repair buffered wires
# inside them (-3.10 ns placed on FD8, -1.35 ns without it on FD9). FD9
# then placed the 46 um strips below the band faces of u_bank2 and u_bank3
# to 0.81 and 0.83 and overflowed 547 tracks there after repair. The final
# therefore caps the strip along each macro's band face at
# PLACE_FACE_DENSITY of the free area during global placement, 0.7 among
# its make variables (FD10: -0.90 ns and no overflow after repair,
# runs/final_routability.rst). The routability option went with it. The
# base sets no cap.
set place_face_density [expr {[info exists ::env(PLACE_FACE_DENSITY)] ? $::env(PLACE_FACE_DENSITY) : ""}]
set place_face_depth 46.0
set sram_drivers {sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__inv_16 sky130_fd_sc_hd__clkinv_16}

# POWER GRID
set rail_width 0.48
set stripe_width 1.6
set stripe_pitch 54.28
set strap_width 3.2
set strap_pitch 108.8
set row_end_stripe_margin 2.0

# SCAN
set scan_chain_count 8
set scan_chain_limit 1000

# PORT FLOPS
set port_flop_limit 100.0
set port_flop_inset 20.0
set port_flop_strip 45.0

# FLOORPLAN TARGETS
# Utilization is measured by scripts/utilization.tcl. The final revision
# fills the same outline to 47%.
set utilization_target [expr {[info exists ::env(UTILIZATION_TARGET)] ? $::env(UTILIZATION_TARGET) : 43.5}]
set macro_edge_min 14.0
