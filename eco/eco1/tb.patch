diff -ruN a/tb/ctp_model.sv b/tb/ctp_model.sv
--- a/tb/ctp_model.sv
+++ b/tb/ctp_model.sv
@@ -134,6 +134,11 @@
   } table_write_t;
 
   typedef struct packed {
+    longint      applied;
+    logic [11:0] value;
+  } offset_write_t;
+
+  typedef struct packed {
     logic [13:0] payload;
     logic [11:0] bcid;
     logic        flag;
@@ -301,6 +306,9 @@
     logic [3:0]  rx_opcode;
     int          packet_count;
     bit          answer_pending;
+    bit          ready_seen;
+    bit          header_first_ready;
+    longint      word_edge;
     logic [15:0] answer_header;
     logic [15:0] answer_seen[$];
     int          answer_reads[$];
@@ -424,6 +432,13 @@
       flag_error = 0;
       flag_late = 0;
       last_strobe = -1;
+      bcid_offset = 12'd0;
+      offset_writes.delete();
+      relock_due = 0;
+      relock_strobe = -10;
+      unlock_edge = -1000;
+      ready_seen = 0;
+      header_first_ready = 0;
       for (int i = 0; i < 4096; i++) begin
         table_value[i] = 8'($urandom);
         table_defined[i] = 0;
@@ -668,13 +683,47 @@
     logic [7:0] bg_byte;
     bit         bg_zeroed;
 
+    // BCID_OFFSET: the value in use, the writes still ahead of their edge W, and the relock after one
+    logic [11:0]   bcid_offset;
+    offset_write_t offset_writes[$];
+    bit            relock_due;
+    int            relock_strobe;
+    longint        unlock_edge;
+    bit            offset_window;
+    bit            offset_first;
+    bit            offset_wrap;
+
     function void step_input_stage(crossing_t x);
       bit error_strobe = 0;
       bit use_table;
+
+      // A write applied at or before this crossing's sampling edge unlocks it
+      while (offset_writes.size() != 0 && offset_writes[0].applied <= x.t) begin
+        offset_write_t w = offset_writes.pop_front();
+        if (locked) check("offset_unlock");
+        bcid_offset = w.value;
+        unlock_edge = w.applied;
+        locked = 0;
+        locked_hist[0] = 0;
+        locked_hist[1] = 0;
+        relock_due = 1;
+      end
+
       if (x.orbit) begin
-        if (locked && bcid_known && bcid != BCIDS - 1) error_strobe = 1;
+        int expected_before = bcid_offset == 0 ? BCIDS - 1 : int'(bcid_offset) - 1;
+        if (locked && bcid_known && bcid != expected_before) error_strobe = 1;
         if (error_strobe) flag_error = 1;
-        bcid = 0;
+        if (error_strobe && bcid_offset != 0) check("offset_error_strobe");
+        if (locked && !error_strobe) check($sformatf("offset_orbit_%0d", bcid_offset));
+        if (relock_due) begin
+          check("offset_relock");
+          relock_due = 0;
+          relock_strobe = x.n;
+        end
+        if (x.t == unlock_edge) check("offset_strobe_at_write");
+        if (x.t == unlock_edge + 1) check("offset_strobe_after_write");
+        if (offset_writes.size() != 0 && offset_writes[0].applied == x.t + 1) check("offset_strobe_before_write");
+        bcid = bcid_offset;
         bcid_known = 1;
         orbit = orbit + 1;
         locked = 1;
@@ -684,6 +733,9 @@
         bcid = (bcid == BCIDS - 1) ? 0 : bcid + 1;
       use_table = locked_hist[0] && !error_strobe && !error_hist;
       bg_zeroed = !use_table;
+      offset_window = relock_due || x.n <= relock_strobe + 1;
+      offset_first = x.n == relock_strobe + 2;
+      offset_wrap = bcid_offset != 0 && (x.n == last_strobe + 2 ? bcid_offset >= BCIDS - 2 : bcid == 0);
       bg_byte = 8'h00;
       if (use_table) begin
         if (!table_defined[bcid] || table_in_flux(bcid, x.n)) bg_byte = 8'hxx;
@@ -1023,6 +1075,9 @@
           end
         end
         if (bg_zeroed && would_fire(x)) check("bunch_group_zeroed");
+        if (offset_window && bg_zeroed && would_fire(x)) check("offset_zero_byte");
+        if (offset_first && !bg_zeroed && would_fire(x)) check("offset_first_data");
+        if (offset_wrap && !bg_zeroed && would_fire(x)) check("offset_wrap_data");
         if (lb_ok[1] && !lb_ok[0]) begin
           bit wanted = 0;
           for (int p = 0; p < PARTITIONS; p++) if (chosen[p].wants) wanted = 1;
@@ -1156,6 +1211,7 @@
     function bit config_cycle(longint c, core_obs_t o, bit flush);
       bit taken = o.in_valid && o.in_ready;
       bit answer_done = 0;
+      bit first_ready = o.in_ready && !ready_seen;
 
       // A good request is applied between its CRC word and its answer, so wait until the answer shows
       if (taken && rx == RX_CRC && o.in_data === crc16(rx_words) && !flush && find_answer(c) == -2) begin
@@ -1206,6 +1262,7 @@
         else check("ready_low_answer");
       end
       if (rx != RX_DISCARD) discard_age = 0;
+      if (o.in_ready) ready_seen = 1;
 
       // Request words
       if (taken) begin
@@ -1215,6 +1272,7 @@
             logic [15:0] h = o.in_data;
             rx_words.delete();
             rx_words.push_back(h);
+            header_first_ready = first_ready;
             rx_opcode = h[15:12];
             rx_length = h[4:0];
             if ((h[15:12] != 4'd1 && h[15:12] != 4'd2) || h[11:5] != 0) begin
@@ -1320,7 +1378,10 @@
         // Registers are applied one per cycle, so word i lands at least i/2 crossings after the first
         // and the last leaves before the answer
         for (int i = 0; i < length; i++) begin
-          logic [3:0] s = apply_write(int'(address) + i, rx_words[2 + i], c_lo + i / 2, c_hi - (length - 1 - i) / 2);
+          logic [3:0] s;
+          // Every word before a global register is a global register too, one cycle each
+          word_edge = c + 2 + i;
+          s = apply_write(int'(address) + i, rx_words[2 + i], c_lo + i / 2, c_hi - (length - 1 - i) / 2);
           if (s != ST_DONE && status == ST_DONE) status = s;
         end
         expect_answer({4'd1, status, 8'd0});
@@ -1362,6 +1423,18 @@
           end
           cmd_time = {value[15], 3'b000, value[11:0]};
         end
+        16'h0009: begin
+          offset_write_t w;
+          if (value[11:0] > BCIDS - 1) begin
+            check("offset_refused");
+            return ST_VALUE;
+          end
+          w.applied = word_edge;
+          w.value = value[11:0];
+          offset_writes.push_back(w);
+          check("offset_write");
+          if (header_first_ready) check("offset_write_after_reset");
+        end
         16'h0008: begin
           command_t e;
           if (queue.size() >= QUEUE_DEPTH) begin
@@ -1414,7 +1487,7 @@
           else r.add({8'h00, table_value[e]}, {8'h00, table_value[e]}, 16'hFFFF);
         end
         else case (a)
-          'h0000: r.add(16'h0100 | 16'(PARTITIONS), 16'h0100 | 16'(PARTITIONS), 16'hFFFF);
+          'h0000: r.add(16'h0200 | 16'(PARTITIONS), 16'h0200 | 16'(PARTITIONS), 16'hFFFF);
           'h0001: r.add({12'h000, log_busy_now, flag_late, flag_error, locked}, {12'h000, log_busy_now, flag_late, flag_error, locked},
                         log_busy_known ? 16'hFFFF : 16'hFFF7);
           'h0002: if (bcid_known) r.add(16'(bcid), 16'(bcid), 16'hFFFF); else r.any = 1;
@@ -1423,6 +1496,7 @@
           'h0005: r.add(16'(fill_lo), 16'(fill_hi + (written_epoch - written_by(n - 2))), 16'hFFFF);
           'h0006: r.add(16'(queue.size()), 16'(queue.size()), 16'hFFFF);
           'h0007: r.add(cmd_time, cmd_time, 16'hFFFF);
