module evb_directory
  import evb_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          bist_rst_n,
  input  logic                          scan_en,

  // headers from the ingress units
  input  logic [LINKS-1:0]              hdr_req,
  input  logic [LINKS-1:0][23:0]        hdr_id,
  input  logic [LINKS-1:0][DIR_AW-1:0]  hdr_index,
  input  logic [LINKS-1:0][PTR_W-1:0]   hdr_block,
  input  logic [LINKS-1:0][LEN_W-1:0]   hdr_words,
  input  logic [LINKS-1:0][7:0]         hdr_flags,
  input  logic [LINKS-1:0]              hdr_overflow,
  output logic [LINKS-1:0]              hdr_done,
  output logic [LINKS-1:0]              res_valid,
  output logic [LINKS-1:0]              res_drop,

  // aging scan
  input  logic                          age_req,
  input  logic [DIR_AW-1:0]             age_index,
  output logic                          age_ack,
  input  logic [AGE_W-1:0]              age_now,
  input  logic [AGE_W-1:0]              age_timeout,

  // output stage
  input  logic                          rel_req,
  input  logic [DIR_AW-1:0]             rel_index,
  output logic                          rel_ack,
  input  logic                          info_req,
  input  logic [DIR_AW-1:0]             info_index,
  output logic                          info_valid,
  output logic [TAG_W-1:0]              info_tag,
  output logic [127:0]                  info_ptr,

  // completion queue
  output logic                          cq_push,
  output logic [CQ_W-1:0]               cq_push_data,

  // counter events
  output logic [LINKS-1:0]              cnt_collision,
  output logic [LINKS-1:0]              cnt_late,
  output logic [LINKS-1:0]              cnt_duplicate,
  output logic                          cnt_evicted,

  // mbist: tag, pointer 0, pointer 1
  input  mbist_cmd_t                    mbist_cmd,
  output logic [2:0]                    bist_fail,

  // tag macro
  output logic                          tag_men,
  output logic                          tag_wen,
  output logic                          tag_ren,
  output logic [DIR_AW-1:0]             tag_addr,
  output logic [TAG_W-1:0]              tag_din,
  output logic [TAG_W-1:0]              tag_bm,
  input  logic [TAG_W-1:0]              tag_dout,
  output logic                          tag_bist_en,
  output logic                          tag_bist_men,
  output logic                          tag_bist_wen,
  output logic                          tag_bist_ren,
  output logic [DIR_AW-1:0]             tag_bist_addr,
  output logic [TAG_W-1:0]              tag_bist_din,

  // pointer macros, links 0 to 3 and 4 to 7
  output logic [1:0]                    ptr_men,
  output logic [1:0]                    ptr_wen,
  output logic [1:0]                    ptr_ren,
  output logic [1:0][DIR_AW-1:0]        ptr_addr,
  output logic [1:0][63:0]              ptr_din,
  output logic [1:0][63:0]              ptr_bm,
  input  logic [1:0][63:0]              ptr_dout,
  output logic [1:0]                    ptr_bist_en,
  output logic [1:0]                    ptr_bist_men,
  output logic [1:0]                    ptr_bist_wen,
  output logic [1:0]                    ptr_bist_ren,
  output logic [1:0][DIR_AW-1:0]        ptr_bist_addr,
  output logic [1:0][63:0]              ptr_bist_din
);

endmodule
