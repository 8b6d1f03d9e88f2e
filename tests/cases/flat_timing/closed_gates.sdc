# Functional constraints with every clock gate's enable also held at 0, so that no gate
# passes a clock and the flops behind them go untimed
source constraints/twe_top_func.sdc

set_case_analysis 0 [get_pins -hierarchical *u_gate.u_cell/ENA]
