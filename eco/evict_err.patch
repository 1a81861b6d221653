--- a/rtl/evb.sv
+++ b/rtl/evb.sv
@@ -192,6 +192,7 @@
 
   // configuration and counter events
   logic              age_enable;
+  logic              evict_err;
   logic [15:0]       age_tick;
   logic [AGE_W-1:0]  age_limit;
   logic [LINKS-1:0]  cnt_fragment;
@@ -509,6 +510,7 @@
     .out_err      (out_err),
     .out_link     (out_link),
     .out_ready    (out_ready),
+    .evict_err    (evict_err),
     .cnt_event_out(cnt_event_out)
   );
 
@@ -550,6 +552,7 @@
     .hs_ack         (hs_ack),
     .hs_rdata       (hs_rdata),
     .age_enable     (age_enable),
+    .evict_err      (evict_err),
     .age_tick       (age_tick),
     .age_limit      (age_limit),
     .cnt_fragment   (cnt_fragment),
--- a/rtl/evb_control.sv
+++ b/rtl/evb_control.sv
@@ -15,6 +15,7 @@
 
   // configuration
   output logic              age_enable,
+  output logic              evict_err,
   output logic [15:0]       age_tick,
   output logic [AGE_W-1:0]  age_limit,
 
@@ -231,6 +232,14 @@
     end
   end
 
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      evict_err <= 1'b0;
+    end else if (write_ctrl) begin
+      evict_err <= access_wdata[1];
+    end
+  end
+
   evb_clock_gate u_age_tick_gate (
     .clk        (clk),
     .enable     (write_age_tick || in_reset),
@@ -340,7 +349,7 @@
   always_comb begin
     read_value = '0;
     case (access_addr)
-      CTRL_WORD: read_value = 32'(age_enable);
+      CTRL_WORD: read_value = {30'd0, evict_err, age_enable};
       AGE_TICK_WORD: read_value = 32'(age_tick);
       AGE_LIMIT_WORD: read_value = 32'(age_limit);
       MBIST_WORD: read_value = {13'd0, mbist_running, mbist_fail, mbist_done, 4'd0, bist_fail};
--- a/rtl/evb_output.sv
+++ b/rtl/evb_output.sv
@@ -38,6 +38,9 @@
   output logic [2:0]                   out_link,
   input  logic                         out_ready,
 
+  // configuration
+  input  logic                         evict_err,
+
   output logic                         cnt_event_out
 );
 
@@ -632,7 +635,7 @@
       out_data <= beat_header ? header_beat : store_data;
       out_link <= beat_header ? 3'd0 : beat_link;
       out_last <= final_beat;
-      out_err <= final_beat & context_err[beat_sel];
+      out_err <= final_beat & (context_err[beat_sel] | (evict_err & context_evicted[beat_sel]));
       final_index <= context_index[beat_sel];
     end
   end
--- a/tb/evb_ref_pkg.sv
+++ b/tb/evb_ref_pkg.sv
@@ -232,12 +232,23 @@
     endfunction
   endclass
 
+  // edge n of core_clk is the rising edge before the falling edge that ends bench cycle n
   class ref_observed;
     logic [63:0] beats[$];
     logic [2:0] links[$];
     bit err_last;
     longint header_cycle;
     longint last_cycle;
+    longint last_edge;
+  endclass
+
+  // A CTRL write that changes EVICT_ERR. A last beat loaded at or before edge old_through takes the old value,
+  // one loaded at or after new_from the new value, and one between may take either.
+  class ref_evict_change;
+    bit old_value;
+    bit new_value;
+    longint old_through;
+    longint new_from;
   endclass
 
   class ref_entry;
@@ -291,6 +302,9 @@
     int age_tick;
     int age_limit;
     longint disabled_since;
+    bit evict_err;
+    ref_evict_change evict_changes[$];
+    longint judged_edge;
 
     bit verbose;
 
@@ -306,6 +320,8 @@
     int header_errors;
     int payload_errors;
     int overflows;
+    int evict_err_events;
+    int evict_err_either;
 
     function new();
       foreach (entries[i]) entries[i] = new();
@@ -332,6 +348,10 @@
       header_errors = 0;
       payload_errors = 0;
       overflows = 0;
+      evict_err_events = 0;
+      evict_err_either = 0;
+      evict_err = 0;
+      judged_edge = -1;
       foreach (verdict_count[i]) verdict_count[i] = 0;
       reset_config();
     endfunction
@@ -358,6 +378,36 @@
       age_limit = limit;
     endfunction
 
+    function void write_evict_err(bit value, longint old_through, longint new_from);
+      ref_evict_change change;
+      if (value == evict_err) return;
+      if (old_through < judged_edge)
+        fail(old_through, $sformatf("bench: EVICT_ERR changed after edge %0d, but a last beat of edge %0d was judged",
+                                    old_through, judged_edge));
+      change = new();
+      change.old_value = evict_err;
+      change.new_value = value;
+      change.old_through = old_through;
+      change.new_from = new_from;
+      evict_changes.push_back(change);
+      evict_err = value;
+    endfunction
+
+    // EVICT_ERR at the edge that loaded a last beat, and whether a write in flight lets it take either value
+    function bit evict_err_at(longint loaded, output bit either);
+      bit value = 0;
+      either = 0;
+      foreach (evict_changes[i]) begin
+        if (loaded >= evict_changes[i].new_from) begin
+          value = evict_changes[i].new_value;
+        end else begin
+          either = loaded > evict_changes[i].old_through;
+          break;
+        end
+      end
+      return value;
+    endfunction
+
     // earliest eviction after allocation, in cycles
     function longint evict_min();
       if (age_limit == 0) return 0;
@@ -804,6 +854,7 @@
       logic [63:0] expect_beats[$];
       logic [2:0] expect_links[$];
       longint t = o.last_cycle;
+      bit either_err = 0;
 
       // an observed event settles a race on its entry
       if (slot.unresolved) begin
@@ -959,7 +1010,21 @@
           break;
         end
       end
-      if (o.err_last !== expect_err) begin
+      // EVICT_ERR flags an evicted event's last beat on top of its payload errors
+      if (o.last_edge > judged_edge) judged_edge = o.last_edge;
+      if (evicted && !expect_err) begin
+        bit either;
+        if (evict_err_at(o.last_edge, either)) begin
+          expect_err = 1;
+          err_source = $sformatf("evicted, last beat loaded at edge %0d with EVICT_ERR set", o.last_edge);
+        end
+        if (either) begin
+          either_err = 1;
+          evict_err_either++;
+        end
+      end
+      if (evicted && o.err_last === 1'b1) evict_err_events++;
+      if (o.err_last !== expect_err && !either_err) begin
         fail(t, $sformatf("event %06h out_err %0b on the last beat, expected %0b (%s)", id, o.err_last, expect_err,
                           err_source));
       end
@@ -1018,6 +1083,7 @@
       datapath_reset(start, finish);
       clear_counters(start, finish);
       reset_config();
+      write_evict_err(0, start, start + 1);
     endfunction
 
     function bit check_counter(int n, logic [31:0] value, longint r0, longint r1);
--- a/tb/evb_tb.sv
+++ b/tb/evb_tb.sv
@@ -33,6 +33,8 @@
     int waits;
     longint c0;
     longint c1;
+    longint sample_edge;
+    longint end_edge;
   } ahb_op_t;
 
   // clocks
@@ -60,6 +62,13 @@
     forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
   end
 
+  // core_clk edge n comes before the falling edge that ends cycle n, and never meets a fab_clk rising edge
+  longint core_edges = 0;
+  longint fab_edge = 0;
+
+  always @(posedge core_clk) core_edges++;
+  always @(posedge fab_clk) fab_edge = core_edges;
+
   // fab_clk starts off phase so the two edges seldom meet
   initial begin
     fab_period = FAB_PERIOD;
@@ -178,6 +187,8 @@
   longint done_cycle[logic [23:0]];
   int done_count[logic [23:0]];
   bit header_evicted[logic [23:0]];
+  bit last_err[logic [23:0]];
+  longint last_loaded[logic [23:0]];
   logic [31:0] counter_value[COUNTERS];
   longint fragments_sent;
 
@@ -358,9 +369,12 @@
       if (out_last === 1'b1) begin
         current.err_last = out_err;
         current.last_cycle = cycle;
+        current.last_edge = beat_first;
         model.observe(current);
         id = current.beats[0][23:0];
         done_cycle[id] = cycle;
+        last_err[id] = out_err === 1'b1;
+        last_loaded[id] = beat_first;
         if (done_count.exists(id)) done_count[id]++;
         else done_count[id] = 1;
         current = null;
@@ -495,6 +509,8 @@
     op.waits = 0;
     op.c0 = 0;
     op.c1 = 0;
+    op.sample_edge = 0;
+    op.end_edge = 0;
     return op;
   endfunction
 
@@ -525,6 +541,7 @@
       bit error_first = 0;
       int waits = 0;
       @(negedge fab_clk);
+      ahb_ops[i].sample_edge = fab_edge;
       ahb_hwdata = ahb_ops[i].wdata;
       address_phase(i + 1);
       forever begin
@@ -594,16 +611,47 @@
     if (data !== expected) bench_fail($sformatf("%s: %03h reads %08h, expected %08h", what, addr, data, expected));
   endtask
 
+  function automatic logic [31:0] ctrl_value(bit enable, bit evict_err);
+    return {30'd0, evict_err, enable};
+  endfunction
+
+  // The model learns the edges between which EVICT_ERR may change: after the fab_clk edge that samples the
+  // address phase, and before the one that ends the data phase, half a fab_clk cycle after hreadyout is seen.
+  task automatic write_ctrl(logic [31:0] value, output ahb_op_t r);
+    ahb_single(ahb_op(1, REG_CTRL, value), r);
+    if (r.resp != RESP_OKAY) begin
+      bench_fail($sformatf("write of CTRL answered %0d, expected OKAY", r.resp));
+      return;
+    end
+    @(posedge fab_clk);
+    r.end_edge = core_edges;
+    model.write_evict_err(value[1], r.sample_edge, r.end_edge + 1);
+  endtask
+
+  task automatic set_evict_err(bit value);
+    ahb_op_t r;
+    write_ctrl(ctrl_value(model.age_enable, value), r);
+    reg_expect(REG_CTRL, ctrl_value(model.age_enable, value), "CTRL");
+  endtask
+
   task automatic set_aging(bit enable, int tick, int limit);
-    reg_write(REG_CTRL, 32'(enable));
+    ahb_op_t r;
+    write_ctrl(ctrl_value(enable, model.evict_err), r);
     reg_write(REG_AGE_TICK, 32'(tick));
     reg_write(REG_AGE_LIMIT, 32'(limit));
     model.set_config(enable, tick, limit, cycle);
-    reg_expect(REG_CTRL, 32'(enable), "CTRL");
+    reg_expect(REG_CTRL, ctrl_value(enable, model.evict_err), "CTRL");
     reg_expect(REG_AGE_TICK, 32'(tick), "AGE_TICK");
     reg_expect(REG_AGE_LIMIT, 32'(limit), "AGE_LIMIT");
   endtask
 
+  function automatic void expect_last_err(string name, logic [23:0] id, bit expected);
+    if (!last_err.exists(id)) bench_fail($sformatf("%s: event %06h did not leave", name, id));
+    else if (last_err[id] != expected)
+      bench_fail($sformatf("%s: event %06h out_err %0b on its last beat, expected %0b", name, id, last_err[id],
+                           expected));
+  endfunction
+
   task automatic clear_counters();
     ahb_op_t r;
     ahb_single(ahb_op(1, REG_COUNTER_CLEAR, 32'h1), r);
@@ -1013,8 +1061,9 @@
     collide_duplicate_merge();
     collide_age_header_write();
 
-    // fast aging from here on, so open entries show up as evicted events
+    // fast aging from here on, so open entries show up as evicted events, with out_err
     set_aging(1, 15, 8);
+    set_evict_err(1);
 
     // two ids for one free entry
     foreach (pairs[p]) begin
@@ -1398,15 +1447,163 @@
                              model.evict_max_quiet()));
     end
     wait_quiet();
+    aging_evict_err();
 
     end_checks();
-    expect_equal("evicted events", model.evicted_out, 10);
+    expect_equal("evicted events", model.evicted_out, 10 + 27);
     expect_equal("late headers", model.verdict_count[V_LATE], 6);
     if (done_count[e3] != 1 || done_count[e4] != 1 || done_count[e5] != 1)
       bench_fail("an event of the stalled phase was not sent exactly once");
+    $display("aging: %0d evicted events left with out_err, %0d last beats loaded while a CTRL write was in flight",
+             model.evict_err_events, model.evict_err_either);
     verdict();
   endtask
 
+  // EVICT_ERR
+
+  function automatic logic [23:0] evict_id(int n);
+    return id_at_index(8'hA0 + 8'(n), 16'hE000);
+  endfunction
+
+  // three links, one of them with a payload error
+  function automatic void send_faulty(logic [23:0] id);
+    symbol_q_t q = fragment(id, 32);
+    q[PAYLOAD_AT+11].err = 1'b1;
+    push(1, q);
+    send(0, id, 32);
+    send(2, id, 32);
+  endfunction
+
+  task automatic wait_events(string name, logic [23:0] ids[$], int limit);
+    longint give_up = cycle + limit;
+    foreach (ids[i]) begin
+      while (!last_err.exists(ids[i]) && cycle < give_up) @(cycle_done);
+      if (!last_err.exists(ids[i])) bench_fail($sformatf("%s: event %06h did not leave within %0d cycles", name,
+                                                         ids[i], limit));
+    end
+    wait_quiet(40);
+  endtask
+
+  // polls EVENTS_EVICTED while the output is stalled, so that each eviction is known before the next event
+  task automatic wait_evicted(inout longint count);
+    longint now = count;
+    longint give_up = cycle + 1000;
+    while (now == count && cycle < give_up) begin
+      wait_cycles(20);
+      read_counter(CNT_EVENTS_EVICTED, now);
+    end
+    if (now == count) bench_fail("no eviction within 1,000 cycles");
+    count = now;
+  endtask
+
+  // The evicted event's beat `beat` is held while a CTRL write sets EVICT_ERR. The hold ends `resume` cycles
+  // after the write starts, or once the write has ended when resume is negative.
+  task automatic evict_hold_write(logic [23:0] id, int length, logic [7:0] links, int beat, bit value, int resume);
+    logic [23:0] ids[$];
+    longint start;
+    longint give_up = cycle + 1000;
+    ahb_op_t r;
+
+    stall_at(id, beat, 100000);
+    send_event(id, length, links);
+    while (stall_armed && cycle < give_up) @(cycle_done);
+    if (stall_armed) begin
+      bench_fail($sformatf("evict_err: beat %0d of event %06h not held within 1,000 cycles", beat, id));
+      stall_at(id, 0, 0);
+      return;
+    end
+    start = cycle;
+    fork
+      write_ctrl(ctrl_value(1, value), r);
+      if (resume >= 0) begin
+        wait_until(start + resume);
+        stall_left = 0;
+      end
+    join
+    stall_left = 0;
+    ids.push_back(id);
+    wait_events("evict_err", ids, 200);
+    if (last_err.exists(id))
+      $display("evict_err: beat %0d of %06h held, write of %0b over edges %0d to %0d, last beat at %0d, out_err %0b",
+               beat, id, value, r.sample_edge, r.end_edge, last_loaded[id], last_err[id]);
+  endtask
+
+  task automatic aging_evict_err();
+    logic [23:0] ids[$];
+    longint evicted;
+
+    watchdog = cycle + 30000;
+    set_aging(1, 15, 8);
+
+    // evicted events carry out_err while EVICT_ERR is set, and only then; payload errors as before
+    set_evict_err(1);
+    send_event(evict_id(0), 32, 8'h07);
+    send_event(evict_id(1), 0, 8'h0F);
+    send_faulty(evict_id(2));
+    for (int n = 0; n < 3; n++) ids.push_back(evict_id(n));
+    wait_events("evict_err set", ids, 1000);
+    set_evict_err(0);
+    send_event(evict_id(3), 32, 8'h07);
+    send_event(evict_id(4), 0, 8'h0F);
+    send_faulty(evict_id(5));
+    ids.delete();
+    for (int n = 3; n < 6; n++) ids.push_back(evict_id(n));
+    wait_events("evict_err clear", ids, 1000);
+    expect_last_err("evict_err set", evict_id(0), 1);
+    expect_last_err("evict_err set, header only", evict_id(1), 1);
+    expect_last_err("evict_err set, payload error", evict_id(2), 1);
+    expect_last_err("evict_err clear", evict_id(3), 0);
+    expect_last_err("evict_err clear, header only", evict_id(4), 0);
+    expect_last_err("evict_err clear, payload error", evict_id(5), 1);
+
+    // Complete and evicted events alternate in the queue while the output is stalled, so each last beat is
+    // formed while the other context already holds the next event.
+    set_evict_err(1);
+    ready_mode = 1;
+    read_counter(CNT_EVENTS_EVICTED, evicted);
+    send_event(evict_id(6), 32, 8'h03);
+    wait_evicted(evicted);
+    send_event(evict_id(7), 16);
+    wait_links();
+    wait_cycles(40);
+    send_event(evict_id(8), 0, 8'h0C);
+    wait_evicted(evicted);
+    send_event(evict_id(9), 0);
+    wait_links();
+    wait_cycles(40);
+    send_event(evict_id(10), 24, 8'h30);
+    wait_evicted(evicted);
+    send_event(evict_id(11), 8);
+    wait_links();
+    wait_cycles(40);
+    send_faulty(evict_id(12));
+    wait_evicted(evicted);
+    ready_mode = 0;
+    ids.delete();
+    for (int n = 6; n <= 12; n++) ids.push_back(evict_id(n));
+    wait_events("evict_err back to back", ids, 500);
+    for (int n = 6; n <= 12; n++) begin
+      expect_last_err("evict_err back to back", evict_id(n), n % 2 == 0);
+      if (n > 6 && header_seen.exists(evict_id(n)) && done_cycle.exists(evict_id(n - 1)))
+        $display("evict_err: %06h header %0d cycles after the last beat of %06h", evict_id(n),
+                 header_seen[evict_id(n)] - done_cycle[evict_id(n - 1)], evict_id(n - 1));
+    end
+
+    // a held last beat keeps the value it was loaded with
+    evict_hold_write(evict_id(13), 32, 8'h03, 8, 0, -1);
+    expect_last_err("evict_err cleared while the last beat is held", evict_id(13), 1);
+    evict_hold_write(evict_id(14), 0, 8'h03, 0, 1, -1);
+    expect_last_err("evict_err set while the header-only event is held", evict_id(14), 0);
+
+    // a last beat loaded after the write takes the new value
+    evict_hold_write(evict_id(15), 32, 8'h03, 7, 0, -1);
+    expect_last_err("evict_err cleared while the beat before the last is held", evict_id(15), 0);
+
+    // the last beat loaded on each edge from before the write to after it, judged by the model
+    for (int n = 0; n < 14; n++) evict_hold_write(evict_id(16 + n), 16, 8'h03, 3, n % 2 == 0, n);
+    set_evict_err(0);
+  endtask
+
   // fragment errors
 
   function automatic symbol_q_t head(symbol_q_t q, int count);
@@ -1844,6 +2041,7 @@
     logic [23:0] h = id_at_index(entry_index(e), 16'h240E);
 
     watchdog = 40000;
+    set_evict_err(1);
 
     // bank 3 fills with fragments of events that cannot leave yet
     push(3, {fragment(a, 2048), fragment(x, 2056), fragment(b, 2048), fragment(c, 32)});
@@ -1885,6 +2083,14 @@
     expect_equal("overflowed fragments", model.overflows, 3);
     expect_equal("drops", model.drops(), 16);
     expect_equal("events", model.events_out, 7);
+
+    // complete events keep out_err low with EVICT_ERR set, and their overflow in the mask
+    if (header_beat.exists(x) && header_beat[x][47:40] !== 8'h08)
+      bench_fail($sformatf("bank_full: event %06h overflow mask %02h, expected 08", x, header_beat[x][47:40]));
+    if (header_beat.exists(c) && header_beat[c][47:40] !== 8'h28)
+      bench_fail($sformatf("bank_full: event %06h overflow mask %02h, expected 28", c, header_beat[c][47:40]));
+    expect_last_err("bank_full with EVICT_ERR set", x, 0);
+    expect_last_err("bank_full with EVICT_ERR set", c, 0);
     verdict();
   endtask
 
@@ -2002,6 +2208,7 @@
   task automatic test_registers();
     logic [11:0] unmapped[9] = '{12'h008, 12'h0FC, 12'h130, 12'h13C, 12'h164, 12'h180, 12'h200, 12'h800, 12'hFFC};
     logic [11:0] readonly[4] = '{REG_ID, REG_STATUS, 12'h110, 12'h140};
+    logic [31:0] ctrl_writes[6] = '{32'h2, 32'h3, 32'h1, 32'hFFFF_FFFE, 32'h0, 32'h2};
     logic [31:0] data;
     longint c0;
     longint c1;
@@ -2022,11 +2229,22 @@
     ahb_single(ahb_op(0, REG_ID), r);
     if (r.waits != 0 || r.resp != RESP_OKAY) bench_fail($sformatf("ID read took %0d wait states", r.waits));
 
+    // CTRL before any traffic, so that no counter clock gate has opened
+    foreach (ctrl_writes[i]) begin
+      write_ctrl(ctrl_writes[i], r);
+      reg_expect(REG_CTRL, ctrl_writes[i] & 32'h3, "CTRL with every counter idle");
+    end
+    check_counters();
+    foreach (counter_value[n]) begin
+      if (counter_value[n] !== '0)
+        bench_fail($sformatf("%s reads %0d before any traffic", counter_name(n), counter_value[n]));
+    end
+
     // read and write, unused bits read 0
-    reg_write(REG_CTRL, 32'h0);
+    write_ctrl(32'h0, r);
     reg_expect(REG_CTRL, 32'h0, "CTRL");
-    reg_write(REG_CTRL, 32'hFFFF_FFFF);
-    reg_expect(REG_CTRL, 32'h1, "CTRL");
+    write_ctrl(32'hFFFF_FFFF, r);
+    reg_expect(REG_CTRL, 32'h3, "CTRL");
     reg_write(REG_AGE_TICK, 32'h1234_5678);
     reg_expect(REG_AGE_TICK, 32'h5678, "AGE_TICK");
     reg_write(REG_AGE_LIMIT, 32'hFFFF_FFFF);
@@ -2067,7 +2285,7 @@
         bench_fail($sformatf("idle transfer %0d: response %0d after %0d wait states", i, ahb_ops[i].resp,
                              ahb_ops[i].waits));
     end
-    reg_expect(REG_CTRL, 32'h1, "CTRL after IDLE, BUSY and unselected writes");
+    reg_expect(REG_CTRL, 32'h3, "CTRL after IDLE, BUSY and unselected writes");
 
     // pipelined transfers, SEQ included
     ahb_ops.delete();
@@ -2139,12 +2357,14 @@
     longint asserted;
     longint released;
     longint ready_limit;
+    longint first_edge;
     ahb_op_t r;
     bit ready_seen;
 
     watchdog = 40000;
 
-    // core reset with traffic in flight
+    // core reset with traffic in flight and EVICT_ERR set, which the reset clears
+    set_evict_err(1);
     background(base, 20, 64);
     wait_cycles(400);
     fork
@@ -2187,7 +2407,8 @@
     wait_quiet();
     check_counters();
 
-    // fabric reset with a core write in flight, traffic running
+    // fabric reset with a core write in flight, traffic running and EVICT_ERR set, which the reset leaves
+    set_evict_err(1);
     background(base + 24'h100, 12, 64);
     wait_cycles(150);
     fork
@@ -2219,6 +2440,7 @@
     reg_read(REG_AGE_LIMIT, data, c0, c1);
     if (data !== 32'h40 && data !== 32'h41) bench_fail($sformatf("AGE_LIMIT %08h after the first access", data));
     $display("resets: write in the first cycle after fabric reset %s", data == 32'h41 ? "taken" : "ignored");
+    reg_expect(REG_CTRL, 32'h3, "CTRL after fabric reset");
     reg_write(REG_AGE_TICK, 32'h3FF);
     reg_write(REG_AGE_LIMIT, 32'h40);
 
@@ -2240,6 +2462,24 @@
     wait_quiet();
     check_counters();
 
+    // a CTRL write that clears EVICT_ERR in the first cycle after a fabric reset, taken or ignored
+    reg_expect(REG_CTRL, 32'h3, "CTRL before a fabric reset");
+    @(negedge fab_clk);
+    fab_rst_n = 1'b0;
+    repeat (4) @(negedge fab_clk);
+    ahb_ops.delete();
+    ahb_ops.push_back(ahb_op(1, REG_CTRL, ctrl_value(1, 0)));
+    fab_rst_n = 1'b1;
+    first_edge = core_edges;
+    ahb_execute_now();
+    if (ahb_ops[0].resp != RESP_OKAY) bench_fail("CTRL write in the first cycle after fabric reset got ERROR");
+    repeat (2) @(negedge fab_clk);
+    reg_read(REG_CTRL, data, c0, c1);
+    if (data !== 32'h1 && data !== 32'h3) bench_fail($sformatf("CTRL %08h after the first access", data));
+    $display("resets: CTRL write in the first cycle after fabric reset %s", data == 32'h1 ? "taken" : "ignored");
+    @(posedge fab_clk);
+    model.write_evict_err(data[1], first_edge, core_edges + 1);
+
     // core reset again with long fragments in flight, then fresh traffic over the same entries
     background(base + 24'h200, 6, 300);
     wait_cycles(500);
@@ -2364,7 +2604,7 @@
   endtask
 
   task automatic mbist_config_kept();
-    reg_expect(REG_CTRL, 32'h0, "CTRL after a self-test");
+    reg_expect(REG_CTRL, 32'h2, "CTRL after a self-test");
     reg_expect(REG_AGE_LIMIT, 32'h10, "AGE_LIMIT after a self-test");
     set_aging(1, 'h3FF, 'h40);
   endtask
@@ -2411,6 +2651,7 @@
     longint first_drain_end = test_cycles - 7 * bank_test - 4 * other_test;
 
     watchdog = 150000;
+    set_evict_err(1);
     for (int e = 0; e < 6; e++) send_event(base + 24'(e), 256);
     wait_cycles(3 * 266 + 120);
 
@@ -2422,11 +2663,12 @@
 
     reg_read(REG_MBIST_STATUS, data, c0, c1);
     if (data !== 32'h0004_0000) bench_fail($sformatf("MBIST_STATUS %08h during the test, expected 00040000", data));
-    reg_expect(REG_CTRL, 32'h1, "CTRL during the self-test");
+    reg_expect(REG_CTRL, 32'h3, "CTRL during the self-test");
 
     // stopped in bank 6's final read element, 256 cycles before its drain; the fail bits stay clear after it
     mbist_stop(entered + first_drain_end - 8 + 6 * bank_test - 256, in_bank);
     reg_expect(REG_MBIST_STATUS, 32'h0, "MBIST_STATUS after a stopped self-test");
+    reg_expect(REG_CTRL, 32'h3, "CTRL after a stopped self-test");
     mbist_state = 0;
     for (int e = 0; e < 6; e++) send_event(base + 24'(e), 48);
     wait_quiet();
@@ -2458,6 +2700,7 @@
     check_counters();
     reg_expect(REG_MBIST_STATUS, 32'h0001_0000, "MBIST_STATUS after traffic");
     mbist_pulse(base + 24'h500);
+    reg_expect(REG_CTRL, 32'h3, "CTRL after a 3-cycle mbist_en pulse");
 
     // core reset clears the result
     begin
@@ -2469,6 +2712,8 @@
     wait_cycles(20);
     if (mbist_done !== 1'b0) bench_fail("mbist_done still set after core reset");
     reg_expect(REG_MBIST_STATUS, 32'h0, "MBIST_STATUS after core reset");
+    reg_expect(REG_CTRL, 32'h1, "CTRL after core reset");
+    set_evict_err(1);
     send_event(base + 24'h100, 32);
     wait_quiet();
 
@@ -2477,6 +2722,7 @@
     mbist_stop(entered + first_drain_end + 7 * bank_test + other_test - 10, in_drain);
     same_exit("in the drain", in_drain, finished);
     reg_expect(REG_MBIST_STATUS, 32'h0, "MBIST_STATUS after a self-test stopped in a drain");
+    reg_expect(REG_CTRL, 32'h3, "CTRL after a self-test stopped in a drain");
     mbist_state = 0;
     for (int e = 0; e < 6; e++) send_event(base + 24'h400 + 24'(e), 32);
     wait_quiet();
