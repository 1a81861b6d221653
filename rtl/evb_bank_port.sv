module evb_bank_port
  import evb_pkg::*;
#(
  parameter int LINK = 0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                bist_rst_n,
  input  logic                scan_en,

  // ingress
  input  logic                wr_valid,
  input  logic [BANK_AW-1:0]  wr_addr,
  input  logic [63:0]         wr_data,
  output logic                wr_taken,
  output logic [BLOCK_AW-1:0] chain_block,
  input  logic [BLOCK_AW-1:0] chain_next,
  output logic                free_valid,
  output logic [BLOCK_AW-1:0] free_block,
  output logic [BLOCK_AW-1:0] status_block,
  input  logic                status_complete,
  input  logic                status_err,
  input  logic [LEN_W-1:0]    status_words,

  // output stage
  input  logic                rd_open,
  input  logic [PTR_W-1:0]    rd_open_block,
  input  logic [LEN_W-1:0]    rd_open_words,
  input  logic                rd_req,
  output logic [LEN_W-1:0]    rd_avail,
  output logic                rd_complete,
  output logic                rd_err,
  output logic [63:0]         rd_data,

  // mbist
  input  mbist_cmd_t          mbist_cmd,
  output logic                bist_fail,

  // macro
  output logic                sram_men,
  output logic                sram_wen,
  output logic                sram_ren,
  output logic [BANK_AW-1:0]  sram_addr,
  output logic [63:0]         sram_din,
  output logic [63:0]         sram_bm,
  input  logic [63:0]         sram_dout,
  output logic                sram_bist_en,
  output logic                sram_bist_men,
  output logic                sram_bist_wen,
  output logic                sram_bist_ren,
  output logic [BANK_AW-1:0]  sram_bist_addr,
  output logic [63:0]         sram_bist_din
);

  localparam logic [2:0] SLOT_BEFORE = 3'((LINK + 7) % 8);

  // write slot, in lock-step with the output stage
  logic [2:0] slot_count;
  logic       write_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count <= '0;
      write_slot <= 1'(LINK == 0);
    end else begin
      slot_count <= slot_count + 3'd1;
      write_slot <= slot_count == SLOT_BEFORE;
    end
  end

  assign wr_taken = write_slot && wr_valid;

  // open fragment
  logic                open_clock;
  logic [BLOCK_AW-1:0] open_block;
  logic [LEN_W-1:0]    open_words;

  evb_clock_gate u_open_gate (
    .clk        (clk),
    .enable     (rd_open),
    .test_enable(scan_en),
    .gated_clk  (open_clock)
  );

  always_ff @(posedge open_clock or negedge rst_n) begin
    if (!rst_n) begin
      open_block <= '0;
      open_words <= '0;
    end else begin
      open_block <= rd_open_block[BLOCK_AW-1:0];
      open_words <= rd_open_words;
    end
  end

  assign status_block = open_block;

  // the status is frozen once complete, because the first block can then be freed and start
  // another fragment while later blocks of this one are still being read
  logic             snapshot_clock;
  logic [LEN_W-1:0] words_seen;
  logic [LEN_W-1:0] avail_next;

  always_comb begin
    if (status_complete) begin
      avail_next = open_words;
    end else if (status_words == open_words) begin
      avail_next = open_words - LEN_W'(1);
    end else begin
      avail_next = status_words;
    end
  end

  evb_clock_gate u_snapshot_gate (
    .clk        (clk),
    .enable     (rd_open || !rd_complete),
    .test_enable(scan_en),
    .gated_clk  (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock or negedge rst_n) begin
    if (!rst_n) begin
      rd_avail <= '0;
      rd_complete <= 1'b0;
      rd_err <= 1'b0;
      words_seen <= '0;
    end else if (rd_open) begin
      rd_avail <= '0;
      rd_complete <= 1'b0;
      rd_err <= 1'b0;
      words_seen <= '0;
    end else if (open_words == '0) begin
      rd_complete <= 1'b1;
    end else begin
      rd_avail <= avail_next;
      rd_complete <= status_complete;
      rd_err <= status_err;
      words_seen <= status_words;
    end
  end

  // read cursor
  logic                cursor_clock;
  logic [BLOCK_AW-1:0] cursor_block;
  logic [LEN_W-1:0]    cursor_index;
  logic [LEN_W-1:0]    index_next;
  logic                owned;
  logic                zero_word;
  logic                block_step;
  logic                fragment_last;
  logic                step_release;
  logic                end_release;
  logic                hold_step;
  logic                hold_end;
  logic                release_now;
  logic [BLOCK_AW-1:0] release_now_block;
  logic                held;
  logic [BLOCK_AW-1:0] held_block;
  logic                held_release;
  logic [BLOCK_AW-1:0] word_block;

  // words past a truncation are not read, and their blocks were never allocated
  assign zero_word = rd_complete && cursor_index >= words_seen;
  assign block_step = cursor_index[WORD_AW-1:0] == '0 && cursor_index[LEN_W-1:WORD_AW] != '0 && !zero_word;
  assign chain_block = cursor_block;
  assign word_block = block_step ? chain_next : cursor_block;
  assign index_next = cursor_index + LEN_W'(1);
  assign fragment_last = index_next == open_words;

  // a block goes back once the cursor has stepped past it, because its link entry is read at that
  // step, and the last block at the last word; when both come in one request, the last one waits
  assign step_release = rd_req && block_step;
  assign end_release = rd_req && (zero_word ? owned : fragment_last);
  assign hold_end = step_release && end_release;

  // the first block is kept until the fragment is complete, so that its status entry is never
  // taken by a new fragment while this one still looks it up
  assign hold_step = step_release && cursor_index[LEN_W-1:WORD_AW] == (LEN_W-WORD_AW)'(1) && !rd_complete;

  assign release_now = (step_release && !hold_step) || (end_release && !hold_end);
  assign release_now_block = step_release ? cursor_block : word_block;
  assign held_release = held && rd_complete && !release_now;

  evb_clock_gate u_cursor_gate (
    .clk        (clk),
    .enable     (rd_open || rd_req),
    .test_enable(scan_en),
    .gated_clk  (cursor_clock)
  );

  always_ff @(posedge cursor_clock or negedge rst_n) begin
    if (!rst_n) begin
      cursor_block <= '0;
      cursor_index <= '0;
      owned <= 1'b0;
    end else if (rd_open) begin
      cursor_block <= rd_open_block[BLOCK_AW-1:0];
      cursor_index <= '0;
      owned <= rd_open_words != '0;
    end else begin
      cursor_block <= word_block;
      cursor_index <= index_next;
      owned <= !zero_word && !fragment_last;
    end
  end

  // read request register
  logic               request_clock;
  logic               release_clock;
  logic               read_valid;
  logic [BANK_AW-1:0] read_addr;

  evb_clock_gate u_request_gate (
    .clk        (clk),
    .enable     (rd_req),
    .test_enable(scan_en),
    .gated_clk  (request_clock)
  );

  always_ff @(posedge request_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_addr <= '0;
    end else begin
      read_addr <= {word_block, cursor_index[WORD_AW-1:0]};
    end
  end

  // block release
  logic held_clock;

  evb_clock_gate u_release_gate (
    .clk        (clk),
    .enable     (release_now || held_release),
    .test_enable(scan_en),
    .gated_clk  (release_clock)
  );

  always_ff @(posedge release_clock or negedge rst_n) begin
    if (!rst_n) begin
      free_block <= '0;
    end else begin
      free_block <= release_now ? release_now_block : held_block;
    end
  end

  evb_clock_gate u_held_gate (
    .clk        (clk),
    .enable     (hold_step || hold_end),
    .test_enable(scan_en),
    .gated_clk  (held_clock)
  );

  always_ff @(posedge held_clock or negedge rst_n) begin
    if (!rst_n) begin
      held_block <= '0;
    end else begin
      held_block <= hold_end ? word_block : cursor_block;
    end
  end

  // read pipeline
  logic read_pending;
  logic data_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      free_valid <= 1'b0;
      held <= 1'b0;
      read_pending <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      read_valid <= rd_req && !zero_word;
      free_valid <= release_now || held_release;
      held <= hold_step || hold_end || (held && !held_release);
      read_pending <= read_valid;
      data_valid <= read_pending;
    end
  end

  // the holding register of the ingress drives the write pins, so only the address passes a mux
  assign sram_wen = wr_taken;
  assign sram_ren = read_valid;
  assign sram_men = wr_taken || read_valid;
  assign sram_addr = write_slot ? wr_addr : read_addr;
  assign sram_din = wr_data;
  assign sram_bm = '1;

  // mbist command, registered at this end
  logic                 macro_active;
  logic                 test_running;
  logic                 command_clock;
  logic                 bist_enable;
  logic                 bist_men;
  logic                 bist_wen;
  logic                 bist_ren;
  logic [BANK_AW-1:0]   bist_addr;
  logic                 bist_data;
  logic                 bist_read;
  logic                 bist_check;
  logic                 bist_expect_read;
  logic                 bist_expect_check;

  assign macro_active = mbist_cmd.run && mbist_cmd.macro == MACRO_W'(LINK);

  // self-test registers, clocked during a test and while they still change after it
  logic test_load;
  logic test_clock;

  assign test_load = mbist_cmd.run || test_running || bist_enable || bist_read || bist_check
    || bist_expect_read != bist_data || bist_expect_check != bist_expect_read;

  evb_clock_gate u_test_gate (
    .clk        (clk),
    .enable     (test_load || !bist_rst_n),
    .test_enable(scan_en),
    .gated_clk  (test_clock)
  );

  a_test_gate : assert property (@(posedge clk) disable iff (!bist_rst_n)
    $past(test_load && !mbist_cmd.run && !test_running) |-> $changed({bist_enable, bist_read, bist_check, bist_expect_read, bist_expect_check}));

  always_ff @(posedge test_clock or negedge bist_rst_n) begin
    if (!bist_rst_n) begin
      bist_enable <= 1'b0;
      test_running <= 1'b0;
    end else begin
      bist_enable <= macro_active;
      test_running <= mbist_cmd.run;
    end
  end

  evb_clock_gate u_command_gate (
    .clk        (clk),
    .enable     (macro_active),
    .test_enable(scan_en),
    .gated_clk  (command_clock)
  );

  always_ff @(posedge command_clock or negedge bist_rst_n) begin
    if (!bist_rst_n) begin
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= '0;
      bist_data <= 1'b0;
    end else begin
      bist_men <= mbist_cmd.men;
      bist_wen <= mbist_cmd.wen;
      bist_ren <= mbist_cmd.ren;
      bist_addr <= mbist_cmd.addr;
      bist_data <= mbist_cmd.data;
    end
  end

  assign sram_bist_en = bist_enable;
  assign sram_bist_men = bist_men;
  assign sram_bist_wen = bist_wen;
  assign sram_bist_ren = bist_ren;
  assign sram_bist_addr = bist_addr;
  assign sram_bist_din = {64{bist_data}};

  // read register, shared with the self-test and reset only with it so that it still captures
  // while the datapath is held
  logic        read_clock;
  logic [63:0] read_word;

  evb_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (read_pending || bist_read),
    .test_enable(scan_en),
    .gated_clk  (read_clock)
  );

  always_ff @(posedge read_clock or negedge bist_rst_n) begin
    if (!bist_rst_n) begin
      read_word <= '0;
    end else begin
      read_word <= sram_dout;
    end
  end

  assign rd_data = read_word & {64{data_valid}};

  // mbist compare two cycles after the read
  always_ff @(posedge test_clock or negedge bist_rst_n) begin
    if (!bist_rst_n) begin
      bist_read <= 1'b0;
      bist_check <= 1'b0;
      bist_expect_read <= 1'b0;
      bist_expect_check <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      bist_read <= bist_enable && bist_men && bist_ren;
      bist_check <= bist_read;
      bist_expect_read <= bist_data;
      bist_expect_check <= bist_expect_read;
      if (mbist_cmd.run && !test_running) begin
        bist_fail <= 1'b0;
      end else if (bist_check && read_word != {64{bist_expect_check}}) begin
        bist_fail <= 1'b1;
      end
    end
  end

  // requests keep out of the write slot and within rd_avail
  assert property (@(posedge clk) disable iff (!rst_n) rd_req |-> slot_count != SLOT_BEFORE);
  assert property (@(posedge clk) disable iff (!rst_n) rd_req |-> cursor_index < rd_avail);
  assert property (@(posedge clk) disable iff (!rst_n) rd_open |-> !rd_req && !owned && !(held && !rd_complete));
  assert property (@(posedge clk) disable iff (!rst_n) (hold_step || hold_end) |-> !held);
  assert property (@(posedge clk) disable iff (!rst_n) rd_open |-> (rd_open_block >> BLOCK_AW) == '0);

endmodule
