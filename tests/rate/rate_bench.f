-v sim/fakeram7_64x256.sv
tests/rate/rrob_rate_tb.sv
