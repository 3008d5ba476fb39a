diff -ruN a/tb/odc_model.sv b/tb/odc_model.sv
--- a/tb/odc_model.sv
+++ b/tb/odc_model.sv
@@ -177,6 +177,7 @@
 
     // clk-domain configuration
     int          hop_limit;
+    logic [11:0] epoch;
 
     // directory knowledge for remote lookups
     longint      reset_cycle;
@@ -198,6 +199,7 @@
 
     function new();
       hop_limit = MAX_HOP_LIMIT;
+      epoch = '0;
       reset_cycle = 0;
       expected_text = "";
       matched_hops = 0;
@@ -306,6 +308,14 @@
       return 1'b0;
     endfunction
 
+    // A forwarding entry is stale when the epoch is 1 to 2048 ahead of its
+    // own, modulo 4096.
+    function bit stale_forward(stub_t stub);
+      logic [11:0] distance;
+      distance = stub.epoch - epoch;
+      return stub.valid && stub.forward && distance[11];
+    endfunction
+
     // Lookup outcomes
 
     local function void add_outcome(logic [3:0] status, address_t address, node_t home, int hops, int state);
@@ -334,6 +344,7 @@
       for (int index = 0; index < states.size() && index < 4096; index++) begin
         walk_state_t state;
         int          version_index;
+        longint      replaced;
         state = states[index];
 
         // remote lookups answer MISS at an absent handle
@@ -349,15 +360,32 @@
         version_index = newest.exists(state.handle) ? newest[state.handle] : -1;
         if (version_index < 0 && !remote)
           add_outcome(STATUS_NO_OBJECT, '0, '0, state.hops, index);
+        replaced = NEVER;
         while (version_index >= 0) begin
           stub_version version;
           stub_t       stub;
+          longint      superseded;
           version = versions[version_index];
           version_index = version.older;
+          superseded = replaced;
+          replaced = version.written;
           if (version.written > now || version.removed <= now)
             continue;
           stub = version.stub;
 
+          // A stale forwarding entry is followed only as a stub fetched from
+          // memory, which a remote lookup never does. A fetch made after the
+          // lookup began finds this version only if no newer one was
+          // written by then.
+          if (stale_forward(stub)) begin
+            if (remote) begin
+              add_outcome(STATUS_MISS, '0, '0, state.hops, index);
+              continue;
+            end
+            if (superseded <= begun)
+              continue;
+          end
+
           // take one step of the chain with this version
           if (!stub.valid) begin
             if (!remote)
diff -ruN a/tb/odc_tb.sv b/tb/odc_tb.sv
--- a/tb/odc_tb.sv
+++ b/tb/odc_tb.sv
@@ -224,6 +224,9 @@
   // while a new configuration crosses, fetches may use either stub node
   bit          config_changing;
 
+  // a lookup may have met a stale forwarding entry since STATUS[1] was cleared
+  bit          stale_possible;
+
   // ------------------------------------------------------------------
   // Reference model and counters
   // ------------------------------------------------------------------
@@ -280,6 +283,7 @@
 
   // cycle of each id's latest response, and the id of the latest lookup taken
   longint      id_answered[256];
+  logic [71:0] id_response[256];
   logic [7:0]  last_taken_id;
 
   // Lookups that may meet either of two hop limits: the cycle in which each
@@ -1239,6 +1243,7 @@
       end
       lookup = id_lookup[id];
       id_answered[id] = cycle;
+      id_response[id] = data;
       latency = int'(cycle - id_accepted[id]);
       if (latency > response_wait_most)
         response_wait_most = latency;
@@ -1754,8 +1759,8 @@
       end while (!status[0] && polls < 20);
       if (!status[0])
         fail($sformatf("STATUS[0] still 0 after %0s", reason));
-      if (status[1])
-        fail("STATUS[1] (stale forward) is 1 in the base revision");
+      if (status[1] && !stale_possible)
+        fail("STATUS[1] (stale forward) is 1, but no lookup met a stale forwarding entry");
       if (status[7:4] != reset_number)
         fail($sformatf("STATUS reset number %0d, expected %0d", status[7:4], reset_number));
       if (status[31:8] != '0 || status[3:2] != '0)
@@ -1765,6 +1770,7 @@
       cfg_stub_node = ring_stub_node;
       config_changing = 1'b0;
       model.hop_limit = effective_hop_limit(cfg_hop_limit);
