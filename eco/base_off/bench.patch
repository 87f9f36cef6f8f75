--- a/tb/lis_tb.sv
+++ b/tb/lis_tb.sv
@@ -100,6 +100,7 @@
   longint cycle = 0;                       // core cycle of the last negative edge
   longint ring_cycle = 0;
   longint watchdog_cycles = 200000;
+  longint watchdog_start = 0;              // first cycle of the test that runs
   string  test_name = "workload";
 
   function automatic void fail(string message);
@@ -221,6 +222,7 @@
   int         agu_latency = 3;
   int         agu_extra_max = 0;           // extra random latency of each result
   bit         csr_unsure = 1'b0;
+  lis_ctrl_change ctrl_change = null;      // a CTRL write under way in traffic
   bit         wake_noise = 1'b0;
 
   // statistics and counter bounds
@@ -230,7 +232,7 @@
   longint event_offset[COUNTERS];
 
   // generators
-  int     generator = 0;                   // 0 none, 1 workload, 2 random
+  int     generator = 0;                   // 0 none, 1 workload, 2 random, 3 CTRL writes in traffic
   int     random_dispatch_percent = 60;
   int     random_missteer_percent = 15;
   int     random_wait_percent = 35;
@@ -555,7 +557,11 @@
       int available;
       available = free_lqi_count();
       if (rename.held < available) available = rename.held;
-      group = generator == 1 ? generate_workload(available) : generate_random(available);
+      case (generator)
+        1: group = generate_workload(available);
+        3: group = generate_switch(available);
+        default: group = generate_random(available);
+      endcase
     end
     if (group == null) return;
     n = group.count();
@@ -583,7 +589,8 @@
           load.base_ready = 1'b1;
         end
       endcase
-      board.dispatch(load, cycle, registers.steer_en(), registers.threshold[1:0], csr_unsure);
+      board.dispatch(load, cycle, registers.steer_en(), registers.threshold[1:0], csr_unsure, registers.base_off(),
+                     ctrl_change);
       dsp_valid[s] = 1'b1;
       dsp_lqi[7*s +: 7] = load.lqi;
       dsp_pc[46*s +: 46] = load.pc;
@@ -708,7 +715,7 @@
     board.end_of_cycle(cycle);
     while (board.errors.size() > 0) fail(board.errors.pop_front());
 
-    if (cycle > watchdog_cycles) begin
+    if (cycle - watchdog_start > watchdog_cycles) begin
       fail($sformatf("watchdog: %s still running after %0d core cycles", test_name, watchdog_cycles));
       $display("BENCH FAIL %0d failures", failures);
       $finish;
@@ -735,11 +742,13 @@
   longint        ring_free_at = 0;            // first ring cycle in which the station surely holds nothing
   ring_message_t ring_held_message = '0;
   longint        ring_held_cycle = 0;
+  longint        ring_held_core_cycle = 0;
   int            ring_held_forwards = 0;
   bit            ring_latency_reported = 1'b0;
   int            ring_reply_count = 0;
   ring_message_t ring_reply = '0;
   longint        ring_reply_cycle = 0;
+  longint        ring_reply_core_cycle = 0;
   realtime       ring_reply_time = 0;
   longint        ring_latency_low = 1000;
   longint        ring_latency_high = 0;
@@ -780,6 +789,7 @@
                          ring_cycle - ring_held_cycle, ring_held_forwards));
         ring_reply = out;
         ring_reply_cycle = ring_cycle;
+        ring_reply_core_cycle = cycle;
         ring_reply_time = $realtime;
         if (ring_held_forwards == 0 && ring_cycle - ring_held_cycle < ring_latency_low)
           ring_latency_low = ring_cycle - ring_held_cycle;
@@ -847,6 +857,7 @@
             ring_held_optional = ring_cycle < ring_free_at;
             ring_held_message = item.message;
             ring_held_cycle = ring_cycle;
+            ring_held_core_cycle = cycle;
             ring_held_forwards = 0;
             ring_latency_reported = 1'b0;
           end
@@ -1970,7 +1981,7 @@
     // writes and reads
     foreach (values[i]) begin
       csr_write(ADDR_CTRL, values[i]);
