source flow/config.tcl
set stage_input 5_2_route.odb
source flow/open.tcl

# The extractor reorders the wires it reads into a form that the detailed router rejects, so this
# session writes the parasitics that the repair sessions read, and no database.
set spef_prefix $build_dir/5_3_eco_input
source flow/extract.tcl
