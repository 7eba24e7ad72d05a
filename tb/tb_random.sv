import skua_tb_pkg::*;

// xorshift, so that a seed gives the same run in every simulator
class tb_random;

  bit [63:0] state;

  function new(int seed);
    state = 64'h9e37_79b9_7f4a_7c15 ^ 64'(seed) * 64'h2545_f491_4f6c_dd1d;
    if (state == 0) state = 1;
    void'(next());
  endfunction

  function bit [31:0] next();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[63:32];
  endfunction

  function int below(int limit);
    if (limit <= 1) return 0;
    return int'(next() % 32'(limit));
  endfunction

  function bit chance(int percent);
    return below(100) < percent;
  endfunction

endclass
