module evb_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import evb_ref_pkg::*;
  import evb_stim_pkg::*;

  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_ABORT = 2;
  localparam int RESP_TIMEOUT = 3;

  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_BUSY = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;

  // bank of 4096 bytes in FRAG_BLOCKS = 16 blocks
  localparam int BLOCK_BYTES = 256;

  typedef struct {
    bit write;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [1:0] trans;
    logic [2:0] size;
    logic [2:0] burst;
    logic [3:0] prot;
    bit select;
    logic [31:0] rdata;
    int resp;
    int waits;
    longint c0;
    longint c1;
    longint sample_edge;
    longint end_edge;
  } ahb_op_t;

  // clocks
  localparam real CORE_PERIOD = 8.333;
  localparam real FAB_PERIOD = 10.0;

  real core_period;
  real fab_period;
  logic core_clk;
  logic fab_clk;

  // The half periods are constants, and +period_ns is only checked against them. With a delay read
  // at run time Verilator evaluated most registers of the design in its active region, as if a clock
  // could change twice in one time step, and that took a third of the run time.
  initial begin
    real requested;
    core_period = CORE_PERIOD;
    if ($value$plusargs("period_ns=%f", requested)
        && (requested < CORE_PERIOD - 0.0005 || requested > CORE_PERIOD + 0.0005)) begin
      $display("ERROR +period_ns=%0.4f, but the bench runs core_clk at %0.3f ns", requested, core_period);
      $display("BENCH FAIL");
      $finish;
    end
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  // core_clk edge n comes before the falling edge that ends cycle n, and never meets a fab_clk rising edge
  longint core_edges = 0;
  longint fab_edge = 0;

  always @(posedge core_clk) core_edges++;
  always @(posedge fab_clk) fab_edge = core_edges;

  // fab_clk starts off phase so the two edges seldom meet
  initial begin
    fab_period = FAB_PERIOD;
    fab_clk = 1'b0;
    #(1.3);
    forever #(FAB_PERIOD / 2.0) fab_clk = ~fab_clk;
  end

  // design under test
  logic        core_rst_n;
  logic [63:0] link_data;
  logic [7:0]  link_k;
  logic [7:0]  link_err;
  logic [63:0] out_data;
  logic        out_valid;
  logic        out_last;
  logic        out_err;
  logic [2:0]  out_link;
  logic        out_ready;
  logic        fab_rst_n;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst;
  logic [3:0]  ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        test_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic        mbist_en;
  logic        mbist_done;
  logic        mbist_fail;

  evb dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .link_data    (link_data),
    .link_k       (link_k),
    .link_err     (link_err),
    .out_data     (out_data),
    .out_valid    (out_valid),
    .out_last     (out_last),
    .out_err      (out_err),
    .out_link     (out_link),
    .out_ready    (out_ready),
    .fab_clk      (fab_clk),
    .fab_rst_n    (fab_rst_n),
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
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .mbist_en     (mbist_en),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail)
  );

  // bench state
  evb_ref_model model;
  evb_random rng;
  evb_random stall_rng;
  symbol_t link_queue[LINKS][$];
  ahb_op_t ahb_ops[$];
  event cycle_done;
  string test_name;
  longint unsigned seed;
  longint cycle;
  longint watchdog;
  int bench_errors;
  int bench_printed;

  // output monitor
  bit monitor_on;
  bit hold_check;
  int ready_mode;
  int ready_percent;
  ref_observed current;
  bit stalled;
  logic [63:0] held_data;
  logic held_last;
  logic held_err;
  logic [2:0] held_link;
  longint beat_first;
  longint window_start;
  longint window_end;
  longint window_beats;
  int quiet;
  logic [23:0] stall_id;
  int stall_beat;
  int stall_length;
  int stall_left;
  bit stall_armed;
  longint overflow_bits;
  longint arrival_bits;
  logic [63:0] header_beat[logic [23:0]];
  int headers_seen;
  longint header_seen[logic [23:0]];
  longint done_cycle[logic [23:0]];
  int done_count[logic [23:0]];
  bit header_evicted[logic [23:0]];
  bit last_err[logic [23:0]];
  longint last_loaded[logic [23:0]];
  logic [31:0] counter_value[COUNTERS];
  longint fragments_sent;

  // quiet-bus and self-test result checks
  bit ahb_active;
  int ahb_idle_run;
  int fab_cycles;
  int mbist_state;

  // random run
  logic [23:0] random_ids[$];
  int random_lengths[$];
  int links_finished;
  bit stall_running;

  initial begin
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng = new(seed);
    stall_rng = new(seed + 64'd77);
    model = new();
    model.verbose = $test$plusargs("verbose");
    cycle = 0;
    watchdog = 60000;
    bench_errors = 0;
    bench_printed = 0;
    monitor_on = 0;
    hold_check = 0;
    ready_mode = 0;
    ready_percent = 100;
    current = null;
    stalled = 0;
    held_data = '0;
    held_last = 0;
    held_err = 0;
    held_link = '0;
    beat_first = 0;
    window_start = -1;
    window_end = -1;
    window_beats = 0;
    quiet = 0;
    stall_id = '0;
    stall_beat = 0;
    stall_length = 0;
    stall_left = 0;
    stall_armed = 0;
    overflow_bits = 0;
    arrival_bits = 0;
    headers_seen = 0;
    fragments_sent = 0;
    links_finished = 0;
    stall_running = 0;
    foreach (counter_value[i]) counter_value[i] = '0;
    ahb_active = 0;
    ahb_idle_run = 0;
    fab_cycles = 0;
    mbist_state = -1;

    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    link_data = {LINKS{IDLE}};
    link_k = '1;
    link_err = '0;
    out_ready = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = TRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hburst = '0;
    ahb_hprot = 4'b0011;
    ahb_hwdata = '0;
    ahb_hready = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    mbist_en = 1'b0;
    model.hold = 1;

    // power-on reset
    // Every reset reaches the registers through a synchronizer, whose output never falls if it starts
    // low, so from a random start the registers behind a closed clock gate kept random contents. In
    // test mode the pins drive all registers directly, and their fall here resets them before any edge.
    #1ps;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    #1ps;
    test_mode = 1'b0;
  end

  function automatic void bench_fail(string text);
    bench_errors++;
    if (bench_printed < 40) $display("ERROR cycle %0d: %s", cycle, text);
    bench_printed++;
  endfunction

  function automatic bit links_empty();
    for (int l = 0; l < LINKS; l++) if (link_queue[l].size() > 0) return 0;
    return 1;
  endfunction

  // sample and drive on the falling edge of core_clk

  function automatic bit choose_ready();
    case (ready_mode)
      0: return 1;
      1: return 0;
      default: return stall_rng.chance(ready_percent);
    endcase
  endfunction

  function automatic void sample_outputs();
    bit valid = out_valid === 1'b1;
    bit ready;
    logic [23:0] id;

    if (hold_check && out_valid !== 1'b0) bench_fail($sformatf("out_valid is %b while the datapath is held", out_valid));

    if (!monitor_on) begin
      current = null;
      stalled = 0;
      out_ready = choose_ready();
      quiet = 0;
      return;
    end

    if (out_valid !== 1'b0 && out_valid !== 1'b1) bench_fail("out_valid is unknown");
    if (stalled) begin
      if (!valid || out_data !== held_data || out_last !== held_last || out_err !== held_err
          || out_link !== held_link) begin
        bench_fail($sformatf({"outputs changed while out_ready was low: valid %b data %016h last %b err %b ",
                              "link %0d, held data %016h last %b err %b link %0d"}, out_valid, out_data, out_last,
                             out_err, out_link, held_data, held_last, held_err, held_link));
      end
    end
    if (valid) begin
      if (!stalled) beat_first = cycle;
      if ($isunknown({out_data, out_last, out_err, out_link})) begin
        bench_fail($sformatf("unknown output with out_valid: data %016h last %b err %b link %b", out_data, out_last,
                             out_err, out_link));
      end
    end

    // out_ready held low for stall_length cycles from one chosen beat
    if (valid && stall_armed) begin
      id = current == null ? out_data[23:0] : current.beats[0][23:0];
      if (id == stall_id && (current == null ? 0 : current.beats.size()) == stall_beat) begin
        stall_armed = 0;
        stall_left = stall_length;
      end
    end
    ready = choose_ready();
    if (stall_left > 0) begin
      ready = 0;
      stall_left--;
    end
    out_ready = ready;

    if (valid && ready) begin
      if (current == null) begin
        current = new();
        current.header_cycle = beat_first;
        id = out_data[23:0];
        header_seen[id] = beat_first;
        header_evicted[id] = out_data[48];
        header_beat[id] = out_data;
        overflow_bits += $countones(out_data[47:40]);
        arrival_bits += $countones(out_data[39:32]);
        headers_seen++;
        if (out_link !== 3'd0) bench_fail($sformatf("out_link %0d on the header beat of %06h", out_link, id));
      end
      current.beats.push_back(out_data);
      current.links.push_back(out_link);
      if (out_last !== 1'b1 && out_err !== 1'b0) bench_fail("out_err set on a beat that is not the last");
      if (cycle >= window_start && cycle < window_end) window_beats++;
      if (out_last === 1'b1) begin
        current.err_last = out_err;
        current.last_cycle = cycle;
        current.last_edge = beat_first;
        model.observe(current);
        id = current.beats[0][23:0];
        done_cycle[id] = cycle;
        last_err[id] = out_err === 1'b1;
        last_loaded[id] = beat_first;
        if (done_count.exists(id)) done_count[id]++;
        else done_count[id] = 1;
        current = null;
      end
    end

    stalled = valid && !ready;
    held_data = out_data;
    held_last = out_last;
    held_err = out_err;
    held_link = out_link;
    if (valid || !links_empty()) quiet = 0;
    else quiet++;
  endfunction

  function automatic void drive_links();
    for (int l = 0; l < LINKS; l++) begin
      symbol_t s = IDLE_SYMBOL;
      if (link_queue[l].size() > 0) s = link_queue[l].pop_front();
      link_data[8*l+:8] = s.data;
      link_k[l] = s.k;
      link_err[l] = s.err;
      model.symbol(l, s.data, s.k, s.err, cycle);
    end
  endfunction

  always @(negedge core_clk) begin
    cycle = cycle + 1;
    if (cycle > watchdog) begin
      $display("ERROR cycle %0d: watchdog expired in test %s", cycle, test_name);
      $display("BENCH FAIL");
      $finish;
    end
    if (model != null) begin
      check_mbist_pins();
      sample_outputs();
      drive_links();
      model.tick(cycle);
    end
    ->cycle_done;
  end

  // an idle bus answers OKAY with hreadyout high, fabric reset included
  always @(negedge fab_clk) begin
    ahb_hready = ahb_hreadyout === 1'b0 ? 1'b0 : 1'b1;
    fab_cycles++;
    if (ahb_active) ahb_idle_run = 0;
    else ahb_idle_run++;
    if (fab_cycles > 3 && ahb_idle_run >= 2 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
      bench_fail($sformatf("idle AHB bus shows hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
  end

  // state -1 before the first reset, 0 cleared, 1 self-test running, 2 result held
  function automatic void check_mbist_pins();
    if (mbist_state > 0 && mbist_fail !== 1'b0) bench_fail($sformatf("mbist_fail is %b", mbist_fail));
    if (mbist_state == 0 && (mbist_done !== 1'b0 || mbist_fail !== 1'b0))
      bench_fail($sformatf("mbist_done %b and mbist_fail %b with no self-test run", mbist_done, mbist_fail));
    if (mbist_state == 2 && mbist_done !== 1'b1) bench_fail("mbist_done fell before a core reset");
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  task automatic wait_until(longint target);
    while (cycle < target) @(cycle_done);
  endtask

  task automatic wait_links();
    while (!links_empty()) @(cycle_done);
  endtask

  task automatic wait_quiet(int count = 100);
    @(cycle_done);
    while (quiet < count) @(cycle_done);
  endtask

  task automatic wait_header(logic [23:0] id, int limit, output longint seen);
    longint give_up = cycle + limit;
    while (!header_seen.exists(id) && cycle < give_up) @(cycle_done);
    if (header_seen.exists(id)) begin
      seen = header_seen[id];
    end else begin
      seen = -1;
      bench_fail($sformatf("no header beat for %06h within %0d cycles", id, limit));
    end
  endtask

  function automatic void push(int link, symbol_q_t q);
    foreach (q[i]) begin
      link_queue[link].push_back(q[i]);
      if (q[i].k && !q[i].err && q[i].data == SOF) fragments_sent++;
    end
  endfunction

  function automatic symbol_q_t fragment(logic [23:0] id, int length, logic [15:0] reserved = '0);
    symbol_q_t q;
    add_fragment(q, id, rng.byte_value(), length, rng, reserved);
    return q;
  endfunction

  function automatic symbol_q_t idles(int count);
    symbol_q_t q;
    add_idle(q, count);
    return q;
  endfunction

  function automatic void send(int link, logic [23:0] id, int length, int gap = 0);
    push(link, {idles(gap), fragment(id, length)});
  endfunction

  function automatic void send_event(logic [23:0] id, int length, logic [7:0] links = 8'hFF);
    for (int l = 0; l < LINKS; l++) if (links[l]) send(l, id, length);
  endfunction

  // AHB-Lite master, driven on the falling edge of fab_clk

  function automatic ahb_op_t ahb_op(bit write, logic [11:0] addr, logic [31:0] wdata = '0,
                                     logic [1:0] trans = TRANS_NONSEQ, logic [2:0] size = 3'b010,
                                     logic [2:0] burst = 3'b000, bit select = 1, logic [3:0] prot = 4'b0011);
    ahb_op_t op;
    op.write = write;
    op.addr = addr;
    op.wdata = wdata;
    op.trans = trans;
    op.size = size;
    op.burst = burst;
    op.prot = prot;
    op.select = select;
    op.rdata = '0;
    op.resp = RESP_TIMEOUT;
    op.waits = 0;
    op.c0 = 0;
    op.c1 = 0;
    op.sample_edge = 0;
    op.end_edge = 0;
    return op;
  endfunction

  function automatic void address_phase(int i);
    if (i < ahb_ops.size()) begin
      ahb_hsel = ahb_ops[i].select;
      ahb_haddr = ahb_ops[i].addr;
      ahb_htrans = ahb_ops[i].trans;
      ahb_hwrite = ahb_ops[i].write;
      ahb_hsize = ahb_ops[i].size;
      ahb_hburst = ahb_ops[i].burst;
      ahb_hprot = ahb_ops[i].prot;
      ahb_ops[i].c0 = cycle;
    end else begin
      ahb_hsel = 1'b0;
      ahb_htrans = TRANS_IDLE;
      ahb_hwrite = 1'b0;
      ahb_haddr = '0;
    end
  endfunction

  // runs ahb_ops back to back, each address phase in the data phase of the one before
  task automatic ahb_execute();
    ahb_active = 1;
    @(negedge fab_clk);
    address_phase(0);
    for (int i = 0; i < ahb_ops.size(); i++) begin
      bit error_first = 0;
      int waits = 0;
      @(negedge fab_clk);
      ahb_ops[i].sample_edge = fab_edge;
      ahb_hwdata = ahb_ops[i].wdata;
      address_phase(i + 1);
      forever begin
        if (fab_rst_n !== 1'b1) begin
          for (int j = i; j < ahb_ops.size(); j++) ahb_ops[j].resp = RESP_ABORT;
          address_phase(ahb_ops.size());
          ahb_active = 0;
          return;
        end
        if (ahb_hreadyout === 1'b1) break;
        error_first = ahb_hresp === 1'b1;
        waits++;
        if (waits > 400) begin
          bench_fail($sformatf("AHB access to %03h got no response", ahb_ops[i].addr));
          for (int j = i; j < ahb_ops.size(); j++) ahb_ops[j].resp = RESP_TIMEOUT;
          address_phase(ahb_ops.size());
          ahb_active = 0;
          return;
        end
        @(negedge fab_clk);
      end
      ahb_ops[i].rdata = ahb_hrdata;
      ahb_ops[i].waits = waits;
      ahb_ops[i].c1 = cycle;
      if (ahb_hresp === 1'b1) begin
        ahb_ops[i].resp = RESP_ERROR;
        if (!error_first) bench_fail($sformatf("ERROR for %03h without a first cycle with hreadyout low",
                                               ahb_ops[i].addr));
      end else if (ahb_hresp === 1'b0) begin
        ahb_ops[i].resp = RESP_OKAY;
      end else begin
        ahb_ops[i].resp = RESP_ERROR;
        bench_fail($sformatf("hresp unknown for %03h", ahb_ops[i].addr));
      end
    end
    ahb_active = 0;
  endtask

  task automatic ahb_single(ahb_op_t op, output ahb_op_t result);
    ahb_ops.delete();
    ahb_ops.push_back(op);
    ahb_execute();
    result = ahb_ops[0];
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data, output longint c0, output longint c1);
    ahb_op_t r;
    ahb_single(ahb_op(0, addr), r);
    data = r.rdata;
    c0 = r.c0;
    c1 = r.c1;
    if (r.resp != RESP_OKAY) bench_fail($sformatf("read of %03h answered %0d, expected OKAY", addr, r.resp));
    if ($isunknown(r.rdata)) bench_fail($sformatf("read of %03h returned unknown bits %h", addr, r.rdata));
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    ahb_op_t r;
    ahb_single(ahb_op(1, addr, data), r);
    if (r.resp != RESP_OKAY) bench_fail($sformatf("write of %03h answered %0d, expected OKAY", addr, r.resp));
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    longint c0;
    longint c1;
    reg_read(addr, data, c0, c1);
    if (data !== expected) bench_fail($sformatf("%s: %03h reads %08h, expected %08h", what, addr, data, expected));
  endtask

  function automatic logic [31:0] ctrl_value(bit enable, bit evict_err);
    return {30'd0, evict_err, enable};
  endfunction

  // The model learns the edges between which EVICT_ERR may change: after the fab_clk edge that samples the
  // address phase, and before the one that ends the data phase, half a fab_clk cycle after hreadyout is seen.
  task automatic write_ctrl(logic [31:0] value, output ahb_op_t r);
    ahb_single(ahb_op(1, REG_CTRL, value), r);
    if (r.resp != RESP_OKAY) begin
      bench_fail($sformatf("write of CTRL answered %0d, expected OKAY", r.resp));
      return;
    end
    @(posedge fab_clk);
    r.end_edge = core_edges;
    model.write_evict_err(value[1], r.sample_edge, r.end_edge + 1);
  endtask

  task automatic set_evict_err(bit value);
    ahb_op_t r;
    write_ctrl(ctrl_value(model.age_enable, value), r);
    reg_expect(REG_CTRL, ctrl_value(model.age_enable, value), "CTRL");
  endtask

  task automatic set_aging(bit enable, int tick, int limit);
    ahb_op_t r;
    write_ctrl(ctrl_value(enable, model.evict_err), r);
    reg_write(REG_AGE_TICK, 32'(tick));
    reg_write(REG_AGE_LIMIT, 32'(limit));
    model.set_config(enable, tick, limit, cycle);
    reg_expect(REG_CTRL, ctrl_value(enable, model.evict_err), "CTRL");
    reg_expect(REG_AGE_TICK, 32'(tick), "AGE_TICK");
    reg_expect(REG_AGE_LIMIT, 32'(limit), "AGE_LIMIT");
  endtask

  function automatic void expect_last_err(string name, logic [23:0] id, bit expected);
    if (!last_err.exists(id)) bench_fail($sformatf("%s: event %06h did not leave", name, id));
    else if (last_err[id] != expected)
      bench_fail($sformatf("%s: event %06h out_err %0b on its last beat, expected %0b", name, id, last_err[id],
                           expected));
  endfunction

  task automatic clear_counters();
    ahb_op_t r;
    ahb_single(ahb_op(1, REG_COUNTER_CLEAR, 32'h1), r);
    if (r.resp != RESP_OKAY) bench_fail("COUNTER_CLEAR write not OKAY");
    model.clear_counters(r.c0, r.c1);
  endtask

  task automatic check_counters();
    logic [31:0] data;
    longint c0;
    longint c1;
    for (int n = 0; n < COUNTERS; n++) begin
      reg_read(counter_address(n), data, c0, c1);
      counter_value[n] = data;
      void'(model.check_counter(n, data, c0, c1));
    end
  endtask

  // resets

  task automatic initial_reset();
    logic [31:0] data;
    longint c0;
    longint c1;
    longint released;
    repeat (6) @(cycle_done);
    hold_check = 1;
    repeat (6) @(negedge fab_clk);
    fab_rst_n = 1'b1;
    @(cycle_done);
    hold_check = 0;
    mbist_state = 0;
    core_rst_n = 1'b1;
    released = cycle;
    wait_until(released + 2);
    monitor_on = 1;
    wait_until(released + 6);
    model.hold = 0;
    repeat (20) begin
      reg_read(REG_STATUS, data, c0, c1);
      if (data[0] === 1'b1) break;
    end
    if (data !== 32'h1) bench_fail($sformatf("STATUS reads %08h after reset, expected core_ready", data));
  endtask

  // core_rst_n low for length cycles
  task automatic core_reset(int length, output longint asserted, output longint released);
    @(cycle_done);
    core_reset_assert(asserted);
    wait_cycles(length);
    core_reset_release(released);
  endtask

  // core_rst_n falls now, and the task returns two cycles later
  task automatic core_reset_assert(output longint asserted);
    core_rst_n = 1'b0;
    asserted = cycle;
    mbist_state = -1;
    model.hold = 1;
    monitor_on = 0;
    trim_links();
    wait_cycles(2);
    hold_check = 1;
    mbist_state = 0;
  endtask

  task automatic core_reset_release(output longint released);
    hold_check = 0;
    core_rst_n = 1'b1;
    released = cycle;
  endtask

  // drop every fragment that has not started, so nothing starts near a reset edge
  function automatic void trim_links();
    for (int l = 0; l < LINKS; l++) begin
      for (int i = 0; i < link_queue[l].size(); i++) begin
        if (link_queue[l][i].k && link_queue[l][i].data == SOF) begin
          while (link_queue[l].size() > i) void'(link_queue[l].pop_back());
          break;
        end
      end
    end
  endfunction

  task automatic after_core_reset(longint asserted, longint released);
    wait_until(released + 2);
    monitor_on = 1;
    wait_until(released + 6);
    model.core_reset(asserted, released + 6);
    model.hold = 0;
  endtask

  // end of a run

  task automatic end_checks();
    ready_mode = 0;
    wait_quiet(150);
    model.end_check(cycle);
    check_counters();
  endtask

  task automatic verdict();
    int total = bench_errors + model.errors;
    $display("SUMMARY test=%s seed=%0d cycles=%0d events=%0d evicted=%0d beats=%0d drops=%0d header_errors=%0d payload_errors=%0d overflow=%0d open=%0d errors=%0d",
             test_name, seed, cycle, model.events_out, model.evicted_out, model.beats_out, model.drops(),
             model.header_errors, model.payload_errors, model.overflows, model.open_events(), total);
    $display("FIGURE cycles %0d", cycle);
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  function automatic void expect_equal(string what, longint seen, longint expected);
    if (seen != expected) bench_fail($sformatf("%s is %0d, expected %0d", what, seen, expected));
  endfunction

  function automatic void expect_no_drops();
    expect_equal("dropped headers", model.drops(), 0);
    expect_equal("overflowed fragments", model.overflows, 0);
    expect_equal("header errors", model.header_errors, 0);
    expect_equal("payload errors", model.payload_errors, 0);
    expect_equal("open events", model.open_events(), 0);
    expect_equal("evicted events", model.evicted_out, 0);
  endfunction

  // workload

  task automatic test_workload();
    int groups = 84;
    int order[LINKS][8];
    logic [23:0] base = 24'h5C_0F00;
    longint start;
    longint counter_drops;
    longint model_drops;
    longint reported;
    longint dropped;

    for (int l = 0; l < LINKS; l++) begin
      logic [23:0] perm = rng.permutation();
      for (int s = 0; s < 8; s++) order[l][s] = int'(perm[3*s+:3]);
    end

    watchdog = cycle + longint'(groups) * 8 * 42 + 6000;
    for (int g = 0; g < groups; g++) begin
      for (int s = 0; s < 8; s++) begin
        for (int l = 0; l < LINKS; l++) push(l, fragment(base + 24'(g * 8 + order[l][s]), 32));
      end
    end
    start = cycle + 1;
    window_start = start + 60 * 42;
    window_end = window_start + 24192;
    wait_until(window_end + 8);
    end_checks();

    counter_drops = 0;
    reported = 0;
    for (int n = CNT_DROP_COLLISION; n <= CNT_HEADER_ERROR; n++) counter_drops += counter_value[n];
    for (int l = 0; l < LINKS; l++) reported += counter_value[CNT_FRAGMENTS + l];
    if (fragments_sent > reported) counter_drops += fragments_sent - reported;
    model_drops = model.drops() + model.header_errors + model.payload_errors + model.overflows
                  + model.lost_fragments();
    dropped = counter_drops > model_drops ? counter_drops : model_drops;
    expect_no_drops();
    $display("workload: %0d beats in the %0d-cycle window from cycle %0d, %0d fragments sent", window_beats,
             window_end - window_start, window_start, fragments_sent);
    $display("FIGURE workload_beats_per_kcycle %0d", window_beats * 1000 / (window_end - window_start));
    $display("FIGURE workload_dropped %0d", dropped);
    verdict();
  endtask

  // A zero-length fragment is reported a cycle after its header, so it is not merged with a normal header of the
  // same event that ends with it, and the event still leaves within 14 cycles.
  task automatic empty_header_latency(inout logic [23:0] id);
    for (int skew = -1; skew <= 1; skew++) begin
      int normal_wait = skew < 0 ? -skew : 0;
      int empty_wait = skew > 0 ? skew : 0;
      longint last_header;
      longint seen;
      send_event(id, 32, 8'h3F);
      wait_cycles(100);
      push(6, {idles(normal_wait), fragment(id, 32)});
      push(7, {idles(empty_wait), fragment(id, 0)});
      last_header = cycle + 9 + (normal_wait > empty_wait ? normal_wait : empty_wait);
      wait_header(id, 200, seen);
      if (seen >= 0) begin
        $display("latency: zero-length header %0d cycles after a normal one, header beat after %0d cycles", skew,
                 seen - last_header);
        if (seen - last_header > 14)
          bench_fail($sformatf("latency: event %06h header beat %0d cycles after its last header, at most 14", id,
                               seen - last_header));
      end
      wait_quiet(40);
      id++;
    end
  endtask

  // latency without contention

  task automatic test_latency();
    logic [23:0] id = 24'h1A_7000;
    int lengths[3] = '{0, 8, 64};
    logic [23:0] perm;

    watchdog = 20000;

    // one header completes the event
    for (int last = 0; last < LINKS; last++) begin
      send_event(id, 32, ~(8'h1 << last));
      wait_cycles(120);
      send(last, id, 32);
      wait_quiet(40);
      id++;
    end

    // eight headers ending together
    foreach (lengths[i]) begin
      send_event(id, lengths[i]);
      wait_quiet(40);
      id++;
    end

    // one cycle apart, rising, falling and shuffled
    for (int l = 0; l < LINKS; l++) send(l, id, 32, l);
    wait_quiet(40);
    id++;
    for (int l = 0; l < LINKS; l++) send(l, id, 32, 7 - l);
    wait_quiet(40);
    id++;
    perm = rng.permutation();
    for (int l = 0; l < LINKS; l++) send(l, id, 16, int'(perm[3*l+:3]));
    wait_quiet(40);
    id++;

    // two cycles apart and a pair one cycle apart after the rest
    for (int l = 0; l < LINKS; l++) send(l, id, 24, 2 * l);
    wait_quiet(40);
    id++;
    send_event(id, 40, 8'h3F);
    wait_cycles(100);
    send(6, id, 40);
    send(7, id, 40, 1);
    wait_quiet(40);
    id++;
    empty_header_latency(id);

    end_checks();
    expect_no_drops();
    expect_equal("events", model.events_out, id - 24'h1A_7000);
    $display("latency: %0d events, largest %0d cycles", model.latency_events, model.latency_max);
    $display("FIGURE latency_cycles %0d", model.latency_max);
    verdict();
  endtask

  // random order, distance, lengths and stalls

  function automatic int random_length();
    int r = rng.below(100);
    if (r < 15) return 0;
    if (r < 45) return rng.range(1, 40);
    if (r < 90) return rng.range(41, 256);
    return rng.range(257, 512);
  endfunction

  task automatic stall_pattern();
    while (stall_running) begin
      case (stall_rng.below(5))
        0: ready_mode = 0;
        1: begin
          ready_mode = 2;
          ready_percent = 70;
        end
        2: begin
          ready_mode = 2;
          ready_percent = 35;
        end
        3: ready_mode = 1;
        default: begin
          ready_mode = 2;
          ready_percent = 90;
        end
      endcase
      wait_cycles(stall_rng.range(40, 300));
    end
    ready_mode = 0;
  endtask

  task automatic random_link(int link, int windows);
    int previous = 32;
    for (int w = 0; w < windows; w++) begin
      logic [23:0] perm = rng.permutation();
      int order[$];
      for (int s = 0; s < 8; s++) if (perm[3*s+:3] < 3) order.push_back(int'(perm[3*s+:3]));

      // at most two windows in flight, so every bank has room
      if (w >= 2) begin
        for (int e = 3 * (w - 2); e < 3 * (w - 1); e++) begin
          while (!done_count.exists(random_ids[e])) @(cycle_done);
        end
      end

      foreach (order[k]) begin
        int e = 3 * w + order[k];
        int length = random_lengths[8*e+link];
        int gap = rng.chance(10) ? rng.range(100, 300) : rng.range(0, 30);

        // headers at least 42 cycles apart, as at full rate with 32-byte fragments
        if (previous + gap < 32) gap = 32 - previous;
        previous = length;
        while (link_queue[link].size() > 0) @(cycle_done);
        send(link, random_ids[e], length, gap);
      end
    end
    links_finished++;
  endtask

  task automatic test_random();
    logic [23:0] bases[3] = '{24'h01FFEC, 24'hABCDF0, 24'hFFFFEC};
    int per_base = 24;
    int windows;

    watchdog = 80000;
    foreach (bases[b]) begin
      for (int n = 0; n < per_base; n++) random_ids.push_back(bases[b] + 24'(n));
    end
    windows = random_ids.size() / 3;
    for (int e = 0; e < random_ids.size(); e++) begin
      for (int l = 0; l < LINKS; l++) random_lengths.push_back(random_length());
    end

    // events of neighbouring windows must not share an entry
    for (int e = 0; e < random_ids.size(); e++) begin
      for (int f = e + 1; f < random_ids.size() && f < e + 9; f++) begin
        if (entry_index(random_ids[e]) == entry_index(random_ids[f]))
          bench_fail($sformatf("bench ids %06h and %06h share an entry", random_ids[e], random_ids[f]));
      end
    end

    stall_running = 1;
    fork
      stall_pattern();
    join_none
    for (int l = 0; l < LINKS; l++) begin
      fork
        automatic int link = l;
        random_link(link, windows);
      join_none
    end
    while (links_finished < LINKS) @(cycle_done);
    stall_running = 0;
    wait_cycles(310);

    end_checks();
    expect_no_drops();
    foreach (random_ids[e]) begin
      if (!done_count.exists(random_ids[e]) || done_count[random_ids[e]] != 1)
        bench_fail($sformatf("event %06h was not sent exactly once", random_ids[e]));
    end
    verdict();
  endtask

  // collisions, duplicates, late headers and races on one entry

  task automatic test_collide();
    logic [23:0] a;
    logic [23:0] b;
    longint push_at;
    int offsets[8];
    int deltas[9] = '{-12, -8, -5, -3, -1, 1, 3, 6, 10};
    int pairs[4][3] = '{'{0, 1, 0}, '{2, 5, 0}, '{3, 4, 1}, '{7, 6, 2}};

    watchdog = 120000;

    // another id on an open entry
    a = id_at_index(8'h11, 16'h1234);
    b = id_at_index(8'h11, 16'h4321);
    send_event(a, 32, 8'h0F);
    wait_cycles(100);
    send(4, b, 48);
    wait_cycles(100);
    send_event(a, 32, 8'hF0);
    wait_quiet();

    // duplicate with a different payload
    a = id_at_index(8'h22, 16'h2222);
    send_event(a, 32, 8'h07);
    wait_cycles(100);
    send(1, a, 64);
    wait_cycles(100);
    send_event(a, 32, 8'hF8);
    wait_quiet();

    // late header and another id while the entry is closed
    ready_mode = 1;
    a = id_at_index(8'h33, 16'h3333);
    b = id_at_index(8'h33, 16'h5555);
    send_event(a, 32);
    wait_cycles(150);
    send(2, a, 16);
    wait_cycles(100);
    send(5, b, 16);
    wait_cycles(100);
    ready_mode = 0;
    wait_quiet();

    // the entry is free again once released
    send_event(b, 24);
    wait_quiet();

    // late header for an event already released opens a new one, finished here
    send_event(a, 8);
    wait_quiet();

    crowded_bursts(12);
    collide_return_reserve();
    collide_status_reserve();
    collide_duplicate_merge();
    collide_age_header_write();

    // fast aging from here on, so open entries show up as evicted events, with out_err
    set_aging(1, 15, 8);
    set_evict_err(1);

    // two ids for one free entry
    foreach (pairs[p]) begin
      send(pairs[p][0], id_at_index(8'h60 + 8'(p), 16'h0A00 + 16'(p)), 32);
      send(pairs[p][1], id_at_index(8'h60 + 8'(p), 16'h0B00 + 16'(p)), 32, pairs[p][2]);
    end
    wait_cycles(1200);
    wait_quiet();

    // headers racing the eviction of their entry, output stalled so the entries stay closed
    ready_mode = 1;
    wait_links();
    for (int t = 0; t < LINKS; t++) offsets[t] = 60 + 90 * t;
    for (int l = 0; l < LINKS; l++) begin
      int t = (l + 7) % 8;
      push(l, {fragment(id_at_index(8'h70 + 8'(l), 16'h6600), 32), idles(offsets[t] - 42),
               fragment(id_at_index(8'h70 + 8'(t), 16'h6600), 32)});
    end
    wait_cycles(1600);
    ready_mode = 0;
    wait_quiet();

    // headers racing the release of their entry
    // Each event is held stalled and then leaves in 33 straight cycles, so its last beat is known.
    foreach (deltas[j]) begin
      a = id_at_index(8'h80 + 8'(j), 16'h7700);
      ready_mode = 1;
      send_event(a, 32);
      wait_links();
      wait_cycles(30);
      ready_mode = 0;
      push_at = cycle + 33 + deltas[j] - 9;
      wait_until(push_at);
      send(5, a, 32);
      wait_quiet(60);
    end
    wait_cycles(1000);
    wait_quiet();
    model.flush();
    model.resolve_all(0);

    end_checks();
    if (model.verdict_count[V_COLLISION] < 2) bench_fail("collide: fewer than two collisions seen");
    if (model.verdict_count[V_DUPLICATE] < 1) bench_fail("collide: no duplicate seen");
    if (model.verdict_count[V_LATE] < 1) bench_fail("collide: no late header seen");
    $display("collide: %0d collisions, %0d duplicates, %0d late, %0d races, %0d evicted",
             model.verdict_count[V_COLLISION], model.verdict_count[V_DUPLICATE], model.verdict_count[V_LATE],
             model.verdict_count[V_RACE], model.evicted_out);
    verdict();
  endtask

  // Three short fragments back to back on every link while all links contend for the directory. The first
  // opens an event, the second duplicates it or collides with it, and the third opens another. The third may
  // be discarded as a header error, so it is sent again before the other links complete either event.
  task automatic crowded_bursts(int rounds);
    logic [31:0] start_count[3];
    logic [31:0] end_count[3];
    int names[3] = '{CNT_HEADER_ERROR, CNT_DROP_DUPLICATE, CNT_DROP_COLLISION};
    longint c0;
    longint c1;

    foreach (names[i]) reg_read(counter_address(names[i]), start_count[i], c0, c1);
    for (int r = 0; r < rounds; r++) begin
      logic [23:0] base = 24'hC5_0000 + 24'(r << 8);
      int first_length = rng.range(1, 8);
      int second_length = rng.range(1, 8);
      symbol_q_t third[LINKS];

      // one length per round for the first two so that their headers contend, and in half of the rounds
      // the first goes alone and the other two follow with one-byte payloads
      for (int l = 0; l < LINKS; l++) begin
        logic [23:0] first = base + 24'(l);
        logic [23:0] second = r % 2 == 0 ? first : id_at_index(entry_index(first), first[23:8] ^ 16'h5A5A);
        if (r % 4 < 2) begin
          third[l] = fragment(base + 24'(LINKS + l), rng.range(1, 8));
          push(l, {idles(rng.below(4)), fragment(first, first_length), fragment(second, second_length), third[l]});
        end else begin
          third[l] = fragment(base + 24'(LINKS + l), rng.range(1, 2));
          push(l, {idles(rng.below(4)), fragment(first, first_length), idles(40), idles(rng.below(2)),
                   fragment(second, 1), third[l]});
        end
      end
      wait_links();
      wait_cycles(20);

      for (int l = 0; l < LINKS; l++) begin
        push(l, {third[l], idles(20)});
        for (int k = 1; k < LINKS; k++) send(l, base + 24'(LINKS + (l + k) % LINKS), 16);
        for (int k = 1; k < LINKS; k++) send(l, base + 24'((l + k) % LINKS), 16);
      end
      wait_quiet();
    end
    foreach (names[i]) reg_read(counter_address(names[i]), end_count[i], c0, c1);
    $display("collide: crowded bursts gave %0d header errors, %0d duplicates, %0d collisions",
             end_count[0] - start_count[0], end_count[1] - start_count[1], end_count[2] - start_count[2]);
  endtask

  // protocol model counterexamples

  task automatic read_counter(int n, output longint value);
    logic [31:0] data;
    longint c0;
    longint c1;
    reg_read(counter_address(n), data, c0, c1);
    value = data;
  endtask

  function automatic void distinct_entries(string name, logic [23:0] ids[$]);
    logic [23:0] owner[logic [7:0]];
    foreach (ids[i]) begin
      logic [7:0] index = entry_index(ids[i]);
      if (owner.exists(index))
        bench_fail($sformatf("%s: bench ids %06h and %06h share entry %02h", name, owner[index], ids[i], index));
      owner[index] = ids[i];
    end
  endfunction

  function automatic void stall_at(logic [23:0] id, int beat, int length);
    stall_id = id;
    stall_beat = beat;
    stall_length = length;
    stall_left = 0;
    stall_armed = length > 0;
  endfunction

  task automatic case_start(output longint overflows, output longint bits);
    read_counter(CNT_OVERFLOW, overflows);
    bits = overflow_bits;
  endtask

  // OVERFLOW against the overflow masks, then a full bank on every link used must fit
  task automatic case_end(string name, longint overflows, longint bits, logic [23:0] id, logic [7:0] links);
    longint now;
    wait_quiet();
    read_counter(CNT_OVERFLOW, now);
    $display("%s: %0d fragments reported with zero length for lack of room", name, now - overflows);
    expect_equal($sformatf("%s: OVERFLOW increase against overflow mask bits", name), now - overflows,
                 overflow_bits - bits);
    for (int l = 0; l < LINKS; l++) send(l, id, links[l] ? MAX_LENGTH : 8);
    wait_quiet();
    if (!header_beat.exists(id)) bench_fail($sformatf("%s: full-bank event %06h did not leave", name, id));
    else if (header_beat[id][47:40] != '0)
      bench_fail($sformatf("%s: full-bank event %06h overflow mask %02h", name, id, header_beat[id][47:40]));
  endtask

  // Link 0 has four free blocks and A takes three of them, so B's second block can only be one that A gives
  // back while it streams. Sizes count blocks of 256 bytes.
  task automatic collide_return_reserve();
    logic [23:0] base = 24'hD1_0000;
    logic [23:0] filler = 24'hD1_0080;
    int fillers = MAX_LENGTH / BLOCK_BYTES - 4;
    int beats = BLOCK_BYTES / 8;
    logic [23:0] ids[$];
    longint overflows;
    longint bits;

    for (int i = 0; i < beats + 1; i++) ids.push_back(base + 24'(i));
    for (int i = 0; i < fillers; i++) ids.push_back(filler + 24'(i));
    distinct_entries("collide_return_reserve", ids);
    set_aging(0, 'h3FF, 'h40);
    case_start(overflows, bits);
    for (int i = 0; i < fillers; i++) send(0, filler + 24'(i), 128);
    wait_links();

    // every fourth beat of A's second block on link 0, stalls of 1 to 64 cycles
    for (int k = 0; k < beats / 4; k++) begin
      logic [23:0] a = base + 24'(2 * k);
      stall_at(a, 1 + beats + 4 * k, 1 + 63 * k / (beats / 4 - 1));
      for (int l = 1; l < LINKS; l++) send(l, a, 8);
      wait_links();
      push(0, {fragment(a, 3 * BLOCK_BYTES), fragment(a + 1, 2 * BLOCK_BYTES)});
      for (int l = 1; l < LINKS; l++) send(l, a + 1, 8);
      wait_quiet();
    end

    for (int i = 0; i < fillers; i++) begin
      for (int l = 1; l < LINKS; l++) send(l, filler + 24'(i), 8);
    end
    case_end("collide_return_reserve", overflows, bits, base + 24'(beats), 8'h01);
  endtask

  // link 0 has two free blocks and A takes both, so B needs A's first block, which A keeps until complete
  task automatic collide_status_reserve();
    logic [23:0] base = 24'hD2_0000;
    logic [23:0] filler = 24'hD2_0080;
    int fillers = MAX_LENGTH / BLOCK_BYTES - 2;
    logic [23:0] ids[$];
    longint overflows;
    longint bits;

    for (int i = 0; i < 19; i++) ids.push_back(base + 24'(i));
    for (int i = 0; i < fillers; i++) ids.push_back(filler + 24'(i));
    distinct_entries("collide_status_reserve", ids);
    case_start(overflows, bits);
    for (int i = 0; i < fillers; i++) send(0, filler + 24'(i), 128);
    wait_links();

    for (int k = 0; k <= 8; k++) begin
      logic [23:0] a = base + 24'(2 * k);
      stall_at(a, 1, 4 * k);
      for (int l = 1; l < LINKS; l++) send(l, a, 8);
      wait_links();
      push(0, {fragment(a, 2 * BLOCK_BYTES), fragment(a + 1, 128)});
      for (int l = 1; l < LINKS; l++) send(l, a + 1, 8);
      wait_quiet();
    end

    for (int i = 0; i < fillers; i++) begin
      for (int l = 1; l < LINKS; l++) send(l, filler + 24'(i), 8);
    end
    case_end("collide_status_reserve", overflows, bits, base + 24'd18, 8'h01);
  endtask

  // link 0's duplicate and link 1's header of A end their headers together, with a skew of -2 to 2 cycles
  task automatic collide_duplicate_merge();
    logic [23:0] base = 24'hD4_0000;
    longint overflows;
    longint bits;
    longint duplicates;
    longint now;

    case_start(overflows, bits);
    read_counter(CNT_DROP_DUPLICATE, duplicates);
    for (int k = 0; k < 5; k++) begin
      logic [23:0] a = base + 24'(k);
      push(0, {fragment(a, 64), fragment(a, 64)});
      push(1, {idles(74 + k - 2), fragment(a, 64)});
      wait_links();
      for (int l = 2; l < LINKS; l++) send(l, a, 64);
      wait_quiet();
    end
    read_counter(CNT_DROP_DUPLICATE, now);
    expect_equal("collide_duplicate_merge: DROP_DUPLICATE increase", now - duplicates, 5);
    case_end("collide_duplicate_merge", overflows, bits, base + 24'd8, 8'hFF);
  endtask

  // The scan evicts and writes on almost every pass while link 1's header follows link 0's by 0 to 6 cycles.
  // The output is stalled meanwhile, so a header after an eviction always finds its entry closed.
  task automatic collide_age_header_write();
    logic [23:0] base = 24'hD3_0000;
    logic [23:0] filler = 24'hD3_0080;
    logic [23:0] ids[$];
    int counted[] = '{CNT_DROP_LATE, CNT_DROP_DUPLICATE, CNT_DROP_COLLISION, CNT_FRAGMENTS, CNT_FRAGMENTS + 1,
                      CNT_FRAGMENTS + 2, CNT_FRAGMENTS + 3, CNT_FRAGMENTS + 4, CNT_FRAGMENTS + 5,
                      CNT_FRAGMENTS + 6, CNT_FRAGMENTS + 7};
    longint start_count[];
    longint end_count[];
    longint start_bits;
    longint reported;
    longint accounted;
    longint overflows;
    longint bits;

    for (int i = 0; i < 15; i++) ids.push_back(base + 24'(i));
    for (int i = 0; i < 10; i++) ids.push_back(filler + 24'(i));
    distinct_entries("collide_age_header_write", ids);
    start_count = new[counted.size()];
    end_count = new[counted.size()];
    case_start(overflows, bits);
    foreach (counted[i]) read_counter(counted[i], start_count[i]);
    start_bits = arrival_bits;
    set_aging(1, 0, 1);
    for (int i = 0; i < 10; i++) send(0, filler + 24'(i), 16);
    wait_links();

    for (int k = 0; k < 14; k++) begin
      logic [23:0] a = base + 24'(k);
      int skew = k % 7;
      ready_mode = 1;
      while (cycle % 2 != k / 7) @(cycle_done);
      push(0, fragment(a, 16));
      push(1, {idles(skew), fragment(a, 16)});
      for (int l = 2; l < LINKS; l++) push(l, {idles(skew + 2), fragment(a, 16)});
      wait_links();
      wait_cycles(60);
      ready_mode = 0;
      wait_quiet(40);
    end

    // fillers finish on the other links as second copies, which the scan evicts too
    for (int i = 0; i < 10; i++) begin
      for (int l = 1; l < LINKS; l++) send(l, filler + 24'(i), 16);
    end
    wait_links();
    wait_quiet(700);
    set_aging(1, 'h3FF, 'h40);
    model.flush();
    expect_equal("collide_age_header_write: events still open", model.open_events(), 0);

    foreach (counted[i]) read_counter(counted[i], end_count[i]);
    reported = 0;
    for (int i = 3; i < counted.size(); i++) reported += end_count[i] - start_count[i];
    accounted = arrival_bits - start_bits;
    for (int i = 0; i < 3; i++) accounted += end_count[i] - start_count[i];
    expect_equal("collide_age_header_write: headers in arrival masks or dropped", accounted, reported);
    case_end("collide_age_header_write", overflows, bits, base + 24'd14, 8'hFF);
  endtask

  // aging

  task automatic test_aging();
    logic [23:0] id;
    logic [23:0] e3;
    logic [23:0] e4;
    logic [23:0] e5;
    longint sent_at;
    longint seen;
    longint enabled_at;
    int headers_before;

    watchdog = 30000;
    set_aging(1, 15, 8);

    // eviction time with the output free
    for (int trial = 0; trial < 3; trial++) begin
      id = id_at_index(8'h40 + 8'(trial), 16'h4000);
      wait_cycles(37 * trial + 5);
      send_event(id, 32, 8'((2 << trial) - 1));
      sent_at = cycle + 9;
      wait_header(id, 2000, seen);
      if (seen >= 0) begin
        if (seen - sent_at > model.evict_max_quiet() + 20)
          bench_fail($sformatf("event %06h evicted %0d cycles after allocation, limit %0d", id, seen - sent_at,
                               model.evict_max_quiet()));
        if (header_evicted[id] !== 1'b1) bench_fail($sformatf("event %06h left without the evicted bit", id));
        $display("aging: event %06h evicted after %0d cycles (bounds %0d to %0d)", id, seen - sent_at,
                 model.evict_min(), model.evict_max_quiet());
      end
      wait_quiet();
    end

    // no eviction while AGE_ENABLE is clear
    set_aging(0, 15, 8);
    id = id_at_index(8'h48, 16'h4800);
    headers_before = headers_seen;
    send_event(id, 32, 8'h0F);
    wait_cycles(1000);
    if (headers_seen != headers_before) bench_fail("an event left while AGE_ENABLE was clear");
    set_aging(1, 15, 8);
    enabled_at = cycle;
    wait_header(id, 2000, seen);
    if (seen >= 0 && seen - enabled_at > 512 + 60)
      bench_fail($sformatf("event %06h evicted %0d cycles after AGE_ENABLE was set", id, seen - enabled_at));
    wait_quiet();

    // evictions and late headers with the output stalled
    ready_mode = 1;
    e3 = id_at_index(8'h50, 16'h5003);
    e4 = id_at_index(8'h51, 16'h5004);
    e5 = id_at_index(8'h52, 16'h5005);
    send_event(e3, 32, 8'h07);
    send_event(e4, 40);
    send_event(e5, 24, 8'h7F);
    wait_cycles(1300);
    send_event(e3, 16, 8'hF8);
    send(7, e5, 16);
    wait_cycles(900);
    ready_mode = 0;
    wait_quiet();

    // aging after a core reset in mid-traffic, which also restores the registers
    for (int e = 0; e < 4; e++) send_event(id_at_index(8'h58 + 8'(e), 16'h5800), 256, 8'h3F);
    wait_cycles(60);
    begin
      longint asserted;
      longint released;
      core_reset(12, asserted, released);
      wait_cycles(4);
      after_core_reset(asserted, released);
    end
    reg_expect(REG_AGE_LIMIT, 32'h40, "AGE_LIMIT after core reset");
    set_aging(1, 15, 8);
    for (int e = 0; e < 4; e++) send_event(id_at_index(8'h58 + 8'(e), 16'h5800), 32, 8'h3F);
    wait_links();
    sent_at = cycle;
    for (int e = 0; e < 4; e++) begin
      id = id_at_index(8'h58 + 8'(e), 16'h5800);
      wait_header(id, 2000, seen);
      if (seen >= 0 && seen - sent_at > model.evict_max_quiet() + 20)
        bench_fail($sformatf("event %06h evicted %0d cycles after allocation, limit %0d", id, seen - sent_at,
                             model.evict_max_quiet()));
    end
    wait_quiet();
    aging_evict_err();

    end_checks();
    expect_equal("evicted events", model.evicted_out, 10 + 27);
    expect_equal("late headers", model.verdict_count[V_LATE], 6);
    if (done_count[e3] != 1 || done_count[e4] != 1 || done_count[e5] != 1)
      bench_fail("an event of the stalled phase was not sent exactly once");
    $display("aging: %0d evicted events left with out_err, %0d last beats loaded while a CTRL write was in flight",
             model.evict_err_events, model.evict_err_either);
    verdict();
  endtask

  // EVICT_ERR

  function automatic logic [23:0] evict_id(int n);
    return id_at_index(8'hA0 + 8'(n), 16'hE000);
  endfunction

  // three links, one of them with a payload error
  function automatic void send_faulty(logic [23:0] id);
    symbol_q_t q = fragment(id, 32);
    q[PAYLOAD_AT+11].err = 1'b1;
    push(1, q);
    send(0, id, 32);
    send(2, id, 32);
  endfunction

  task automatic wait_events(string name, logic [23:0] ids[$], int limit);
    longint give_up = cycle + limit;
    foreach (ids[i]) begin
      while (!last_err.exists(ids[i]) && cycle < give_up) @(cycle_done);
      if (!last_err.exists(ids[i])) bench_fail($sformatf("%s: event %06h did not leave within %0d cycles", name,
                                                         ids[i], limit));
    end
    wait_quiet(40);
  endtask

  // polls EVENTS_EVICTED while the output is stalled, so that each eviction is known before the next event
  task automatic wait_evicted(inout longint count);
    longint now = count;
    longint give_up = cycle + 1000;
    while (now == count && cycle < give_up) begin
      wait_cycles(20);
      read_counter(CNT_EVENTS_EVICTED, now);
    end
    if (now == count) bench_fail("no eviction within 1,000 cycles");
    count = now;
  endtask

  // The evicted event's beat `beat` is held while a CTRL write sets EVICT_ERR. The hold ends `resume` cycles
  // after the write starts, or once the write has ended when resume is negative.
  task automatic evict_hold_write(logic [23:0] id, int length, logic [7:0] links, int beat, bit value, int resume);
    logic [23:0] ids[$];
    longint start;
    longint give_up = cycle + 1000;
    ahb_op_t r;

    stall_at(id, beat, 100000);
    send_event(id, length, links);
    while (stall_armed && cycle < give_up) @(cycle_done);
    if (stall_armed) begin
      bench_fail($sformatf("evict_err: beat %0d of event %06h not held within 1,000 cycles", beat, id));
      stall_at(id, 0, 0);
      return;
    end
    start = cycle;
    fork
      write_ctrl(ctrl_value(1, value), r);
      if (resume >= 0) begin
        wait_until(start + resume);
        stall_left = 0;
      end
    join
    stall_left = 0;
    ids.push_back(id);
    wait_events("evict_err", ids, 200);
    if (last_err.exists(id))
      $display("evict_err: beat %0d of %06h held, write of %0b over edges %0d to %0d, last beat at %0d, out_err %0b",
               beat, id, value, r.sample_edge, r.end_edge, last_loaded[id], last_err[id]);
  endtask

  task automatic aging_evict_err();
    logic [23:0] ids[$];
    longint evicted;

    watchdog = cycle + 30000;
    set_aging(1, 15, 8);

    // evicted events carry out_err while EVICT_ERR is set, and only then; payload errors as before
    set_evict_err(1);
    send_event(evict_id(0), 32, 8'h07);
    send_event(evict_id(1), 0, 8'h0F);
    send_faulty(evict_id(2));
    for (int n = 0; n < 3; n++) ids.push_back(evict_id(n));
    wait_events("evict_err set", ids, 1000);
    set_evict_err(0);
    send_event(evict_id(3), 32, 8'h07);
    send_event(evict_id(4), 0, 8'h0F);
    send_faulty(evict_id(5));
    ids.delete();
    for (int n = 3; n < 6; n++) ids.push_back(evict_id(n));
    wait_events("evict_err clear", ids, 1000);
    expect_last_err("evict_err set", evict_id(0), 1);
    expect_last_err("evict_err set, header only", evict_id(1), 1);
    expect_last_err("evict_err set, payload error", evict_id(2), 1);
    expect_last_err("evict_err clear", evict_id(3), 0);
    expect_last_err("evict_err clear, header only", evict_id(4), 0);
    expect_last_err("evict_err clear, payload error", evict_id(5), 1);

    // Complete and evicted events alternate in the queue while the output is stalled, so each last beat is
    // formed while the other context already holds the next event.
    set_evict_err(1);
    ready_mode = 1;
    read_counter(CNT_EVENTS_EVICTED, evicted);
    send_event(evict_id(6), 32, 8'h03);
    wait_evicted(evicted);
    send_event(evict_id(7), 16);
    wait_links();
    wait_cycles(40);
    send_event(evict_id(8), 0, 8'h0C);
    wait_evicted(evicted);
    send_event(evict_id(9), 0);
    wait_links();
    wait_cycles(40);
    send_event(evict_id(10), 24, 8'h30);
    wait_evicted(evicted);
    send_event(evict_id(11), 8);
    wait_links();
    wait_cycles(40);
    send_faulty(evict_id(12));
    wait_evicted(evicted);
    ready_mode = 0;
    ids.delete();
    for (int n = 6; n <= 12; n++) ids.push_back(evict_id(n));
    wait_events("evict_err back to back", ids, 500);
    for (int n = 6; n <= 12; n++) begin
      expect_last_err("evict_err back to back", evict_id(n), n % 2 == 0);
      if (n > 6 && header_seen.exists(evict_id(n)) && done_cycle.exists(evict_id(n - 1)))
        $display("evict_err: %06h header %0d cycles after the last beat of %06h", evict_id(n),
                 header_seen[evict_id(n)] - done_cycle[evict_id(n - 1)], evict_id(n - 1));
    end

    // a held last beat keeps the value it was loaded with
    evict_hold_write(evict_id(13), 32, 8'h03, 8, 0, -1);
    expect_last_err("evict_err cleared while the last beat is held", evict_id(13), 1);
    evict_hold_write(evict_id(14), 0, 8'h03, 0, 1, -1);
    expect_last_err("evict_err set while the header-only event is held", evict_id(14), 0);

    // a last beat loaded after the write takes the new value
    evict_hold_write(evict_id(15), 32, 8'h03, 7, 0, -1);
    expect_last_err("evict_err cleared while the beat before the last is held", evict_id(15), 0);

    // the last beat loaded on each edge from before the write to after it, judged by the model
    for (int n = 0; n < 14; n++) evict_hold_write(evict_id(16 + n), 16, 8'h03, 3, n % 2 == 0, n);
    set_evict_err(0);
  endtask

  // fragment errors

  function automatic symbol_q_t head(symbol_q_t q, int count);
    symbol_q_t h;
    for (int i = 0; i < count && i < q.size(); i++) h.push_back(q[i]);
    return h;
  endfunction

  function automatic void error_event(logic [23:0] id, int faulty, symbol_q_t q, int length = 24);
    for (int l = 0; l < LINKS; l++) begin
      if (l == faulty) push(l, q);
      else send(l, id, length);
    end
  endfunction

  // headers reported plus header errors, and the header errors alone
  task automatic counted_headers(output longint discarded, output longint total);
    logic [31:0] data;
    longint c0;
    longint c1;
    reg_read(counter_address(CNT_HEADER_ERROR), data, c0, c1);
    discarded = data;
    total = data;
    for (int l = 0; l < LINKS; l++) begin
      reg_read(counter_address(CNT_FRAGMENTS + l), data, c0, c1);
      total += data;
    end
  endtask

  task automatic test_errors();
    logic [23:0] id = 24'h0E_0000;
    symbol_q_t q;
    longint reported;
    longint discarded;
    longint errors_before;

    watchdog = 30000;

    // header errors, each followed by a good fragment
    q = fragment(id, 40);
    q[HEADER_AT].err = 1'b1;
    error_event(id, 0, {q, fragment(id, 40)});
    wait_quiet(40);
    id++;

    q = fragment(id, 40);
    q[HEADER_AT+7].err = 1'b1;
    error_event(id, 3, {q, fragment(id, 40)});
    wait_quiet(40);
    id++;

    q = fragment(id, 40);
    q[HEADER_AT+2] = IDLE_SYMBOL;
    error_event(id, 5, {q, fragment(id, 40)});
    wait_quiet(40);
    id++;

    q = head(fragment(id, 40), HEADER_AT + 5);
    error_event(id, 6, {q, symbol(EOF, 1), idles(3), fragment(id, 40)});
    wait_quiet(40);
    id++;

    // a SOF in the header starts the fragment again at once
    q = head(fragment(id, 40), HEADER_AT + 4);
    error_event(id, 2, {q, fragment(id, 40)});
    wait_quiet(40);
    id++;

    // payload errors
    q = fragment(id, 40);
    q[PAYLOAD_AT].err = 1'b1;
    error_event(id, 1, q);
    wait_quiet(40);
    id++;

    q = fragment(id, 40);
    q[PAYLOAD_AT+13].err = 1'b1;
    error_event(id, 4, q);
    wait_quiet(40);
    id++;

    q = fragment(id, 27);
    q[PAYLOAD_AT+26].err = 1'b1;
    error_event(id, 7, q);
    wait_quiet(40);
    id++;

    q = head(fragment(id, 48), PAYLOAD_AT + 20);
    error_event(id, 0, {q, symbol(EOF, 1)});
    wait_quiet(40);
    id++;

    q = fragment(id, 40);
    q[PAYLOAD_AT+9] = IDLE_SYMBOL;
    error_event(id, 3, q);
    wait_quiet(40);
    id++;

    q = fragment(id, 40);
    q[PAYLOAD_AT+30] = symbol(8'h1C, 1);
    error_event(id, 6, q);
    wait_quiet(40);
    id++;

    // a SOF in the payload starts the next event's fragment
    q = head(fragment(id, 40), PAYLOAD_AT + 17);
    error_event(id, 2, {q, fragment(id + 1, 40)});
    wait_cycles(40);
    id++;
    for (int l = 0; l < LINKS; l++) if (l != 2) send(l, id, 40);
    wait_quiet(40);
    id++;

    // no EOF where it is due
    q = fragment(id, 30);
    void'(q.pop_back());
    for (int i = 0; i < 5; i++) q.push_back(symbol(8'(8'h5A + i)));
    q.push_back(symbol(EOF, 1));
    error_event(id, 5, q);
    wait_quiet(40);
    id++;

    q = fragment(id, 32);
    q[PAYLOAD_AT+32].err = 1'b1;
    error_event(id, 1, q);
    wait_quiet(40);
    id++;

    q = fragment(id, 32);
    q[PAYLOAD_AT+32] = IDLE_SYMBOL;
    error_event(id, 4, q);
    wait_quiet(40);
    id++;

    q = fragment(id, 0);
    q[PAYLOAD_AT] = symbol(8'h55);
    q.push_back(symbol(EOF, 1));
    error_event(id, 3, q, 0);
    wait_quiet(40);
    id++;

    // reserved header bytes are ignored
    error_event(id, 0, fragment(id, 24, 16'hABCD));
    wait_quiet(40);
    id++;

    // error found long before the event completes
    q = fragment(id, 40);
    q[PAYLOAD_AT+3].err = 1'b1;
    push(0, q);
    wait_cycles(2000);
    send_event(id, 40, 8'hFE);
    wait_quiet(40);
    id++;

    // error found at the end of a long fragment that streams as it arrives
    send_event(id, 16, 8'h7F);
    wait_cycles(60);
    q = fragment(id, 1024);
    q[PAYLOAD_AT+1020].err = 1'b1;
    push(7, q);
    wait_quiet(40);
    id++;

    q = fragment(id, 1024);
    q[PAYLOAD_AT+1000] = symbol(8'h1C, 1);
    error_event(id, 0, q, 16);
    wait_quiet(40);
    id++;

    // zero-length fragments back to back on every link, more headers than the directory takes
    counted_headers(errors_before, reported);
    for (int l = 0; l < LINKS; l++) begin
      for (int k = 0; k < 6; k++) push(l, fragment(24'hE1_0000 + 24'(6 * l + k), 0));
    end
    wait_quiet(60);
    begin
      longint total;
      counted_headers(discarded, total);
      discarded -= errors_before;
      reported = total - reported;
    end
    $display("errors: %0d of 48 crowded zero-length headers discarded", discarded);
    expect_equal("crowded headers reported or discarded", reported, 48);

    end_checks();
    expect_equal("header errors", model.header_errors, 5);
    expect_equal("payload errors", model.payload_errors, 14);
    expect_equal("drops", model.drops(), 0);
    expect_equal("events", model.events_out, id - 24'h0E_0000);
    truncated_walk();
    empty_error_source();
    end_checks();
    verdict();
  endtask

  // beats as they leave, started while the output is quiet so that the first beat is a header
  logic [63:0] log_data[$];
  logic [2:0] log_link[$];
  bit log_last[$];
  bit log_err[$];
  bit log_on;

  task automatic beat_log();
    forever begin
      @(cycle_done);
      if (!log_on) break;
      if (out_valid === 1'b1 && out_ready === 1'b1) begin
        log_data.push_back(out_data);
        log_link.push_back(out_link);
        log_last.push_back(out_last === 1'b1);
        log_err.push_back(out_err === 1'b1);
      end
    end
  endtask

  task automatic log_start();
    log_data.delete();
    log_link.delete();
    log_last.delete();
    log_err.delete();
    log_on = 1;
    fork
      beat_log();
    join_none
  endtask

  // index of an event's header beat in the log, -1 if it has not left
  function automatic int logged_event(logic [23:0] id, output int beats);
    beats = 0;
    for (int i = 0; i < log_data.size(); i++) begin
      if ((i == 0 || log_last[i-1]) && log_data[i][23:0] == id) begin
        for (int j = i; j < log_data.size(); j++) begin
          if (log_last[j]) begin
            beats = j - i + 1;
            return i;
          end
        end
      end
    end
    bench_fail($sformatf("event %06h not found among the beats logged", id));
    return -1;
  endfunction

  // header beat fields and payload length of a logged event
  function automatic int check_logged(string name, logic [23:0] id, logic [7:0] overflow_mask, int words, bit err);
    int beats;
    int first = logged_event(id, beats);
    if (first < 0) return -1;
    if (log_data[first][39:32] != 8'hFF || log_data[first][47:40] != overflow_mask)
      bench_fail($sformatf("%s: event %06h arrival mask %02h overflow mask %02h, expected ff and %02h", name, id,
                           log_data[first][39:32], log_data[first][47:40], overflow_mask));
    if (beats != words + 1)
      bench_fail($sformatf("%s: event %06h left as %0d beats, expected %0d", name, id, beats, words + 1));
    if (log_err[first + beats - 1] != err)
      bench_fail($sformatf("%s: event %06h out_err %0b on its last beat, expected %0b", name, id,
                           log_err[first + beats - 1], err));
    return first;
  endfunction

  function automatic logic [63:0] counted_word(logic [23:0] id, int w);
    return {8'h5A, id, 32'(w)};
  endfunction

  // payload word w of the fragment reads counted_word(id, w)
  function automatic symbol_q_t counted_fragment(logic [23:0] id, int length);
    symbol_q_t q = fragment(id, length);
    for (int i = 0; i < length; i++) begin
      logic [63:0] word = counted_word(id, i / 8);
      q[PAYLOAD_AT+i] = symbol(word[8*(i%8)+:8]);
    end
    return q;
  endfunction

  function automatic logic [63:0] sent_word(symbol_q_t q, int w);
    logic [63:0] word;
    for (int j = 0; j < 8; j++) word[8*j+:8] = q[PAYLOAD_AT+8*w+j].data;
    return word;
  endfunction

  // Bank 2 is chained end to end by a 4 KB fragment, so every link entry holds a stale successor. A fragment of
  // three blocks cut in its first block must free only that block, or the walk past its written words frees
  // blocks of the 15-block fragment behind it, the next header gets them, and that fragment leaves corrupted.
  task automatic truncated_walk();
    logic [23:0] chained = 24'h00_0100;
    logic [23:0] cut = 24'h00_0101;
    logic [23:0] full = 24'h00_0102;
    logic [23:0] late = 24'h00_0103;
    symbol_q_t q;
    longint overflows;
    longint errors;
    longint now;
    int first;

    watchdog = cycle + 20000;
    set_aging(0, 'h3FF, 'h40);
    wait_quiet(40);
    log_start();
    for (int l = 0; l < LINKS; l++) send(l, chained, l == 2 ? MAX_LENGTH : 0);
    wait_quiet(40);
    read_counter(CNT_OVERFLOW, overflows);
    read_counter(CNT_PAYLOAD_ERROR, errors);

    // link 7 holds both events open while bank 2 fills
    q = fragment(cut, 768);
    q[PAYLOAD_AT+40].err = 1'b1;
    push(2, {q, counted_fragment(full, 3840)});
    for (int l = 0; l < 7; l++) if (l != 2) push(l, {fragment(cut, 0), idles(768), fragment(full, 0)});
    wait_links();
    wait_cycles(20);
    send(7, cut, 0);
    while (!done_count.exists(cut) && cycle < watchdog) @(cycle_done);
    wait_cycles(200);
    read_counter(CNT_PAYLOAD_ERROR, now);
    expect_equal("truncated_walk: PAYLOAD_ERROR increase", now - errors, 1);

    // only the cut fragment's first block is free again
    for (int l = 0; l < 7; l++) send(l, late, l == 2 ? 2 * BLOCK_BYTES : 0);
    wait_links();
    wait_cycles(40);
    read_counter(CNT_OVERFLOW, now);
    expect_equal("truncated_walk: OVERFLOW increase for two blocks on bank 2", now - overflows, 1);
    push(7, {fragment(full, 0), idles(20), fragment(late, 0)});
    wait_quiet(40);
    log_on = 0;

    first = check_logged("truncated_walk", cut, 8'h00, 96, 1);
    if (first >= 0) begin
      for (int w = 0; w < 96; w++) begin
        logic [63:0] expected = w < 5 ? sent_word(q, w) : '0;
        if (log_data[first+1+w] !== expected || log_link[first+1+w] !== 3'd2) begin
          bench_fail($sformatf("truncated_walk: %06h word %0d link %0d data %016h, expected link 2 data %016h", cut, w,
                               log_link[first+1+w], log_data[first+1+w], expected));
          break;
        end
      end
    end
    first = check_logged("truncated_walk", full, 8'h00, 480, 0);
    if (first >= 0) begin
      for (int w = 0; w < 480; w++) begin
        if (log_data[first+1+w] !== counted_word(full, w) || log_link[first+1+w] !== 3'd2) begin
          bench_fail($sformatf("truncated_walk: %06h word %0d link %0d data %016h, expected link 2 data %016h", full,
                               w, log_link[first+1+w], log_data[first+1+w], counted_word(full, w)));
          break;
        end
      end
    end
    void'(check_logged("truncated_walk", late, 8'h04, 0, 0));
    $display("truncated_walk: cut fragment freed one block, %06h left intact", full);
  endtask

  // A zero-length fragment's error comes only from bit 0 of its report. Bank 4's status entries are all left
  // with the error bit set, and a clean zero-length fragment must still leave with out_err clear.
  task automatic empty_error_source();
    logic [23:0] base = 24'h00_0400;
    logic [23:0] clean = 24'h00_0410;
    logic [23:0] late_eof = 24'h00_0500;
    logic [23:0] too_long = 24'h00_0501;
    symbol_q_t q[16];
    longint errors;
    longint now;
    longint asserted;
    longint released;
    int first;

    watchdog = cycle + 30000;
    set_aging(0, 'h3FF, 'h40);
    wait_quiet(40);
    read_counter(CNT_PAYLOAD_ERROR, errors);
    log_start();

    // sixteen one-block fragments cut in their last word fill bank 4
    for (int e = 0; e < 16; e++) begin
      q[e] = fragment(base + 24'(e), 64);
      q[e][PAYLOAD_AT+60].err = 1'b1;
      push(4, q[e]);
      for (int l = 0; l < 7; l++) if (l != 4) push(l, {fragment(base + 24'(e), 0), idles(64)});
    end
    wait_links();
    wait_cycles(20);
    for (int e = 0; e < 16; e++) push(7, {fragment(base + 24'(e), 0), idles(10)});
    wait_quiet(40);
    read_counter(CNT_PAYLOAD_ERROR, now);
    expect_equal("empty_error_source: PAYLOAD_ERROR increase", now - errors, 16);

    send_event(clean, 0);
    wait_quiet(40);
    log_on = 0;
    for (int e = 0; e < 16; e++) begin
      first = check_logged("empty_error_source", base + 24'(e), 8'h00, 8, 1);
      if (first < 0) continue;
      for (int w = 0; w < 8; w++) begin
        logic [63:0] expected = w < 7 ? sent_word(q[e], w) : '0;
        if (log_data[first+1+w] !== expected || log_link[first+1+w] !== 3'd4)
          bench_fail($sformatf("empty_error_source: %06h word %0d link %0d data %016h, expected link 4 data %016h",
                               base + 24'(e), w, log_link[first+1+w], log_data[first+1+w], expected));
      end
    end
    void'(check_logged("empty_error_source", clean, 8'h00, 0, 0));

    // clean status after a core reset, with the error at the EOF position
    core_reset(12, asserted, released);
    wait_cycles(4);
    after_core_reset(asserted, released);
    log_start();
    q[0] = fragment(late_eof, 0);
    q[0][PAYLOAD_AT] = symbol(8'h00);
    q[0].push_back(symbol(EOF, 1));
    error_event(late_eof, 4, q[0], 0);
    wait_quiet(40);

    // an overflow fragment's payload is skipped, so its error is neither counted nor reported
    q[1] = fragment(too_long, 5000);
    q[1][PAYLOAD_AT+10].err = 1'b1;
    error_event(too_long, 4, q[1], 0);
    wait_quiet(40);
    log_on = 0;
    void'(check_logged("empty_error_source", late_eof, 8'h00, 0, 1));
    void'(check_logged("empty_error_source", too_long, 8'h10, 0, 0));
    reg_expect(counter_address(CNT_PAYLOAD_ERROR), 32'd1, "empty_error_source: PAYLOAD_ERROR after core reset");
    reg_expect(counter_address(CNT_OVERFLOW), 32'd1, "empty_error_source: OVERFLOW after core reset");
    $display("empty_error_source: zero-length fragments reported their own error bit only");
  endtask

  // fragments that do not fit

  task automatic test_bank_full();
    logic [23:0] a = 24'h2B_0100;
    logic [23:0] x = 24'h2B_0101;
    logic [23:0] b = 24'h2B_0102;
    logic [23:0] c = 24'h2B_0103;
    logic [23:0] d = 24'h2B_0104;
    logic [23:0] e = 24'h2B_0105;
    logic [23:0] f = 24'h2B_0106;
    logic [23:0] h = id_at_index(entry_index(e), 16'h240E);

    watchdog = 40000;
    set_evict_err(1);

    // bank 3 fills with fragments of events that cannot leave yet
    push(3, {fragment(a, 2048), fragment(x, 2056), fragment(b, 2048), fragment(c, 32)});
    push(5, fragment(c, 4100));
    wait_links();
    wait_cycles(100);

    for (int l = 0; l < LINKS; l++) begin
      if (l != 3) begin
        send(l, a, 32);
        send(l, x, 32);
        send(l, b, 32);
      end
      if (l != 3 && l != 5) send(l, c, 32);
    end
    wait_quiet();

    // a full bank's worth on the drained bank 3 and on the untouched bank 6
    send_event(d, 32, 8'hB7);
    send(3, d, 4096);
    send(6, d, 4096);
    wait_quiet();

    // dropped two-block fragments give back every block, in both fragment contexts of every link
    send_event(e, 32, 8'h7F);
    wait_links();
    wait_cycles(60);
    for (int l = 0; l < LINKS; l++) push(l, {fragment(h, 512), fragment(h, 512)});
    wait_links();
    wait_cycles(60);
    send(7, e, 32);
    wait_quiet();

    // a full bank's worth on every link
    send_event(f, 4096);
    wait_quiet();

    end_checks();
    expect_equal("overflowed fragments", model.overflows, 3);
    expect_equal("drops", model.drops(), 16);
    expect_equal("events", model.events_out, 7);

    // complete events keep out_err low with EVICT_ERR set, and their overflow in the mask
    if (header_beat.exists(x) && header_beat[x][47:40] !== 8'h08)
      bench_fail($sformatf("bank_full: event %06h overflow mask %02h, expected 08", x, header_beat[x][47:40]));
    if (header_beat.exists(c) && header_beat[c][47:40] !== 8'h28)
      bench_fail($sformatf("bank_full: event %06h overflow mask %02h, expected 28", c, header_beat[c][47:40]));
    expect_last_err("bank_full with EVICT_ERR set", x, 0);
    expect_last_err("bank_full with EVICT_ERR set", c, 0);
    verdict();
  endtask

  // long fragments at full rate

  // events from first on must end one fragment time apart
  function automatic void check_pace(string what, logic [23:0] ids[$], longint period);
    longint widest = 0;
    for (int i = 0; i + 1 < ids.size(); i++) begin
      if (!done_cycle.exists(ids[i]) || !done_cycle.exists(ids[i+1])) begin
        bench_fail($sformatf("%s: event %06h or %06h missing", what, ids[i], ids[i+1]));
        return;
      end
      if (done_cycle[ids[i+1]] - done_cycle[ids[i]] > widest) widest = done_cycle[ids[i+1]] - done_cycle[ids[i]];
    end
    $display("%s: events %06h to %06h ended %0d cycles apart, at most %0d between two, offered %0d per event", what,
             ids[0], ids[ids.size()-1], done_cycle[ids[ids.size()-1]] - done_cycle[ids[0]], widest, period);
    if (widest > period + 8) bench_fail($sformatf("%s: output fell behind the offered load (%0d cycles for %0d)",
                                                  what, widest, period));
  endfunction

  task automatic full_rate(logic [23:0] base, int events, int length, int first);
    logic [23:0] ids[$];
    for (int e = 0; e < events; e++) send_event(base + 24'(e), length);
    wait_quiet();
    for (int e = first; e < events; e++) ids.push_back(base + 24'(e));
    check_pace($sformatf("long %0d-byte", length), ids, length + 10);
  endtask

  // The read-ahead store must hold a link's own words from request to beat as well as the words read ahead for
  // the next link. Seven 2 KB fragments end together and the event completes 100 cycles later, so the output
  // runs on what the banks already hold, and then 16 events of 2 KB arrive on every link at full rate.
  task automatic store_pace();
    logic [23:0] bound = 24'h00_0200;
    logic [23:0] base = 24'h00_0300;
    logic [23:0] ids[$];
    int names[5] = '{CNT_OVERFLOW, CNT_DROP_COLLISION, CNT_DROP_LATE, CNT_DROP_DUPLICATE, CNT_EVENTS_OUT};
    longint at_start[5];
    longint after;
    longint idle;

    watchdog = cycle + 45000;
    wait_quiet(40);
    for (int l = 0; l < 7; l++) send(l, bound, 2048);
    push(7, {idles(2048 + 9 + 100 - 8), fragment(bound, 0)});
    wait_quiet(40);
    if (!header_seen.exists(bound) || !done_cycle.exists(bound)) begin
      bench_fail($sformatf("store_pace: event %06h did not leave", bound));
    end else begin
      idle = done_cycle[bound] - header_seen[bound] + 1 - (1 + 7 * 256);
      $display("store_pace: event %06h left in %0d cycles with %0d cycles without a beat", bound,
               done_cycle[bound] - header_seen[bound] + 1, idle);
      if (idle > 48) bench_fail($sformatf("store_pace: %0d cycles without a beat in event %06h, at most 48", idle,
                                          bound));
    end

    foreach (names[i]) read_counter(names[i], at_start[i]);
    for (int e = 0; e < 16; e++) send_event(base + 24'(e), 2048);
    wait_quiet();
    foreach (names[i]) begin
      read_counter(names[i], after);
      expect_equal($sformatf("store_pace: %s increase", counter_name(names[i])), after - at_start[i],
                   names[i] == CNT_EVENTS_OUT ? 16 : 0);
    end
    for (int e = 0; e < 16; e++) begin
      logic [23:0] id = base + 24'(e);
      if (!header_beat.exists(id)) bench_fail($sformatf("store_pace: event %06h did not leave", id));
      else if (header_beat[id][47:32] != 16'h00FF)
        bench_fail($sformatf("store_pace: event %06h arrival mask %02h overflow mask %02h", id, header_beat[id][39:32],
                             header_beat[id][47:40]));
      if (e > 0) ids.push_back(id);
    end
    check_pace("store_pace 2048-byte", ids, 2048 + 10);
  endtask

  task automatic test_long();
    watchdog = 40000;
    full_rate(24'h3C_0000, 16, 256, 3);
    full_rate(24'h3C_1000, 5, 2048, 1);
    end_checks();
    expect_no_drops();
    expect_equal("events", model.events_out, 21);
    store_pace();
    end_checks();
    verdict();
  endtask

  task automatic test_mixed();
    logic [23:0] base = 24'h4D_0000;
    int pairs = 8;

    watchdog = 30000;
    for (int p = 0; p < pairs; p++) begin
      for (int l = 0; l < LINKS; l++) begin
        send(l, base + 24'(2 * p), l % 2 == 0 ? 1024 : 32);
        send(l, base + 24'(2 * p + 1), l % 2 == 0 ? 32 : 1024);
      end
    end
    wait_quiet();

    for (int k = 0; k < 2; k++) begin
      logic [23:0] ids[$];
      for (int p = 1; p < pairs; p++) ids.push_back(base + 24'(2 * p + k));
      check_pace(k == 0 ? "mixed, events A" : "mixed, events B", ids, 1076);
    end

    end_checks();
    expect_no_drops();
    expect_equal("events", model.events_out, 2 * pairs);
    verdict();
  endtask

  // registers

  task automatic test_registers();
    logic [11:0] unmapped[9] = '{12'h008, 12'h0FC, 12'h130, 12'h13C, 12'h164, 12'h180, 12'h200, 12'h800, 12'hFFC};
    logic [11:0] readonly[4] = '{REG_ID, REG_STATUS, 12'h110, 12'h140};
    logic [31:0] ctrl_writes[6] = '{32'h2, 32'h3, 32'h1, 32'hFFFF_FFFE, 32'h0, 32'h2};
    logic [31:0] data;
    longint c0;
    longint c1;
    ahb_op_t r;

    watchdog = 30000;

    // reset values
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_STATUS, 32'h1, "STATUS");
    reg_expect(REG_CTRL, 32'h1, "CTRL");
    reg_expect(REG_AGE_TICK, 32'h3FF, "AGE_TICK");
    reg_expect(REG_AGE_LIMIT, 32'h40, "AGE_LIMIT");
    reg_expect(REG_MBIST_STATUS, 32'h0, "MBIST_STATUS");
    check_counters();

    // fabric registers answer at once
    ahb_single(ahb_op(0, REG_ID), r);
    if (r.waits != 0 || r.resp != RESP_OKAY) bench_fail($sformatf("ID read took %0d wait states", r.waits));

    // CTRL before any traffic, so that no counter clock gate has opened
    foreach (ctrl_writes[i]) begin
      write_ctrl(ctrl_writes[i], r);
      reg_expect(REG_CTRL, ctrl_writes[i] & 32'h3, "CTRL with every counter idle");
    end
    check_counters();
    foreach (counter_value[n]) begin
      if (counter_value[n] !== '0)
        bench_fail($sformatf("%s reads %0d before any traffic", counter_name(n), counter_value[n]));
    end

    // read and write, unused bits read 0
    write_ctrl(32'h0, r);
    reg_expect(REG_CTRL, 32'h0, "CTRL");
    write_ctrl(32'hFFFF_FFFF, r);
    reg_expect(REG_CTRL, 32'h3, "CTRL");
    reg_write(REG_AGE_TICK, 32'h1234_5678);
    reg_expect(REG_AGE_TICK, 32'h5678, "AGE_TICK");
    reg_write(REG_AGE_LIMIT, 32'hFFFF_FFFF);
    reg_expect(REG_AGE_LIMIT, 32'h7F, "AGE_LIMIT");
    reg_write(REG_AGE_LIMIT, 32'h0000_0155);
    reg_expect(REG_AGE_LIMIT, 32'h55, "AGE_LIMIT");

    // read-only and unmapped words
    foreach (readonly[i]) begin
      reg_read(readonly[i], data, c0, c1);
      reg_write(readonly[i], ~data);
      reg_expect(readonly[i], data, "read-only register after a write");
    end
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hDEAD_BEEF);
      reg_expect(unmapped[i], 32'h0, "unmapped address");
    end
    ahb_single(ahb_op(0, REG_COUNTER_CLEAR), r);
    if (r.resp != RESP_OKAY) bench_fail("COUNTER_CLEAR read not OKAY");

    // byte lanes, size, burst and protection are ignored
    reg_expect(12'h001, ID_VALUE, "ID at haddr 001");
    reg_expect(12'h003, ID_VALUE, "ID at haddr 003");
    ahb_single(ahb_op(1, 12'h105, 32'h0000_0ABC, TRANS_NONSEQ, 3'b000, 3'b011, 1, 4'b0000), r);
    reg_expect(REG_AGE_TICK, 32'hABC, "AGE_TICK after a byte write");
    ahb_single(ahb_op(0, REG_AGE_TICK, '0, TRANS_NONSEQ, 3'b001, 3'b111, 1, 4'b1111), r);
    if (r.rdata !== 32'hABC) bench_fail($sformatf("halfword INCR16 read of AGE_TICK gave %08h", r.rdata));

    // IDLE, BUSY and unselected transfers get OKAY at once and change nothing
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1, REG_CTRL, 32'h0, TRANS_IDLE));
    ahb_ops.push_back(ahb_op(1, REG_CTRL, 32'h0, TRANS_BUSY));
    ahb_ops.push_back(ahb_op(1, REG_CTRL, 32'h0, TRANS_NONSEQ, 3'b010, 3'b000, 0));
    ahb_ops.push_back(ahb_op(0, REG_ID, '0, TRANS_IDLE));
    ahb_execute();
    foreach (ahb_ops[i]) begin
      if (ahb_ops[i].resp != RESP_OKAY || ahb_ops[i].waits != 0)
        bench_fail($sformatf("idle transfer %0d: response %0d after %0d wait states", i, ahb_ops[i].resp,
                             ahb_ops[i].waits));
    end
    reg_expect(REG_CTRL, 32'h3, "CTRL after IDLE, BUSY and unselected writes");

    // pipelined transfers, SEQ included
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1, REG_AGE_TICK, 32'h3FF));
    ahb_ops.push_back(ahb_op(0, REG_AGE_TICK, '0, TRANS_SEQ));
    ahb_ops.push_back(ahb_op(0, REG_ID));
    ahb_ops.push_back(ahb_op(1, REG_AGE_LIMIT, 32'h40, TRANS_SEQ));
    ahb_ops.push_back(ahb_op(0, REG_STATUS));
    ahb_ops.push_back(ahb_op(0, REG_AGE_LIMIT));
    ahb_execute();
    foreach (ahb_ops[i]) if (ahb_ops[i].resp != RESP_OKAY) bench_fail($sformatf("pipelined transfer %0d failed", i));
    if (ahb_ops[1].rdata !== 32'h3FF) bench_fail($sformatf("pipelined AGE_TICK read %08h", ahb_ops[1].rdata));
    if (ahb_ops[2].rdata !== ID_VALUE) bench_fail($sformatf("pipelined ID read %08h", ahb_ops[2].rdata));
    if (ahb_ops[4].rdata !== 32'h1) bench_fail($sformatf("pipelined STATUS read %08h", ahb_ops[4].rdata));
    if (ahb_ops[5].rdata !== 32'h40) bench_fail($sformatf("pipelined AGE_LIMIT read %08h", ahb_ops[5].rdata));
    model.set_config(1, 'h3FF, 'h40, cycle);

    // counters against the scoreboard, with every class counted
    traffic_with_faults(24'h6E_0000);
    wait_quiet();
    check_counters();

    // clears racing increments
    for (int k = 0; k < 3; k++) begin
      for (int e = 0; e < 24; e++) send_event(24'h6E_1000 + 24'(32 * k + e), 32);
      wait_cycles(200 + 150 * k);
      clear_counters();
      wait_cycles(100);
      clear_counters();
      wait_quiet();
      check_counters();
    end

    end_checks();
    verdict();
  endtask

  // a few events with a collision, a duplicate, a header error and a payload error
  task automatic traffic_with_faults(logic [23:0] base);
    symbol_q_t q;
    logic [23:0] other = id_at_index(entry_index(base), base[23:8] + 16'h0101);
    send_event(base, 24, 8'h3F);
    wait_cycles(80);
    send(6, other, 16);
    send(2, base, 16);
    q = fragment(base, 24);
    q[HEADER_AT+1].err = 1'b1;
    push(7, {q, fragment(base, 24)});
    send(6, base, 24);
    q = fragment(base + 1, 40);
    q[PAYLOAD_AT+17].err = 1'b1;
    error_event(base + 1, 4, q, 40);
    send_event(base + 2, 0);
  endtask

  // resets in mid-traffic

  task automatic background(logic [23:0] base, int events, int length);
    for (int e = 0; e < events; e++) begin
      for (int l = 0; l < LINKS; l++) send(l, base + 24'(e), length, rng.range(0, 6));
    end
  endtask

  task automatic test_resets();
    logic [23:0] base = 24'h7A_0000;
    logic [31:0] data;
    longint c0;
    longint c1;
    longint asserted;
    longint released;
    longint ready_limit;
    longint first_edge;
    ahb_op_t r;
    bit ready_seen;

    watchdog = 40000;

    // core reset with traffic in flight and EVICT_ERR set, which the reset clears
    set_evict_err(1);
    background(base, 20, 64);
    wait_cycles(400);
    fork
      core_reset(60, asserted, released);
      begin
        wait_cycles(10);
        ahb_single(ahb_op(0, REG_CTRL), r);
        if (r.resp != RESP_ERROR) bench_fail("core register read during core reset not answered with ERROR");
        ahb_single(ahb_op(1, REG_AGE_TICK, 32'h55), r);
        if (r.resp != RESP_ERROR) bench_fail("core register write during core reset not answered with ERROR");
        reg_expect(REG_ID, ID_VALUE, "ID during core reset");
        reg_expect(REG_STATUS, 32'h0, "STATUS during core reset");
      end
    join

    // first access after the release, then core_ready within 4 fab_clk plus 3 core_clk cycles
    ahb_single(ahb_op(0, REG_CTRL), r);
    if (r.resp == RESP_OKAY && r.rdata !== 32'h1)
      bench_fail($sformatf("CTRL read just after core reset gave %08h", r.rdata));
    $display("resets: core register read in the first cycle after core reset: %s",
             r.resp == RESP_OKAY ? "OKAY" : "ERROR");
    ready_limit = released + longint'((4.0 * fab_period) / core_period) + 3 + 2;
    ready_seen = 0;
    repeat (12) begin
      ahb_single(ahb_op(0, REG_STATUS), r);
      if (r.rdata === 32'h1) begin
        ready_seen = 1;
        break;
      end
      if (r.c0 > ready_limit) bench_fail($sformatf("core_ready still 0 at cycle %0d, release at %0d", r.c0, released));
    end
    if (!ready_seen) bench_fail("core_ready never rose after core reset");
    reg_expect(REG_CTRL, 32'h1, "CTRL after core reset");
    after_core_reset(asserted, released);
    check_counters();

    // the same ids again, over stale directory contents
    wait_cycles(4);
    background(base, 20, 64);
    wait_quiet();
    check_counters();

    // fabric reset with a core write in flight, traffic running and EVICT_ERR set, which the reset leaves
    set_evict_err(1);
    background(base + 24'h100, 12, 64);
    wait_cycles(150);
    fork
      begin
        ahb_single(ahb_op(1, REG_AGE_TICK, 32'h3FE), r);
      end
      begin
        repeat (3) @(negedge fab_clk);
        fab_rst_n = 1'b0;
      end
    join
    repeat (3) begin
      @(negedge fab_clk);
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) bench_fail("hreadyout low or hresp ERROR in fabric reset");
    end
    wait_cycles(100);

    // access in the first cycle after the release, taken or ignored but never an error
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1, REG_AGE_LIMIT, 32'h41));
    @(negedge fab_clk);
    fab_rst_n = 1'b1;
    ahb_execute_now();
    if (ahb_ops[0].resp != RESP_OKAY) bench_fail("access in the first cycle after fabric reset got ERROR");
    repeat (2) @(negedge fab_clk);
    reg_read(REG_AGE_TICK, data, c0, c1);
    if (data !== 32'h3FF && data !== 32'h3FE) bench_fail($sformatf("AGE_TICK %08h after an abandoned write", data));
    $display("resets: core write in flight at fabric reset %s", data == 32'h3FE ? "applied" : "not applied");
    reg_read(REG_AGE_LIMIT, data, c0, c1);
    if (data !== 32'h40 && data !== 32'h41) bench_fail($sformatf("AGE_LIMIT %08h after the first access", data));
    $display("resets: write in the first cycle after fabric reset %s", data == 32'h41 ? "taken" : "ignored");
    reg_expect(REG_CTRL, 32'h3, "CTRL after fabric reset");
    reg_write(REG_AGE_TICK, 32'h3FF);
    reg_write(REG_AGE_LIMIT, 32'h40);

    // fabric reset with a core read in flight
    fork
      begin
        ahb_single(ahb_op(0, 12'h110), r);
      end
      begin
        repeat (2) @(negedge fab_clk);
        fab_rst_n = 1'b0;
      end
    join
    repeat (8) @(negedge fab_clk);
    fab_rst_n = 1'b1;
    repeat (2) @(negedge fab_clk);
    reg_expect(REG_ID, ID_VALUE, "ID after fabric reset");
    reg_expect(REG_AGE_TICK, 32'h3FF, "AGE_TICK after fabric reset");
    wait_quiet();
    check_counters();

    // a CTRL write that clears EVICT_ERR in the first cycle after a fabric reset, taken or ignored
    reg_expect(REG_CTRL, 32'h3, "CTRL before a fabric reset");
    @(negedge fab_clk);
    fab_rst_n = 1'b0;
    repeat (4) @(negedge fab_clk);
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1, REG_CTRL, ctrl_value(1, 0)));
    fab_rst_n = 1'b1;
    first_edge = core_edges;
    ahb_execute_now();
    if (ahb_ops[0].resp != RESP_OKAY) bench_fail("CTRL write in the first cycle after fabric reset got ERROR");
    repeat (2) @(negedge fab_clk);
    reg_read(REG_CTRL, data, c0, c1);
    if (data !== 32'h1 && data !== 32'h3) bench_fail($sformatf("CTRL %08h after the first access", data));
    $display("resets: CTRL write in the first cycle after fabric reset %s", data == 32'h1 ? "taken" : "ignored");
    @(posedge fab_clk);
    model.write_evict_err(data[1], first_edge, core_edges + 1);

    // core reset again with long fragments in flight, then fresh traffic over the same entries
    background(base + 24'h200, 6, 300);
    wait_cycles(500);
    core_reset(20, asserted, released);
    wait_cycles(4);
    after_core_reset(asserted, released);
    wait_cycles(10);
    background(base + 24'h200, 6, 40);
    wait_quiet();

    // core reset while the output reads every bank, then the first events after it
    ready_mode = 1;
    for (int e = 0; e < 3; e++) send_event(base + 24'h300 + 24'(e), 256);
    wait_links();
    wait_cycles(20);
    ready_mode = 0;
    wait_cycles(300);
    core_reset(12, asserted, released);
    wait_cycles(4);
    after_core_reset(asserted, released);
    for (int e = 0; e < 3; e++) send_event(base + 24'h300 + 24'(e), 24 + 8 * e);
    wait_quiet();

    reads_across_core_reset();
    fabric_reset_in_core_reset();

    end_checks();
    verdict();
  endtask

  task automatic wait_core_ready();
    ahb_op_t r;
    repeat (20) begin
      ahb_single(ahb_op(0, REG_STATUS), r);
      if (r.rdata === 32'h1) return;
    end
    bench_fail("core_ready never rose after core reset");
  endtask

  // A core reset whose edge is swept across a core register read in steps of 1.5 ns, shorter than
  // either clock period. Every read ends OKAY with the value that the register held, or ERROR.
  task automatic reads_across_core_reset();
    logic [11:0] registers[3] = '{REG_AGE_TICK, REG_AGE_LIMIT, REG_CTRL};
    logic [31:0] expected;
    longint asserted;
    longint released;
    int held = 0;
    int refused = 0;
    ahb_op_t r;

    watchdog = cycle + 40000;
    for (int step = 0; step <= 72; step++) begin
      logic [11:0] address = registers[step % 3];
      int tick = 'h6B7C ^ step;
      int limit = 'h5A ^ step;
      set_evict_err(1);
      set_aging(1, tick, limit);
      expected = address == REG_AGE_TICK ? 32'(tick) : address == REG_AGE_LIMIT ? 32'(limit) : 32'h3;
      repeat (8) @(negedge fab_clk);
      fork
        ahb_single(ahb_op(0, address), r);
        begin
          @(negedge fab_clk);
          @(posedge fab_clk);
          #(1.5 * step);
          core_reset_assert(asserted);
          wait_cycles(8);
          core_reset_release(released);
        end
      join
      if (r.resp == RESP_OKAY && r.rdata === expected) held++;
      else if (r.resp == RESP_ERROR) refused++;
      else bench_fail($sformatf("read of %03h with core reset %0.1f ns after its address phase answered %0d with %08h, expected %08h or ERROR",
                                address, 1.5 * step, r.resp, r.rdata, expected));
      after_core_reset(asserted, released);
      wait_core_ready();
    end
    $display("resets: core reset swept across 73 core register reads: %0d held value, %0d ERROR", held, refused);
    if (held == 0 || refused == 0) bench_fail("the core reset sweep did not cross the read's window");
  endtask

  // With the core held in reset, STATUS reads 0 and a core register access gets the two-cycle ERROR in every
  // cycle after a fabric reset. Addresses sampled in the first two cycles are not taken.
  task automatic fabric_reset_in_core_reset();
    longint asserted;
    longint released;

    watchdog = cycle + 10000;
    for (int position = 1; position <= 8; position++) begin
      core_reset_assert(asserted);
      wait_cycles(3 + 5 * position);
      @(negedge fab_clk);
      fab_rst_n = 1'b0;
      repeat (1 + (position - 1) % 6) @(negedge fab_clk);
      ahb_ops.delete();
      for (int i = 1; i < position; i++) ahb_ops.push_back(ahb_op(0, REG_STATUS));
      ahb_ops.push_back(ahb_op(0, REG_CTRL));
      repeat (3) ahb_ops.push_back(ahb_op(0, REG_STATUS));
      fab_rst_n = 1'b1;
      ahb_execute_now();
      foreach (ahb_ops[i]) begin
        ahb_op_t op = ahb_ops[i];
        if (op.addr == REG_STATUS) begin
          if (op.resp != RESP_OKAY || op.waits != 0 || op.rdata !== 32'h0)
            bench_fail($sformatf("STATUS read in cycle %0d after a fabric reset in core reset answered %0d after %0d wait states with %08h",
                                 i + 1, op.resp, op.waits, op.rdata));
        end else if (i < 2) begin
          if (op.resp != RESP_OKAY || op.waits != 0)
            bench_fail($sformatf("CTRL access in cycle %0d after a fabric reset answered %0d after %0d wait states",
                                 i + 1, op.resp, op.waits));
        end else if (op.resp != RESP_ERROR || op.waits != 1) begin
          bench_fail($sformatf("CTRL access in cycle %0d after a fabric reset in core reset answered %0d after %0d wait states, expected ERROR after 1",
                               i + 1, op.resp, op.waits));
        end
      end
      core_reset_release(released);
      after_core_reset(asserted, released);
      wait_core_ready();
    end
  endtask

  // address phase in this very fab_clk cycle
  task automatic ahb_execute_now();
    ahb_active = 1;
    address_phase(0);
    for (int i = 0; i < ahb_ops.size(); i++) begin
      int waits = 0;
      @(negedge fab_clk);
      ahb_hwdata = ahb_ops[i].wdata;
      address_phase(i + 1);
      while (ahb_hreadyout !== 1'b1 && waits < 400) begin
        waits++;
        @(negedge fab_clk);
      end
      ahb_ops[i].rdata = ahb_hrdata;
      ahb_ops[i].waits = waits;
      ahb_ops[i].c1 = cycle;
      ahb_ops[i].resp = ahb_hresp === 1'b0 ? RESP_OKAY : RESP_ERROR;
    end
    ahb_active = 0;
  endtask

  // memory self-test

  task automatic mbist_start(output longint entered);
    @(cycle_done);
    mbist_en = 1'b1;
    mbist_state = 1;
    entered = cycle;
    model.hold = 1;
    wait_cycles(8);
    monitor_on = 0;
    trim_links();
    model.datapath_reset(entered, entered + 8);
    wait_cycles(2);
    hold_check = 1;
  endtask

  task automatic mbist_wait_done(longint entered, output longint done_at);
    done_at = -1;
    while (cycle < entered + 52000) begin
      @(cycle_done);
      if (mbist_done === 1'b1) begin
        done_at = cycle;
        mbist_state = 2;
        break;
      end
    end
    if (done_at < 0) begin
      bench_fail("mbist_done not raised within 52,000 cycles");
    end else begin
      $display("mbist: done %0d cycles after mbist_en", done_at - entered);
      if (mbist_fail !== 1'b0) bench_fail("mbist_fail set on good memories");
    end
  endtask

  // Each link starts a zero-length fragment 4 + 2i cycles after mbist_en falls, and the FRAGMENTS counters
  // show which were received. The datapath leaves reset the same way however the test ended, so every exit
  // must receive the same links as the one after a finished test.
  task automatic mbist_stop(longint stop_at, output logic [7:0] received);
    logic [31:0] start_count[LINKS];
    logic [31:0] data;
    longint c0;
    longint c1;

    for (int l = 0; l < LINKS; l++) reg_read(counter_address(CNT_FRAGMENTS + l), start_count[l], c0, c1);
    wait_until(stop_at);
    @(cycle_done);
    mbist_en = 1'b0;
    for (int l = 0; l < LINKS; l++)
      push(l, {idles(4 + 2 * l), fragment(id_at_index(8'hE0 + 8'(l), 16'h9D00 + 16'(stop_at)), 0)});
    wait_cycles(4);
    hold_check = 0;
    wait_cycles(30);
    model.hold = 0;
    monitor_on = 1;
    wait_cycles(10);

    for (int l = 0; l < LINKS; l++) begin
      reg_read(counter_address(CNT_FRAGMENTS + l), data, c0, c1);
      received[l] = data != start_count[l];
      if (received[l]) model.count_extra(CNT_FRAGMENTS + l, c0);
    end
    $display("mbist: exit at cycle %0d received the fragments of links %08b", stop_at, received);
  endtask

  function automatic void same_exit(string what, logic [7:0] received, logic [7:0] finished);
    if (received != finished)
      bench_fail($sformatf("exit %s received links %08b, the exit after a finished test %08b", what, received,
                           finished));
  endfunction

  // The self-test holds the datapath only, so configuration written before it is still there after it.
  task automatic mbist_config_write();
    set_aging(0, 'h3FF, 'h10);
  endtask

  task automatic mbist_config_kept();
    reg_expect(REG_CTRL, 32'h2, "CTRL after a self-test");
    reg_expect(REG_AGE_LIMIT, 32'h10, "AGE_LIMIT after a self-test");
    set_aging(1, 'h3FF, 'h40);
  endtask

  // An mbist_en pulse too short for the run bit to rise still starts a test. It clears done, fail and the
  // per-macro bits in its first cycle, and it resets the datapath as a whole test does.
  task automatic mbist_pulse(logic [23:0] id);
    longint entered;
    wait_quiet(40);
    @(cycle_done);
    mbist_en = 1'b1;
    mbist_state = 1;
    entered = cycle;
    model.hold = 1;
    monitor_on = 0;
    wait_cycles(3);
    mbist_en = 1'b0;
    wait_cycles(30);
    model.datapath_reset(entered, cycle);
    model.hold = 0;
    monitor_on = 1;
    mbist_state = 0;
    reg_expect(REG_MBIST_STATUS, 32'h0, "MBIST_STATUS after a 3-cycle mbist_en pulse");
    send_event(id, 32);
    wait_quiet();
    if (!done_count.exists(id)) bench_fail($sformatf("event %06h did not leave after a 3-cycle mbist_en pulse", id));
  endtask

  task automatic test_mbist();
    logic [23:0] base = 24'h8B_0000;
    logic [31:0] data;
    longint c0;
    longint c1;
    longint entered;
    longint done_at;
    logic [7:0] finished;
    logic [7:0] in_bank;
    logic [7:0] in_drain;

    // March C- takes ten operations a word and each macro ends with an eight-cycle drain
    longint bank_test = 10 * BANK_WORDS + 8;
    longint other_test = 10 * ENTRIES + 8;
    longint test_cycles = 51302;
    longint first_drain_end = test_cycles - 7 * bank_test - 4 * other_test;

    watchdog = 150000;
    set_evict_err(1);
    for (int e = 0; e < 6; e++) send_event(base + 24'(e), 256);
    wait_cycles(3 * 266 + 120);

    // enter with every link in the middle of a payload
    mbist_start(entered);

    // links are ignored during the test
    send_event(base + 24'h80, 32);

    reg_read(REG_MBIST_STATUS, data, c0, c1);
    if (data !== 32'h0004_0000) bench_fail($sformatf("MBIST_STATUS %08h during the test, expected 00040000", data));
    reg_expect(REG_CTRL, 32'h3, "CTRL during the self-test");

    // stopped in bank 6's final read element, 256 cycles before its drain; the fail bits stay clear after it
    mbist_stop(entered + first_drain_end - 8 + 6 * bank_test - 256, in_bank);
    reg_expect(REG_MBIST_STATUS, 32'h0, "MBIST_STATUS after a stopped self-test");
    reg_expect(REG_CTRL, 32'h3, "CTRL after a stopped self-test");
    mbist_state = 0;
    for (int e = 0; e < 6; e++) send_event(base + 24'(e), 48);
    wait_quiet();
    check_counters();
    reg_expect(REG_MBIST_STATUS, 32'h0, "MBIST_STATUS after traffic");

    // started again in mid-traffic, it runs to the end
    mbist_config_write();
    for (int e = 0; e < 6; e++) send_event(base + 24'h200 + 24'(e), 256);
    wait_cycles(3 * 266 + 120);
    mbist_start(entered);
    wait_cycles(20);
    reg_expect(REG_MBIST_STATUS, 32'h0004_0000, "MBIST_STATUS in a new self-test");
    wait_until(entered + 20000);
    reg_expect(REG_MBIST_STATUS, 32'h0004_0000, "MBIST_STATUS at cycle 20,000 of a self-test");
    mbist_wait_done(entered, done_at);
    expect_equal("self-test cycles", done_at - entered, test_cycles);
    reg_read(REG_MBIST_STATUS, data, c0, c1);
    if (data !== 32'h0001_0000) bench_fail($sformatf("MBIST_STATUS %08h after the test, expected 00010000", data));

    // status kept after exit and after traffic
    mbist_stop(cycle, finished);
    same_exit("in bank 6", in_bank, finished);
    if (mbist_done !== 1'b1 || mbist_fail !== 1'b0) bench_fail("mbist_done or mbist_fail changed after exit");
    reg_expect(REG_MBIST_STATUS, 32'h0001_0000, "MBIST_STATUS after exit");
    mbist_config_kept();
    for (int e = 0; e < 6; e++) send_event(base + 24'h200 + 24'(e), 64);
    wait_quiet();
    check_counters();
    reg_expect(REG_MBIST_STATUS, 32'h0001_0000, "MBIST_STATUS after traffic");
    mbist_pulse(base + 24'h500);
    reg_expect(REG_CTRL, 32'h3, "CTRL after a 3-cycle mbist_en pulse");

    // core reset clears the result
    begin
      longint asserted;
      longint released;
      core_reset(10, asserted, released);
      after_core_reset(asserted, released);
    end
    wait_cycles(20);
    if (mbist_done !== 1'b0) bench_fail("mbist_done still set after core reset");
    reg_expect(REG_MBIST_STATUS, 32'h0, "MBIST_STATUS after core reset");
    reg_expect(REG_CTRL, 32'h1, "CTRL after core reset");
    set_evict_err(1);
    send_event(base + 24'h100, 32);
    wait_quiet();

    // stopped ten cycles before the tag macro's drain ends, then traffic through the directory
    mbist_start(entered);
    mbist_stop(entered + first_drain_end + 7 * bank_test + other_test - 10, in_drain);
    same_exit("in the drain", in_drain, finished);
    reg_expect(REG_MBIST_STATUS, 32'h0, "MBIST_STATUS after a self-test stopped in a drain");
    reg_expect(REG_CTRL, 32'h3, "CTRL after a self-test stopped in a drain");
    mbist_state = 0;
    for (int e = 0; e < 6; e++) send_event(base + 24'h400 + 24'(e), 32);
    wait_quiet();

    end_checks();
    expect_equal("events after the self-test", done_count.exists(base + 24'h100) ? 1 : 0, 1);
    verdict();
  endtask

  initial begin
    @(cycle_done);
    model.self_check(seed);
    initial_reset();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "random": test_random();
      "collide": test_collide();
      "aging": test_aging();
      "errors": test_errors();
      "bank_full": test_bank_full();
      "long": test_long();
      "mixed": test_mixed();
      "registers": test_registers();
      "resets": test_resets();
      "mbist": test_mbist();
      default: begin
        $display("ERROR unknown test %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  end

endmodule
