module evb_output
  import evb_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // completion queue
  input  logic                         cq_pop_valid,
  input  logic [CQ_W-1:0]              cq_pop_data,
  output logic                         cq_pop,

  // directory
  output logic                         info_req,
  output logic [DIR_AW-1:0]            info_index,
  input  logic                         info_valid,
  input  logic [TAG_W-1:0]             info_tag,
  input  logic [127:0]                 info_ptr,
  output logic                         rel_req,
  output logic [DIR_AW-1:0]            rel_index,
  input  logic                         rel_ack,

  // bank ports
  output logic [LINKS-1:0]             rd_open,
  output logic [LINKS-1:0][PTR_W-1:0]  rd_open_block,
  output logic [LINKS-1:0][LEN_W-1:0]  rd_open_words,
  output logic [LINKS-1:0]             rd_req,
  input  logic [LINKS-1:0][LEN_W-1:0]  rd_avail,
  input  logic [LINKS-1:0]             rd_complete,
  input  logic [LINKS-1:0]             rd_err,
  input  logic [LINKS-1:0][63:0]       rd_data,

  // event stream
  output logic [63:0]                  out_data,
  output logic                         out_valid,
  output logic                         out_last,
  output logic                         out_err,
  output logic [2:0]                   out_link,
  input  logic                         out_ready,

  // configuration
  input  logic                         evict_err,

  output logic                         cnt_event_out
);

  localparam int ENTRIES = READ_AHEAD_WORDS;
  localparam int OCCUPANCY_W = $clog2(ENTRIES + 1);
  localparam int TAG_BITS = 1 + 3 + BANK_AW;
  localparam int READ_STAGES = 5;

  // store entries kept from read-ahead, enough for in-order words between
  // request and beat, so the oldest unread word can always be read at full rate
  localparam int RESERVE = 8;

  // rd_avail is ignored for this many cycles after an open, because the bank
  // port shows the new fragment at most three cycles after rd_open and the
  // ready flag registers it once more
  localparam logic [2:0] OPEN_SETTLE = 3'd4;

  function automatic logic [LINKS-1:0] lowest(input logic [LINKS-1:0] bits);
    logic [LINKS-1:0] below;
    below[0] = 1'b0;
    for (int i = 1; i < LINKS; i++) begin
      below[i] = below[i-1] | bits[i-1];
    end
    return bits & ~below;
  endfunction

  function automatic logic [2:0] encode(input logic [LINKS-1:0] onehot);
    logic [2:0] index;
    index = '0;
    for (int i = 0; i < LINKS; i++) begin
      index = index | (onehot[i] ? 3'(i) : 3'd0);
    end
    return index;
  endfunction

  // write slot count, in step with the bank ports
  logic [2:0] slot_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count <= '0;
    end else begin
      slot_count <= slot_count + 3'd1;
    end
  end

  // event contexts, filled and retired in turn
  logic [1:0]                         context_busy;
  logic [1:0]                         context_ready;
  logic [1:0][DIR_AW-1:0]             context_index;
  logic [1:0]                         context_evicted;
  logic [1:0][47:0]                   context_header;
  logic [1:0][LINKS-1:0][PTR_W-1:0]   context_block;
  logic [1:0][LINKS-1:0][LEN_W-1:0]   context_words;
  logic [1:0][LINKS-1:0]              context_present;
  logic [1:0][LINKS-1:0]              context_unopened;
  logic [1:0][LINKS-1:0]              context_unread;
  logic [1:0]                         context_err;
  logic                               fill_sel;
  logic                               capture_sel;
  logic                               beat_sel;
  logic [1:0]                         retire;

  // completion queue pop and event read
  logic pop_take;
  logic pop_clk;

  assign pop_take = cq_pop_valid & ~cq_pop & ~context_busy[fill_sel];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cq_pop <= 1'b0;
      fill_sel <= 1'b0;
      capture_sel <= 1'b0;
    end else begin
      cq_pop <= pop_take;
      fill_sel <= fill_sel ^ pop_take;
      capture_sel <= capture_sel ^ info_valid;
    end
  end

  assign info_req = cq_pop;

  evb_clock_gate u_pop_gate (
    .clk        (clk),
    .enable     (pop_take),
    .test_enable(scan_en),
    .gated_clk  (pop_clk)
  );

  always_ff @(posedge pop_clk or negedge rst_n) begin
    if (!rst_n) begin
      info_index <= '0;
    end else begin
      info_index <= cq_pop_data[DIR_AW-1:0];
    end
  end

  // header beat formation from the tag and pointer words
  logic [DIR_AW-1:0]            capture_index;
  logic [23:0]                  capture_id;
  logic [LINKS-1:0][PTR_W-1:0]  capture_block;
  logic [LINKS-1:0][LEN_W-1:0]  capture_words;
  logic [LINKS-1:0]             capture_present;
  logic [LINKS-1:0]             capture_empty_err;

  assign capture_index = context_index[capture_sel];
  assign capture_id = {info_tag[TAG_ID_LSB +: 16], id_low(capture_index, info_tag[TAG_ID_LSB +: 16])};

  for (genvar i = 0; i < LINKS; i++) begin : g_pointer
    assign capture_block[i] = info_ptr[16*i +: PTR_W];
    assign capture_words[i] = info_ptr[16*i + PTR_W +: LEN_W];
    assign capture_present[i] = info_tag[TAG_BITMAP_LSB + i] & (capture_words[i] != '0);

    // a zero-length fragment that is no overflow carries its payload error in block bit 0
    assign capture_empty_err[i] = info_tag[TAG_BITMAP_LSB + i] & ~info_tag[TAG_ERR_LSB + i] & (capture_words[i] == '0) & capture_block[i][0];
  end

  // bank state
  logic [LINKS-1:0]             bank_active;
  logic [LINKS-1:0]             bank_owner;
  logic [LINKS-1:0][LEN_W-1:0]  bank_requested;
  logic [LINKS-1:0][2:0]        bank_settle;
  logic [LINKS-1:0]             bank_ready;
  logic [LINKS-1:0]             complete;
  logic [LINKS-1:0]             payload_err;
  logic [LINKS-1:0]             open_now;
  logic [LINKS-1:0]             open_sel;
  logic [LINKS-1:0]             issue_bank;
  logic [LINKS-1:0]             last_request;
  logic                         issue;

  for (genvar c = 0; c < 2; c++) begin : g_context
    logic context_pop;
    logic context_capture;
    logic context_pop_clk;
    logic context_capture_clk;
    logic [LINKS-1:0] opened;
    logic [LINKS-1:0] finished;
    logic [DIR_AW-1:0] index;
    logic evicted;
    logic [47:0] header;
    logic [LINKS-1:0][PTR_W-1:0] block;
    logic [LINKS-1:0][LEN_W-1:0] words;
    logic [LINKS-1:0] present;

    assign context_pop = pop_take & (fill_sel == c[0]);
    assign context_capture = info_valid & (capture_sel == c[0]);

    for (genvar i = 0; i < LINKS; i++) begin : g_link
      assign opened[i] = open_now[i] & (open_sel[i] == c[0]);
      assign finished[i] = issue_bank[i] & last_request[i] & (bank_owner[i] == c[0]);
    end

    evb_clock_gate u_pop_gate (
      .clk        (clk),
      .enable     (context_pop),
      .test_enable(scan_en),
      .gated_clk  (context_pop_clk)
    );

    always_ff @(posedge context_pop_clk or negedge rst_n) begin
      if (!rst_n) begin
        index <= '0;
        evicted <= 1'b0;
      end else begin
        index <= cq_pop_data[DIR_AW-1:0];
        evicted <= cq_pop_data[DIR_AW];
      end
    end

    assign context_index[c] = index;
    assign context_evicted[c] = evicted;

    evb_clock_gate u_capture_gate (
      .clk        (clk),
      .enable     (context_capture),
      .test_enable(scan_en),
      .gated_clk  (context_capture_clk)
    );

    always_ff @(posedge context_capture_clk or negedge rst_n) begin
      if (!rst_n) begin
        header <= '0;
        block <= '0;
        words <= '0;
        present <= '0;
      end else begin
        header <= {info_tag[TAG_ERR_LSB +: 8], info_tag[TAG_BITMAP_LSB +: 8], info_tag[TAG_FLAGS_LSB +: 8], capture_id};
        block <= capture_block;
        words <= capture_words;
        present <= capture_present;
      end
    end

    assign context_header[c] = header;
    assign context_block[c] = block;
    assign context_words[c] = words;
    assign context_present[c] = present;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        context_busy[c] <= 1'b0;
        context_ready[c] <= 1'b0;
        context_unopened[c] <= '0;
        context_unread[c] <= '0;
        context_err[c] <= 1'b0;
      end else begin
        context_busy[c] <= (context_busy[c] | context_pop) & ~retire[c];
        context_ready[c] <= (context_ready[c] | context_capture) & ~retire[c];
        if (context_capture) begin
          context_unopened[c] <= capture_present;
          context_unread[c] <= capture_present;
          context_err[c] <= |capture_empty_err;
        end else begin
          context_unopened[c] <= context_unopened[c] & ~opened;
          context_unread[c] <= context_unread[c] & ~finished;
          context_err[c] <= context_err[c] | (|(finished & payload_err & complete));
        end
      end
    end
  end

  // local copies of the bank port status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete <= '0;
      payload_err <= '0;
    end else begin
      complete <= rd_complete;
      payload_err <= rd_err;
    end
  end

  // fragment opens, the older event first on each bank
  logic [LINKS-1:0] want_old;
  logic [LINKS-1:0] want_new;

  assign want_old = context_ready[beat_sel] ? context_unopened[beat_sel] : '0;
  assign want_new = context_ready[~beat_sel] ? (context_unopened[~beat_sel] & ~context_unopened[beat_sel]) : '0;
  assign open_now = ~bank_active & (want_old | want_new);

  for (genvar i = 0; i < LINKS; i++) begin : g_open
    assign open_sel[i] = want_old[i] ? beat_sel : ~beat_sel;
  end

  // read selection
  logic [LINKS-1:0]       slot_block;
  logic [LINKS-1:0]       readable;
  logic [LINKS-1:0]       readable_old;
  logic [LINKS-1:0]       pick;
  logic                   cursor_sel;
  logic [2:0]             cursor_link;
  logic                   in_order;
  logic                   room;
  logic [OCCUPANCY_W-1:0] occupancy;
  logic [OCCUPANCY_W-1:0] ahead;
  logic [LINKS-1:0]       cursor_bank;

  for (genvar i = 0; i < LINKS; i++) begin : g_readable
    assign slot_block[i] = (slot_count + 3'd2) == 3'(i);
    assign readable[i] = bank_ready[i] & ~slot_block[i];
    assign last_request[i] = (bank_requested[i] + 1'b1) == rd_open_words[i];
    assign cursor_bank[i] = (cursor_link == 3'(i)) & (bank_owner[i] == cursor_sel);
  end

  // oldest readable word first, the cursor whenever it can be read
  assign readable_old = readable & ~(bank_owner ^ {LINKS{beat_sel}});
  assign pick = (readable_old != '0) ? lowest(readable_old) : lowest(readable);
  assign in_order = (pick & cursor_bank) != '0;

  // read-ahead is limited by the words held beyond the cursor rather than by
  // the whole store, because words behind the cursor always drain as beats
  always_comb begin
    if (in_order) begin
      room = occupancy < OCCUPANCY_W'(ENTRIES);
    end else begin
      room = (occupancy < OCCUPANCY_W'(ENTRIES)) & (ahead < OCCUPANCY_W'(ENTRIES - RESERVE));
    end
  end

  assign issue_bank = room ? pick : '0;
  assign issue = |issue_bank;

  // per bank request state
  for (genvar i = 0; i < LINKS; i++) begin : g_bank
    logic open_clk;
    logic count_clk;
    logic owner;
    logic [PTR_W-1:0] block;
    logic [LEN_W-1:0] words;
    logic [LEN_W-1:0] requested;
    logic stay_active;
    logic word_left;
    logic word_left_after;

    // rd_avail is compared as it arrives, for both outcomes of this cycle's
    // request, to keep the compare out of the read selection
    assign stay_active = bank_active[i] & ~(issue_bank[i] & last_request[i]);
    assign word_left = requested < rd_avail[i];
    assign word_left_after = (requested + 1'b1) < rd_avail[i];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_active[i] <= 1'b0;
        bank_settle[i] <= '0;
        bank_ready[i] <= 1'b0;
        rd_open[i] <= 1'b0;
      end else begin
        bank_active[i] <= open_now[i] | stay_active;
        if (open_now[i]) begin
          bank_settle[i] <= OPEN_SETTLE;
        end else if (bank_settle[i] != '0) begin
          bank_settle[i] <= bank_settle[i] - 3'd1;
        end
        bank_ready[i] <= ~open_now[i] & stay_active & (bank_settle[i] <= 3'd1) & (issue_bank[i] ? word_left_after : word_left);
        rd_open[i] <= open_now[i];
      end
    end

    evb_clock_gate u_open_gate (
      .clk        (clk),
      .enable     (open_now[i]),
      .test_enable(scan_en),
      .gated_clk  (open_clk)
    );

    always_ff @(posedge open_clk or negedge rst_n) begin
      if (!rst_n) begin
        owner <= 1'b0;
        block <= '0;
        words <= '0;
      end else begin
        owner <= open_sel[i];
        block <= context_block[open_sel[i]][i];
        words <= context_words[open_sel[i]][i];
      end
    end

    assign bank_owner[i] = owner;
    assign rd_open_block[i] = block;
    assign rd_open_words[i] = words;

    evb_clock_gate u_count_gate (
      .clk        (clk),
      .enable     (open_now[i] | issue_bank[i]),
      .test_enable(scan_en),
      .gated_clk  (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        requested <= '0;
      end else if (open_now[i]) begin
        requested <= '0;
      end else begin
        requested <= requested + 1'b1;
      end
    end

    assign bank_requested[i] = requested;
  end

  // request tags, in step with the returning words
  logic [TAG_BITS-1:0]                    issue_tag;
  logic [READ_STAGES-1:0]                 stage_valid;
  logic [READ_STAGES-2:0][TAG_BITS-1:0]   stage_tag;
  logic [63:0]                            return_data;

  always_comb begin
    issue_tag = '0;
    for (int i = 0; i < LINKS; i++) begin
      issue_tag = issue_tag | ({bank_owner[i], 3'(i), bank_requested[i][BANK_AW-1:0]} & {TAG_BITS{issue_bank[i]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_req <= '0;
      stage_valid <= '0;
      stage_tag <= '0;
    end else begin
      rd_req <= issue_bank;
      stage_valid <= {stage_valid[READ_STAGES-2:0], issue};
      stage_tag <= {stage_tag[READ_STAGES-3:0], issue_tag};
    end
  end

  // nothing but the OR of the eight buses sits before the store's group copies, since
  // the banks are spread over the whole length of the block
  assign return_data = rd_data[0] | rd_data[1] | rd_data[2] | rd_data[3] | rd_data[4] | rd_data[5] | rd_data[6] | rd_data[7];

  // read-ahead store
  logic                 beat_header;
  logic [2:0]           beat_link;
  logic [BANK_AW-1:0]   beat_word;
  logic [LEN_W-1:0]     beat_left;
  logic                 store_hit;
  logic [63:0]          store_data;
  logic                 take;
  logic                 consume;

  assign consume = take & ~beat_header;

  evb_output_store #(
    .TAG_BITS(TAG_BITS)
  ) u_store (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .arrive_valid(stage_valid[READ_STAGES-2]),
    .arrive_tag  (stage_tag[READ_STAGES-2]),
    .arrive_data (return_data),
    .write_valid (stage_valid[READ_STAGES-1]),
    .lookup_tag  ({beat_sel, beat_link, beat_word}),
    .consume     (consume),
    .hit         (store_hit),
    .hit_data    (store_data)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupancy <= '0;
    end else if (issue && !consume) begin
      occupancy <= occupancy + 1'b1;
    end else if (consume && !issue) begin
      occupancy <= occupancy - 1'b1;
    end
  end

  // cursor walk over the fragments in stream order
  logic                   cursor_done;
  logic                   step_sel;
  logic [2:0]             step_link;
  logic [OCCUPANCY_W-1:0] step_count;
  logic [OCCUPANCY_W-1:0] passed;
  logic [OCCUPANCY_W-1:0] ahead_base;
  logic                   read_ahead;
  logic [LINKS-1:0]       cursor_higher;

  always_comb begin
    for (int i = 0; i < LINKS; i++) begin
      cursor_higher[i] = context_present[cursor_sel][i] & (3'(i) > cursor_link);
    end
  end

  // absent links are skipped in one step, so the cursor leaves an event before
  // its last beat can be taken
  assign step_sel = (cursor_higher != '0) ? cursor_sel : ~cursor_sel;
  assign step_link = encode(lowest(cursor_higher));

  // the cursor enters the other context only from the oldest event, because
  // that context may still hold the event being sent
  assign cursor_done = context_ready[cursor_sel] & ~context_unread[cursor_sel][cursor_link] & ((step_sel == cursor_sel) | (cursor_sel == beat_sel));

  // words of the next fragment already read ahead, before this cycle's request
  always_comb begin
    step_count = '0;
    if (context_ready[step_sel] && context_present[step_sel][step_link]) begin
      if (!context_unread[step_sel][step_link]) begin
        step_count = OCCUPANCY_W'(context_words[step_sel][step_link]);
      end else if (bank_active[step_link] && bank_owner[step_link] == step_sel) begin
        step_count = OCCUPANCY_W'(bank_requested[step_link]);
      end
    end
  end

  // a read-ahead into the fragment the cursor moves to is behind it at once
  assign read_ahead = issue & ~in_order & ~(cursor_done & issue_bank[step_link] & (bank_owner[step_link] == step_sel));

  // the words passed are taken off a cycle late, which only holds back
  // read-ahead for that cycle
  assign ahead_base = ahead - passed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cursor_sel <= 1'b0;
      cursor_link <= '0;
      passed <= '0;
      ahead <= '0;
    end else begin
      if (cursor_done) begin
        {cursor_sel, cursor_link} <= {step_sel, step_link};
      end
      passed <= cursor_done ? step_count : '0;
      ahead <= read_ahead ? ahead_base + 1'b1 : ahead_base;
    end
  end

  // beat sequence
  logic [LINKS-1:0]   present;
  logic [LINKS-1:0]   higher;
  logic [LINKS-1:0]   first_link;
  logic [LINKS-1:0]   next_link;
  logic [LINKS-1:0]   enter_link;
  logic [LEN_W-1:0]   enter_words;
  logic               link_end;
  logic               final_beat;
  logic               available;
  logic               release_free;
  logic               loadable;
  logic               advance;
  logic               beat_clk;

  assign present = context_present[beat_sel];

  always_comb begin
    for (int i = 0; i < LINKS; i++) begin
      higher[i] = present[i] & (3'(i) > beat_link);
    end
  end

  assign first_link = lowest(present);
  assign next_link = lowest(higher);
  assign enter_link = beat_header ? first_link : next_link;
  assign link_end = beat_left == LEN_W'(1);
  assign final_beat = beat_header ? (present == '0) : (link_end & (higher == '0));
  assign available = beat_header ? context_ready[beat_sel] : store_hit;
  assign release_free = ~rel_req & ~(out_valid & out_last);
  assign loadable = available & (~final_beat | release_free);
  assign advance = ~out_valid | out_ready;
  assign take = advance & loadable;

  always_comb begin
    enter_words = '0;
    for (int i = 0; i < LINKS; i++) begin
      enter_words = enter_words | (context_words[beat_sel][i] & {LEN_W{enter_link[i]}});
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_retire
    assign retire[c] = take & final_beat & (beat_sel == c[0]);
  end

  // the gate also opens in reset, so that the beat state takes its reset value
  // in simulation even when rst_n starts low and never falls
  evb_clock_gate u_beat_gate (
    .clk        (clk),
    .enable     (take | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (beat_clk)
  );

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_sel <= 1'b0;
      beat_header <= 1'b1;
      beat_link <= '0;
      beat_word <= '0;
      beat_left <= '0;
    end else if (final_beat) begin
      beat_sel <= ~beat_sel;
      beat_header <= 1'b1;
    end else if (beat_header || link_end) begin
      beat_header <= 1'b0;
      beat_link <= encode(enter_link);
      beat_word <= '0;
      beat_left <= enter_words;
    end else begin
      beat_word <= beat_word + 1'b1;
      beat_left <= beat_left - 1'b1;
    end
  end

  // output register
  logic [63:0]        header_beat;
  logic [DIR_AW-1:0]  final_index;

  assign header_beat = {15'd0, context_evicted[beat_sel], context_header[beat_sel]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= loadable;
    end
  end

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
      out_link <= '0;
      out_last <= 1'b0;
      out_err <= 1'b0;
      final_index <= '0;
    end else begin
      out_data <= beat_header ? header_beat : store_data;
      out_link <= beat_header ? 3'd0 : beat_link;
      out_last <= final_beat;
      out_err <= final_beat & (context_err[beat_sel] | (evict_err & context_evicted[beat_sel]));
      final_index <= context_index[beat_sel];
    end
  end

  // entry release and event count
  logic last_transfer;
  logic release_clk;

  assign last_transfer = out_valid & out_ready & out_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rel_req <= 1'b0;
      cnt_event_out <= 1'b0;
    end else begin
      rel_req <= last_transfer | (rel_req & ~rel_ack);
      cnt_event_out <= last_transfer;
    end
  end

  evb_clock_gate u_release_gate (
    .clk        (clk),
    .enable     (last_transfer),
    .test_enable(scan_en),
    .gated_clk  (release_clk)
  );

  always_ff @(posedge release_clk or negedge rst_n) begin
    if (!rst_n) begin
      rel_index <= '0;
    end else begin
      rel_index <= final_index;
    end
  end

  // invariants
  a_write_slot : assert property (@(posedge clk) disable iff (!rst_n) !rd_req[slot_count + 3'd1]);
  a_one_read : assert property (@(posedge clk) disable iff (!rst_n) (rd_req & (rd_req - 1'b1)) == '0);
  a_last_complete : assert property (@(posedge clk) disable iff (!rst_n) (issue_bank & last_request & ~complete) == '0);
  a_info_expected : assert property (@(posedge clk) disable iff (!rst_n) !info_valid || (context_busy[capture_sel] && !context_ready[capture_sel]));
  a_info_closed : assert property (@(posedge clk) disable iff (!rst_n) !info_valid || info_tag[TAG_CLOSED_BIT]);
  a_occupancy : assert property (@(posedge clk) disable iff (!rst_n) occupancy <= OCCUPANCY_W'(ENTRIES));
  a_cursor_leaves : assert property (@(posedge clk) disable iff (!rst_n) !retire[cursor_sel] || (cursor_done && step_sel != cursor_sel));
  a_ahead : assert property (@(posedge clk) disable iff (!rst_n) passed <= ahead && ahead <= occupancy);
  a_release_once : assert property (@(posedge clk) disable iff (!rst_n) !(last_transfer && rel_req));

endmodule
