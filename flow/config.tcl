# Molasse-EVM flow settings

# Kit and build folders
set kit_lib_dir   $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_dir      $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set platform_dir  $::env(FLOW_HOME)/platforms/sky130hd
set build_dir     build/flow
set kit_copy_dir  $build_dir/kit

set lib_slow      $kit_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
set lib_fast      $kit_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
set tech_lef      $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef      $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set srams         {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}

# Synthesis
set top            molasse_evm
set synth_period_ps 13020
set dont_use_cells {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__dfbb* sky130_fd_sc_hd__dfrbp* sky130_fd_sc_hd__dfsbp* sky130_fd_sc_hd__dfxbp*
  sky130_fd_sc_hd__dfrtn* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__sdf*
  sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf* sky130_fd_sc_hd__*_0 sky130_fd_sc_hd__clkdlybuf*
}
set tie_cell       {sky130_fd_sc_hd__conb_1 HI LO}

# Scan
set scan_twins {
  sky130_fd_sc_hd__dfxtp_1 sky130_fd_sc_hd__sdfxtp_1
  sky130_fd_sc_hd__dfxtp_2 sky130_fd_sc_hd__sdfxtp_2
  sky130_fd_sc_hd__dfxtp_4 sky130_fd_sc_hd__sdfxtp_4
  sky130_fd_sc_hd__dfrtp_1 sky130_fd_sc_hd__sdfrtp_1
  sky130_fd_sc_hd__dfrtp_2 sky130_fd_sc_hd__sdfrtp_2
  sky130_fd_sc_hd__dfrtp_4 sky130_fd_sc_hd__sdfrtp_4
  sky130_fd_sc_hd__dfstp_1 sky130_fd_sc_hd__sdfstp_1
  sky130_fd_sc_hd__dfstp_2 sky130_fd_sc_hd__sdfstp_2
  sky130_fd_sc_hd__dfstp_4 sky130_fd_sc_hd__sdfstp_4
}

# Floorplan: outline and bands
set utilization    0.46
set aspect_ratio   1.6
set core_margin    10.0
set site           unithd
set site_width     0.46
set row_height     2.72
set tap_cell       sky130_fd_sc_hd__tapvpwrvgnd_1

# Macros in the middle row, west to east, with the channel west of each
set middle_row {
  u_fir_line_a 60
  u_fir_line_b 100
  u_fft_buf0   60
  u_fft_buf1   60
}
set north_channel  380.0

# Macros in the north row, on the macro grid just under the north edge
set north_row {
  u_leak_coef  60
  g_re_acc[0].u_re_acc 60
  g_re_acc[1].u_re_acc 60
  g_re_acc[2].u_re_acc 60
}

# Macro tops sit this far above a multiple of the grid so that their pin rows route
set macro_top_grid   6.9
set macro_top_offset 0.8
set macro_halo       2.0

# The middle row's north halo ends four global-route rows above the macro
# top, where the port 1 read data leaves the north faces and the first rows
# are short of horizontal tracks
set north_face_keepout 26.8

# Pins: the south pitch is ten met2 tracks, the west pitch seven met3 tracks
set south_pin_layer  met2
set south_pin_pitch  4.6
set south_pin_size   {0.28 1.0}
set west_pin_layer   met3
set west_pin_pitch   4.76
set west_pin_size    {1.0 0.3}
set west_pin_start   40.0
set core_clock_gap   9.2
set stream_gap       40.0

# Power grid
set rail_width       0.48
set met4_strap       {width 1.6 pitch 54.4 offset 13.6}
set met5_strap       {width 3.2 pitch 27.2 offset 13.6}
set supply_pin_length 4.0

# Placement
set place_density    0.40
set tap_distance     14

# Timing repair after placement. Setup is repaired to a margin, because
# global routing took 0.67 ns from the placed estimate in the first run of
# this floorplan, and routing and the ECO take more.
set repair_max_utilization 60
set setup_margin     0.15

# Hold repair after the tree and after global route, on estimated wires
set hold_margin      0.15

# Trial clock tree
set cts_buffers      {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts_root_buffer  sky130_fd_sc_hd__clkbuf_16
set cts_macro_cluster_size     8
set cts_macro_cluster_diameter 100
set root_buffer_height 5.44

# Routing
set signal_layers    met1-met4
set clock_layers     met3-met4
set layer_adjustments {met1 0.45 met2 0.35 met3 0.1 met4 0.1}

# Timing ECO on the routed database. Hold is repaired to a smaller margin
# here, because the ECO times the extracted routes as sign-off does. The
# margin covers only the rerouting of the nets that the ECO changes.
set eco_hold_margin  0.05
set fill_cells       {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
