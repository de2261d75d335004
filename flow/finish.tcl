set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/backend.tcl
source $flow_dir/libraries.tcl
set_thread_count $threads

read_db $::env(INPUT)

# fill, largest decap first
filler_placement $fill_cells
global_connect
check_placement -verbose

set final [file rootname $::env(OUTPUT)]
write_db $::env(OUTPUT)
write_verilog $final.v
write_def $final.def

# parasitics for the project's own checks
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final.spef
