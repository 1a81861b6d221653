module evb_control
  import evb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // handshake from the fabric side
  input  logic              hs_req,
  input  logic              hs_write,
  input  logic [11:2]       hs_addr,
  input  logic [31:0]       hs_wdata,
  output logic              hs_ack,
  output logic [31:0]       hs_rdata,

  // configuration
  output logic              age_enable,
  output logic [15:0]       age_tick,
  output logic [AGE_W-1:0]  age_limit,

  // counter events
  input  logic [LINKS-1:0]  cnt_fragment,
  input  logic [LINKS-1:0]  cnt_overflow,
  input  logic [LINKS-1:0]  cnt_payload_err,
  input  logic [LINKS-1:0]  cnt_header_err,
  input  logic [LINKS-1:0]  cnt_collision,
  input  logic [LINKS-1:0]  cnt_late,
  input  logic [LINKS-1:0]  cnt_duplicate,
  input  logic              cnt_evicted,
  input  logic              cnt_event_out,

  // mbist status
  input  logic [MACROS-1:0] bist_fail,
  input  logic              mbist_running,
  input  logic              mbist_done,
  input  logic              mbist_fail
);

endmodule
