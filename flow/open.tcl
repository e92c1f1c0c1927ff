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
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build_dir/reports
set reports $build_dir/reports