-      csr_read_check(ADDR_CTRL, values[i] & 32'h3);
+      csr_read_check(ADDR_CTRL, values[i] & 32'h7);
       csr_write(ADDR_THRESHOLD, values[i]);
       csr_read_check(ADDR_THRESHOLD, values[i] & 32'h3);
     end
@@ -2151,8 +2162,431 @@
     agu_latency = 3;
   endtask
 
+  // CONTROL BITS
+  // Base registers 24 to 27 hold a value in banks 0 to 3, and each bank has a PC of confidence 3 with stride 0 that
+  // names it. Loads of these kinds show each CTRL bit in their bank: a load with a fresh PC has a valid base-value
+  // entry and no stride hit, a strided load has a confident hit, and a load of a PC allocated once has a hit below
+  // THRESHOLD. Fresh PCs keep off the strided PCs' rows, so that no allocation takes them.
+  logic [45:0] strided_pc[BANKS];
+  logic [45:0] weak_pc[SLOTS];
+  logic [9:0]  weak_last[SLOTS];
+  logic [9:0]  weak_stride[SLOTS];
+  bit          strided_row[256];
+  lis_load     expect_load[$];
+  int          expect_port[$];
+
+  function automatic logic [9:0] base_address(int bank);
+    return {2'b00, 2'(bank), 6'h10};
+  endfunction
+
+  function automatic logic [9:0] strided_address(int bank);
+    return {2'b01, 2'(bank), 6'h08};
+  endfunction
+
+  function automatic logic [45:0] fresh_pc();
+    logic [45:0] pc;
+    pc = {random32(), random32()};
+    while (strided_row[stride_index(pc)]) pc = {random32(), random32()};
+    return pc;
+  endfunction
+
+  function automatic lis_load base_only_load(int bank);
+    lis_load load;
+    load = make_load(1);
+    load.pc = fresh_pc();
+    load.base_arch = 5'(24 + bank);
+    load.disp = '0;
+    load.address = base_address(bank);
+    return load;
+  endfunction
+
+  function automatic lis_load strided_load(int bank);
+    lis_load load;
+    load = make_load(1);
+    load.pc = strided_pc[bank];
+    load.base_arch = 5'(16 + bank);
+    load.disp = '0;
+    load.address = strided_address(bank);
+    return load;
+  endfunction
+
+  // A weak PC's address moves at random, so its stride never repeats and its confidence stays below 2. The base
+  // register keeps its value, and the displacement picks the base-value bank. The bench follows each weak PC's
+  // entry, since with THRESHOLD at 0 its hit is confident.
+  function automatic lis_load weak_load(int slot, int bank, int base_bank);
+    lis_load load;
+    load = make_load(1);
+    load.pc = weak_pc[slot];
+    load.base_arch = 5'(24 + base_bank);
+    load.disp = 12'(64 * ((bank - base_bank + 4) % 4)) + 12'(random_below(48)) + 12'(256 * random_below(4)) -
+                12'(1024 * random_below(2));
+    load.address = base_address(base_bank) + load.disp[9:0];
+    return load;
+  endfunction
+
+  function automatic void expect_issue(lis_load load, int port);
+    expect_load.push_back(load);
+    expect_port.push_back(port);
+  endfunction
+
+  task automatic check_expected(string what);
+    drain();
+    foreach (expect_load[i]) begin
+      if (!expect_load[i].issued)
+        fail($sformatf("%s: %s did not issue", what, expect_load[i].name()));
+      else if (expect_load[i].issue_port != expect_port[i])
+        fail($sformatf("%s: %s issued on port %0d, expected %0d", what, expect_load[i].name(), expect_load[i].issue_port,
+                       expect_port[i]));
+      else if (expect_load[i].possible_banks != 4'(1 << expect_port[i]))
+        fail($sformatf("%s: the model allows banks %b for %s, expected only %0d", what, expect_load[i].possible_banks,
+                       expect_load[i].name(), expect_port[i]));
+    end
+    expect_load.delete();
+    expect_port.delete();
+    core_wait(TRAIN_VISIBLE_CYCLES);
+  endtask
+
+  task automatic control_setup();
+    lis_load load;
+    logic [9:0] address;
+    longint last_result;
+    for (int i = 0; i < 256; i++) strided_row[i] = 1'b0;
+
+    // base registers
+    for (int b = 0; b < BANKS; b++) begin
+      load = make_load(1);
+      load.base_arch = 5'(24 + b);
+      load.disp = '0;
+      load.address = base_address(b);
+      push_one(load, b);
+    end
+    drain();
+
+    // strided PCs to confidence 3
+    for (int b = 0; b < BANKS; b++) begin
+      strided_pc[b] = fresh_pc();
+      strided_row[stride_index(strided_pc[b])] = 1'b1;
+    end
+    for (int b = 0; b < BANKS; b++) begin
+      address = strided_address(b);
+      last_result = cycle;
+      for (int k = 0; k < 5; k++)
+        stride_instance(strided_pc[b], 5'(16 + b), address, 10'd0, last_result, TRAIN_VISIBLE_CYCLES, load);
+      if (load.resteer_cycle >= 0 || load.issue_port != b)
+        fail($sformatf("strided PC of bank %0d not trained: last instance on port %0d", b, load.issue_port));
+    end
+
+    // weak PCs, allocated once
+    for (int s = 0; s < SLOTS; s++) begin
+      weak_pc[s] = fresh_pc();
+      strided_row[stride_index(weak_pc[s])] = 1'b1;
+      load = weak_load(s, s, s);
+      push_one(load, s);
+      weak_last[s] = load.address;
+      weak_stride[s] = '0;
+    end
+    drain();
+    core_wait(TRAIN_VISIBLE_CYCLES);
+  endtask
+
+  // Every kind of load in every slot, each checked against the bank that CTRL gives it. The first step sends the
+  // loads of fresh and strided PCs together, and each later step one load of a weak PC once the last has trained.
+  task automatic control_round(logic [31:0] ctrl, string what);
+    bit steer;
+    bit skip_base;
+    steer = ctrl[1];
+    skip_base = ctrl[2];
+    for (int step = 0; step <= SLOTS * BANKS; step++) begin
+      if (step == 0) begin
+        for (int offset = 0; offset < BANKS; offset++)
+          for (int kind = 0; kind < 3; kind++) begin
+            lis_load loads[4];
+            for (int s = 0; s < SLOTS; s++) begin
+              int bank;
+              bank = (s + offset + kind) % BANKS;
+              if (kind == 0 || (kind == 2 && s % 2 == 0)) begin
+                loads[s] = base_only_load(bank);
+                expect_issue(loads[s], steer && !skip_base ? bank : s);
+              end else begin
+                loads[s] = strided_load(bank);
+                expect_issue(loads[s], steer ? bank : s);
+              end
+            end
+            void'(push_group(loads[0], loads[1], loads[2], loads[3]));
+          end
+      end else begin
+        lis_load load;
+        int s;
+        int bank;
+        logic [9:0] target;
+        s = (step - 1) % SLOTS;
+        bank = (step + s) % BANKS;
+        load = weak_load(s, bank, (bank + 1 + step / SLOTS) % BANKS);
+        target = weak_last[s] + weak_stride[s];
+        if (!steer) expect_issue(load, s);
+        else if (registers.threshold == 0) expect_issue(load, target[7:6]);
+        else expect_issue(load, skip_base ? s : bank);
+        if (ctrl[0]) begin
+          weak_stride[s] = load.address - weak_last[s];
+          weak_last[s] = load.address;
+        end
+        push_one(load, s);
+      end
+      check_expected(what);
+    end
+  endtask
+
+  // BASE_OFF
+  task automatic test_base_off();
+    logic [31:0] values[7];
+    logic [31:0] step_ctrl[4];
+    int step_register[4];
+    int step_bank[4];
+    int step_slot[4];
+    int step_port[4];
+    watchdog_cycles = 60000;
+    values = '{32'h7, 32'h3, 32'h5, 32'h1, 32'h4, 32'h0, 32'h7};
+    control_setup();
+
+    // each value of CTRL, the last with THRESHOLD at 0
+    foreach (values[i]) begin
+      csr_write(ADDR_THRESHOLD, i == 6 ? 32'h0 : 32'h2);
+      csr_write(ADDR_CTRL, values[i]);
+      control_round(values[i], $sformatf("CTRL %h THRESHOLD %0d", values[i], registers.threshold));
+    end
+    csr_write(ADDR_THRESHOLD, 32'h2);
+
+    // training with rule 3 skipped
+    // Register 24 moves to bank 2 with CTRL at 7, and a new PC reaches confidence 3 in bank 3. With CTRL at 6 a
+    // load that would move register 25 to bank 3 trains nothing.
+    step_ctrl = '{32'h7, 32'h3, 32'h6, 32'h3};
+    step_register = '{24, 24, 25, 25};
+    step_bank = '{2, 2, 3, 1};
+    step_slot = '{1, 0, 0, 0};
+    step_port = '{1, 2, 0, 1};
+    for (int step = 0; step < 4; step++) begin
+      lis_load load;
+      if (step == 1) begin
+        logic [45:0] pc;
+        logic [9:0] address;
+        longint last_result;
+        pc = fresh_pc();
+        strided_row[stride_index(pc)] = 1'b1;
+        address = strided_address(3);
+        last_result = cycle;
+        for (int k = 0; k < 5; k++) stride_instance(pc, 5'd20, address, 10'd0, last_result, TRAIN_VISIBLE_CYCLES, load);
+        if (load.issue_port != 3)
+          fail($sformatf("a PC trained with CTRL 7 issued on port %0d, expected 3", load.issue_port));
+      end
+      csr_write(ADDR_CTRL, step_ctrl[step]);
+      load = make_load(1);
+      load.pc = fresh_pc();
+      load.base_arch = 5'(step_register[step]);
+      load.disp = '0;
+      load.address = base_address(step == 3 ? 1 : step_bank[step]);
+      push_one(load, step_slot[step]);
+      expect_issue(load, step_port[step]);
+      check_expected($sformatf("training step %0d with CTRL %h", step, step_ctrl[step]));
+    end
+
+    // random traffic
+    values[0:2] = '{32'h7, 32'h5, 32'h6};
+    wake_noise = 1'b1;
+    for (int i = 0; i < 3; i++) begin
+      csr_write(ADDR_CTRL, values[i]);
+      generator = 2;
+      core_wait(i == 0 ? 1500 : 500);
+      drain();
+    end
+    wake_noise = 1'b0;
+    csr_write(ADDR_CTRL, 32'h3);
+    check_counters(1'b0);
+  endtask
+
+  // CTRL WRITES IN TRAFFIC
+  // Three loads a cycle, two with a valid base-value entry and no stride hit and one with a confident stride hit,
+  // each in a slot whose own bank differs from the bank that its entry names.
+  lis_ctrl_change changes[$];
+  longint         change_request_cycle[$];
+  longint         change_reply_cycle[$];
+  longint         change_cycles = 0;
+  longint         change_cycles_without_base = 0;
+
+  function automatic lis_group generate_switch(int credits);
+    lis_group group;
+    int n;
+    group = new();
+    n = credits < 3 ? credits : 3;
+    for (int i = 0; i < n; i++) begin
+      int slot;
+      int bank;
+      slot = (workload_next_slot + i) % SLOTS;
+      bank = (slot + 1 + random_below(3)) % BANKS;
+      group.loads[slot] = i == 1 ? strided_load(bank) : base_only_load(bank);
+    end
+    if (ctrl_change != null) begin
+      change_cycles++;
+      if (n == 0) change_cycles_without_base++;
+    end
+    workload_next_slot = (workload_next_slot + 1) % SLOTS;
+    return group;
+  endfunction
+
+  function automatic bit ctrl_steers_apart(logic [31:0] first, logic [31:0] second);
+    return first[1] != second[1] || (first[1] && first[2] != second[2]);
+  endfunction
+
+  task automatic ctrl_write_in_traffic(logic [31:0] value);
+    ring_message_t reply;
+    bit got;
+    ctrl_change = new(registers.ctrl, value);
+    ring_request(KIND_WRITE, ADDR_CTRL, value, reply, got);
+    if (!got) fail($sformatf("no reply to the write of %h to CTRL", value));
+    else if (reply.kind != KIND_REPLY || reply.data !== value)
+      fail($sformatf("write of %h to CTRL: reply kind %0d data %h", value, reply.kind, reply.data));
+    registers.write(ADDR_CTRL, value);
+    core_wait(8);
+    changes.push_back(ctrl_change);
+    change_request_cycle.push_back(ring_held_core_cycle);
+    change_reply_cycle.push_back(ring_reply_core_cycle);
+    ctrl_change = null;
+  endtask
+
+  task automatic test_ctrl_switch();
+    logic [31:0] values[12];
+    watchdog_cycles = 100000;
+    values = '{32'h7, 32'h1, 32'h7, 32'h3, 32'h5, 32'h3, 32'h1, 32'h5, 32'h7, 32'h5, 32'h1, 32'h3};
+    control_setup();
+
+    // each write in mid-traffic
+    generator = 3;
+    core_wait(40);
+    for (int pass = 0; pass < 3; pass++)
+      foreach (values[i]) begin
+        ctrl_write_in_traffic(values[i]);
+        core_wait(20 + random_below(40));
+      end
+    generator = 0;
+    drain();
+
+    // one switch cycle within the ring's bound
+    foreach (changes[i]) begin
+      string message;
+      message = changes[i].close(change_request_cycle[i], change_reply_cycle[i]);
+      if (message != "") fail(message);
+      if (ctrl_steers_apart(changes[i].old_ctrl, changes[i].new_ctrl) && !changes[i].bounded())
+        fail($sformatf("%s: %0d loads in flight, %0d showed the old value and %0d the new one, which leaves the switch open",
+                       changes[i].name(), changes[i].loads, changes[i].old_only, changes[i].new_only));
+      if (i < $size(values) && changes[i].bounded())
+        $display("note: %s acted from dispatch cycle %0d to %0d (request %0d, reply %0d, %0d loads)",
+                 changes[i].name(), changes[i].switch_low, changes[i].switch_high, change_request_cycle[i],
+                 change_reply_cycle[i], changes[i].loads);
+    end
+    $display("note: %0d of %0d cycles during CTRL writes without a dispatch", change_cycles_without_base, change_cycles);
+    csr_write(ADDR_CTRL, 32'h3);
+    check_counters(1'b0);
+  endtask
+
+  // CTRL READ-BACK
+  // Each reset is held for its least length, 8 core cycles and 4 ring cycles.
+  function automatic int least_reset_cycles();
+    int cycles;
+    cycles = 8;
+    while (real'(cycles) * core_period < 4.0 * ring_period) cycles++;
+    return cycles + 1;
+  endfunction
+
+  task automatic test_ctrl_readback();
+    watchdog_cycles = 60000;
+
+    // after start-up, after a ring reset, after a core reset in traffic and after both resets
+    for (int phase = 0; phase < 4; phase++) begin
+      case (phase)
+        1: begin
+          csr_write(ADDR_CTRL, 32'h7);
+          ring_reset(least_reset_cycles());
+          wait_ring_ready();
+        end
+        2: begin
+          csr_write(ADDR_CTRL, 32'h4);
+          csr_read_check(ADDR_CTRL, 32'h4);
+          generator = 2;
+          core_wait(200);
+          core_reset(least_reset_cycles());
+          generator = 0;
+          wait_core_ready();
+        end
+        3: begin
+          csr_write(ADDR_CTRL, 32'h7);
+          both_resets(least_reset_cycles());
+          wait_core_ready();
+          wait_ring_ready();
+        end
+        default: ;
+      endcase
+      csr_read_check(ADDR_CTRL, phase == 1 ? 32'h7 : 32'h3);
+      if (phase != 1) control_setup();
+      control_round(phase == 1 ? 32'h7 : 32'h3, $sformatf("CTRL in phase %0d", phase));
+
+      // every value, up and down
+      if (phase == 0)
+        for (int i = 0; i < 16; i++) begin
+          logic [31:0] value;
+          value = 32'(i < 8 ? i : 15 - i);
+          csr_write(ADDR_CTRL, value);
+          csr_read_check(ADDR_CTRL, value);
+          csr_read_check(ADDR_THRESHOLD, 32'h2);
+        end
+    end
+    check_counters(1'b0);
+  endtask
+
+  // RESERVED CTRL BITS
+  task automatic test_ctrl_reserved();
+    logic [31:0] values[8];
+    watchdog_cycles = 60000;
+    values = '{32'hffff_ffff, 32'hffff_fff8, 32'hffff_fffc, 32'hffff_fffb, 32'haaaa_aaaa, 32'h5555_5555,
+               32'h8000_0006, 32'h7fff_fff9};
+    control_setup();
+
+    // patterns, then each reserved bit alone beside each value of bits 2:0
+    for (int i = 0; i < 8 + 29; i++) begin
+      logic [31:0] value;
+      value = i < 8 ? values[i] : (32'h1 << (i - 5)) | 32'((i - 5) % 8);
+      csr_write(ADDR_CTRL, value);
+      csr_read_check(ADDR_CTRL, value & 32'h7);
+      csr_read_check(ADDR_THRESHOLD, 32'h2);
+    end
+
+    // bank choice after writes of reserved bits
+    values[0:3] = '{32'hffff_ffff, 32'hffff_fffb, 32'hffff_fffd, 32'hffff_fff8};
+    for (int i = 0; i < 4; i++) begin
+      csr_write(ADDR_CTRL, values[i]);
+      control_round(values[i] & 32'h7, $sformatf("CTRL written %h", values[i]));
+    end
+    csr_write(ADDR_CTRL, 32'h3);
+    check_counters(1'b0);
+  endtask
+
+  // The tests of the CTRL bits run in a process of their own, since the simulator compiles each process as one
+  // function and a single large one takes minutes.
+  string control_test = "";
+
+  initial forever begin
+    wait (control_test != "");
+    case (control_test)
+      "base_off": test_base_off();
+      "ctrl_switch": test_ctrl_switch();
+      "ctrl_readback": test_ctrl_readback();
+      "ctrl_reserved": test_ctrl_reserved();
+      default: ;
+    endcase
+    control_test = "";
+  end
+
   initial begin
     int seed;
+    int start;
     seed = 1;
     void'($value$plusargs("test=%s", test_name));
     if ($value$plusargs("seed=%d", seed)) random_state = random_state ^ (64'(seed) * 64'h2545f4914f6cdd1d);
@@ -2162,21 +2596,33 @@
     if (queue_depth <= RESERVE_FLOOR + 1 || queue_depth > 32)
       fail($sformatf("no usable QUEUE_DEPTH in rtl/lis.sv (read %0d)", queue_depth));
     else $display("note: QUEUE_DEPTH %0d", queue_depth);
-    start_up();
-    case (test_name)
-      "workload": test_workload();
-      "latency": test_latency();
-      "resteer": test_resteer();
-      "reserve": test_reserve();
-      "order": test_order();
-      "predict": test_predict();
-      "reset_core": test_reset_core();
-      "reset_ring": test_reset_ring();
-      "ring": test_ring();
-      "squash": test_squash();
-      "random": test_random();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+    // A run may name several tests joined by "+", and each later one starts from both resets.
+    start = 0;
+    for (int i = 0; i <= test_name.len(); i++) begin
+      if (i < test_name.len() && test_name[i] != "+") continue;
+      if (start > 0) drain();
+      start_up();
+      watchdog_start = cycle;
+      case (test_name.substr(start, i - 1))
+        "workload": test_workload();
+        "latency": test_latency();
+        "resteer": test_resteer();
+        "reserve": test_reserve();
+        "order": test_order();
+        "predict": test_predict();
+        "reset_core": test_reset_core();
+        "reset_ring": test_reset_ring();
+        "ring": test_ring();
+        "squash": test_squash();
+        "random": test_random();
+        "base_off", "ctrl_switch", "ctrl_readback", "ctrl_reserved": begin
+          control_test = test_name.substr(start, i - 1);
+          wait (control_test == "");
+        end
+        default: fail($sformatf("unknown test %s", test_name.substr(start, i - 1)));
+      endcase
+      start = i + 1;
+    end
     finish_run();
   end
 
