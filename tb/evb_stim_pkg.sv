package evb_stim_pkg;

  import evb_ref_pkg::*;

  typedef struct packed {
    logic [7:0] data;
    logic k;
    logic err;
  } symbol_t;

  typedef symbol_t symbol_q_t[$];

  localparam symbol_t IDLE_SYMBOL = '{data: IDLE, k: 1'b1, err: 1'b0};

  // positions in a fragment's symbol list
  localparam int HEADER_AT = 1;
  localparam int PAYLOAD_AT = 9;

  // xorshift64*, so runs repeat whatever the simulator does to $urandom
  class evb_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 64'h1;
      repeat (4) void'(next());
    endfunction

    function longint unsigned next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int n);
      if (n <= 1) return 0;
      return int'((next() >> 16) % longint'(n));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [7:0] byte_value();
      return 8'(next() >> 24);
    endfunction

    // eight 3-bit fields holding 0 to 7 in shuffled order
    function logic [23:0] permutation();
      logic [2:0] order[8];
      logic [23:0] packed_order;
      for (int i = 0; i < 8; i++) order[i] = 3'(i);
      for (int i = 7; i > 0; i--) begin
        int j = below(i + 1);
        logic [2:0] keep = order[i];
        order[i] = order[j];
        order[j] = keep;
      end
      for (int i = 0; i < 8; i++) packed_order[3*i+:3] = order[i];
      return packed_order;
    endfunction
  endclass

  function automatic symbol_t symbol(logic [7:0] data, bit k = 0, bit err = 0);
    symbol_t s;
    s.data = data;
    s.k = k;
    s.err = err;
    return s;
  endfunction

  function automatic void add_fragment(ref symbol_t q[$], input logic [23:0] id, input logic [7:0] flags,
                                       input int length, input evb_random rng, input logic [15:0] reserved = '0);
    q.push_back(symbol(SOF, 1));
    q.push_back(symbol(id[23:16]));
    q.push_back(symbol(id[15:8]));
    q.push_back(symbol(id[7:0]));
    q.push_back(symbol(flags));
    q.push_back(symbol(8'(length >> 8)));
    q.push_back(symbol(8'(length)));
    q.push_back(symbol(reserved[15:8]));
    q.push_back(symbol(reserved[7:0]));
    for (int i = 0; i < length; i++) q.push_back(symbol(rng.byte_value()));
    q.push_back(symbol(EOF, 1));
  endfunction

  function automatic void add_idle(ref symbol_t q[$], input int count);
    repeat (count) q.push_back(IDLE_SYMBOL);
  endfunction

endpackage
