source flow/fde/setup.tcl

# One corner a session, as sign-off extracts, with the kit's calibre rules
# for that corner and sign-off's via resistances in ohms a cut.
set stage $::env(EXTRACT_STAGE)
set corner $::env(EXTRACT_CORNER)
set rules [dict create ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min]
read_db $build/$stage.odb
foreach {layer ohms} {licon 0.0 mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $rules $corner].calibre

set folder $build/parasitics/$stage
file mkdir $folder
write_spef $folder/$corner.spef.tmp
file rename -force $folder/$corner.spef.tmp $folder/$corner.spef
