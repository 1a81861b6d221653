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

  typedef enum logic [1:0] {
    OP_HEADER,
    OP_AGE,
    OP_RELEASE
  } op_kind_t;

  localparam int LINKS_PER_MACRO = LINKS / 2;
  localparam int FIELD_W = PTR_W + LEN_W;
  localparam int LIVE_GROUPS = 16;
  localparam int LIVE_GROUP_SIZE = DIR_ENTRIES / LIVE_GROUPS;
  localparam int LIVE_GROUP_AW = $clog2(LIVE_GROUP_SIZE);

  function automatic logic [LINKS-1:0] lowest(input logic [LINKS-1:0] request);
    logic [LINKS-1:0] below;
    below[0] = 1'b0;
    for (int k = 1; k < LINKS; k++) begin
      below[k] = below[k-1] | request[k-1];
    end
    return request & ~below;
  endfunction

  // transport registers
  logic [LINKS-1:0]             req_seen;
  logic [LINKS-1:0]             busy;
  logic [LINKS-1:0]             busy_clear;
  logic [LINKS-1:0]             capture;
  logic [LINKS-1:0]             pending;
  logic [LINKS-1:0][23:0]       link_id;
  logic [LINKS-1:0][DIR_AW-1:0] link_index;
  logic [LINKS-1:0][PTR_W-1:0]  link_block;
  logic [LINKS-1:0][LEN_W-1:0]  link_words;
  logic [LINKS-1:0][7:0]        link_flags;
  logic [LINKS-1:0]             link_overflow;

  for (genvar link = 0; link < LINKS; link++) begin : g_transport
    logic             transport_clk;
    logic             seen;
    logic [23:0]      id;
    logic [DIR_AW-1:0] index;
    logic [PTR_W-1:0] block;
    logic [LEN_W-1:0] words;
    logic [7:0]       flags;
    logic             overflow;

    // a new header waits on the wire while the previous one still feeds the compare and the pointer write
    assign capture[link] = (hdr_req[link] != seen) && !busy[link];

    evb_clock_gate u_gate (
      .clk        (clk),
      .enable     (capture[link]),
      .test_enable(scan_en),
      .gated_clk  (transport_clk)
    );

    always_ff @(posedge transport_clk or negedge rst_n) begin
      if (!rst_n) begin
        seen <= 1'b0;
        id <= '0;
        index <= '0;
        block <= '0;
        words <= '0;
        flags <= '0;
        overflow <= 1'b0;
      end else begin
        seen <= hdr_req[link];
        id <= hdr_id[link];
        index <= hdr_index[link];
        block <= hdr_block[link];
        words <= hdr_words[link];
        flags <= hdr_flags[link];
        overflow <= hdr_overflow[link];
      end
    end

    assign req_seen[link] = seen;
    assign link_id[link] = id;
    assign link_index[link] = index;
    assign link_block[link] = block;
    assign link_words[link] = words;
    assign link_flags[link] = flags;
    assign link_overflow[link] = overflow;
  end

  assign pending = req_seen ^ hdr_done;

  // header pick and merge
  logic [LINKS-1:0]  priority_mask;
  logic [LINKS-1:0]  upper;
  logic [LINKS-1:0]  grant;
  logic [LINKS-1:0]  merge;
  logic [23:0]       winner_id;
  logic [DIR_AW-1:0] winner_index;

  assign upper = pending & priority_mask;

  always_comb begin
    grant = (|upper) ? lowest(upper) : lowest(pending);
    winner_id = '0;
    winner_index = '0;
    for (int link = 0; link < LINKS; link++) begin
      if (grant[link]) begin
        winner_id = winner_id | link_id[link];
        winner_index = winner_index | link_index[link];
      end
    end
    for (int link = 0; link < LINKS; link++) begin
      merge[link] = pending[link] && (link_id[link] == winner_id);
    end
  end

  // pipeline state
  logic              fetch_valid;
  op_kind_t          fetch_kind;
  logic [DIR_AW-1:0] fetch_index;
  logic [LINKS-1:0]  fetch_links;
  logic [15:0]       fetch_id;

  logic              compare_valid;
  op_kind_t          compare_kind;
  logic [DIR_AW-1:0] compare_index;
  logic [LINKS-1:0]  compare_links;
  logic [15:0]       compare_id;
  logic              compare_forward;
  logic              compare_stall;
  logic              compare_done;

  logic              result_valid;
  logic              result_pending;
  logic [DIR_AW-1:0] result_index;
  logic [TAG_W-1:0]  result_tag;
  logic [LINKS-1:0]  result_links;
  logic [LINKS-1:0]  result_accept;
  logic              result_push;
  logic              result_evicted;
  logic              write_go;

  // issue
  logic              release_pending;
  logic              age_pending;
  logic              port_free;
  logic              slot_any;
  logic              slot_after_age;
  logic              issue_release;
  logic              issue_header;
  logic              issue_age;
  logic              issue;
  logic [DIR_AW-1:0] issue_index;

  assign release_pending = rel_req && !rel_ack;
  assign age_pending = age_req && !age_ack;
  assign port_free = !info_req && !result_pending;

  // a header or release may follow an aging check by one cycle, because the check rarely writes
  assign slot_any = !fetch_valid;
  assign slot_after_age = fetch_valid && (fetch_kind == OP_AGE) && !compare_valid;

  assign issue_release = port_free && (slot_any || slot_after_age) && release_pending;
  assign issue_header = port_free && (slot_any || slot_after_age) && !release_pending && (|pending);
  assign issue_age = port_free && slot_any && !release_pending && !(|pending) && age_pending;
  assign issue = issue_release || issue_header || issue_age;

  always_comb begin
    if (release_pending) begin
      issue_index = rel_index;
    end else if (|pending) begin
      issue_index = winner_index;
    end else begin
      issue_index = age_index;
    end
  end

  // tag macro port
  assign write_go = result_pending && !info_req;

  assign tag_men = info_req || write_go || issue;
  assign tag_wen = write_go;
  assign tag_ren = info_req || issue;
  assign tag_din = result_tag;
  assign tag_bm = '1;

  always_comb begin
    if (info_req) begin
      tag_addr = info_index;
    end else if (result_pending) begin
      tag_addr = result_index;
    end else begin
      tag_addr = issue_index;
    end
  end

  // pointer macro ports
  for (genvar m = 0; m < 2; m++) begin : g_pointer_port
    logic write_half;

    assign write_half = write_go && (|result_accept[m*LINKS_PER_MACRO +: LINKS_PER_MACRO]);
    assign ptr_men[m] = info_req || write_half;
    assign ptr_wen[m] = write_half;
    assign ptr_ren[m] = info_req;
    assign ptr_addr[m] = info_req ? info_index : result_index;

    for (genvar n = 0; n < LINKS_PER_MACRO; n++) begin : g_field
      assign ptr_din[m][n*FIELD_W +: FIELD_W] = {link_words[m*LINKS_PER_MACRO+n], link_block[m*LINKS_PER_MACRO+n]};
      assign ptr_bm[m][n*FIELD_W +: FIELD_W] = {FIELD_W{result_accept[m*LINKS_PER_MACRO+n]}};
    end
  end

  // handshakes and round-robin priority
  logic arbiter_clk;

  evb_clock_gate u_arbiter_gate (
    .clk        (clk),
    .enable     (issue_header),
    .test_enable(scan_en),
    .gated_clk  (arbiter_clk)
  );

  always_ff @(posedge arbiter_clk or negedge rst_n) begin
    if (!rst_n) begin
      hdr_done <= '0;
      priority_mask <= '0;
    end else begin
      hdr_done <= hdr_done ^ merge;
      priority_mask <= ~((grant - 1'b1) | grant);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rel_ack <= 1'b0;
      age_ack <= 1'b0;
    end else begin
      rel_ack <= issue_release;
      age_ack <= issue_age;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      busy <= (busy | (issue_header ? merge : '0)) & ~busy_clear;
    end
  end

  // fetch stage
  logic fetch_clk;

  evb_clock_gate u_fetch_gate (
    .clk        (clk),
    .enable     (issue),
    .test_enable(scan_en),
    .gated_clk  (fetch_clk)
  );

  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_kind <= OP_HEADER;
      fetch_index <= '0;
      fetch_links <= '0;
      fetch_id <= '0;
    end else begin
      fetch_index <= issue_index;
      fetch_id <= winner_id[23:8];
      if (issue_release) begin
        fetch_kind <= OP_RELEASE;
        fetch_links <= '0;
      end else if (issue_header) begin
        fetch_kind <= OP_HEADER;
        fetch_links <= merge;
      end else begin
        fetch_kind <= OP_AGE;
        fetch_links <= '0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= issue;
    end
  end

  // compare stage
  logic compare_clk;

  assign compare_stall = compare_valid && result_pending && info_req;
  assign compare_done = compare_valid && !compare_stall;

  evb_clock_gate u_compare_gate (
    .clk        (clk),
    .enable     (fetch_valid),
    .test_enable(scan_en),
    .gated_clk  (compare_clk)
  );

  // the only result the macro can still miss is the one compared just before
  always_ff @(posedge compare_clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_kind <= OP_HEADER;
      compare_index <= '0;
      compare_links <= '0;
      compare_id <= '0;
      compare_forward <= 1'b0;
    end else begin
      compare_kind <= fetch_kind;
      compare_index <= fetch_index;
      compare_links <= fetch_links;
      compare_id <= fetch_id;
      if (compare_valid) begin
        compare_forward <= (compare_index == fetch_index);
      end else begin
        compare_forward <= result_valid && (result_index == fetch_index);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= fetch_valid || compare_stall;
    end
  end

  // read registers, reset by the core reset because they also take the self-test reads
  logic              bist_read_d1;
  logic [TAG_W-1:0]  tag_read;
  logic              tag_read_clk;
  logic              info_d1;
  logic              info_clk;
  logic [1:0][63:0]  pointer_read;

  evb_clock_gate u_tag_read_gate (
    .clk        (clk),
    .enable     (fetch_valid || bist_read_d1),
    .test_enable(scan_en),
    .gated_clk  (tag_read_clk)
  );

  always_ff @(posedge tag_read_clk or negedge bist_rst_n) begin
    if (!bist_rst_n) begin
      tag_read <= '0;
    end else begin
      tag_read <= tag_dout;
    end
  end

  // info reads have their own register, as a stalled compare still needs the pipeline's
  evb_clock_gate u_info_gate (
    .clk        (clk),
    .enable     (info_d1 || bist_read_d1),
    .test_enable(scan_en),
    .gated_clk  (info_clk)
  );

  always_ff @(posedge info_clk or negedge bist_rst_n) begin
    if (!bist_rst_n) begin
      info_tag <= '0;
      pointer_read <= '0;
    end else begin
      info_tag <= tag_dout;
      pointer_read <= ptr_dout;
    end
  end

  assign info_ptr = pointer_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      info_d1 <= 1'b0;
      info_valid <= 1'b0;
    end else begin
      info_d1 <= info_req;
      info_valid <= info_d1;
    end
  end

  // entry state
  logic [DIR_ENTRIES-1:0] live;
  logic                   live_now;
  logic                   live_set;
  logic                   live_clear;

  assign live_now = live[compare_index];

  for (genvar segment = 0; segment < LIVE_GROUPS; segment++) begin : g_live
    logic live_clk;
    logic [LIVE_GROUP_SIZE-1:0] flags;

    evb_clock_gate u_gate (
      .clk        (clk),
      .enable     ((live_set || live_clear) && (compare_index[DIR_AW-1:LIVE_GROUP_AW] == (DIR_AW-LIVE_GROUP_AW)'(segment))),
      .test_enable(scan_en),
      .gated_clk  (live_clk)
    );

    always_ff @(posedge live_clk or negedge rst_n) begin
      if (!rst_n) begin
        flags <= '0;
      end else begin
        flags[compare_index[LIVE_GROUP_AW-1:0]] <= live_set;
      end
    end

    assign live[segment*LIVE_GROUP_SIZE +: LIVE_GROUP_SIZE] = flags;
  end

  // compare and merge
  logic [TAG_W-1:0] tag_now;
  logic [15:0]      tag_id;
  logic [7:0]       tag_bitmap;
  logic             tag_closed;
  logic [AGE_W-1:0] tag_stamp;
  logic [7:0]       tag_overflow;
  logic [7:0]       tag_flags;
  logic             same_id;
  logic             is_header;
  logic             is_age;
  logic             is_release;
  logic             allocate;
  logic             open_entry;
  logic             late;
  logic             collision;
  logic [LINKS-1:0] accept;
  logic [LINKS-1:0] duplicate;
  logic [7:0]       new_bitmap;
  logic [7:0]       accept_flags;
  logic [7:0]       accept_overflow;
  logic             complete;
  logic [AGE_W-1:0] age;
  logic             evict;
  logic [TAG_W-1:0] new_tag;
  logic             need_write;

  assign tag_now = compare_forward ? result_tag : tag_read;
  assign tag_id = tag_now[TAG_ID_LSB +: 16];
  assign tag_bitmap = tag_now[TAG_BITMAP_LSB +: 8];
  assign tag_closed = tag_now[TAG_CLOSED_BIT];
  assign tag_stamp = tag_now[TAG_AGE_LSB +: AGE_W];
  assign tag_overflow = tag_now[TAG_ERR_LSB +: 8];
  assign tag_flags = tag_now[TAG_FLAGS_LSB +: 8];

  assign is_header = (compare_kind == OP_HEADER);
  assign is_age = (compare_kind == OP_AGE);
  assign is_release = (compare_kind == OP_RELEASE);

  assign same_id = (tag_id == compare_id);
  assign allocate = is_header && !live_now;
  assign open_entry = live_now && !tag_closed;
  assign late = is_header && live_now && same_id && tag_closed;
  assign collision = is_header && live_now && !same_id;

  always_comb begin
    if (allocate) begin
      accept = compare_links;
    end else if (is_header && open_entry && same_id) begin
      accept = compare_links & ~tag_bitmap;
    end else begin
      accept = '0;
    end
    duplicate = (is_header && open_entry && same_id) ? (compare_links & tag_bitmap) : '0;

    accept_flags = '0;
    for (int link = 0; link < LINKS; link++) begin
      if (accept[link]) begin
        accept_flags = accept_flags | link_flags[link];
      end
    end
    accept_overflow = accept & link_overflow;
  end

  assign new_bitmap = allocate ? compare_links : (tag_bitmap | accept);
  assign complete = (|accept) && (&new_bitmap);

  assign age = age_now - tag_stamp;
  assign evict = is_age && open_entry && (age >= age_timeout);

  always_comb begin
    new_tag = tag_now;
    if (allocate) begin
      new_tag[TAG_ID_LSB +: 16] = compare_id;
      new_tag[TAG_AGE_LSB +: AGE_W] = age_now;
      new_tag[TAG_ERR_LSB +: 8] = accept_overflow;
      new_tag[TAG_FLAGS_LSB +: 8] = accept_flags;
    end else begin
      new_tag[TAG_ERR_LSB +: 8] = tag_overflow | accept_overflow;
      new_tag[TAG_FLAGS_LSB +: 8] = tag_flags | accept_flags;
    end
    new_tag[TAG_BITMAP_LSB +: 8] = new_bitmap;
    new_tag[TAG_CLOSED_BIT] = allocate ? complete : (tag_closed || complete || evict);
  end

  assign need_write = (|accept) || evict;
  assign live_set = compare_done && allocate;
  assign live_clear = compare_done && is_release;

  // result and write
  logic result_clk;

  evb_clock_gate u_result_gate (
    .clk        (clk),
    .enable     (compare_done),
    .test_enable(scan_en),
    .gated_clk  (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_index <= '0;
      result_tag <= '0;
      result_links <= '0;
      result_accept <= '0;
      result_push <= 1'b0;
      result_evicted <= 1'b0;
    end else begin
      result_index <= compare_index;
      result_tag <= new_tag;
      result_links <= compare_links;
      result_accept <= accept;
      result_push <= complete || evict;
      result_evicted <= evict;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_pending <= 1'b0;
    end else begin
      result_valid <= result_valid || compare_done;
      if (compare_done) begin
        result_pending <= need_write;
      end else if (write_go) begin
        result_pending <= 1'b0;
      end
    end
  end

  // transport fields stay in use until the pointer write
  always_comb begin
    busy_clear = '0;
    if (write_go) begin
      busy_clear = busy_clear | result_links;
    end
    if (compare_done && !need_write) begin
      busy_clear = busy_clear | compare_links;
    end
  end

  // the push leaves with the closing write, so the output stage can never read the entry before it
  assign cq_push = write_go && result_push;
  assign cq_push_data = {{(CQ_W-DIR_AW-1){1'b0}}, result_evicted, result_index};

  // verdicts and counter events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= '0;
      res_drop <= '0;
      cnt_collision <= '0;
      cnt_late <= '0;
      cnt_duplicate <= '0;
      cnt_evicted <= 1'b0;
    end else begin
      res_valid <= (compare_done && is_header) ? compare_links : '0;
      res_drop <= (compare_done && is_header) ? (compare_links & ~accept) : '0;
      cnt_collision <= (compare_done && collision) ? compare_links : '0;
      cnt_late <= (compare_done && late) ? compare_links : '0;
      cnt_duplicate <= compare_done ? duplicate : '0;
      cnt_evicted <= compare_done && evict;
    end
  end

  // mbist local port: tag, pointer 0, pointer 1
  mbist_cmd_t bist_cmd;
  logic [2:0] bist_active;
  logic [2:0] bist_access;
  logic       bist_started;
  logic [2:0] bist_macro_read_d1;
  logic       bist_expect_d1;
  logic [2:0] bist_read_d2;
  logic       bist_expect_d2;
  logic       bist_load;
  logic       bist_clk;

  // clocked only when a register of the port changes, as the command is still outside a test
  assign bist_load = {mbist_cmd, bist_cmd.run, bist_access & {3{bist_cmd.ren}}, bist_cmd.data, bist_macro_read_d1,
    bist_expect_d1} != {bist_cmd, bist_started, bist_macro_read_d1, bist_expect_d1, bist_read_d2, bist_expect_d2};

  evb_clock_gate u_bist_gate (
    .clk        (clk),
    .enable     (bist_load || !bist_rst_n),
    .test_enable(scan_en),
    .gated_clk  (bist_clk)
  );

  a_bist_gate : assert property (@(posedge clk) disable iff (!bist_rst_n)
    $past(bist_load) |-> $changed({bist_cmd, bist_started, bist_macro_read_d1, bist_expect_d1, bist_read_d2, bist_expect_d2}));

  always_ff @(posedge bist_clk or negedge bist_rst_n) begin
    if (!bist_rst_n) begin
      bist_cmd <= '0;
      bist_started <= 1'b0;
      bist_macro_read_d1 <= '0;
      bist_expect_d1 <= 1'b0;
      bist_read_d2 <= '0;
      bist_expect_d2 <= 1'b0;
    end else begin
      bist_cmd <= mbist_cmd;
      bist_started <= bist_cmd.run;
      bist_macro_read_d1 <= bist_access & {3{bist_cmd.ren}};
      bist_expect_d1 <= bist_cmd.data;
      bist_read_d2 <= bist_macro_read_d1;
      bist_expect_d2 <= bist_expect_d1;
    end
  end

  // addresses beyond the 256 words of these macros are ignored
  assign bist_active[0] = bist_cmd.run && bist_cmd.macro == MACRO_W'(MACRO_DIR_TAG);
  assign bist_active[1] = bist_cmd.run && bist_cmd.macro == MACRO_W'(MACRO_DIR_PTR0);
  assign bist_active[2] = bist_cmd.run && bist_cmd.macro == MACRO_W'(MACRO_DIR_PTR1);
  assign bist_access = bist_active & {3{bist_cmd.men && !bist_cmd.addr[BANK_AW-1]}};
  assign bist_read_d1 = |bist_macro_read_d1;

  assign tag_bist_en = bist_active[0];
  assign tag_bist_men = bist_access[0];
  assign tag_bist_wen = bist_access[0] && bist_cmd.wen;
  assign tag_bist_ren = bist_access[0] && bist_cmd.ren;
  assign tag_bist_addr = bist_cmd.addr[DIR_AW-1:0];
  assign tag_bist_din = {TAG_W{bist_cmd.data}};

  assign ptr_bist_en = bist_active[2:1];
  assign ptr_bist_men = bist_access[2:1];
  assign ptr_bist_wen = bist_access[2:1] & {2{bist_cmd.wen}};
  assign ptr_bist_ren = bist_access[2:1] & {2{bist_cmd.ren}};
  assign ptr_bist_addr = {2{bist_cmd.addr[DIR_AW-1:0]}};
  assign ptr_bist_din = {2{{64{bist_cmd.data}}}};

  always_ff @(posedge clk or negedge bist_rst_n) begin
    if (!bist_rst_n) begin
      bist_fail <= '0;
    end else if (bist_cmd.run && !bist_started) begin
      bist_fail <= '0;
    end else begin
      bist_fail[0] <= bist_fail[0] || (bist_read_d2[0] && tag_read != {TAG_W{bist_expect_d2}});
      bist_fail[1] <= bist_fail[1] || (bist_read_d2[1] && pointer_read[0] != {64{bist_expect_d2}});
      bist_fail[2] <= bist_fail[2] || (bist_read_d2[2] && pointer_read[1] != {64{bist_expect_d2}});
    end
  end

  // invariants
  a_stall_alone : assert property (@(posedge clk) disable iff (!rst_n) !(fetch_valid && compare_stall));
  a_port_single : assert property (@(posedge clk) disable iff (!rst_n) !(issue && (info_req || result_pending)));
  a_release_closed : assert property (@(posedge clk) disable iff (!rst_n) (compare_done && is_release) |-> (live_now && tag_closed));

  for (genvar link = 0; link < LINKS; link++) begin : g_handshake_check
    a_request_held : assert property (@(posedge clk) disable iff (!rst_n) pending[link] |-> (hdr_req[link] == req_seen[link]));
  end

endmodule
