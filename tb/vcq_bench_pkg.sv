// ==================================================================
// vcq_bench_pkg.sv    Random source shared by the testbench modules
// ==================================================================

package vcq_bench_pkg;

  // xorshift64*, so that every run repeats from its seed on any simulator
  class vcq_tb_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 64'd0)
        state = 64'd1;
    endfunction

    function longint unsigned next64();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function logic [31:0] word();
      longint unsigned value;
      value = next64();
      return value[63:32];
    endfunction

    // Uniform in low to high, both included
    function int range(int low, int high);
      longint unsigned span;
      if (high <= low)
        return low;
      span = longint'(high - low + 1);
      return low + int'(next64() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

endpackage