+      model.epoch = cfg_epoch;
     endtask
 
     task automatic configure(logic [5:0] register_address, logic [31:0] data);
@@ -4153,9 +4159,9 @@
       wait_idle("fills with no response place");
       rsp_ready_mode = READY_HIGH;
 
-      // A cached forwarding entry whose successor misses, after an EPOCH
-      // write, with every response place taken when the fill comes. The
-      // base revision ignores the epoch, so no fetch of the first handle.
+      // A cached forwarding entry made stale by an EPOCH write, whose
+      // successor misses, with every response place taken when the fill
+      // comes. The first handle is fetched exactly once.
       phase("hop after an epoch write, places taken");
       begin
         handle_t     chain;
@@ -4169,10 +4175,11 @@
         move_object(successor);
         wait_idle("drop its successor from the directory");
         configure(REG_EPOCH, 32'h1);
+        stale_possible = 1'b1;
         fetched = times_fetched(chain);
         hold_fills = 1'b1;
         lsu_send(good_lookup(chain));
-        wait_for_fetch(successor, index);
+        wait_for_fetch(chain, index);
         rsp_ready_mode = READY_LOW;
         for (int count = 0; count < RESPONSE_PLACES + SKID_DEPTH + 2; count++)
           lsu_send(good_lookup(hits[count % 12]));
@@ -4182,11 +4189,16 @@
         next_cycle(100);
         rsp_ready_mode = READY_HIGH;
         wait_idle("hop after an epoch write");
-        if (times_fetched(chain) != fetched)
-          fail("STUB_FETCH of a cached forwarding entry after an EPOCH write in the base revision");
+        if (times_fetched(chain) != fetched + 1)
+          fail($sformatf("stale forwarding entry fetched %0d times after an EPOCH write, expected once",
+                         times_fetched(chain) - fetched));
+        if (times_fetched(successor) != 2)
+          fail($sformatf("successor fetched %0d times, expected twice", times_fetched(successor)));
         ring_read(REG_STATUS, status);
-        if (status[1])
-          fail("STATUS[1] (stale forward) is 1 in the base revision");
+        if (!status[1])
+          fail("STATUS[1] (stale forward) is 0 after a stale forwarding entry was fetched");
+        ring_write(REG_STATUS, 32'h2);
+        stale_possible = 1'b0;
       end
 
       phase("full table with channel 1 blocked");
@@ -5230,6 +5242,315 @@
       check_counters("random", 1'b0, 1'b0);
     endtask
 
+    // ------------------------------------------------------------------
+    // Stale forwarding entries
+    // ------------------------------------------------------------------
+
+    function automatic handle_t new_forward(int set, handle_t successor, logic [11:0] epoch);
+      handle_t handle;
+      handle = fresh_handle(set);
+      void'(model.write_stub(handle, forward_stub(successor, epoch), cycle));
+      return handle;
+    endfunction
+
+    // Read STATUS[1] once an event has had time to cross.
+    task automatic expect_stale_bit(bit expected, string label);
+      logic [31:0] status;
+      next_ring_cycle(8);
+      ring_read(REG_STATUS, status);
+      if (status[1] != expected)
+        fail($sformatf("%s: STATUS[1] reads %0d, expected %0d", label, status[1], expected));
+    endtask
+
+    task automatic clear_stale_bit(string label);
+      ring_write(REG_STATUS, 32'h0000_0002);
+      expect_stale_bit(1'b0, label);
+    endtask
+
+    task automatic expect_fetches(handle_t handle, int expected, string label);
+      if (times_fetched(handle) != expected)
+        fail($sformatf("%s: handle %h fetched %0d times, expected %0d", label, handle, times_fetched(handle),
+                       expected));
+    endtask
+
+    // Lookups of stale entries and of the pool, queued at once. Remote
+    // lookups answer MISS only while the epoch makes their entry stale, so
+    // they are left out where the epoch changes.
+    task automatic queue_stale_traffic(handle_t heads[$], int lookups, bit remote);
+      for (int count = 0; count < lookups; count++) begin
+        if (chance(40))
+          lsu_send(good_lookup(pick(heads)));
+        else
+          lsu_send(good_lookup(pick(pool)));
+        if (remote && chance(10))
+          remote_lookup(pick(heads));
+      end
+    endtask
+
+    task automatic test_stale();
+      handle_t     head;
+      handle_t     successor;
+      handle_t     heads[$];
+      handle_t     mates[$];
+      handle_t     chain[$];
+      logic [11:0] epochs[$];
+      int          fetched[$];
+      int          index;
+      watchdog_limit = 40000;
+      power_up();
+      stale_possible = 1'b1;
+      build_pool(12, 100, "cache the pool");
+      configure(REG_EPOCH, 32'h0000_0010);
+      expect_stale_bit(1'b0, "after power-up");
+
+      phase("entries at and ahead of the epoch");
+      epochs = '{12'h010, 12'h011, 12'h80F};
+      foreach (epochs[position]) begin
+        head = new_forward(20 + position, new_object(30 + position), epochs[position]);
+        heads.push_back(head);
+        lsu_send(good_lookup(head));
+        wait_idle("first lookup of a current entry");
+      end
+      foreach (heads[position]) begin
+        lsu_send(good_lookup(heads[position], 1'b1));
+        wait_lsu_idle("cached lookup of a current entry");
+        remote_lookup(heads[position]);
+        wait_idle("remote lookup of a current entry");
+        expect_fetches(heads[position], 1, "current entry");
+      end
+      expect_stale_bit(1'b0, "current entries");
+
+      phase("entries older than the epoch");
+      epochs = '{12'h00F, 12'h810};
+      foreach (epochs[position]) begin
+        int set_index;
+        set_index = 40 + 4 * position;
+        mates.delete();
+        for (int count = 0; count < 3; count++)
+          mates.push_back(new_object(set_index));
+        head = new_forward(set_index, new_object(set_index + 1), epochs[position]);
+        foreach (mates[mate])
+          lsu_send(good_lookup(mates[mate]));
+        lsu_send(good_lookup(head));
+        wait_idle("fill a set with a stale entry");
+        expect_stale_bit(1'b0, "a stale stub fetched on a miss");
+
+        // a remote lookup answers MISS and fetches nothing
+        remote_lookup(head);
+        wait_idle("remote lookup of a stale entry");
+        expect_fetches(head, 1, "remote lookup of a stale entry");
+        expect_stale_bit(1'b1, "remote lookup of a stale entry");
+        clear_stale_bit("clear after a remote lookup");
+
+        // the home moves the object and leaves the old entry to the epoch
+        void'(model.write_stub(head, forward_stub(new_object(set_index + 2), 12'h010), cycle));
+        lsu_send(good_lookup(head));
+        wait_idle("lookup of a stale entry");
+        expect_fetches(head, 2, "lookup of a stale entry");
+        expect_stale_bit(1'b1, "lookup of a stale entry");
+        clear_stale_bit("clear after a lookup");
+
+        // the fill replaced the stale entry in its own way
+        lsu_send(good_lookup(head, 1'b1));
+        wait_lsu_idle("lookup of the refreshed entry");
+        foreach (mates[mate])
+          lsu_send(good_lookup(mates[mate], 1'b1));
+        wait_idle("lookups of the set after the fill");
+        expect_fetches(head, 2, "lookup of the refreshed entry");
+        foreach (mates[mate])
+          expect_fetches(mates[mate], 1, "other ways of the set");
+        expect_stale_bit(1'b0, "refreshed entry");
+      end
+
+      phase("stale stub from memory, places taken");
+      head = new_forward(60, new_object(61), 12'h00F);
+      lsu_send(good_lookup(head));
+      wait_idle("cache a stale stub");
+      hold_fills = 1'b1;
+      lsu_send(good_lookup(head));
+      wait_for_fetch(head, index);
+      rsp_ready_mode = READY_LOW;
+      for (int count = 0; count < RESPONSE_PLACES + SKID_DEPTH + 2; count++)
+        lsu_send(good_lookup(pool[count % pool.size()]));
+      next_cycle(40);
+      hold_fills = 1'b0;
+      release_all_fetches();
+      next_cycle(150);
+      expect_fetches(head, 2, "stale stub filled with every place taken");
+      rsp_ready_mode = READY_HIGH;
+      wait_idle("stale stub filled with every place taken");
+      expect_fetches(head, 2, "stale stub after the places freed");
+      expect_stale_bit(1'b1, "stale stub from memory");
+      clear_stale_bit("clear after the stale stub");
+      heads.delete();
+      heads.push_back(head);
+      check_counters("stale", 1'b0, 1'b1);
+
+      phase("chain of stale entries and the hop limit");
+      chain.delete();
+      chain.push_front(new_object(74));
+      for (int hop = 3; hop >= 0; hop--)
+        chain.push_front(new_forward(70 + hop, chain[0], 12'h00F));
+      lsu_send(good_lookup(chain[0]));
+      wait_idle("cache a stale chain");
+      configure(REG_HOP_LIMIT, 32'd2);
+      fetched.delete();
+      foreach (chain[position])
+        fetched.push_back(times_fetched(chain[position]));
+      lsu_send(good_lookup(chain[0]));
+      wait_idle("stale chain at hop limit 2");
+      foreach (chain[position])
+        expect_fetches(chain[position], fetched[position] + (position < 3 ? 1 : 0), "stale chain at hop limit 2");
+      configure(REG_HOP_LIMIT, 32'd8);
+      lsu_send(good_lookup(chain[0]));
+      wait_idle("stale chain at hop limit 8");
+      foreach (chain[position])
+        expect_fetches(chain[position], fetched[position] + (position < 3 ? 2 : 0) + (position == 3 ? 1 : 0),
+                       "stale chain at hop limit 8");
+      expect_stale_bit(1'b1, "stale chain");
+      heads.push_back(chain[0]);
+
+      phase("ring reset clears the stale bit");
+      ring_reset("ring reset with STATUS[1] set");
+      expect_stale_bit(1'b0, "after ring reset");
+      lsu_send(good_lookup(head));
+      wait_idle("lookup at epoch 0");
+      expect_stale_bit(1'b0, "an old entry at epoch 0");
+      configure(REG_EPOCH, 32'h0000_0010);
+
+      phase("ring reset in mid-traffic");
+      queue_stale_traffic(heads, 60, 1'b0);
+      next_cycle(40);
+      pulse_ring_reset(RING_RST_MIN);
+      wait_idle("stale traffic across a ring reset");
+      wait_configuration("ring reset in mid-traffic");
+      ring_write(REG_STATUS, 32'h0000_0002);
+      expect_stale_bit(1'b0, "cleared after a ring reset in mid-traffic");
+      configure(REG_EPOCH, 32'h0000_0010);
+      lsu_send(good_lookup(head));
+      wait_idle("stale lookup after a ring reset");
+      expect_stale_bit(1'b1, "stale lookup after a ring reset");
+
+      phase("clk reset in mid-traffic");
+      queue_stale_traffic(heads, 60, 1'b1);
+      next_cycle(40);
+      clk_reset("clk reset in stale traffic");
+      wait_idle("stale traffic across a clk reset");
+      expect_stale_bit(1'b1, "kept across a clk reset");
+      clear_stale_bit("clear after a clk reset");
+
+      // One stale lookup flips the event toggle once, and the reset that
+      // clears it again must not count as an event.
+      phase("clk reset after one stale event");
+      clk_reset("sweep the directory");
+      lsu_send(good_lookup(head));
+      wait_idle("refill after a clk reset");
+      expect_stale_bit(1'b0, "a stale stub fetched on a miss");
+      lsu_send(good_lookup(head));
+      wait_idle("one stale lookup");
+      expect_stale_bit(1'b1, "one stale lookup");
+      clear_stale_bit("clear before a clk reset");
+      clk_reset("clk reset after one stale event");
+      expect_stale_bit(1'b0, "after a clk reset");
+      lsu_send(good_lookup(head));
+      wait_idle("refill after the second clk reset");
+      lsu_send(good_lookup(head));
+      wait_idle("stale lookup after a clk reset");
+      expect_stale_bit(1'b1, "stale lookup after a clk reset");
+
+      // The entry and its stub in memory are both older than EPOCH, so every
+      // lookup that misses on the entry fetches the stub again, and those
+      // that wait on that fetch follow the same stub.
+      phase("lookups merged onto fetches of a stale stub");
+      successor = new_object(81);
+      lsu_send(good_lookup(successor));
+      wait_idle("cache the successor of a stale stub");
+      head = new_forward(80, successor, 12'h010);
+      lsu_send(good_lookup(head));
+      wait_idle("cache a current forwarding entry");
+      configure(REG_EPOCH, 32'h0000_0011);
+      lookup_stream(head, 5, 12000, "lookups of a stale forwarding entry");
+      expect_stale_bit(1'b1, "lookups of a stale forwarding entry");
+      fetch_across_epoch_writes();
+    endtask
+
+    // Which of two held objects a response points to
+    function automatic string answer_object(logic [7:0] id, handle_t old_target, handle_t new_target);
+      stub_t old_stub;
+      stub_t new_stub;
+      old_stub = model.current_stub(old_target);
+      new_stub = model.current_stub(new_target);
+      if (id_response[id][11:8] != STATUS_OK)
+        return $sformatf("status_%0d", id_response[id][11:8]);
+      if (id_response[id][59:12] == old_stub.base + id_lookup[id].offset && id_response[id][71:60] == old_stub.home)
+        return "old_target";
+      if (id_response[id][59:12] == new_stub.base + id_lookup[id].offset && id_response[id][71:60] == new_stub.home)
+        return "new_target";
+      return "other";
+    endfunction
+
+    // The home rewrites a forwarding stub at a newer epoch, raises EPOCH,
+    // and a lookup of the cached older entry fetches the stub, whose fill is
+    // then held. The object moves on at a third epoch before a second lookup
+    // is taken. The first lookup may answer either object, but the second
+    // must not follow the stub fetched before the last EPOCH write.
+    task automatic fetch_across_epoch_writes();
+      handle_t    old_target;
+      handle_t    new_target;
+      handle_t    head;
+      int         index;
+      logic [7:0] first_id;
+      logic [7:0] second_id;
+      string      first_answer;
+      string      second_answer;
+      watchdog_limit = cycle + 20000;
+      phase("lookup after an epoch write beside an older fetch");
+      clear_stale_bit("clear before the epoch writes");
+      configure(REG_EPOCH, 32'h0000_0100);
+      old_target = new_object(84);
+      new_target = new_object(85);
+      head = new_forward(86, old_target, 12'h100);
+      lsu_send(good_lookup(old_target));
+      lsu_send(good_lookup(new_target));
+      lsu_send(good_lookup(head));
+      wait_idle("cache the objects and the forwarding entry");
+
+      // fetch the stub of epoch 0x110 and hold its fill
+      void'(model.write_stub(head, forward_stub(old_target, 12'h110), cycle));
+      configure(REG_EPOCH, 32'h0000_0110);
+      hold_fills = 1'b1;
+      lsu_send(good_lookup(head));
+      wait_for_fetch(head, index);
+      first_id = last_taken_id;
+
+      // move the object on at epoch 0x120, then take the second lookup
+      void'(model.write_stub(head, forward_stub(new_target, 12'h120), cycle));
+      configure(REG_EPOCH, 32'h0000_0120);
+      next_ring_cycle(20);
+      lsu_send(good_lookup(head));
+      while (lsu_queue.size() > 0 || lsu_presenting)
+        next_cycle();
+      second_id = last_taken_id;
+      next_cycle(12);
+
+      // deliver the held fill, then answer later fetches from memory
+      hold_fills = 1'b0;
+      if (index >= 0)
+        release_fetch(index, cycle);
+      release_all_fetches();
+      wait_idle("lookups beside an older fetch");
+      first_answer = answer_object(first_id, old_target, new_target);
+      second_answer = answer_object(second_id, old_target, new_target);
+      note($sformatf("epoch_fetch_first_answer %s", first_answer));
+      note($sformatf("epoch_fetch_second_answer %s", second_answer));
+      if (second_answer != "new_target")
+        fail($sformatf("the lookup taken after EPOCH 0x120 took effect answered %s, expected new_target, which the stub of epoch 0x120 forwards to",
+                       second_answer));
+      note($sformatf("lookup after an epoch write: %0d fetches of the forwarding handle", times_fetched(head)));
+      expect_stale_bit(1'b1, "lookups of an older entry");
+      clear_stale_bit("clear after the epoch writes");
+    endtask
+
   endclass
 
   odc_bench bench;
@@ -5341,6 +5662,7 @@
     cfg_epoch = '0;
     cfg_stub_node = '0;
     config_changing = 1'b0;
+    stale_possible = 1'b0;
     count_lookups = 0;
     count_remote = 0;
     count_hits = 0;
@@ -5357,6 +5679,7 @@
       id_accepted[id] = 0;
       id_lookup[id] = '{default: '0};
       id_answered[id] = 0;
+      id_response[id] = '0;
     end
     last_taken_id = '0;
     lsu_in_flight = 0;
@@ -5445,6 +5768,7 @@
       "ring":       bench.test_ring();
       "resets":     bench.test_resets();
       "random":     bench.test_random();
+      "stale":      bench.test_stale();
       default:      bench.fail($sformatf("unknown test %s", test_name));
     endcase
     bench.next_cycle(8);
