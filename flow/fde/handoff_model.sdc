# The timing models are written without port drivers, because
# write_timing_model counts a driving cell into every arc and the chip adds
# its own. OpenSTA has no command that removes a driving cell, so the
# command does nothing while the functional mode's constraints are read.
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {}
source constraints/fde_func.sdc
rename set_driving_cell {}
rename handoff_set_driving_cell set_driving_cell
