set core_period 40.0
set ring_period 40.0

create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# in shift every scan flop takes its scan input, the clock gates are held open and the reset
# pins act on the flip-flops directly
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/otranto_common.sdc
