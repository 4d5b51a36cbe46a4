source constraints/eca_bank.sdc

# deliberate test input: an exception on a register that does not exist
set_false_path -to [get_pins no_such_register/D]
