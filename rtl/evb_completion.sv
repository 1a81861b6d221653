module evb_completion
  import evb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              bist_rst_n,
  input  logic              scan_en,

  input  logic              push,
  input  logic [CQ_W-1:0]   push_data,
  output logic              pop_valid,
  output logic [CQ_W-1:0]   pop_data,
  input  logic              pop,

  input  mbist_cmd_t        mbist_cmd,
  output logic              bist_fail,

  output logic              sram_men,
  output logic              sram_wen,
  output logic              sram_ren,
  output logic [DIR_AW-1:0] sram_addr,
  output logic [CQ_W-1:0]   sram_din,
  input  logic [CQ_W-1:0]   sram_dout,
  output logic              sram_bist_en,
  output logic              sram_bist_men,
  output logic              sram_bist_wen,
  output logic              sram_bist_ren,
  output logic [DIR_AW-1:0] sram_bist_addr,
  output logic [CQ_W-1:0]   sram_bist_din
);

  localparam int ENTRY_W = DIR_AW + 1;
  localparam int HEAD_DEPTH = 4;

  // head registers, oldest in slot 0
  logic [HEAD_DEPTH-1:0]              head_valid;
  logic [HEAD_DEPTH-1:0][ENTRY_W-1:0] head_entry;
  logic [HEAD_DEPTH-1:0]              shifted_valid;
  logic [HEAD_DEPTH-1:0][ENTRY_W-1:0] shifted_entry;
  logic [HEAD_DEPTH-1:0]              next_valid;
  logic [HEAD_DEPTH-1:0][ENTRY_W-1:0] next_entry;
  logic                               take;
  logic                               insert;
  logic [ENTRY_W-1:0]                 insert_entry;

  // macro side
  logic                write_pending;
  logic [DIR_AW-1:0]   write_addr;
  logic [ENTRY_W-1:0]  write_entry;
  logic [DIR_AW-1:0]   write_pointer;
  logic [DIR_AW-1:0]   read_pointer;
  logic [DIR_AW:0]     stored;
  logic                read_go;
  logic                read_d1;
  logic                read_d2;
  logic                room;
  logic                bypass;
  logic                to_sram;
  logic [CQ_W-1:0]     read_data;
  logic                bist_read_d1;

  assign take = pop && head_valid[0];

  // bypass only while nothing older sits in the macro or on its way out of it
  assign bypass = push && (stored == '0) && !read_d1 && !read_d2 && !shifted_valid[HEAD_DEPTH-1];
  assign to_sram = push && !bypass;

  assign insert = bypass || read_d2;
  assign insert_entry = bypass ? push_data[ENTRY_W-1:0] : read_data[ENTRY_W-1:0];

  always_comb begin
    if (take) begin
      shifted_valid = {1'b0, head_valid[HEAD_DEPTH-1:1]};
      shifted_entry = {{ENTRY_W{1'b0}}, head_entry[HEAD_DEPTH-1:1]};
    end else begin
      shifted_valid = head_valid;
      shifted_entry = head_entry;
    end

    next_valid = shifted_valid;
    next_entry = shifted_entry;
    for (int slot = 0; slot < HEAD_DEPTH; slot++) begin
      if (insert && !shifted_valid[slot] && (slot == 0 || shifted_valid[slot-1])) begin
        next_valid[slot] = 1'b1;
        next_entry[slot] = insert_entry;
      end
    end
  end

  logic head_clk;

  evb_clock_gate u_head_gate (
    .clk        (clk),
    .enable     (take || insert),
    .test_enable(scan_en),
    .gated_clk  (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= '0;
      head_entry <= '0;
    end else begin
      head_valid <= next_valid;
      head_entry <= next_entry;
    end
  end

  assign pop_valid = head_valid[0];
  assign pop_data = {{(CQ_W-ENTRY_W){1'b0}}, head_entry[0]};

  // a read starts only when a head slot is free for its data, counting the reads in flight. Four slots
  // cover the three cycles from read to head without looking at pop, and back-to-back pops see no gap.
  always_comb begin
    case ({read_d2, read_d1})
      2'b00:   room = !head_valid[HEAD_DEPTH-1];
      2'b11:   room = !head_valid[HEAD_DEPTH-3];
      default: room = !head_valid[HEAD_DEPTH-2];
    endcase
  end

  assign read_go = !write_pending && (stored != '0) && room;

  // write register
  logic write_clk;

  evb_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (to_sram),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_addr <= '0;
      write_entry <= '0;
      write_pointer <= '0;
    end else begin
      write_addr <= write_pointer;
      write_entry <= push_data[ENTRY_W-1:0];
      write_pointer <= write_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      read_pointer <= '0;
      stored <= '0;
      read_d1 <= 1'b0;
      read_d2 <= 1'b0;
    end else begin
      write_pending <= to_sram;
      if (read_go) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (to_sram && !read_go) begin
        stored <= stored + 1'b1;
      end else if (read_go && !to_sram) begin
        stored <= stored - 1'b1;
      end
      read_d1 <= read_go;
      read_d2 <= read_d1;
    end
  end

  assign sram_men = write_pending || read_go;
  assign sram_wen = write_pending;
  assign sram_ren = read_go;
  assign sram_addr = write_pending ? write_addr : read_pointer;
  assign sram_din = {{(CQ_W-ENTRY_W){1'b0}}, write_entry};

  // read register at the macro pins
  logic read_clk;

  evb_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (read_d1 || bist_read_d1),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk or negedge bist_rst_n) begin
    if (!bist_rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= sram_dout;
    end
  end

  // mbist local port
  mbist_cmd_t bist_cmd;
  logic       bist_active;
  logic       bist_access;
  logic       bist_started;
  logic       bist_expect_d1;
  logic       bist_read_d2;
  logic       bist_expect_d2;
  logic       bist_load;
  logic       bist_clk;

  // clocked only when a register of the port changes, as the command is still outside a test
  assign bist_load = {mbist_cmd, bist_cmd.run, bist_access && bist_cmd.ren, bist_cmd.data, bist_read_d1,
    bist_expect_d1} != {bist_cmd, bist_started, bist_read_d1, bist_expect_d1, bist_read_d2, bist_expect_d2};

  evb_clock_gate u_bist_gate (
    .clk        (clk),
    .enable     (bist_load || !bist_rst_n),
    .test_enable(scan_en),
    .gated_clk  (bist_clk)
  );

  a_bist_gate : assert property (@(posedge clk) disable iff (!bist_rst_n)
    $past(bist_load) |-> $changed({bist_cmd, bist_started, bist_read_d1, bist_expect_d1, bist_read_d2, bist_expect_d2}));

  always_ff @(posedge bist_clk or negedge bist_rst_n) begin
    if (!bist_rst_n) begin
      bist_cmd <= '0;
      bist_started <= 1'b0;
      bist_read_d1 <= 1'b0;
      bist_expect_d1 <= 1'b0;
      bist_read_d2 <= 1'b0;
      bist_expect_d2 <= 1'b0;
    end else begin
      bist_cmd <= mbist_cmd;
      bist_started <= bist_cmd.run;
      bist_read_d1 <= bist_access && bist_cmd.ren;
      bist_expect_d1 <= bist_cmd.data;
      bist_read_d2 <= bist_read_d1;
      bist_expect_d2 <= bist_expect_d1;
    end
  end

  assign bist_active = bist_cmd.run && bist_cmd.macro == MACRO_W'(MACRO_CQ);
  assign bist_access = bist_active && bist_cmd.men && !bist_cmd.addr[BANK_AW-1];

  assign sram_bist_en = bist_active;
  assign sram_bist_men = bist_access;
  assign sram_bist_wen = bist_access && bist_cmd.wen;
  assign sram_bist_ren = bist_access && bist_cmd.ren;
  assign sram_bist_addr = bist_cmd.addr[DIR_AW-1:0];
  assign sram_bist_din = {CQ_W{bist_cmd.data}};

  always_ff @(posedge clk or negedge bist_rst_n) begin
    if (!bist_rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_cmd.run && !bist_started) begin
      bist_fail <= 1'b0;
    end else if (bist_read_d2) begin
      bist_fail <= bist_fail || (read_data != {CQ_W{bist_expect_d2}});
    end
  end

  // invariants
  a_entry_only : assert property (@(posedge clk) disable iff (!rst_n) push |-> (push_data[CQ_W-1:ENTRY_W] == '0));
  a_no_overflow : assert property (@(posedge clk) disable iff (!rst_n) stored <= (DIR_AW+1)'(DIR_ENTRIES));
  a_read_has_room : assert property (@(posedge clk) disable iff (!rst_n) read_d2 |-> !shifted_valid[HEAD_DEPTH-1]);

endmodule
