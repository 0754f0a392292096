set core_period 12.121
set reg_period 40.0
source constraints/fde_clocks.sdc

# MODE
# test_mode low: reset synchronizers and clock gates work normally
set_case_analysis 0 [get_ports test_mode]
# scan_en low: scan flops take functional data
set_case_analysis 0 [get_ports scan_en]

source constraints/fde_ports.sdc
