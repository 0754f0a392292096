source flow/fde/setup.tcl
source flow/lib/flow.tcl
read_libraries
read_db $build/$::env(STAGE).odb
write_def $build/$::env(STAGE).def
