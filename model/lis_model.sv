package lis_model_pkg;

  // SIZES AND LATENCIES
  localparam int BANKS = 4;
  localparam int SLOTS = 4;
  localparam int WAKE_PORTS = 6;
  localparam int CREDIT_POOL = 24;
  localparam int CREDITS_PER_CYCLE = 4;
  localparam int LQI_COUNT = 128;
  localparam int DISPATCH_ISSUE_CYCLES = 6;
  localparam int WAKE_ISSUE_CYCLES = 3;
  localparam int REPLAY_ISSUE_CYCLES = 3;
  localparam int INSERT_CYCLE = 3;
  localparam int TRAIN_VISIBLE_CYCLES = 4;
  localparam int RING_REPLY_CYCLES = 16;
  localparam int RING_HOLD_TAIL_CYCLES = 8;
  localparam int RESERVE_FLOOR = 21;            // R
  localparam int FIRST_INPUT_CYCLE = 3;         // E+3
  localparam int FIRST_CREDIT_CYCLE = 4;        // E+4 to E+9
  localparam int LAST_CREDIT_CYCLE = 9;
  localparam int RING_FIRST_CYCLE = 3;          // F+3
  localparam int RESET_ACT_CYCLES = 5;          // judged from this cycle after a reset is asserted
  localparam int STATION_SEES_RESET_CYCLES = 4; // ring cycles for the station's synchronizer and its register

  typedef logic [84:0] word_t;

  // REGISTER MAP
  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_THRESHOLD = 8'h01;
  localparam logic [7:0] ADDR_SNAPSHOT = 8'h02;
  localparam logic [7:0] ADDR_DISPATCHED = 8'h10;
  localparam logic [7:0] ADDR_ISSUED0 = 8'h11;
  localparam logic [7:0] ADDR_RESTEERED = 8'h15;
  localparam logic [7:0] ADDR_TRAINDROP = 8'h16;
  localparam logic [7:0] ADDR_BUFFULL = 8'h17;
  localparam logic [7:0] ADDR_RESSTALL = 8'h18;
  localparam int COUNTERS = 9;

  localparam int COUNT_DISPATCHED = 0;
  localparam int COUNT_ISSUED0 = 1;
  localparam int COUNT_RESTEERED = 5;
  localparam int COUNT_TRAINDROP = 6;
  localparam int COUNT_BUFFULL = 7;
  localparam int COUNT_RESSTALL = 8;

  // RING MESSAGE KINDS
  localparam int KIND_READ = 0;
  localparam int KIND_WRITE = 1;
  localparam int KIND_REPLY = 2;
  localparam int KIND_ERROR = 3;

  // ISSUE WORD FIELDS
  function automatic logic [6:0] word_lqi(word_t w);
    return w[6:0];
  endfunction

  function automatic logic [37:0] word_payload(word_t w);
    return w[37:0];
  endfunction

  function automatic logic [7:0] word_st_index(word_t w);
    return w[45:38];
  endfunction

  function automatic logic [9:0] word_st_tag(word_t w);
    return w[55:46];
  endfunction

  function automatic logic word_st_hit(word_t w);
    return w[56];
  endfunction

  function automatic logic [9:0] word_st_last(word_t w);
    return w[66:57];
  endfunction

  function automatic logic [9:0] word_st_stride(word_t w);
    return w[76:67];
  endfunction

  function automatic logic [1:0] word_st_conf(word_t w);
    return w[78:77];
  endfunction

  function automatic logic [4:0] word_base_arch(word_t w);
    return w[83:79];
  endfunction

  function automatic logic word_replay(word_t w);
    return w[84];
  endfunction

  function automatic logic [11:0] word_disp(word_t w);
    return w[26:15];
  endfunction

  // Address arithmetic is 10 bits wide, so the displacement's low bits carry its sign.
  function automatic logic [9:0] disp_low(logic [11:0] disp);
    return disp[9:0];
  endfunction

  // PC HASHES
  function automatic logic [7:0] stride_index(logic [45:0] pc);
    return pc[7:0] ^ pc[15:8];
  endfunction

  function automatic logic [9:0] stride_tag(logic [45:0] pc);
    return pc[25:16] ^ pc[35:26] ^ pc[45:36];
  endfunction

  // PREDICTOR TABLES
  typedef struct packed {
    logic       valid;
    logic [9:0] tag;
    logic [9:0] last;
    logic [9:0] stride;
    logic [1:0] conf;
  } stride_entry_t;

  typedef struct packed {
    logic       valid;
    logic [9:0] value;
  } base_entry_t;

  typedef struct packed {
    logic       hit;
    logic [9:0] last;
    logic [9:0] stride;
    logic [1:0] conf;
  } lookup_t;

  typedef struct {
    longint        cycle;
    int            index;
    stride_entry_t entry;
  } stride_write_t;

  typedef struct {
    longint      cycle;
    int          index;
    base_entry_t entry;
  } base_write_t;

  class lis_predictor;
    stride_entry_t stride_table[256];
    base_entry_t   base_table[32];
    stride_write_t stride_writes[$];
    base_write_t   base_writes[$];

    function new();
      reset();
    endfunction

    function void reset();
      for (int i = 0; i < 256; i++) stride_table[i] = '0;
      for (int i = 0; i < 32; i++) base_table[i] = '0;
      stride_writes.delete();
      base_writes.delete();
    endfunction

    // Writes older than the visibility window are folded into the tables.
    function void settle(longint cycle);
      while (stride_writes.size() > 0 && stride_writes[0].cycle <= cycle - TRAIN_VISIBLE_CYCLES) begin
        stride_table[stride_writes[0].index] = stride_writes[0].entry;
        void'(stride_writes.pop_front());
      end
      while (base_writes.size() > 0 && base_writes[0].cycle <= cycle - TRAIN_VISIBLE_CYCLES) begin
        base_table[base_writes[0].index] = base_writes[0].entry;
        void'(base_writes.pop_front());
      end
    endfunction

    function lookup_t lookup_entry(stride_entry_t entry, logic [9:0] tag);
      lookup_t result;
      result = '0;
      if (entry.valid && entry.tag == tag) begin
        result.hit = 1'b1;
        result.last = entry.last;
        result.stride = entry.stride;
        result.conf = entry.conf;
      end
      return result;
    endfunction

    // Every value that a load on dsp_ in this cycle may read.
    function void lookup(longint cycle, logic [45:0] pc, logic [4:0] base_arch,
                         ref lookup_t stride_choices[$], ref base_entry_t base_choices[$]);
      int index;
      logic [9:0] tag;
      settle(cycle);
      index = stride_index(pc);
      tag = stride_tag(pc);
      stride_choices.delete();
      base_choices.delete();
      stride_choices.push_back(lookup_entry(stride_table[index], tag));
      foreach (stride_writes[i])
        if (stride_writes[i].index == index)
          stride_choices.push_back(lookup_entry(stride_writes[i].entry, tag));
      base_choices.push_back(base_table[base_arch]);
      foreach (base_writes[i])
        if (base_writes[i].index == base_arch)
          base_choices.push_back(base_writes[i].entry);
    endfunction

    // Trains on one cycle of AGU results and returns the stride updates dropped.
    function int train(longint cycle, logic [3:0] valid, word_t words[4], logic [9:0] addrs[4]);
      bit half_taken[2];
      bit base_taken[32];
      int dropped;
      dropped = 0;
      half_taken[0] = 0;
      half_taken[1] = 0;
      for (int i = 0; i < 32; i++) base_taken[i] = 0;
      for (int port = 0; port < BANKS; port++) begin
        word_t w;
        if (!valid[port]) continue;
        w = words[port];
        if (word_replay(w)) continue;

        // stride table
        begin
          int index;
          stride_write_t update;
          index = word_st_index(w);
          if (half_taken[index / 128]) begin
            dropped++;
          end else begin
            half_taken[index / 128] = 1;
            update.cycle = cycle;
            update.index = index;
            update.entry.valid = 1'b1;
            update.entry.tag = word_st_tag(w);
            update.entry.last = addrs[port];
            if (word_st_hit(w)) begin
              update.entry.stride = addrs[port] - word_st_last(w);
              if (update.entry.stride == word_st_stride(w))
                update.entry.conf = (word_st_conf(w) == 2'd3) ? 2'd3 : word_st_conf(w) + 2'd1;
              else
                update.entry.conf = 2'd0;
            end else begin
              update.entry.stride = '0;
              update.entry.conf = 2'd0;
            end
            stride_writes.push_back(update);
          end
        end

        // base-value table
        begin
          int arch;
          base_write_t update;
          arch = word_base_arch(w);
          if (!base_taken[arch]) begin
            base_taken[arch] = 1;
            update.cycle = cycle;
            update.index = arch;
            update.entry.valid = 1'b1;
            update.entry.value = addrs[port] - disp_low(word_disp(w));
            base_writes.push_back(update);
          end
        end
      end
      return dropped;
    endfunction

    // Banks that the choice rules allow for one stride read and all base reads.
    function logic [3:0] allowed_banks(int slot, logic steer_en, logic [1:0] threshold, lookup_t read,
                                       base_entry_t base_choices[$], logic [11:0] disp);
      logic [3:0] banks;
      logic [9:0] target;
      banks = '0;
      if (!steer_en) begin
        banks[slot] = 1'b1;
      end else if (read.hit && read.conf >= threshold) begin
        target = read.last + read.stride;
        banks[target[7:6]] = 1'b1;
      end else begin
        foreach (base_choices[i]) begin
          if (base_choices[i].valid) begin
            target = base_choices[i].value + disp_low(disp);
            banks[target[7:6]] = 1'b1;
          end else begin
            banks[slot] = 1'b1;
          end
        end
      end
      return banks;
    endfunction
  endclass

  // ONE LOAD
  class lis_load;
    int         sequence_number;
    logic [6:0] lqi;
    logic [45:0] pc;
    logic [4:0] base_arch;
    logic [7:0] base_tag;
    logic       base_ready;
    logic [11:0] disp;
    logic [7:0] dst_tag;
    logic [1:0] size;
    logic       sign_extend;
    int         slot;

    // load-store unit behaviour
    int         address_mode;               // 0 bank of the issuing port, 1 fixed, 2 bank named below
    logic [9:0] address;
    int         address_bank;
    int         tag_mode;                   // 0 ready with any idle tag, 1 waits on a new tag, 2 tag given
    int         wake_delay;                 // broadcast of a new tag this many cycles after dispatch
    int         expect_issue_offset;        // exact dispatch-to-issue cycles, -1 free

    // dispatch and prediction
    longint     dispatch_cycle;
    longint     ready_cycle;
    lookup_t    stride_choices[$];
    base_entry_t base_choices[$];
    logic       steer_en;
    logic [1:0] threshold;
    bit         settings_unsure;
    logic [3:0] possible_banks;

    // progress
    bit         issued;
    int         issue_port;
    longint     issue_cycle;
    word_t      issue_word;
    bit         resteer_pending;
    int         resteer_bank;
    int         resteer_port;
    longint     resteer_cycle;
    bit         resteer_direct;
    bit         replayed;
    longint     replay_cycle;
    longint     result_cycle;
    bit         retired;

    function new();
      sequence_number = 0;
      lqi = '0;
      pc = '0;
      base_arch = '0;
      base_tag = '0;
      base_ready = 1'b1;
      disp = '0;
      dst_tag = '0;
      size = '0;
      sign_extend = 1'b0;
      slot = 0;
      address_mode = 0;
      address = '0;
      address_bank = 0;
      tag_mode = 0;
      wake_delay = 0;
      expect_issue_offset = -1;
      result_cycle = -1;
      dispatch_cycle = -1;
      ready_cycle = -1;
      steer_en = 1'b1;
      threshold = 2'd2;
      settings_unsure = 0;
      possible_banks = '0;
      issued = 0;
      issue_port = -1;
      issue_cycle = -1;
      issue_word = '0;
      resteer_pending = 0;
      resteer_bank = -1;
      resteer_port = -1;
      resteer_cycle = -1;
      resteer_direct = 0;
      replayed = 0;
      replay_cycle = -1;
      retired = 0;
    endfunction

    function logic [37:0] payload();
      return {sign_extend, size, dst_tag, disp, base_tag, lqi};
    endfunction

    function string name();
      return $sformatf("lqi %0d (load %0d, slot %0d, dispatched in %0d)", lqi, sequence_number, slot, dispatch_cycle);
    endfunction
  endclass

  // DISPATCH GROUP
  class lis_group;
    lis_load loads[SLOTS];
    longint  earliest;

    function new();
      for (int s = 0; s < SLOTS; s++) loads[s] = null;
      earliest = 0;
    endfunction

    function int count();
      int n;
      n = 0;
      for (int s = 0; s < SLOTS; s++) if (loads[s] != null) n++;
      return n;
    endfunction
  endclass

  // CREDIT ACCOUNTING
  class lis_credit_model;
    int held;                                // credits that rename holds
    longint returned;                        // credits seen since the last reset
    longint taken;                           // loads that the block took since the last reset

    function new();
      reset();
    endfunction

    function void reset();
      held = 0;
      returned = 0;
      taken = 0;
    endfunction

    function void take(int count);
      held -= count;
      taken += count;
    endfunction

    function void give(int count);
      held += count;
      returned += count;
    endfunction

    // Credits returned never exceed the pool plus the loads taken.
    function bit over_returned();
      return returned > CREDIT_POOL + taken;
    endfunction

    function bit complete();
      return returned == CREDIT_POOL + taken;
    endfunction
  endclass

  // SCOREBOARD WITH ORDER AND LATENCY RULES
  class lis_scoreboard;
    lis_load      by_lqi[LQI_COUNT];
    lis_load      live[$];
    string        errors[$];
    lis_predictor predictor;
    int           next_sequence;
    longint       events[COUNTERS];
    longint       first_issues = 0;
    longint       replays = 0;
    longint       results = 0;

    function new();
      predictor = new();
      next_sequence = 0;
      reset();
      clear_events();
    endfunction

    function void reset();
      for (int i = 0; i < LQI_COUNT; i++) by_lqi[i] = null;
      live.delete();
      predictor.reset();
    endfunction

    function void clear_events();
      for (int i = 0; i < COUNTERS; i++) events[i] = 0;
    endfunction

    function void error(string message);
      errors.push_back(message);
    endfunction

    function int live_count();
      return live.size();
    endfunction

    function bit lqi_free(int lqi);
      return by_lqi[lqi] == null;
    endfunction

    function void dispatch(lis_load load, longint cycle, logic steer_en, logic [1:0] threshold, bit unsure);
      load.sequence_number = next_sequence++;
      load.dispatch_cycle = cycle;
      load.ready_cycle = load.base_ready ? cycle : -1;
      load.steer_en = steer_en;
      load.threshold = threshold;
      load.settings_unsure = unsure;
      predictor.lookup(cycle, load.pc, load.base_arch, load.stride_choices, load.base_choices);
      load.possible_banks = '0;
      foreach (load.stride_choices[i])
        load.possible_banks |= predictor.allowed_banks(load.slot, steer_en, threshold, load.stride_choices[i],
                                                       load.base_choices, load.disp);
      if (by_lqi[load.lqi] != null) error($sformatf("bench: lqi %0d dispatched while in use", load.lqi));
      by_lqi[load.lqi] = load;
      live.push_back(load);
      events[COUNT_DISPATCHED]++;
    endfunction

    function void wakeup(logic [7:0] tag, longint cycle);
      foreach (live[i])
        if (live[i].ready_cycle < 0 && live[i].base_tag == tag && live[i].dispatch_cycle <= cycle)
          live[i].ready_cycle = cycle;
    endfunction

    function bit single_bank(logic [3:0] banks, int bank);
      return banks == (4'b1 << bank);
    endfunction

    function void issue(int port, word_t w, longint cycle);
      lis_load load;
      events[COUNT_ISSUED0 + port]++;
      load = by_lqi[word_lqi(w)];
      if (load == null) begin
        error($sformatf("port %0d issued lqi %0d, which is not in flight (word %h)", port, word_lqi(w), w));
        return;
      end
      if (!word_replay(w)) begin
        first_issues++;
        if (load.issued) begin
          error($sformatf("port %0d issued %s a second time without a re-steer", port, load.name()));
          return;
        end
        load.issued = 1;
        load.issue_port = port;
        load.issue_cycle = cycle;
        load.issue_word = w;
        check_first_issue(load, port, w, cycle);
      end else begin
        replays++;
        if (!load.resteer_pending) begin
          error($sformatf("port %0d issued a replay of %s, which was not re-steered", port, load.name()));
          return;
        end
        if (port != load.resteer_bank)
          error($sformatf("replay of %s on port %0d, re-steered to bank %0d", load.name(), port, load.resteer_bank));
        if (w[83:0] !== load.issue_word[83:0])
          error($sformatf("replay of %s carries %h, first issue carried %h", load.name(), w[83:0], load.issue_word[83:0]));
        if (load.resteer_direct && cycle != load.resteer_cycle + REPLAY_ISSUE_CYCLES)
          error($sformatf("direct replay of %s in cycle %0d, AGU result in %0d (expected +%0d)", load.name(), cycle,
                          load.resteer_cycle, REPLAY_ISSUE_CYCLES));
        if (!load.resteer_direct && cycle < load.resteer_cycle + REPLAY_ISSUE_CYCLES + 1)
          error($sformatf("inserted replay of %s in cycle %0d, AGU result in %0d", load.name(), cycle, load.resteer_cycle));
        foreach (live[i])
          if (live[i] != load && live[i].resteer_pending && !live[i].resteer_direct &&
              live[i].resteer_bank == port && live[i].resteer_cycle == load.resteer_cycle &&
              live[i].resteer_port < load.resteer_port)
            error($sformatf("replay of %s (AGU port %0d) ahead of %s (AGU port %0d) from the same cycle", load.name(),
                            load.resteer_port, live[i].name(), live[i].resteer_port));
        // A later re-steer is inserted as older than every entry, earlier re-steers included.
        if (!load.resteer_direct)
          foreach (live[i])
            if (live[i] != load && live[i].resteer_pending && !live[i].resteer_direct &&
                live[i].resteer_bank == port && live[i].resteer_cycle > load.resteer_cycle &&
                cycle >= live[i].resteer_cycle + REPLAY_ISSUE_CYCLES + 1)
              error($sformatf("replay of %s (AGU cycle %0d) ahead of %s, inserted later as older (AGU cycle %0d)",
                              load.name(), load.resteer_cycle, live[i].name(), live[i].resteer_cycle));
        load.resteer_pending = 0;
        load.replayed = 1;
        load.replay_cycle = cycle;
      end
    endfunction

    function void check_first_issue(lis_load load, int port, word_t w, longint cycle);
      lookup_t read;
      bit found;
      logic [3:0] banks;

      // payload and training context
      if (word_payload(w) !== load.payload())
        error($sformatf("port %0d issued %s with payload %h, dispatched %h", port, load.name(), word_payload(w),
                        load.payload()));
      if (word_st_index(w) !== stride_index(load.pc) || word_st_tag(w) !== stride_tag(load.pc) ||
          word_base_arch(w) !== load.base_arch)
        error($sformatf("%s: index %h tag %h base_arch %0d, expected %h %h %0d", load.name(), word_st_index(w),
                        word_st_tag(w), word_base_arch(w), stride_index(load.pc), stride_tag(load.pc), load.base_arch));
      read = {word_st_hit(w), word_st_last(w), word_st_stride(w), word_st_conf(w)};
      found = 0;
      foreach (load.stride_choices[i])
        if (load.stride_choices[i] === read) found = 1;
      if (!found) begin
        string choices;
        choices = "";
        foreach (load.stride_choices[i]) choices = {choices, $sformatf(" %h", load.stride_choices[i])};
        error($sformatf("%s: stride read hit %b last %h stride %h conf %0d, model allows%s", load.name(), read.hit,
                        read.last, read.stride, read.conf, choices));
      end

      // bank choice
      if (!load.settings_unsure) begin
        banks = found ? predictor.allowed_banks(load.slot, load.steer_en, load.threshold, read, load.base_choices, load.disp)
                      : load.possible_banks;
        if (!banks[port])
          error($sformatf("%s issued on port %0d, predicted bank set %b", load.name(), port, banks));
      end

      if (load.expect_issue_offset >= 0 && cycle != load.dispatch_cycle + load.expect_issue_offset)
        error($sformatf("%s issued in %0d, %0d cycles after dispatch, expected %0d", load.name(), cycle,
                        cycle - load.dispatch_cycle, load.expect_issue_offset));

      // readiness and latency floor
      if (cycle < load.dispatch_cycle + DISPATCH_ISSUE_CYCLES)
        error($sformatf("%s issued in %0d, earlier than dispatch + %0d", load.name(), cycle, DISPATCH_ISSUE_CYCLES));
      if (load.ready_cycle < 0)
        error($sformatf("%s issued before its base tag %0d was broadcast", load.name(), load.base_tag));
      else if (cycle < load.ready_cycle + WAKE_ISSUE_CYCLES)
        error($sformatf("%s issued in %0d, earlier than its wakeup in %0d + %0d", load.name(), cycle, load.ready_cycle,
                        WAKE_ISSUE_CYCLES));

      // age order in the bank
      foreach (live[i]) begin
        lis_load older;
        older = live[i];
        if (older.sequence_number >= load.sequence_number) break;
        if (older.issued || older.settings_unsure || !single_bank(older.possible_banks, port)) continue;
        if (older.ready_cycle >= 0 && load.ready_cycle >= 0 && older.ready_cycle <= load.ready_cycle)
          error($sformatf("port %0d issued %s ahead of older ready %s (ready %0d and %0d)", port, load.name(),
                          older.name(), older.ready_cycle, load.ready_cycle));
      end

      // inserted re-steers are older than every entry
      foreach (live[i])
        if (live[i].resteer_pending && !live[i].resteer_direct && live[i].resteer_bank == port &&
            cycle >= live[i].resteer_cycle + REPLAY_ISSUE_CYCLES + 1)
          error($sformatf("port %0d issued %s while re-steered %s waited since AGU cycle %0d", port, load.name(),
                          live[i].name(), live[i].resteer_cycle));
    endfunction

    // One cycle of AGU results that the block takes.
    function void agu(longint cycle, logic [3:0] valid, word_t words[4], logic [9:0] addrs[4], logic predict_en);
      bit bank_has_direct[4];
      logic [3:0] train_valid;
      for (int b = 0; b < BANKS; b++) bank_has_direct[b] = 0;
      for (int port = 0; port < BANKS; port++) begin
        lis_load load;
        if (!valid[port]) continue;
        results++;
        load = by_lqi[word_lqi(words[port])];
        if (load == null) continue;
        if (load.result_cycle < 0) load.result_cycle = cycle;
        if (!word_replay(words[port]) && addrs[port][7:6] != port) begin
          load.resteer_pending = 1;
          load.resteer_bank = addrs[port][7:6];
          load.resteer_port = port;
          load.resteer_cycle = cycle;
          load.resteer_direct = !bank_has_direct[load.resteer_bank];
          bank_has_direct[load.resteer_bank] = 1;
          events[COUNT_RESTEERED]++;
        end else begin
          retire(load);
        end
      end
      train_valid = predict_en ? valid : 4'b0;
      events[COUNT_TRAINDROP] += predictor.train(cycle, train_valid, words, addrs);
    endfunction

    function void retire(lis_load load);
      load.retired = 1;
      by_lqi[load.lqi] = null;
      foreach (live[i])
        if (live[i] == load) begin
          live.delete(i);
          break;
        end
    endfunction

    function void end_of_cycle(longint cycle);
      foreach (live[i])
        if (!live[i].issued && live[i].expect_issue_offset >= 0 &&
            cycle >= live[i].dispatch_cycle + live[i].expect_issue_offset) begin
          error($sformatf("%s not issued in cycle %0d, %0d cycles after dispatch", live[i].name(),
                          live[i].dispatch_cycle + live[i].expect_issue_offset, live[i].expect_issue_offset));
          live[i].expect_issue_offset = -1;
        end
      foreach (live[i])
        if (live[i].resteer_pending && live[i].resteer_direct && cycle >= live[i].resteer_cycle + REPLAY_ISSUE_CYCLES) begin
          error($sformatf("direct replay of %s to bank %0d missing in cycle %0d", live[i].name(), live[i].resteer_bank,
                          live[i].resteer_cycle + REPLAY_ISSUE_CYCLES));
          live[i].resteer_direct = 0;
        end
    endfunction
  endclass

  // REGISTERS
  class lis_csr_model;
    logic [31:0] ctrl;
    logic [31:0] threshold;

    function new();
      reset();
    endfunction

    function void reset();
      ctrl = 32'h3;
      threshold = 32'h2;
    endfunction

    function bit mapped(logic [7:0] addr);
      return addr <= ADDR_SNAPSHOT || (addr >= ADDR_DISPATCHED && addr <= ADDR_RESSTALL);
    endfunction

    function bit writable(logic [7:0] addr);
      return addr <= ADDR_SNAPSHOT;
    endfunction

    function bit is_counter(logic [7:0] addr);
      return addr >= ADDR_DISPATCHED && addr <= ADDR_RESSTALL;
    endfunction

    // Reply kind of a request while the core domain runs.
    function int reply_kind(int kind, logic [7:0] addr);
      if (!mapped(addr)) return KIND_ERROR;
      if (kind == KIND_WRITE && !writable(addr)) return KIND_ERROR;
      return KIND_REPLY;
    endfunction

    function logic [31:0] read_value(logic [7:0] addr);
      case (addr)
        ADDR_CTRL: return ctrl;
        ADDR_THRESHOLD: return threshold;
        default: return 32'h0;
      endcase
    endfunction

    function void write(logic [7:0] addr, logic [31:0] data);
      case (addr)
        ADDR_CTRL: ctrl = data & 32'h3;
        ADDR_THRESHOLD: threshold = data & 32'h3;
        default: ;
      endcase
    endfunction

    function logic predict_en();
      return ctrl[0];
    endfunction

    function logic steer_en();
      return ctrl[1];
    endfunction
  endclass

  // RING STATION
  typedef struct packed {
    logic [1:0]  kind;
    logic [6:0]  station;
    logic [7:0]  addr;
    logic [31:0] data;
  } ring_message_t;

  function automatic bit ring_is_local(ring_message_t m);
    return m.kind <= KIND_WRITE && m.station == 0;
  endfunction

  // What the station puts on ring_out_ one cycle after a passing message.
  function automatic ring_message_t ring_forward(ring_message_t m);
    ring_message_t out;
    out = m;
    if (m.kind <= KIND_WRITE) out.station = m.station - 7'd1;
    return out;
  endfunction

endpackage
