# Flow settings for prx_chip

# Design
set design_name prx_chip
set design_core prx_core
set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "$project_dir/build/flow"}]
set thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# Kit views
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set io_lef $kit_dir/sg13g2_io/lef/sg13g2_io.lef

# The kit ships no bond pad view, so the flow's platform copy is read in place
set bondpad_master bondpad_70x70
set bondpad_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef

set sram_masters {
    RM_IHPSG13_1P_512x16_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
}
set sram_lefs [lmap master $sram_masters {string cat $kit_dir/sg13g2_sram/lef/$master.lef}]

# Corners: standard cells, pads and SRAMs; the SRAM fast view is characterised at -55 C
# The standard cells are read from the flow platform's copy of the kit's views, as sign-off times with them. The kit's
# newer cell views read the r12 layout 0.19 ns slower, so the flow would repair against figures that sign-off does not see.
set platform_lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
set corner_libs [dict create \
    slow_1p08V_125C [list \
        $platform_lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib \
        $kit_dir/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
        {*}[lmap master $sram_masters {string cat $kit_dir/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib}]] \
    typ_1p20V_25C [list \
        $platform_lib_dir/sg13g2_stdcell_typ_1p20V_25C.lib \
        $kit_dir/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
        {*}[lmap master $sram_masters {string cat $kit_dir/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib}]] \
    fast_1p32V_m40C [list \
        $platform_lib_dir/sg13g2_stdcell_fast_1p32V_m40C.lib \
        $kit_dir/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
        {*}[lmap master $sram_masters {string cat $kit_dir/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib}]]]

# Parasitic scale per corner against the layer RC below, from the wire capacitance of the sign-off extraction's three corners
# (r13). The extraction keeps one resistance for all corners, so the scale makes the slow corner's resistance 12% high.
set corner_rc_scale [dict create slow_1p08V_125C 1.12 typ_1p20V_25C 1.0 fast_1p32V_m40C 0.88]

# Extra factor on wire capacitance before extraction. The layer RC below is fitted to the extraction (r13) and needs none.
# At 1.8 (r10) it made the whole die look 5 ns short at global route and repair could not finish.
set wire_capacitance_factor 1.0

# Modes, main mode first; the flow places and repairs against its own file
set modes {func shift capture}
set mode_sdc [dict create \
    flow    $project_dir/constraints/prx_chip_flow.sdc \
    func    $project_dir/constraints/prx_chip_func.sdc \
    shift   $project_dir/constraints/prx_chip_shift.sdc \
    capture $project_dir/constraints/prx_chip_capture.sdc]

# Synthesis
set synth_corner slow_1p08V_125C
set synth_period_ps 8333
set abc_driver sg13g2_buf_4
set abc_load_ff 6.0
set tie_hi {sg13g2_tiehi L_HI}
set tie_lo {sg13g2_tielo L_LO}

# Pads would serve ABC as buffers; the clock gates are placed only through prx_clock_gate
set dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Floorplan
set place_site CoreSite
set core_utilization 0.53
set utilization_tolerance 0.02

# Core side fixed at RTL freeze, from the synthesized area at 53%
set core_side_fixed 1800.48

# I/O ring
set io_bond_offset 70
set io_seal_offset 70
set io_filler_masters {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}

# Routing
# Metal1 carries pin access and rails; global and detailed routing use Metal2 to Metal5
set signal_layers {Metal2 Metal5}
set supply_layers {Metal1 TopMetal2}
set global_route_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# A clock net whose global route leaves its pins' box by more than four gcells is routed again on its own
set clock_detour_um 30.0

# Scan
set scan_chain_count 16
set scan_clock_mixing no_mix

# Each chain runs through three strips of its band, so that it starts at the west and ends at the east edge
set scan_strips 3

# Placement
set place_density 0.62

# Spare cells
# A cluster holds what a metal-only fix in this logic most often needs: scan flops with reset, small inverting gates,
# a multiplexer, an exclusive OR and a buffer for an ECO wire of a few hundred micrometres. Every input is tied low,
# the flops' reset included, so that each flop is held at a known state; a tie cell drives at most the kit's fanout
# limit of 8 pins. Cluster centres lie on a staggered grid whose covering radius is about 144 um, and clusters are
# added where a place on the rows is still further than the reach from every cluster.
set spare_cells {
    flop sg13g2_sdfrbpq_1 2
    nand sg13g2_nand2_1 2
    nor sg13g2_nor2_1 2
    inv sg13g2_inv_1 2
    aoi sg13g2_a21oi_1 1
    oai sg13g2_o21ai_1 1
    mux sg13g2_mux2_1 1
    xor sg13g2_xor2_1 1
    buf sg13g2_buf_4 1
}
set spare_tie_fanout 8
set spare_cluster_rows 3
set spare_pitch_x_um 250.0
set spare_pitch_y_um 215.0
set spare_reach_um 144.0
set spare_reach_limit_um 150.0
set spare_sample_um 10.0
set spare_grid_snap_um 60.0
set spare_search_um 150.0
set spare_gap_um 2.0
set spare_trunk_clearance_um 20.0

