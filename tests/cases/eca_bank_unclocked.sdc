source constraints/eca_bank.sdc

# deliberate test input: every register left without a clock
delete_clock [get_clocks clk]
