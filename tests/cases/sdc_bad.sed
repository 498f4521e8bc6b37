# Bad input of make sdc_check: the setup budget of the first clk input
# 5 ps longer, and its hold budget 5 ps longer too, in every written file
0,/set_input_delay 500\.0000 -clock \[get_clocks {clk}\] -max/s//set_input_delay 505.0000 -clock [get_clocks {clk}] -max/
0,/set_input_delay 0\.0000 -clock \[get_clocks {clk}\] -min/s//set_input_delay 5.0000 -clock [get_clocks {clk}] -min/
