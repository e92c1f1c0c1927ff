read_lef $tech_lef
foreach lef $lef_files {
    read_lef $lef
}

define_corners {*}$corners
foreach corner $corners {
    foreach lib $liberty($corner) {
        read_liberty -corner $corner $lib
    }
}

read_db $build_dir/$stage_input
source $platform_dir/setRC.tcl
# clock wires are estimated with the figures of the four layers they are routed on, since the
# platform's clock figures gave 1.6 times the resistance of the routed clock wires (r14)
set_wire_rc -clock -layers {Metal2 Metal3 Metal4 Metal5}
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build_dir/reports
set reports $build_dir/reports
