-v sim/fakeram7_64x256.sv
+incdir+tb
tb/rrob_rand.sv
tb/rrob_ref.sv
tb/rrob_tb.sv
