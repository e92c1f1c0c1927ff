set design_top quelea_chip
set build_dir $::env(FLOW_BUILD)

# kit views
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set lef_files [list \
    $platform_dir/lef/sg13g2_stdcell.lef \
    $platform_dir/lef/sg13g2_io.lef \
    $platform_dir/lef/bondpad_70x70.lef \
    $sram_dir/lef/$sram_master.lef]

set gds_files [list \
    $platform_dir/gds/sg13g2_stdcell.gds \
    $platform_dir/gds/sg13g2_io.gds \
    $platform_dir/gds/bondpad_70x70.gds \
    $sram_dir/gds/$sram_master.gds]

# corners
# the sram views come from the kit itself, since the platform's copy of its Liberty gives the
# A_DOUT capacitance limit in farads under a picofarad unit
set corners {slow fast}
set liberty(slow) [list \
    $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib]
set liberty(fast) [list \
    $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
    $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib]
set liberty(typ) [list \
    $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    $sram_dir/lib/${sram_master}_typ_1p20V_25C.lib]

# clock gates, lockups and the platform's own exclusions stay out of mapping and repair
set dont_use_cells {sg13g2_IOPad* sg13g2_Corner sg13g2_Filler* sg13g2_lgcp_1 sg13g2_slgcp_1
    sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dllrq_1}

set sdc_func constraints/func.sdc
if {[info exists ::env(FLOW_SDC)]} {
    set sdc_func $::env(FLOW_SDC)
}

# the flow holds every pin of both modes to the data transition limit, which the SDC can state
# only by clock (specification, Data transition limit)
set data_transition 1.0
proc read_constraints {sdc} {
    read_sdc $sdc
    set_max_transition $::data_transition [current_design]
}

# synthesis
set clock_period_ps 8333
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set abc_driver sg13g2_buf_4
set abc_load_ff 6.0

# floorplan
set site CoreSite
set row_height 3.78
set utilization 0.52
set core_rows 582
set io_offset 140.0
set io_length 180.0
set io_filler_cells {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set ring_gap 58.0
set macro_halo 20.0
set macro_channel 80.0
set macro_column_gap 100.0
set edge_strip 40.0
set x_pitch 0.48
set y_pitch 0.42
set manufacturing_grid 0.005

# power grid
set ring_width 10.0
set ring_spacing 6.0
set ring_core_offset 15.0
set strap_width 4.0
set strap_spacing 6.0
set strap_pitch 75.6
set rail_width 0.44
set macro_strap_width 2.0
set macro_strap_pitch 30.0

# placement
set signal_layers Metal2-Metal5
set place_density 0.60
set timing_driven 1
set channel_density 30

# spare cells (specification, Spare cells): the mix of one group, master and count; the reach
# that every logic cell must have to a group's centre, the planning radius of the cover, which
# leaves room for legalization, and the most that a group's cell may lie from its centre, which
# leaves room for the later legalizations (up to 46.5 um in r26)
set spare_group {sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_inv_1 2 sg13g2_xnor2_1 1 sg13g2_mux2_1 1
    sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_buf_2 1 sg13g2_sdfrbpq_1 1 sg13g2_slgcp_1 1}
set spare_reach 150.0
set spare_plan_radius 140.0
set spare_reach_margin 6.0
set spare_group_span 60.0
