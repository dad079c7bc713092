`timescale 1ns/1ps

package rrob_rand_pkg;

  // splitmix64, so that a seed gives the same stream in every simulator
  class rrob_rand;

    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h2545_F491_4F6C_DD1D;
    endfunction

    function bit [63:0] next64();
      bit [63:0] z;
      state = state + 64'h9E37_79B9_7F4A_7C15;
      z = state;
      z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
      return z ^ (z >> 31);
    endfunction

    function bit [31:0] next32();
      bit [63:0] z;
      z = next64();
      return z[63:32];
    endfunction

    // uniform in 0 to n-1
    function int below(int n);
      bit [63:0] z;
      if (n <= 1) return 0;
      z = next64();
      return int'(z[62:0] % 63'(n));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function bit [255:0] next256();
      bit [255:0] value;
      for (int i = 0; i < 4; i++)
        value[64*i +: 64] = next64();
      return value;
    endfunction

  endclass

endpackage
