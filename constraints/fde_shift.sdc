set core_period 40.0
set reg_period 40.0
source constraints/fde_clocks.sdc

# MODE
# test_mode high: reset pins bypass their synchronizers and clock gates are open
set_case_analysis 1 [get_ports test_mode]
# scan_en high: scan flops shift along the chains
set_case_analysis 1 [get_ports scan_en]

source constraints/fde_ports.sdc
