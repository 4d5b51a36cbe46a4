sim/fakeram7_256x32.sv
sim/fakeram_256x128.sv
sim/ICGx1_ASAP7_75t_R.sv
model/eca_ref_pkg.sv
tb/eca_tb.sv
