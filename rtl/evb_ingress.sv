module evb_ingress
  import evb_pkg::*;
#(
  // verilator lint_off UNUSEDPARAM
  parameter int LINK = 0
  // verilator lint_on UNUSEDPARAM
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // link
  input  logic [7:0]          link_data,
  input  logic                link_k,
  input  logic                link_err,

  // header to directory
  output logic                hdr_req,
  output logic [23:0]         hdr_id,
  output logic [DIR_AW-1:0]   hdr_index,
  output logic [PTR_W-1:0]    hdr_block,
  output logic [LEN_W-1:0]    hdr_words,
  output logic [7:0]          hdr_flags,
  output logic                hdr_overflow,
  input  logic                hdr_done,
  input  logic                res_valid,
  input  logic                res_drop,

  // bank port
  output logic                wr_valid,
  output logic [BANK_AW-1:0]  wr_addr,
  output logic [63:0]         wr_data,
  input  logic                wr_taken,
  input  logic [BLOCK_AW-1:0] chain_block,
  output logic [BLOCK_AW-1:0] chain_next,
  input  logic                free_valid,
  input  logic [BLOCK_AW-1:0] free_block,
  input  logic [BLOCK_AW-1:0] status_block,
  output logic                status_complete,
  output logic                status_err,
  output logic [LEN_W-1:0]    status_words,

  // counter events
  output logic                cnt_fragment,
  output logic                cnt_overflow,
  output logic                cnt_payload_err,
  output logic                cnt_header_err
);

  localparam int BYTE_INDEX_W = $clog2(MAX_PAYLOAD_BYTES);
  localparam int COUNT_W = BLOCK_AW + 1;
  localparam int BLOCK_SHIFT = 3 + WORD_AW;

  typedef enum logic [1:0] {
    HUNT,
    HEADER,
    PAYLOAD,
    TAIL
  } frame_state_t;

  // link input register
  logic [7:0] rx_byte;
  logic       rx_k;
  logic       rx_err;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_byte <= '0;
      rx_k <= 1'b0;
      rx_err <= 1'b0;
    end else begin
      rx_byte <= link_data;
      rx_k <= link_k;
      rx_err <= link_err;
    end
  end

  // a character flagged by the decoder is never taken as SOF or EOF
  logic is_sof;
  logic is_eof;
  logic is_bad;

  assign is_sof = rx_k && !rx_err && rx_byte == K_SOF;
  assign is_eof = rx_k && !rx_err && rx_byte == K_EOF;
  assign is_bad = rx_k || rx_err;

  // directory handshake, registered on arrival
  logic done_seen;
  logic result_valid;
  logic result_drop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_seen <= 1'b0;
      result_valid <= 1'b0;
      result_drop <= 1'b0;
    end else begin
      done_seen <= hdr_done;
      result_valid <= res_valid;
      result_drop <= res_drop;
    end
  end

  // framing
  frame_state_t            frame_state;
  frame_state_t            frame_state_next;
  logic [2:0]              header_count;
  logic [47:0]             header_bytes;
  logic [2:0]              byte_lane;
  logic [BANK_AW-1:0]      word_index;
  logic [BYTE_INDEX_W-1:0] last_byte;
  logic                    in_header;
  logic                    in_payload;
  logic                    in_tail;

  assign in_header = frame_state == HEADER;
  assign in_payload = frame_state == PAYLOAD;
  assign in_tail = frame_state == TAIL;

  // header fields and checks
  logic [23:0]         header_id;
  logic [7:0]          header_flags;
  logic [15:0]         header_length;
  logic [LEN_W-1:0]    length_words;
  logic [COUNT_W-1:0]  length_blocks;
  logic [COUNT_W-1:0]  committed;
  logic                header_end;
  logic                header_busy;
  logic                empty_end;
  logic                too_long;
  logic                no_room;
  logic                overflow;
  logic                has_block;
  logic                report;
  logic                report_block;
  logic                queue_full;

  assign header_id = header_bytes[47:24];
  assign header_flags = header_bytes[23:16];
  assign header_length = header_bytes[15:0];

  assign length_words = header_length[3 +: LEN_W] + LEN_W'(|header_length[2:0]);
  assign length_blocks = header_length[BLOCK_SHIFT +: COUNT_W] + COUNT_W'(|header_length[BLOCK_SHIFT-1:0]);
  assign too_long = header_length > 16'(MAX_PAYLOAD_BYTES);

  // the length is complete two cycles before the header ends, so the room check is registered
  // while the reserved bytes pass; a block freed in that cycle counts for the next header
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow <= 1'b0;
      has_block <= 1'b0;
    end else begin
      overflow <= too_long || no_room;
      has_block <= !too_long && !no_room && header_length != '0;
    end
  end

  assign no_room = (COUNT_W+1)'(length_blocks) + (COUNT_W+1)'(committed) > (COUNT_W+1)'(FRAG_BLOCKS);

  assign header_end = in_header && !is_bad && header_count == 3'd7;
  assign header_busy = hdr_req != done_seen || queue_full;

  // a zero-length fragment is reported one cycle late, at its EOF position, so that a payload
  // error there can reach the output stage in block bit 0
  assign empty_end = in_tail && header_length == '0;
  assign report = (header_end && !header_busy && header_length != '0) || empty_end;
  assign report_block = report && has_block;

  // payload position
  logic last_byte_hit;
  logic payload_byte;
  logic word_end;
  logic fragment_end;
  logic fragment_fault;

  assign last_byte_hit = {word_index, byte_lane} == last_byte;
  assign payload_byte = in_payload && !is_bad;
  assign word_end = payload_byte && (byte_lane == 3'd7 || last_byte_hit);
  assign fragment_end = (in_payload && is_bad) || in_tail;
  assign fragment_fault = (in_payload && is_bad) || (in_tail && !is_eof);

  always_comb begin
    frame_state_next = frame_state;
    unique case (frame_state)
      HUNT: begin
        if (is_sof) begin
          frame_state_next = HEADER;
        end
      end
      HEADER: begin
        if (is_bad) begin
          frame_state_next = is_sof ? HEADER : HUNT;
        end else if (header_count == 3'd7) begin
          if (header_busy || overflow) begin
            frame_state_next = HUNT;
          end else if (header_length == '0) begin
            frame_state_next = TAIL;
          end else begin
            frame_state_next = PAYLOAD;
          end
        end
      end
      PAYLOAD: begin
        if (is_bad) begin
          frame_state_next = is_sof ? HEADER : HUNT;
        end else if (last_byte_hit) begin
          frame_state_next = TAIL;
        end
      end
      TAIL: begin
        frame_state_next = is_sof ? HEADER : HUNT;
      end
      default: begin
        frame_state_next = HUNT;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_state <= HUNT;
      header_count <= '0;
      byte_lane <= '0;
    end else begin
      frame_state <= frame_state_next;
      header_count <= (in_header && !is_bad) ? header_count + 3'd1 : '0;
      byte_lane <= (payload_byte && !word_end) ? byte_lane + 3'd1 : '0;
    end
  end

  // header byte capture
  logic header_shift;
  logic header_shift_clock;

  assign header_shift = in_header && !is_bad && header_count < 3'd6;

  evb_clock_gate u_header_shift_gate (
    .clk        (clk),
    .enable     (header_shift),
    .test_enable(scan_en),
    .gated_clk  (header_shift_clock)
  );

  always_ff @(posedge header_shift_clock or negedge rst_n) begin
    if (!rst_n) begin
      header_bytes <= '0;
    end else begin
      header_bytes <= {header_bytes[39:0], rx_byte};
    end
  end

  // free list, kept as blocks in use so that it resets to zero
  logic [FRAG_BLOCKS-1:0] used_blocks;
  logic [BLOCK_AW-1:0]    first_free;
  logic [FRAG_BLOCKS-1:0] first_free_mask;

  always_comb begin
    first_free = '0;
    for (int block = FRAG_BLOCKS - 1; block >= 0; block--) begin
      if (!used_blocks[block]) begin
        first_free = BLOCK_AW'(block);
      end
    end
  end

  assign first_free_mask = FRAG_BLOCKS'(1) << first_free;

  // header report
  logic                header_clock;
  logic [BLOCK_AW-1:0] header_block;

  evb_clock_gate u_header_gate (
    .clk        (clk),
    .enable     (report),
    .test_enable(scan_en),
    .gated_clk  (header_clock)
  );

  always_ff @(posedge header_clock or negedge rst_n) begin
    if (!rst_n) begin
      hdr_req <= 1'b0;
      hdr_id <= '0;
      hdr_index <= '0;
      hdr_flags <= '0;
      hdr_overflow <= 1'b0;
      hdr_words <= '0;
      header_block <= '0;
      last_byte <= '0;
    end else begin
      hdr_req <= !hdr_req;
      hdr_id <= header_id;
      hdr_index <= dir_hash(header_id);
      hdr_flags <= header_flags;
      hdr_overflow <= overflow;
      hdr_words <= overflow ? '0 : length_words;
      header_block <= has_block ? first_free : BLOCK_AW'(empty_end && fragment_fault);
      last_byte <= BYTE_INDEX_W'(header_length - 16'd1);
    end
  end

  assign hdr_block = PTR_W'(header_block);

  // fragments awaiting a verdict, oldest at queue_head
  logic [1:0]                  queue_valid;
  logic                        queue_head;
  logic [1:0][FRAG_BLOCKS-1:0] queue_blocks;
  logic [1:0][COUNT_W-1:0]     queue_count;
  logic                        push_slot;
  logic                        drop_now;

  assign queue_full = &queue_valid;
  assign push_slot = queue_valid[queue_head] ? !queue_head : queue_head;
  assign drop_now = result_valid && result_drop;

  // two fragment contexts, because the last words of one fragment can still be on their way to the
  // bank when the next header is reported
  logic                     arrival;
  logic                     storing;
  logic [1:0]               context_active;
  logic [1:0]               context_tracked;
  logic [1:0]               context_slot;
  logic [1:0][BLOCK_AW-1:0] context_first;
  logic [1:0][LEN_W-1:0]    context_count;
  logic [1:0]               context_err;
  logic [1:0]               context_drop;
  logic [1:0]               context_grant;
  logic [1:0]               context_taken;
  logic                     drop_arrival;

  assign drop_arrival = storing && context_drop[arrival];

  // word storage of the arriving fragment
  logic                store_now;
  logic                full_word;
  logic                store_full;
  logic                part_word;
  logic                new_block;
  logic                allocate;
  logic [BLOCK_AW-1:0] word_block;
  logic [BLOCK_AW-1:0] current_block;
  logic [BLOCK_AW-1:0] reserve_left;
  logic                reserve_return;
  logic                flush_pending;
  logic                flush_context;
  logic [2:0]          flush_lane;
  logic                flush;
  logic                holding_context;
  logic                cancel_holding;
  logic                cancel_flush;

  assign store_now = storing && !drop_arrival;
  assign full_word = word_end && byte_lane == 3'd7;
  assign store_full = store_now && full_word;
  assign part_word = word_end && byte_lane != 3'd7;
  assign new_block = word_index[WORD_AW-1:0] == '0 && word_index[BANK_AW-1:WORD_AW] != '0;
  assign allocate = store_now && word_end && new_block;
  assign word_block = allocate ? first_free : current_block;
  assign reserve_return = storing && (fragment_end || drop_arrival);
  assign cancel_holding = context_drop[holding_context];
  assign cancel_flush = context_drop[flush_context];
  assign flush = flush_pending && !cancel_flush && (!wr_valid || wr_taken);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival <= 1'b0;
      storing <= 1'b0;
      flush_pending <= 1'b0;
    end else begin
      arrival <= arrival ^ report_block;
      storing <= report_block || (storing && !fragment_end && !drop_arrival);
      flush_pending <= (store_now && part_word) || (flush_pending && !flush && !cancel_flush);
    end
  end

  logic flush_clock;
  logic block_clock;
  logic reserve_clock;
  logic index_clock;

  evb_clock_gate u_flush_gate (
    .clk        (clk),
    .enable     (store_now && part_word),
    .test_enable(scan_en),
    .gated_clk  (flush_clock)
  );

  always_ff @(posedge flush_clock or negedge rst_n) begin
    if (!rst_n) begin
      flush_context <= 1'b0;
      flush_lane <= '0;
    end else begin
      flush_context <= arrival;
      flush_lane <= byte_lane;
    end
  end

  evb_clock_gate u_block_gate (
    .clk        (clk),
    .enable     (report_block || allocate),
    .test_enable(scan_en),
    .gated_clk  (block_clock)
  );

  always_ff @(posedge block_clock or negedge rst_n) begin
    if (!rst_n) begin
      current_block <= '0;
    end else begin
      current_block <= first_free;
    end
  end

  evb_clock_gate u_reserve_gate (
    .clk        (clk),
    .enable     (report_block || allocate || reserve_return),
    .test_enable(scan_en),
    .gated_clk  (reserve_clock)
  );

  always_ff @(posedge reserve_clock or negedge rst_n) begin
    if (!rst_n) begin
      reserve_left <= '0;
    end else if (report_block) begin
      reserve_left <= BLOCK_AW'(length_blocks - COUNT_W'(1));
    end else if (allocate) begin
      reserve_left <= reserve_left - BLOCK_AW'(1);
    end else begin
      reserve_left <= '0;
    end
  end

  // a short last word does not advance the index, so that its flush still finds its address
  evb_clock_gate u_index_gate (
    .clk        (clk),
    .enable     (report || (payload_byte && byte_lane == 3'd7)),
    .test_enable(scan_en),
    .gated_clk  (index_clock)
  );

  always_ff @(posedge index_clock or negedge rst_n) begin
    if (!rst_n) begin
      word_index <= '0;
    end else if (report) begin
      word_index <= '0;
    end else begin
      word_index <= word_index + BANK_AW'(1);
    end
  end

  // word assembly, byte 7 goes straight to the holding register
  logic [6:0][7:0] lanes;

  for (genvar lane = 0; lane < 7; lane++) begin : g_lane
    logic       lane_clock;
    logic [7:0] lane_byte;

    evb_clock_gate u_lane_gate (
      .clk        (clk),
      .enable     (store_now && payload_byte && byte_lane == 3'(lane)),
      .test_enable(scan_en),
      .gated_clk  (lane_clock)
    );

    always_ff @(posedge lane_clock or negedge rst_n) begin
      if (!rst_n) begin
        lane_byte <= '0;
      end else begin
        lane_byte <= rx_byte;
      end
    end

    assign lanes[lane] = lane_byte;
  end

  // a short last word leaves the lanes with its unused bytes zero
  logic [63:0] word_data;

  always_comb begin
    word_data = {rx_byte, lanes};
    if (flush) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (3'(lane) > flush_lane) begin
          word_data[8*lane +: 8] = '0;
        end
      end
    end
  end

  // holding register
  logic holding_clock;

  evb_clock_gate u_holding_gate (
    .clk        (clk),
    .enable     (store_full || flush),
    .test_enable(scan_en),
    .gated_clk  (holding_clock)
  );

  always_ff @(posedge holding_clock or negedge rst_n) begin
    if (!rst_n) begin
      wr_addr <= '0;
      wr_data <= '0;
      holding_context <= 1'b0;
    end else begin
      wr_addr <= {flush ? current_block : word_block, word_index[WORD_AW-1:0]};
      wr_data <= word_data;
      holding_context <= flush ? flush_context : arrival;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= store_full || flush || (wr_valid && !wr_taken && !cancel_holding);
    end
  end

  // fragment contexts
  for (genvar index = 0; index < 2; index++) begin : g_context
    logic                context_clock;
    logic                load;
    logic                ended;
    logic                pending;
    logic                done;
    logic                active;
    logic                tracked;
    logic                slot;
    logic                err;
    logic [BLOCK_AW-1:0] first;
    logic [LEN_W-1:0]    count;

    assign load = report_block && arrival != 1'(index);
    assign context_taken[index] = wr_taken && holding_context == 1'(index) && active;
    assign context_drop[index] = drop_now && tracked && slot == queue_head;
    assign pending = (flush_pending && flush_context == 1'(index)) || (wr_valid && holding_context == 1'(index));
    assign done = active && ended && !pending && !context_drop[index];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        active <= 1'b0;
        tracked <= 1'b0;
        ended <= 1'b0;
        err <= 1'b0;
      end else if (load) begin
        active <= 1'b1;
        tracked <= 1'b1;
        ended <= 1'b0;
        err <= 1'b0;
      end else begin
        active <= active && !context_grant[index] && !context_drop[index];
        tracked <= tracked && !(result_valid && slot == queue_head);
        if (storing && arrival == 1'(index) && fragment_end) begin
          ended <= 1'b1;
          err <= fragment_fault;
        end
      end
    end

    evb_clock_gate u_context_gate (
      .clk        (clk),
      .enable     (load || context_taken[index]),
      .test_enable(scan_en),
      .gated_clk  (context_clock)
    );

    always_ff @(posedge context_clock or negedge rst_n) begin
      if (!rst_n) begin
        first <= '0;
        slot <= 1'b0;
        count <= '0;
      end else if (load) begin
        first <= first_free;
        slot <= push_slot;
        count <= '0;
      end else begin
        count <= count + LEN_W'(1);
      end
    end

    if (index == 0) begin : g_grant
      assign context_grant[index] = done;
    end else begin : g_grant
      assign context_grant[index] = done && !context_grant[0];
    end

    assign context_active[index] = active;
    assign context_tracked[index] = tracked;
    assign context_slot[index] = slot;
    assign context_first[index] = first;
    assign context_count[index] = count;
    assign context_err[index] = err;
  end

  // verdict queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= 1'b0;
    end else begin
      queue_head <= queue_head ^ result_valid;
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic                   slot_clock;
    logic                   slot_push;
    logic                   slot_grow;
    logic                   slot_valid;
    logic [FRAG_BLOCKS-1:0] slot_blocks;
    logic [COUNT_W-1:0]     slot_count;

    assign slot_push = report && push_slot == 1'(slot);
    assign slot_grow = allocate && context_tracked[arrival] && context_slot[arrival] == 1'(slot);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_valid <= 1'b0;
      end else begin
        slot_valid <= slot_push || (slot_valid && !(result_valid && queue_head == 1'(slot)));
      end
    end

    evb_clock_gate u_slot_gate (
      .clk        (clk),
      .enable     (slot_push || slot_grow),
      .test_enable(scan_en),
      .gated_clk  (slot_clock)
    );

    always_ff @(posedge slot_clock or negedge rst_n) begin
      if (!rst_n) begin
        slot_blocks <= '0;
        slot_count <= '0;
      end else if (slot_push) begin
        slot_blocks <= has_block ? first_free_mask : '0;
        slot_count <= COUNT_W'(has_block);
      end else begin
        slot_blocks <= slot_blocks | first_free_mask;
        slot_count <= slot_count + COUNT_W'(1);
      end
    end

    assign queue_valid[slot] = slot_valid;
    assign queue_blocks[slot] = slot_blocks;
    assign queue_count[slot] = slot_count;
  end

  // free list
  logic [FRAG_BLOCKS-1:0] take_mask;
  logic [FRAG_BLOCKS-1:0] return_mask;
  logic [FRAG_BLOCKS-1:0] drop_mask;
  logic                   free_clock;

  assign take_mask = (report_block || allocate) ? first_free_mask : '0;
  assign return_mask = free_valid ? FRAG_BLOCKS'(1) << free_block : '0;
  assign drop_mask = drop_now ? queue_blocks[queue_head] : '0;

  evb_clock_gate u_free_gate (
    .clk        (clk),
    .enable     (report_block || allocate || free_valid || drop_now),
    .test_enable(scan_en),
    .gated_clk  (free_clock)
  );

  always_ff @(posedge free_clock or negedge rst_n) begin
    if (!rst_n) begin
      used_blocks <= '0;
    end else begin
      used_blocks <= (used_blocks | take_mask) & ~return_mask & ~drop_mask;
    end
  end

  // blocks in use or reserved; a reservation is added one cycle after its header, which is safe
  // because the next header is at least nine cycles away
  logic [COUNT_W-1:0] reserved_new;
  logic [COUNT_W:0]   returned;
  logic               committed_clock;

  assign returned = (COUNT_W+1)'(free_valid)
                  + (drop_now ? (COUNT_W+1)'(queue_count[queue_head]) : '0)
                  + (reserve_return ? (COUNT_W+1)'(reserve_left) : '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved_new <= '0;
    end else begin
      reserved_new <= report_block ? length_blocks : '0;
    end
  end

  evb_clock_gate u_committed_gate (
    .clk        (clk),
    .enable     (returned != '0 || reserved_new != '0),
    .test_enable(scan_en),
    .gated_clk  (committed_clock)
  );

  always_ff @(posedge committed_clock or negedge rst_n) begin
    if (!rst_n) begin
      committed <= '0;
    end else begin
      committed <= COUNT_W'((COUNT_W+1)'(committed) + (COUNT_W+1)'(reserved_new) - returned);
    end
  end

  // link table and final status of completed fragments
  logic [FRAG_BLOCKS-1:0][BLOCK_AW-1:0] chain_table;
  logic [FRAG_BLOCKS-1:0]               table_err;
  logic [FRAG_BLOCKS-1:0][LEN_W-1:0]    table_words;
  logic                                 table_write;
  logic                                 table_context;
  logic [BLOCK_AW-1:0]                  table_index;

  assign table_write = |context_grant;
  assign table_context = !context_grant[0];
  assign table_index = context_first[table_context];

  for (genvar block = 0; block < FRAG_BLOCKS; block++) begin : g_block
    logic                chain_clock;
    logic                table_clock;
    logic [BLOCK_AW-1:0] chain_entry;
    logic                err_entry;
    logic [LEN_W-1:0]    words_entry;

    evb_clock_gate u_chain_gate (
      .clk        (clk),
      .enable     (allocate && current_block == BLOCK_AW'(block)),
      .test_enable(scan_en),
      .gated_clk  (chain_clock)
    );

    always_ff @(posedge chain_clock or negedge rst_n) begin
      if (!rst_n) begin
        chain_entry <= '0;
      end else begin
        chain_entry <= first_free;
      end
    end

    evb_clock_gate u_table_gate (
      .clk        (clk),
      .enable     (table_write && table_index == BLOCK_AW'(block)),
      .test_enable(scan_en),
      .gated_clk  (table_clock)
    );

    always_ff @(posedge table_clock or negedge rst_n) begin
      if (!rst_n) begin
        err_entry <= 1'b0;
        words_entry <= '0;
      end else begin
        err_entry <= context_err[table_context];
        words_entry <= context_count[table_context];
      end
    end

    assign chain_table[block] = chain_entry;
    assign table_err[block] = err_entry;
    assign table_words[block] = words_entry;
  end

  assign chain_next = chain_table[chain_block];

  // a fragment still open in a context is looked up there, so the table is written once, at completion
  logic [1:0] status_hit;

  assign status_hit[0] = context_active[0] && context_first[0] == status_block;
  assign status_hit[1] = context_active[1] && context_first[1] == status_block;
  assign status_complete = status_hit == '0;
  assign status_err = status_hit == '0 && table_err[status_block];

  always_comb begin
    if (status_hit[0]) begin
      status_words = context_count[0];
    end else if (status_hit[1]) begin
      status_words = context_count[1];
    end else begin
      status_words = table_words[status_block];
    end
  end

  // counter events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_fragment <= 1'b0;
      cnt_overflow <= 1'b0;
      cnt_payload_err <= 1'b0;
      cnt_header_err <= 1'b0;
    end else begin
      cnt_fragment <= report;
      cnt_overflow <= report && overflow;
      cnt_payload_err <= fragment_fault;
      cnt_header_err <= (in_header && is_bad) || (header_end && header_busy);
    end
  end

  // invariants
  assert property (@(posedge clk) disable iff (!rst_n) store_full |-> !wr_valid || wr_taken);
  assert property (@(posedge clk) disable iff (!rst_n) store_full |-> !flush_pending);
  assert property (@(posedge clk) disable iff (!rst_n) flush_pending |-> !report && !in_payload);
  assert property (@(posedge clk) disable iff (!rst_n) report_block |-> !context_active[!arrival]);
  assert property (@(posedge clk) disable iff (!rst_n) (report_block || allocate) |-> !used_blocks[first_free]);
  assert property (@(posedge clk) disable iff (!rst_n) allocate |-> reserve_left != '0);
  assert property (@(posedge clk) disable iff (!rst_n) free_valid |-> used_blocks[free_block]);
  assert property (@(posedge clk) disable iff (!rst_n) drop_now |-> (~used_blocks & queue_blocks[queue_head]) == '0);
  assert property (@(posedge clk) disable iff (!rst_n) result_valid |-> queue_valid[queue_head]);
  assert property (@(posedge clk) disable iff (!rst_n) wr_taken |-> wr_valid);
  assert property (@(posedge clk) disable iff (!rst_n) status_hit != 2'b11);
  assert property (@(posedge clk) disable iff (!rst_n) committed <= COUNT_W'(FRAG_BLOCKS));
  assert property (@(posedge clk) disable iff (!rst_n) empty_end |-> !header_busy);

endmodule
