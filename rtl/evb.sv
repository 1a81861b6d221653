module evb
  import evb_pkg::*;
(
  // links
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [63:0] link_data,
  input  logic [7:0]  link_k,
  input  logic [7:0]  link_err,

  // event output
  output logic [63:0] out_data,
  output logic        out_valid,
  output logic        out_last,
  output logic        out_err,
  output logic [2:0]  out_link,
  input  logic        out_ready,

  // ahb-lite
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  input  logic        mbist_en,
  output logic        mbist_done,
  output logic        mbist_fail
);

  // resets
  logic core_pin_rst_n;
  logic core_hold;
  logic core_rst_sync_n;
  logic datapath_rst_n;
  logic fab_rst_sync_n;

  evb_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_sync_n(core_rst_sync_n)
  );

  // the hold is a scan flop, so test mode leaves the pin alone in control
  assign core_pin_rst_n = core_rst_n & (test_mode | ~core_hold);

  evb_reset_sync u_datapath_reset (
    .clk       (core_clk),
    .rst_n     (core_pin_rst_n),
    .test_mode (test_mode),
    .rst_sync_n(datapath_rst_n)
  );

  evb_reset_sync u_fab_reset (
    .clk       (fab_clk),
    .rst_n     (fab_rst_n),
    .test_mode (test_mode),
    .rst_sync_n(fab_rst_sync_n)
  );

  // scan ports are stitched after placement
  assign scan_out = '0;

  // ingress to directory
  logic [LINKS-1:0]             hdr_req;
  logic [LINKS-1:0]             hdr_done;
  logic [LINKS-1:0][23:0]       hdr_id;
  logic [LINKS-1:0][DIR_AW-1:0] hdr_index;
  logic [LINKS-1:0][PTR_W-1:0]  hdr_block;
  logic [LINKS-1:0][LEN_W-1:0]  hdr_words;
  logic [LINKS-1:0][7:0]        hdr_flags;
  logic [LINKS-1:0]             hdr_overflow;
  logic [LINKS-1:0]             res_valid;
  logic [LINKS-1:0]             res_drop;

  // ingress to bank port
  logic [LINKS-1:0]                wr_valid;
  logic [LINKS-1:0][BANK_AW-1:0]   wr_addr;
  logic [LINKS-1:0][63:0]          wr_data;
  logic [LINKS-1:0]                wr_taken;
  logic [LINKS-1:0][BLOCK_AW-1:0]  chain_block;
  logic [LINKS-1:0][BLOCK_AW-1:0]  chain_next;
  logic [LINKS-1:0]                free_valid;
  logic [LINKS-1:0][BLOCK_AW-1:0]  free_block;
  logic [LINKS-1:0][BLOCK_AW-1:0]  status_block;
  logic [LINKS-1:0]                status_complete;
  logic [LINKS-1:0]                status_err;
  logic [LINKS-1:0][LEN_W-1:0]     status_words;

  // output to bank ports
  logic [LINKS-1:0]             rd_open;
  logic [LINKS-1:0][PTR_W-1:0]  rd_open_block;
  logic [LINKS-1:0][LEN_W-1:0]  rd_open_words;
  logic [LINKS-1:0]             rd_req;
  logic [LINKS-1:0][LEN_W-1:0]  rd_avail;
  logic [LINKS-1:0]             rd_complete;
  logic [LINKS-1:0]             rd_err;
  logic [LINKS-1:0][63:0]       rd_data;

  // bank macro pins
  logic [LINKS-1:0]                bank_men;
  logic [LINKS-1:0]                bank_wen;
  logic [LINKS-1:0]                bank_ren;
  logic [LINKS-1:0][BANK_AW-1:0]   bank_addr;
  logic [LINKS-1:0][63:0]          bank_din;
  logic [LINKS-1:0][63:0]          bank_bm;
  logic [LINKS-1:0][63:0]          bank_dout;
  logic [LINKS-1:0]                bank_bist_en;
  logic [LINKS-1:0]                bank_bist_men;
  logic [LINKS-1:0]                bank_bist_wen;
  logic [LINKS-1:0]                bank_bist_ren;
  logic [LINKS-1:0][BANK_AW-1:0]   bank_bist_addr;
  logic [LINKS-1:0][63:0]          bank_bist_din;

  // directory macro pins
  logic             tag_men;
  logic             tag_wen;
  logic             tag_ren;
  logic [DIR_AW-1:0] tag_addr;
  logic [TAG_W-1:0] tag_din;
  logic [TAG_W-1:0] tag_bm;
  logic [TAG_W-1:0] tag_dout;
  logic             tag_bist_en;
  logic             tag_bist_men;
  logic             tag_bist_wen;
  logic             tag_bist_ren;
  logic [DIR_AW-1:0] tag_bist_addr;
  logic [TAG_W-1:0] tag_bist_din;

  logic [1:0]              ptr_men;
  logic [1:0]              ptr_wen;
  logic [1:0]              ptr_ren;
  logic [1:0][DIR_AW-1:0]  ptr_addr;
  logic [1:0][63:0]        ptr_din;
  logic [1:0][63:0]        ptr_bm;
  logic [1:0][63:0]        ptr_dout;
  logic [1:0]              ptr_bist_en;
  logic [1:0]              ptr_bist_men;
  logic [1:0]              ptr_bist_wen;
  logic [1:0]              ptr_bist_ren;
  logic [1:0][DIR_AW-1:0]  ptr_bist_addr;
  logic [1:0][63:0]        ptr_bist_din;

  // completion queue macro pins
  logic             cq_men;
  logic             cq_wen;
  logic             cq_ren;
  logic [DIR_AW-1:0] cq_addr;
  logic [CQ_W-1:0]  cq_din;
  logic [CQ_W-1:0]  cq_dout;
  logic             cq_bist_en;
  logic             cq_bist_men;
  logic             cq_bist_wen;
  logic             cq_bist_ren;
  logic [DIR_AW-1:0] cq_bist_addr;
  logic [CQ_W-1:0]  cq_bist_din;

  // directory, completion, aging and output
  logic              cq_push;
  logic [CQ_W-1:0]   cq_push_data;
  logic              cq_pop_valid;
  logic [CQ_W-1:0]   cq_pop_data;
  logic              cq_pop;
  logic              age_req;
  logic [DIR_AW-1:0] age_index;
  logic              age_ack;
  logic [AGE_W-1:0]  age_now;
  logic [AGE_W-1:0]  age_timeout;
  logic              rel_req;
  logic [DIR_AW-1:0] rel_index;
  logic              rel_ack;
  logic              info_req;
  logic [DIR_AW-1:0] info_index;
  logic              info_valid;
  logic [TAG_W-1:0]  info_tag;
  logic [127:0]      info_ptr;

  // configuration and counter events
  logic              age_enable;
  logic              evict_err;
  logic [15:0]       age_tick;
  logic [AGE_W-1:0]  age_limit;
  logic [LINKS-1:0]  cnt_fragment;
  logic [LINKS-1:0]  cnt_overflow;
  logic [LINKS-1:0]  cnt_payload_err;
  logic [LINKS-1:0]  cnt_header_err;
  logic [LINKS-1:0]  cnt_collision;
  logic [LINKS-1:0]  cnt_late;
  logic [LINKS-1:0]  cnt_duplicate;
  logic              cnt_evicted;
  logic              cnt_event_out;

  // mbist
  mbist_cmd_t        mbist_cmd;
  logic [MACROS-1:0] bist_fail;
  logic              mbist_running;
  logic [MACROS-1:0] mbist_fail_bits;

  // ahb handshake
  logic              hs_req;
  logic              hs_write;
  logic [11:2]       hs_addr;
  logic [31:0]       hs_wdata;
  logic              hs_ack;
  logic [31:0]       hs_rdata;
  logic              core_ready;

  // link ingress and bank ports
  for (genvar link = 0; link < LINKS; link++) begin : g_link
    evb_ingress #(
      .LINK(link)
    ) u_ingress (
      .clk            (core_clk),
      .rst_n          (datapath_rst_n),
      .scan_en        (scan_en),
      .link_data      (link_data[8*link +: 8]),
      .link_k         (link_k[link]),
      .link_err       (link_err[link]),
      .hdr_req        (hdr_req[link]),
      .hdr_id         (hdr_id[link]),
      .hdr_index      (hdr_index[link]),
      .hdr_block      (hdr_block[link]),
      .hdr_words      (hdr_words[link]),
      .hdr_flags      (hdr_flags[link]),
      .hdr_overflow   (hdr_overflow[link]),
      .hdr_done       (hdr_done[link]),
      .res_valid      (res_valid[link]),
      .res_drop       (res_drop[link]),
      .wr_valid       (wr_valid[link]),
      .wr_addr        (wr_addr[link]),
      .wr_data        (wr_data[link]),
      .wr_taken       (wr_taken[link]),
      .chain_block    (chain_block[link]),
      .chain_next     (chain_next[link]),
      .free_valid     (free_valid[link]),
      .free_block     (free_block[link]),
      .status_block   (status_block[link]),
      .status_complete(status_complete[link]),
      .status_err     (status_err[link]),
      .status_words   (status_words[link]),
      .cnt_fragment   (cnt_fragment[link]),
      .cnt_overflow   (cnt_overflow[link]),
      .cnt_payload_err(cnt_payload_err[link]),
      .cnt_header_err (cnt_header_err[link])
    );

    evb_bank_port #(
      .LINK(link)
    ) u_bank_port (
      .clk            (core_clk),
      .rst_n          (datapath_rst_n),
      .bist_rst_n     (core_rst_sync_n),
      .scan_en        (scan_en),
      .wr_valid       (wr_valid[link]),
      .wr_addr        (wr_addr[link]),
      .wr_data        (wr_data[link]),
      .wr_taken       (wr_taken[link]),
      .chain_block    (chain_block[link]),
      .chain_next     (chain_next[link]),
      .free_valid     (free_valid[link]),
      .free_block     (free_block[link]),
      .status_block   (status_block[link]),
      .status_complete(status_complete[link]),
      .status_err     (status_err[link]),
      .status_words   (status_words[link]),
      .rd_open        (rd_open[link]),
      .rd_open_block  (rd_open_block[link]),
      .rd_open_words  (rd_open_words[link]),
      .rd_req         (rd_req[link]),
      .rd_avail       (rd_avail[link]),
      .rd_complete    (rd_complete[link]),
      .rd_err         (rd_err[link]),
      .rd_data        (rd_data[link]),
      .mbist_cmd      (mbist_cmd),
      .bist_fail      (bist_fail[link]),
      .sram_men       (bank_men[link]),
      .sram_wen       (bank_wen[link]),
      .sram_ren       (bank_ren[link]),
      .sram_addr      (bank_addr[link]),
      .sram_din       (bank_din[link]),
      .sram_bm        (bank_bm[link]),
      .sram_dout      (bank_dout[link]),
      .sram_bist_en   (bank_bist_en[link]),
      .sram_bist_men  (bank_bist_men[link]),
      .sram_bist_wen  (bank_bist_wen[link]),
      .sram_bist_ren  (bank_bist_ren[link]),
      .sram_bist_addr (bank_bist_addr[link]),
      .sram_bist_din  (bank_bist_din[link])
    );
  end

  // fragment banks
  evb_sram_512x64 u_bank [LINKS-1:0] (
    .clk     (core_clk),
    .men     (bank_men),
    .wen     (bank_wen),
    .ren     (bank_ren),
    .addr    (bank_addr),
    .din     (bank_din),
    .bm      (bank_bm),
    .dout    (bank_dout),
    .bist_en (bank_bist_en),
    .bist_men(bank_bist_men),
    .bist_wen(bank_bist_wen),
    .bist_ren(bank_bist_ren),
    .bist_addr(bank_bist_addr),
    .bist_din(bank_bist_din)
  );

  // directory
  evb_directory u_directory (
    .clk          (core_clk),
    .rst_n        (datapath_rst_n),
    .bist_rst_n   (core_rst_sync_n),
    .scan_en      (scan_en),
    .hdr_req      (hdr_req),
    .hdr_id       (hdr_id),
    .hdr_index    (hdr_index),
    .hdr_block    (hdr_block),
    .hdr_words    (hdr_words),
    .hdr_flags    (hdr_flags),
    .hdr_overflow (hdr_overflow),
    .hdr_done     (hdr_done),
    .res_valid    (res_valid),
    .res_drop     (res_drop),
    .age_req      (age_req),
    .age_index    (age_index),
    .age_ack      (age_ack),
    .age_now      (age_now),
    .age_timeout  (age_timeout),
    .rel_req      (rel_req),
    .rel_index    (rel_index),
    .rel_ack      (rel_ack),
    .info_req     (info_req),
    .info_index   (info_index),
    .info_valid   (info_valid),
    .info_tag     (info_tag),
    .info_ptr     (info_ptr),
    .cq_push      (cq_push),
    .cq_push_data (cq_push_data),
    .cnt_collision(cnt_collision),
    .cnt_late     (cnt_late),
    .cnt_duplicate(cnt_duplicate),
    .cnt_evicted  (cnt_evicted),
    .mbist_cmd    (mbist_cmd),
    .bist_fail    (bist_fail[MACRO_DIR_PTR1:MACRO_DIR_TAG]),
    .tag_men      (tag_men),
    .tag_wen      (tag_wen),
    .tag_ren      (tag_ren),
    .tag_addr     (tag_addr),
    .tag_din      (tag_din),
    .tag_bm       (tag_bm),
    .tag_dout     (tag_dout),
    .tag_bist_en  (tag_bist_en),
    .tag_bist_men (tag_bist_men),
    .tag_bist_wen (tag_bist_wen),
    .tag_bist_ren (tag_bist_ren),
    .tag_bist_addr(tag_bist_addr),
    .tag_bist_din (tag_bist_din),
    .ptr_men      (ptr_men),
    .ptr_wen      (ptr_wen),
    .ptr_ren      (ptr_ren),
    .ptr_addr     (ptr_addr),
    .ptr_din      (ptr_din),
    .ptr_bm       (ptr_bm),
    .ptr_dout     (ptr_dout),
    .ptr_bist_en  (ptr_bist_en),
    .ptr_bist_men (ptr_bist_men),
    .ptr_bist_wen (ptr_bist_wen),
    .ptr_bist_ren (ptr_bist_ren),
    .ptr_bist_addr(ptr_bist_addr),
    .ptr_bist_din (ptr_bist_din)
  );

  evb_sram_256x48 u_dir_tag (
    .clk      (core_clk),
    .men      (tag_men),
    .wen      (tag_wen),
    .ren      (tag_ren),
    .addr     (tag_addr),
    .din      (tag_din),
    .bm       (tag_bm),
    .dout     (tag_dout),
    .bist_en  (tag_bist_en),
    .bist_men (tag_bist_men),
    .bist_wen (tag_bist_wen),
    .bist_ren (tag_bist_ren),
    .bist_addr(tag_bist_addr),
    .bist_din (tag_bist_din)
  );

  evb_sram_256x64 u_dir_ptr [1:0] (
    .clk      (core_clk),
    .men      (ptr_men),
    .wen      (ptr_wen),
    .ren      (ptr_ren),
    .addr     (ptr_addr),
    .din      (ptr_din),
    .bm       (ptr_bm),
    .dout     (ptr_dout),
    .bist_en  (ptr_bist_en),
    .bist_men (ptr_bist_men),
    .bist_wen (ptr_bist_wen),
    .bist_ren (ptr_bist_ren),
    .bist_addr(ptr_bist_addr),
    .bist_din (ptr_bist_din)
  );

  // completion queue
  evb_completion u_completion (
    .clk          (core_clk),
    .rst_n        (datapath_rst_n),
    .bist_rst_n   (core_rst_sync_n),
    .scan_en      (scan_en),
    .push         (cq_push),
    .push_data    (cq_push_data),
    .pop_valid    (cq_pop_valid),
    .pop_data     (cq_pop_data),
    .pop          (cq_pop),
    .mbist_cmd    (mbist_cmd),
    .bist_fail    (bist_fail[MACRO_CQ]),
    .sram_men     (cq_men),
    .sram_wen     (cq_wen),
    .sram_ren     (cq_ren),
    .sram_addr    (cq_addr),
    .sram_din     (cq_din),
    .sram_dout    (cq_dout),
    .sram_bist_en (cq_bist_en),
    .sram_bist_men(cq_bist_men),
    .sram_bist_wen(cq_bist_wen),
    .sram_bist_ren(cq_bist_ren),
    .sram_bist_addr(cq_bist_addr),
    .sram_bist_din(cq_bist_din)
  );

  evb_sram_256x16 u_cq (
    .clk      (core_clk),
    .men      (cq_men),
    .wen      (cq_wen),
    .ren      (cq_ren),
    .addr     (cq_addr),
    .din      (cq_din),
    .bm       ({CQ_W{1'b1}}),
    .dout     (cq_dout),
    .bist_en  (cq_bist_en),
    .bist_men (cq_bist_men),
    .bist_wen (cq_bist_wen),
    .bist_ren (cq_bist_ren),
    .bist_addr(cq_bist_addr),
    .bist_din (cq_bist_din)
  );

  // aging scan
  evb_aging u_aging (
    .clk        (core_clk),
    .rst_n      (datapath_rst_n),
    .scan_en    (scan_en),
    .age_enable (age_enable),
    .age_tick   (age_tick),
    .age_limit  (age_limit),
    .age_req    (age_req),
    .age_index  (age_index),
    .age_ack    (age_ack),
    .age_now    (age_now),
    .age_timeout(age_timeout)
  );

  // output stage
  evb_output u_output (
    .clk          (core_clk),
    .rst_n        (datapath_rst_n),
    .scan_en      (scan_en),
    .cq_pop_valid (cq_pop_valid),
    .cq_pop_data  (cq_pop_data),
    .cq_pop       (cq_pop),
    .info_req     (info_req),
    .info_index   (info_index),
    .info_valid   (info_valid),
    .info_tag     (info_tag),
    .info_ptr     (info_ptr),
    .rel_req      (rel_req),
    .rel_index    (rel_index),
    .rel_ack      (rel_ack),
    .rd_open      (rd_open),
    .rd_open_block(rd_open_block),
    .rd_open_words(rd_open_words),
    .rd_req       (rd_req),
    .rd_avail     (rd_avail),
    .rd_complete  (rd_complete),
    .rd_err       (rd_err),
    .rd_data      (rd_data),
    .out_data     (out_data),
    .out_valid    (out_valid),
    .out_last     (out_last),
    .out_err      (out_err),
    .out_link     (out_link),
    .out_ready    (out_ready),
    .evict_err    (evict_err),
    .cnt_event_out(cnt_event_out)
  );

  // control and mbist
  evb_ahb u_ahb (
    .clk          (fab_clk),
    .rst_n        (fab_rst_sync_n),
    .scan_en      (scan_en),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hburst   (ahb_hburst),
    .ahb_hprot    (ahb_hprot),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata   (ahb_hrdata),
    .ahb_hresp    (ahb_hresp),
    .core_rst_n   (core_rst_n),
    .core_ready   (core_ready),
    .hs_req       (hs_req),
    .hs_write     (hs_write),
    .hs_addr      (hs_addr),
    .hs_wdata     (hs_wdata),
    .hs_ack       (hs_ack),
    .hs_rdata     (hs_rdata)
  );

  evb_control u_control (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .hs_req         (hs_req),
    .hs_write       (hs_write),
    .hs_addr        (hs_addr),
    .hs_wdata       (hs_wdata),
    .hs_ack         (hs_ack),
    .hs_rdata       (hs_rdata),
    .age_enable     (age_enable),
    .evict_err      (evict_err),
    .age_tick       (age_tick),
    .age_limit      (age_limit),
    .cnt_fragment   (cnt_fragment),
    .cnt_overflow   (cnt_overflow),
    .cnt_payload_err(cnt_payload_err),
    .cnt_header_err (cnt_header_err),
    .cnt_collision  (cnt_collision),
    .cnt_late       (cnt_late),
    .cnt_duplicate  (cnt_duplicate),
    .cnt_evicted    (cnt_evicted),
    .cnt_event_out  (cnt_event_out),
    .bist_fail      (mbist_fail_bits),
    .mbist_running  (mbist_running),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail)
  );

  evb_mbist u_mbist (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .mbist_en     (mbist_en),
    .core_hold    (core_hold),
    .mbist_cmd    (mbist_cmd),
    .bist_fail    (bist_fail),
    .mbist_running(mbist_running),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail),
    .mbist_fail_bits(mbist_fail_bits)
  );

endmodule