+          'h0009: r.add({4'h0, bcid_offset}, {4'h0, bcid_offset}, 16'hFFFF);
           default: r.add(16'h0000, 16'h0000, 16'hFFFF);
         endcase
       end
diff -ruN a/tb/ctp_tb.sv b/tb/ctp_tb.sv
--- a/tb/ctp_tb.sv
+++ b/tb/ctp_tb.sv
@@ -764,7 +764,7 @@
       trig_in = '1;
       packet_read(words, 16'h0000, 2);
       request(words, answer);
-      if (answer.size() != 4 || answer[1] != 16'h0100 + PARTITIONS)
+      if (answer.size() != 4 || answer[1] != 16'h0200 + PARTITIONS)
         model.fail("first request after a core reset was not answered correctly");
       else model.check("access_after_reset");
 
@@ -1009,15 +1009,232 @@
     drain();
   endtask
 
+  // BCID offset: writes on both sides of a strobe, refused values, two orbits at each of four
+  // offsets, and a write in the first cycle after a core reset. Verilator expands a task at every
+  // call, so the steps run from tables through few calls.
+
+  function automatic int check_count(string name);
+    return model.checks.exists(name) ? model.checks[name] : 0;
+  endfunction
+
+  // A sparse table, filled from a little before each offset in use to well after it, so that the
+  // crossings around each new strobe, around the wrap and after the relock all carry a byte
+  function automatic void offset_table(int values[$]);
+    for (int i = 0; i < 4096; i++) table_image[i] = (($urandom % 100) < 20) ? 8'(1 + $urandom % 255) : 8'h00;
+    foreach (values[j])
+      for (int d = -8; d < 160; d++) table_image[(values[j] + d + BCIDS) % BCIDS] = 8'(1 + $urandom % 255);
+  endfunction
+
+  // Type t takes bunch-group bit t alone, so that the record carries the crossing's whole byte
+  function automatic void byte_partition(ref logic [15:0] r [32]);
+    simple_partition(r, 4'h1);
+    for (int t = 0; t < 8; t++) begin
+      r[6 + t] = 16'h0001;
+      r[14 + t] = 16'd1;
+    end
+    r[22] = 16'h0201;
+    r[23] = 16'h0804;
+    r[24] = 16'h2010;
+    r[25] = 16'h8040;
+  endfunction
+
+  // INFO, STATUS and BCID_OFFSET in one read of the global registers. A lock or error of -1 is
+  // left to the model.
+  task automatic offset_check(logic [11:0] offset, int locked, int error, string what);
+    logic [15:0] data[$];
+    read_words(16'h0000, 10, data);
+    if (data.size() != 10) begin
+      model.fail($sformatf("global register read %s came back with %0d words", what, data.size()));
+      return;
+    end
+    if (data[0][15:8] != 8'd2) model.fail($sformatf("INFO reads version %0d, expected 2", data[0][15:8]));
+    else model.check("info_version");
+    if (data[9] != {4'h0, offset}) model.fail($sformatf("BCID_OFFSET reads %h %s, expected %h", data[9], what, offset));
+    else model.check("offset_read_back");
+    if (locked >= 0 && data[1][0] != locked[0])
+      model.fail($sformatf("STATUS reads the BCID %s %s", data[1][0] ? "locked" : "unlocked", what));
+    else if (locked == 0) model.check("offset_status_unlocked");
+    if (error >= 0 && data[1][1] != error[0])
+      model.fail($sformatf("STATUS reads the BCID error flag %0d %s", data[1][1], what));
+  endtask
+
+  // Waits for strobes at the right count with the BCID locked at this offset
+  task automatic offset_orbits(int value, int count);
+    string name = $sformatf("offset_orbit_%0d", value);
+    int target = check_count(name) + count;
+    int waited = 0;
+    while (check_count(name) < target && waited < (count + 1) * BCIDS) begin
+      crossings_wait(1);
+      waited++;
+    end
+    if (check_count(name) < target) model.fail($sformatf("no %0d whole orbits at BCID offset %0d", count, value));
+    else model.check("offset_orbits");
+  endtask
+
+  // Each packet is streamed from the first cycle of crossing N, so its CRC word moves 3 + gap edges
+  // after T(N) and W is 5 + gap edges after it. The strobe in crossing N + delta then falls at W - 2,
+  // W, W - 1 and W + 1 in turn. The status read right after the answer shows whether the strobe was
+  // checked against the old offset, and a second strobe later relocks the BCID. Each write comes
+  // shortly after the relock at the value before, where the table is filled, so that the crossing
+  // at W would show a byte read for the old count. The last value has its upper bits set, which are
+  // ignored, and rewrites an unchanged offset.
+  task automatic offset_trials();
+    int values[4] = '{2000, 3562, 900, 16'h8384};
+    int gaps[4] = '{1, 1, 0, 0};
+    int deltas[4] = '{2, 3, 2, 3};
+    for (int i = 0; i < 4; i++) begin
+      logic [15:0] words[$];
+      logic [15:0] answer[$];
+      logic [15:0] data[$];
+      bit          sent;
+      data.push_back(16'(values[i]));
+      packet_write(words, 16'h0009, data);
+      cycles(4);
+      do begin
+        cycles(1);
+        #0.1;
+      end while (second_cycle);
+      extra_strobe_at = crossing + deltas[i];
+      strobe_at = crossing + deltas[i] + 60;
+      foreach (words[w]) begin
+        put_word(words[w], sent);
+        if (w == 1) cycles(gaps[i]);
+      end
+      receive(answer);
+      if (answer.size() == 0 || answer[0][11:8] != ST_DONE)
+        model.fail($sformatf("BCID_OFFSET write of %h refused", values[i]));
+      offset_check(12'(values[i]), -1, -1, "after a strobe next to the write");
+      crossings_wait(70);
+      write_one(16'h0001, 16'h0002);
+    end
+  endtask
+
+  // Writes in mid-traffic with the BCID locked, each followed by a strobe that relocks it and two
+  // whole orbits, a strobe at the wrong count with offset 1, and refused values, alone and beside
+  // words that are applied. The 1781 packet has its CMD_TIME refused, so its push takes the
+  // next-free flag kept from the packet before.
+  task automatic offset_steps();
+    for (int step = 0; step < 7; step++) begin
+      logic [15:0] address = 16'h0009;
+      logic [15:0] data[$];
+      logic [3:0]  expected = ST_DONE;
+      logic [3:0]  status;
+      logic [11:0] kept = 12'd1;
+      bit          move = 0;
+      case (step)
+        0: begin
+          data = '{16'd1};
+          move = 1;
+        end
+        1: begin
+          data = '{16'd3564};
+          expected = ST_VALUE;
+        end
+        2: begin
+          data = '{16'hFFFF};
+          expected = ST_VALUE;
+        end
+        3: begin
+          address = 16'h0007;
+          data = '{16'h8000, 16'h0E01, 16'h0FFF};
+          expected = ST_VALUE;
+        end
+        4: begin
+          address = 16'h0007;
+          data = '{16'd3600, 16'h0E02, 16'd1781};
+          expected = ST_VALUE;
+          kept = 12'd1781;
+          move = 1;
+        end
+        5: begin
+          data = '{16'd3563};
+          kept = 12'd3563;
+          move = 1;
+        end
+        default: begin
+          data = '{16'd0};
+          kept = 12'd0;
+          move = 1;
+        end
+      endcase
+      write_words(address, data, status);
+      if (status != expected)
+        model.fail($sformatf("write of %0d words at %h with BCID_OFFSET answered with status %0d", data.size(), address, status));
+      else if (data.size() > 1 && status == ST_VALUE) model.check("offset_refused_in_packet");
+      if (move) strobe_at = crossing + 50;
+      offset_check(kept, !move, 0, move ? "before the strobe after a write" : "after a refused write");
+      if (move) begin
+        offset_orbits(kept, 2);
+        offset_check(kept, 1, 0, "after two orbits at the new offset");
+      end
+      if (step == 0) begin
+        extra_strobe_at = crossing + 40;
+        crossings_wait(60);
+        offset_check(kept, 1, 1, "after a strobe at the wrong count with offset 1");
+        write_one(16'h0001, 16'h0002);
+      end
+    end
+  endtask
+
+  task automatic run_bcid_offset();
+    logic [15:0] r [32];
+    logic [15:0] words[$];
+    logic [15:0] answer[$];
+
+    // A table over the whole orbit, and triggers in every crossing
+    trig_mode = TRIG_QUIET;
+    offset_table('{0, 1, 900, 1781, 2000, 2500, 3562, 3563});
+    load_table(0, BCIDS);
+    byte_partition(r);
+    write_partition(0, r);
+    trig_below = BCIDS;
+    trig_from = BCIDS;
+    trig_mode = TRIG_ONE;
+    trig_density = 256;
+    log_ready_mode = READY_ON;
+    crossings_wait(20);
+    offset_trials();
+    offset_steps();
+
+    // Core reset with a write waiting, which goes in as soon as cfg_in_ready rises. The table is
+    // undefined after the reset, so the triggers keep to a loaded window after the strobe.
+    trig_mode = TRIG_QUIET;
+    orbits_on = 0;
+    crossings_wait(10);
+    packet_write(words, 16'h0009, '{16'd2500});
+    reset_core(200.0 + $urandom % 100);
+    responses.delete();
+    request(words, answer);
+    if (answer.size() == 0 || answer[0][11:8] != ST_DONE) model.fail("BCID_OFFSET write after a core reset refused");
+    bcid_valid = 0;
+    trig_below = 40;
+    load_table(2500, 40);
+    byte_partition(r);
+    write_partition(0, r);
+    start_orbits();
+    trig_mode = TRIG_ONE;
+    crossings_wait(100);
+    offset_check(12'd2500, 1, 0, "after the first strobe at offset 2500");
+    drain();
+  endtask
+
+  // The words go in one by one. Verilator reads a nested concatenation in a queue literal as a
+  // queue of its parts, which made these packets one word longer, with the payload landing at the
+  // next address.
   task automatic push_command(int bcid, logic [13:0] payload, logic [3:0] expected);
     logic [3:0] status;
-    write_words(16'h0007, {16'(bcid), {2'b00, payload}}, status);
+    logic [15:0] data[$];
+    data.push_back(16'(bcid));
+    data.push_back({2'b00, payload});
+    write_words(16'h0007, data, status);
     if (status != expected) model.fail($sformatf("push of %h for %h answered with status %0d", payload, bcid, status));
   endtask
 
   task automatic push_again(logic [13:0] payload, logic [3:0] expected);
     logic [3:0] status;
-    write_words(16'h0008, {{2'b00, payload}}, status);
+    logic [15:0] data[$];
+    data.push_back({2'b00, payload});
+    write_words(16'h0008, data, status);
     if (status != expected) model.fail($sformatf("push of %h answered with status %0d", payload, status));
   endtask
 
@@ -1373,7 +1590,13 @@
       "ro_reset": require('{"records_lost_ro_reset", "record", "accept_latency", "scan_ro_reset", "scan_core_reset"});
       "reset_sweep": require('{"reset_sweep_round", "core_reset", "records_lost_ro_reset", "record"});
       "log_full": require('{"veto_log", "veto_log_every_partition", "log_fill_exact", "record", "read_value"});
-      "orbit": require('{"bunch_group_zeroed", "record", "read_value", "core_reset"});
+      "orbit": require('{"bunch_group_zeroed", "record", "read_value", "core_reset", "info_version",
+                         "offset_write", "offset_refused", "offset_refused_in_packet", "offset_read_back",
+                         "offset_unlock", "offset_relock", "offset_status_unlocked", "offset_error_strobe",
+                         "offset_orbit_0", "offset_orbit_1", "offset_orbit_1781", "offset_orbit_3563",
+                         "offset_orbits", "offset_strobe_at_write", "offset_strobe_before_write",
+                         "offset_strobe_after_write", "offset_zero_byte", "offset_first_data",
+                         "offset_wrap_data", "offset_write_after_reset"});
       "commands": require('{"command_queued", "command_queue_full", "command_bad_value", "command_late",
                             "command_after_accept", "command_second_in_crossing", "command_sent", "read_value"});
       "vetoes": require('{"veto_deadtime", "veto_bucket", "bucket_leak", "veto_busy", "busy_edge", "record",
@@ -1426,7 +1649,10 @@
       "ro_reset": run_ro_reset();
       "reset_sweep": run_reset_sweep();
       "log_full": run_log_full();
-      "orbit": run_orbit();
+      "orbit": begin
+        run_orbit();
+        run_bcid_offset();
+      end
       "commands": run_commands();
       "vetoes": run_vetoes();
       default: ;
