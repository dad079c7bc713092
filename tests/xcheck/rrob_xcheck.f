-v sim/fakeram7_64x256.sv
+libext+.sv
tests/xcheck/rrob_xcheck_tb.sv
