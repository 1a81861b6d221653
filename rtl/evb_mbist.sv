module evb_mbist
  import evb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              mbist_en,
  output logic              core_hold,
  output mbist_cmd_t        mbist_cmd,
  input  logic [MACROS-1:0] bist_fail,
  output logic              mbist_running,
  output logic              mbist_done,
  output logic              mbist_fail
);

endmodule