# Extra clusters at the registers where a fix is likeliest
set spare_units {
    host_builder {u_core.u_host_tx.u_builder.*}
    host_truncation {u_core.u_host_tx.u_reader.* u_core.u_host_tx.packet_open* u_core.u_host_tx.previous_truncated* u_core.u_host_tx.truncated*}
    estimator_control {u_core.u_estimator.pass_cycle* u_core.u_estimator.pass_request* u_core.u_estimator.read_step* u_core.u_estimator.write_step* u_core.u_estimator.clear_carrier* u_core.u_estimator.tone_map_write*}
    framer {u_core.u_framer.*}
}

# Macro floorplan
# Each SRAM pin edge carries about 80 signal pins (a 512x32), so two facing edges need about 160 horizontal
# Metal3 and Metal5 tracks, 35 um at 0.42 um on two layers; the rest of each channel holds the datapath cells.
set fft_channel_um 200.0
set north_channel_um 180.0
set macro_gap_um 20.0
set macro_halo_um 8.0
set pin_edge_halo_um 12.0
set row_min_width_um 20.0

# Layer RC of the platform's correlation, per um, and per via, refitted at the typical corner to the sign-off extraction of
# r12's routed database as the r13 run record describes. Metal1 carries no global route and keeps the platform's figure.
set layer_rc {
    Metal1 {8.54576e-03 1e-10}
    Metal2 {2.42456e-04 9.75916e-05}
    Metal3 {4.38727e-04 1.49315e-04}
    Metal4 {4.21407e-04 1.38099e-04}
    Metal5 {4.36153e-04 1.75241e-04}
}
set via_resistance {Via1 20.0e-3 Via2 20.0e-3 Via3 20.0e-3 Via4 20.0e-3 TopVia1 4.0e-3 TopVia2 2.2e-3}
set signal_wire_rc {1.79675e-03 1.69441e-04}
set clock_wire_rc {2.16068e-03 1.75047e-04}

# Power grid
# Peak core current is taken as 200 mA and the busiest supply pad as carrying a third of it. At 1.25 times that,
# and 80% of half the technology LEF's 16 mA/um on TopMetal2, each pad connection needs 83 / 6.4 = 13 um.
set pad_connection_um 14.0
set ring_width_um 14.0
# TopMetal2 lines wider than 5 um keep 5 um apart along runs over 50 um (the kit's recommended rule TM2.bR)
set ring_spacing_um 5.0
set ring_core_offset_um 5.0
set ring_pad_clearance_um 4.0
set rail_width_um 0.44
set top_strap_width_um 8.0
set top_strap_pitch_um 100.0
# Each Metal1 rail is fed by a via stack under every TopMetal1 strap of its net. At a 100 um pitch a rail carried the
# cells of 50 um either side of a stack, and a row of clock buffers along an SRAM's edge put 0.2 mA into one rail
# segment, 145% of the EM allowance (r17). Straps of half the width at half the pitch halve that span and keep the same
# metal and the same share of Metal2 and Metal4 tracks under via stacks (8 um in every 50 um).
set rail_strap_width_um 4.0
set rail_strap_pitch_um 50.0
set fft_strap_pitch_um 50.0
set sram_strap_width_um 2.0
set sram_strap_pitch_um 30.0
set fft_sram_strap_pitch_um 15.0

# Detailed placement and repair
# Repair keeps a fifth of the slew and load limits in hand, and setup a margin, so that the routed and extracted design
# still meets them; global route must reach detailed routing with at least 0.1 ns of setup slack in every mode.
set max_displacement_um 50
set setup_margin_ns 0.2
set grt_setup_margin_ns 0.15
set repair_slew_margin 20
set repair_cap_margin 20

# Repair after the tree sees every corner, the slow one first; hold misses by 24 ps at the typical corner alone in r08
set repair_corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
set hold_margin_ns 0.08

# Clock trees
# The kit's Liberty allows a fanout of 8 on clock nets too, so leaf clusters take at most 8 sinks.
set trunk_buffer sg13g2_buf_16
set trunk_step_um 180.0
set trunk_ndr_scale 2
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
# The tree builder takes the largest buffer of the list for its leaves unless told, and r39's tree held 1,653
# sg13g2_buf_16, 32 mW of its 34.3 mW of clock power. A leaf drives at most eight registers within 60 um, which a 4x
# buffer serves; the slew pass after repair upsizes any leaf that misses the slew target.
set cts_sink_buffer sg13g2_buf_4
set cts_cluster_size 8
set cts_cluster_diameter_um 60
set cts_buffer_distance_um 200
set core_insertion_limit_ns 3.5

# Clock pins are held to 150 ps at the typical corner, and slews at the slow corner run about 1.54 times the typical
# ones on these buffers, so 0.18 ns at slow leaves about a fifth in hand.
set clock_slew_target_ns 0.18

# The tree builder's dummy loads (217 clkload cells, 2.5 mW in r39) are left out. Branches are balanced by delay
# buffers instead: the ungated branches and the SRAMs to the latest register branch, each gated branch to the mean of
# the registers that launch into it and capture from it, at the slow corner.
set cts_dummy_load_args {-dont_use_dummy_load}
set balance_buffer sg13g2_buf_4
set balance_tolerance_ns 0.08
set balance_step_ns 0.15
set balance_rounds 8
# Clock gate pins move up the core_clk tree at most this many times in all
set gate_lift_limit 3

# Detailed routing and fill
set antenna_diode sg13g2_antennanp
set filler_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_end_iteration 64
