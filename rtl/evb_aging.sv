module evb_aging
  import evb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              age_enable,
  input  logic [15:0]       age_tick,
  input  logic [AGE_W-1:0]  age_limit,

  output logic              age_req,
  output logic [DIR_AW-1:0] age_index,
  input  logic              age_ack,
  output logic [AGE_W-1:0]  age_now,
  output logic [AGE_W-1:0]  age_timeout
);

endmodule
