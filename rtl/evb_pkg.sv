package evb_pkg;

  // link framing
  localparam int LINKS = 8;
  localparam logic [7:0] K_SOF = 8'hFB;
  localparam logic [7:0] K_EOF = 8'hFD;
  localparam logic [7:0] K_IDLE = 8'hBC;
  localparam int HEADER_BYTES = 8;

  // fragment banks
  localparam int FRAG_BLOCKS = 16;
  localparam int BANK_WORDS = 512;
  localparam int BANK_AW = 9;
  localparam int BLOCK_WORDS = BANK_WORDS / FRAG_BLOCKS;
  localparam int BLOCK_AW = $clog2(FRAG_BLOCKS);
  localparam int WORD_AW = $clog2(BLOCK_WORDS);
  localparam int PTR_W = 6;
  localparam int LEN_W = 10;
  localparam int MAX_PAYLOAD_BYTES = BANK_WORDS * 8;

  // output read-ahead store, in words
  localparam int READ_AHEAD_WORDS = 48;

  // directory
  localparam int DIR_ENTRIES = 256;
  localparam int DIR_AW = 8;
  localparam int AGE_W = 7;
  localparam int TAG_W = 48;
  localparam int CQ_W = 16;

  // tag word fields
  localparam int TAG_ID_LSB = 0;
  localparam int TAG_BITMAP_LSB = 16;
  localparam int TAG_CLOSED_BIT = 24;
  localparam int TAG_AGE_LSB = 25;
  localparam int TAG_ERR_LSB = 32;
  localparam int TAG_FLAGS_LSB = 40;

  // mbist macro numbering: banks 0 to 7, then these
  localparam int MACROS = 12;
  localparam int MACRO_DIR_TAG = 8;
  localparam int MACRO_DIR_PTR0 = 9;
  localparam int MACRO_DIR_PTR1 = 10;
  localparam int MACRO_CQ = 11;
  localparam int MACRO_W = $clog2(MACROS);

  // a rise of run clears the local fail bits, so run stays high from one macro to the next
  typedef struct packed {
    logic run;
    logic [MACRO_W-1:0] macro;
    logic men;
    logic wen;
    logic ren;
    logic [BANK_AW-1:0] addr;
    logic data;
  } mbist_cmd_t;

  // directory index: low byte folded with the two upper bytes, each shifted into itself
  function automatic logic [7:0] fold(input logic [7:0] x);
    return x ^ (x >> 1);
  endfunction

  function automatic logic [DIR_AW-1:0] dir_hash(input logic [23:0] id);
    return id[7:0] ^ fold(id[15:8]) ^ fold(id[23:16]);
  endfunction

  // the low id byte follows from the index and the upper two bytes
  function automatic logic [7:0] id_low(input logic [DIR_AW-1:0] index, input logic [15:0] id_high);
    return index ^ fold(id_high[7:0]) ^ fold(id_high[15:8]);
  endfunction

endpackage
