sim/fakeregfile_128x64.sv
sim/fakeram_256x64.sv
sim/ICGx1_ASAP7_75t_R.sv
sim/AO22x2_ASAP7_75t_R.sv
