`timescale 1ns/1ps

module lis_tb;
  import lis_model_pkg::*;

  // CLOCKS
  real core_period = 1.25;
  real ring_period = 10.0;
  real ring_phase = 0.1;                   // keeps ring edges off every core edge and quarter point
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(ring_phase);
    forever #(ring_period / 2.0) ring_clk = ~ring_clk;
  end

  // DESIGN PORTS
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;
  logic [3:0]   dsp_valid = '0;
  logic [27:0]  dsp_lqi = '0;
  logic [183:0] dsp_pc = '0;
  logic [19:0]  dsp_base_arch = '0;
  logic [31:0]  dsp_base_tag = '0;
  logic [3:0]   dsp_base_ready = '0;
  logic [47:0]  dsp_disp = '0;
  logic [31:0]  dsp_dst_tag = '0;
  logic [7:0]   dsp_size = '0;
  logic [3:0]   dsp_signed = '0;
  logic [5:0]   wku_valid = '0;
  logic [47:0]  wku_tag = '0;
  wire  [2:0]   crd_count;
  wire  [3:0]   iss_valid;
  wire  [339:0] iss_word;
  logic [3:0]   agu_valid = '0;
  logic [39:0]  agu_addr = '0;
  logic [339:0] agu_word = '0;
  logic         ring_in_valid = 1'b0;
  logic [1:0]   ring_in_kind = '0;
  logic [6:0]   ring_in_station = '0;
  logic [7:0]   ring_in_addr = '0;
  logic [31:0]  ring_in_data = '0;
  wire          ring_out_valid;
  wire  [1:0]   ring_out_kind;
  wire  [6:0]   ring_out_station;
  wire  [7:0]   ring_out_addr;
  wire  [31:0]  ring_out_data;

  lis dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .dsp_valid        (dsp_valid),
    .dsp_lqi          (dsp_lqi),
    .dsp_pc           (dsp_pc),
    .dsp_base_arch    (dsp_base_arch),
    .dsp_base_tag     (dsp_base_tag),
    .dsp_base_ready   (dsp_base_ready),
    .dsp_disp         (dsp_disp),
    .dsp_dst_tag      (dsp_dst_tag),
    .dsp_size         (dsp_size),
    .dsp_signed       (dsp_signed),
    .wku_valid        (wku_valid),
    .wku_tag          (wku_tag),
    .crd_count        (crd_count),
    .iss_valid        (iss_valid),
    .iss_word         (iss_word),
    .agu_valid        (agu_valid),
    .agu_addr         (agu_addr),
    .agu_word         (agu_word),
    .ring_in_valid    (ring_in_valid),
    .ring_in_kind     (ring_in_kind),
    .ring_in_station  (ring_in_station),
    .ring_in_addr     (ring_in_addr),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_kind    (ring_out_kind),
    .ring_out_station (ring_out_station),
    .ring_out_addr    (ring_out_addr),
    .ring_out_data    (ring_out_data)
  );

  // RESULTS
  int     failures = 0;
  longint cycle = 0;                       // core cycle of the last negative edge
  longint ring_cycle = 0;
  longint watchdog_cycles = 200000;
  string  test_name = "workload";

  function automatic void fail(string message);
    failures++;
    if (failures <= 60) $display("BENCH FAIL core cycle %0d ring cycle %0d: %s", cycle, ring_cycle, message);
  endfunction

  // RANDOM NUMBERS
  logic [63:0] random_state = 64'h9e3779b97f4a7c15;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  // MODELS
  lis_scoreboard   board = new();
  lis_credit_model rename = new();
  lis_csr_model    registers = new();

  // CORE RESET TRACKING
  longint core_edge = 0;
  bit     core_released = 1'b0;
  longint core_release_edge = -100;        // E
  longint core_assert_cycle = 0;
  bit     core_reset_seen = 1'b1;

  always @(posedge core_clk) begin
    core_edge = core_edge + 1;
    if (core_rst_n !== 1'b1) begin
      core_released = 1'b0;
    end else if (!core_released) begin
      core_released = 1'b1;
      core_release_edge = core_edge;
    end
  end

  // RING RESET TRACKING
  longint ring_edge = 0;
  bit     ring_released = 1'b0;
  longint ring_release_edge = -100;        // F
  longint ring_assert_cycle = 0;
  bit     ring_reset_seen = 1'b1;

  bit     ring_saw_core_released = 1'b0;
  longint ring_core_release_edge = -100;   // G

  always @(posedge ring_clk) begin
    ring_edge = ring_edge + 1;
    if (core_rst_n !== 1'b1) begin
      ring_saw_core_released = 1'b0;
    end else if (!ring_saw_core_released) begin
      ring_saw_core_released = 1'b1;
      ring_core_release_edge = ring_edge;
    end
    if (ring_rst_n !== 1'b1) begin
      ring_released = 1'b0;
    end else if (!ring_released) begin
      ring_released = 1'b1;
      ring_release_edge = ring_edge;
    end
  end

  // QUEUE DEPTH
  // Each run reads the default of QUEUE_DEPTH from rtl/lis.sv. The bench may not override the design's parameters
  // or reach inside dut, and the netlists of gate-level runs have no parameters to refer to.
  int queue_depth = 0;

  function automatic int design_queue_depth(string path);
    int file;
    int at;
    int value;
    string line;
    file = $fopen(path, "r");
    if (file == 0) return 0;
    value = 0;
    while (value == 0 && $fgets(line, file) > 0) begin
      at = -1;
      for (int i = 0; i + 11 <= line.len(); i++)
        if (line.substr(i, i + 10) == "QUEUE_DEPTH") begin
          at = i + 11;
          break;
        end
      if (at < 0) continue;
      while (at < line.len() && (line[at] == " " || line[at] == "=")) at++;
      while (at < line.len() && line[at] >= "0" && line[at] <= "9") begin
        value = 10 * value + (line[at] - "0");
        at++;
      end
    end
    $fclose(file);
    return value;
  endfunction

  // BENCH STATE OF THE CORE SIDE
  typedef struct {
    longint  due;
    word_t   word;
    logic [9:0] addr;
  } agu_item_t;

  typedef struct {
    longint     at;
    logic [7:0] tag;
  } wake_item_t;

  lis_group   dispatch_queue[$];
  agu_item_t  agu_queue[BANKS][$];
  longint     agu_last_due[BANKS];
  wake_item_t wake_list[$];
  bit         tag_pending[256];
  longint     lqi_free_since[LQI_COUNT];
  int         agu_latency = 3;
  int         agu_extra_max = 0;           // extra random latency of each result
  bit         csr_unsure = 1'b0;
  bit         wake_noise = 1'b0;

  // statistics and counter bounds
  longint issues_seen = 0;
  longint cycles_without_credit = 0;
  longint cycles_ready_waiting = 0;
  longint event_offset[COUNTERS];

  // generators
  int     generator = 0;                   // 0 none, 1 workload, 2 random
  int     random_dispatch_percent = 60;
  int     random_missteer_percent = 15;
  int     random_wait_percent = 35;
  int     random_long_wait_percent = 2;
  int     workload_next_slot = 0;

  // first access after a core reset
  bit      access_armed = 1'b0;
  lis_load access_load = null;
  lis_load access_ready_load = null;
  bit      access_credit_debt = 1'b0;

  initial begin
    for (int i = 0; i < 256; i++) tag_pending[i] = 1'b0;
    for (int i = 0; i < LQI_COUNT; i++) lqi_free_since[i] = -100;
    for (int b = 0; b < BANKS; b++) agu_last_due[b] = 0;
    for (int i = 0; i < COUNTERS; i++) event_offset[i] = 0;
  end

  function automatic void flush_core();
    board.reset();
    board.clear_events();
    rename.reset();
    registers.reset();
    dispatch_queue.delete();
    for (int b = 0; b < BANKS; b++) begin
      agu_queue[b].delete();
      agu_last_due[b] = 0;
    end
    wake_list.delete();
    for (int i = 0; i < 256; i++) tag_pending[i] = 1'b0;
    for (int i = 0; i < LQI_COUNT; i++) lqi_free_since[i] = -100;
    cycles_without_credit = 0;
    cycles_ready_waiting = 0;
    for (int i = 0; i < COUNTERS; i++) event_offset[i] = 0;
    access_credit_debt = 1'b0;
  endfunction

  // TAGS
  function automatic logic [7:0] idle_tag();
    logic [7:0] tag;
    for (int attempt = 0; attempt < 512; attempt++) begin
      tag = random32();
      if (!tag_pending[tag]) return tag;
    end
    fail("bench: no idle tag");
    return 8'h0;
  endfunction

  function automatic logic [7:0] new_pending_tag();
    logic [7:0] tag;
    tag = idle_tag();
    tag_pending[tag] = 1'b1;
    return tag;
  endfunction

  function automatic void schedule_wake(logic [7:0] tag, longint at);
    wake_item_t item;
    item.at = at;
    item.tag = tag;
    wake_list.push_back(item);
  endfunction

  // LOAD-QUEUE INDICES
  function automatic int free_lqi_count();
    int n;
    n = 0;
    for (int i = 0; i < LQI_COUNT; i++)
      if (board.lqi_free(i) && lqi_free_since[i] + 2 <= cycle) n++;
    return n;
  endfunction

  function automatic int pick_lqi();
    int start;
    start = random_below(LQI_COUNT);
    for (int i = 0; i < LQI_COUNT; i++) begin
      int lqi;
      lqi = (start + i) % LQI_COUNT;
      if (board.lqi_free(lqi) && lqi_free_since[lqi] + 2 <= cycle) return lqi;
    end
    return -1;
  endfunction

  // LOAD BUILDERS
  function automatic lis_load make_load(int mode = 0, int bank = 0);
    lis_load load;
    load = new();
    load.pc = {random32(), random32()};
    load.base_arch = random32();
    load.disp = random32();
    load.dst_tag = random32();
    load.size = random32();
    load.sign_extend = random32();
    load.address_mode = mode;
    load.address_bank = bank;
    return load;
  endfunction

  function automatic lis_load waiting_load(int delay, int mode = 0, int bank = 0);
    lis_load load;
    load = make_load(mode, bank);
    load.tag_mode = 1;
    load.wake_delay = delay;
    return load;
  endfunction

  function automatic lis_load tagged_load(logic [7:0] tag, int mode = 0, int bank = 0);
    lis_load load;
    load = make_load(mode, bank);
    load.tag_mode = 2;
    load.base_tag = tag;
    load.base_ready = 1'b0;
    return load;
  endfunction

  function automatic lis_group push_group(lis_load l0, lis_load l1, lis_load l2, lis_load l3, longint earliest = 0);
    lis_group group;
    group = new();
    group.loads[0] = l0;
    group.loads[1] = l1;
    group.loads[2] = l2;
    group.loads[3] = l3;
    group.earliest = earliest;
    dispatch_queue.push_back(group);
    return group;
  endfunction

  function automatic void push_one(lis_load load, int slot, longint earliest = 0);
    lis_group group;
    group = new();
    group.loads[slot] = load;
    group.earliest = earliest;
    dispatch_queue.push_back(group);
  endfunction

  // GENERATORS
  logic [45:0] workload_pc[SLOTS][4];
  logic [45:0] random_pc[16];
  logic [9:0]  random_pc_address[16];
  logic [9:0]  random_pc_stride[16];

  initial begin
    for (int s = 0; s < SLOTS; s++)
      for (int k = 0; k < 4; k++) workload_pc[s][k] = {random32(), random32()};
    for (int k = 0; k < 16; k++) begin
      random_pc[k] = {random32(), random32()};
      random_pc_address[k] = random32();
      random_pc_stride[k] = (k < 8) ? 10'd64 * (k % 4 + 1) : random32();
    end
  end

  function automatic lis_group generate_workload(int credits);
    lis_group group;
    int n;
    group = new();
    n = credits < SLOTS ? credits : SLOTS;
    for (int i = 0; i < n; i++) begin
      lis_load load;
      int slot;
      slot = (workload_next_slot + i) % SLOTS;
      load = make_load(0);
      load.pc = workload_pc[slot][random_below(4)];
      load.base_arch = 5'(slot + 4 * random_below(8));
      load.disp = '0;
      group.loads[slot] = load;
    end
    workload_next_slot = (workload_next_slot + n) % SLOTS;
    return group;
  endfunction

  function automatic lis_group generate_random(int credits);
    lis_group group;
    int limit;
    group = new();
    if (random_below(100) >= random_dispatch_percent) return group;
    limit = credits < SLOTS ? credits : SLOTS;
    for (int s = 0; s < SLOTS; s++) begin
      lis_load load;
      int choice;
      if (group.count() >= limit || random_below(100) >= 70) continue;
      choice = random_below(100);
      if (choice < random_missteer_percent) load = make_load(2, (s + 1 + random_below(3)) % BANKS);
      else load = make_load(0);
      if (random_below(100) < 40) begin
        int k;
        k = random_below(16);
        load.pc = random_pc[k];
        load.base_arch = 5'(k);
        load.disp = '0;
        load.address_mode = 1;
        load.address = random_pc_address[k];
        random_pc_address[k] = random_pc_address[k] + random_pc_stride[k];
      end
      choice = random_below(100);
      if (choice < random_long_wait_percent) begin
        load.tag_mode = 1;
        load.wake_delay = 100 + random_below(200);
      end else if (choice < random_wait_percent) begin
        load.tag_mode = 1;
        load.wake_delay = random_below(12);
      end
      group.loads[s] = load;
    end
    return group;
  endfunction

  // CORE CYCLE
  function automatic bit core_taking();
    return core_rst_n === 1'b1 && core_released && cycle >= core_release_edge + FIRST_INPUT_CYCLE;
  endfunction

  function automatic void drive_idle_core();
    dsp_valid = '0;
    wku_valid = '0;
    agu_valid = '0;
  endfunction

  function automatic logic [9:0] choose_address(lis_load load, int port);
    logic [9:0] address;
    address = random32();
    case (load.address_mode)
      1: address = load.address;
      2: address[7:6] = 2'(load.address_bank);
      default: address[7:6] = 2'(port);
    endcase
    return address;
  endfunction

  function automatic void schedule_result(int port, word_t w);
    agu_item_t item;
    lis_load load;
    load = board.by_lqi[word_lqi(w)];
    item.word = w;
    if (load == null) begin
      item.addr = random32();
      item.addr[7:6] = 2'(port);
    end else if (!word_replay(w)) begin
      load.address = choose_address(load, port);
      item.addr = load.address;
    end else begin
      item.addr = load.address;
    end
    item.due = cycle + agu_latency + (agu_extra_max > 0 ? random_below(agu_extra_max + 1) : 0);
    if (item.due <= agu_last_due[port]) item.due = agu_last_due[port] + 1;
    agu_last_due[port] = item.due;
    agu_queue[port].push_back(item);
  endfunction

  function automatic void observe_core(bit zero_window);
    word_t w;
    if (zero_window) begin
      if (iss_valid !== 4'b0 || iss_word !== '0 || crd_count !== 3'd0)
        fail($sformatf("core outputs not 0 during reset (iss_valid %b crd_count %0d, E %0d)", iss_valid, crd_count,
                       core_release_edge));
      return;
    end

    // credits
    if (^crd_count === 1'bx) begin
      fail("crd_count unknown");
    end else if (cycle >= core_release_edge + FIRST_CREDIT_CYCLE && cycle <= core_release_edge + LAST_CREDIT_CYCLE) begin
      if (crd_count != 3'd4)
        fail($sformatf("crd_count %0d in cycle E+%0d, expected 4", crd_count, cycle - core_release_edge));
      rename.give(crd_count);
    end else if (cycle < core_release_edge + FIRST_CREDIT_CYCLE) begin
      if (crd_count != 3'd0)
        fail($sformatf("crd_count %0d in cycle E+%0d, before rename counts", crd_count, cycle - core_release_edge));
    end else begin
      if (crd_count > 3'd4) fail($sformatf("crd_count %0d above 4", crd_count));
      rename.give(crd_count);
    end

    // issues
    for (int b = 0; b < BANKS; b++) begin
      if (iss_valid[b] === 1'bx) begin
        fail($sformatf("iss_valid[%0d] unknown", b));
        continue;
      end
      if (!iss_valid[b]) continue;
      w = iss_word[85*b +: 85];
      issues_seen++;
      if (^w === 1'bx) fail($sformatf("iss_word[%0d] has unknown bits: %h", b, w));
      board.issue(b, w, cycle);
      if (cycle >= core_release_edge + FIRST_INPUT_CYCLE && core_rst_n === 1'b1) schedule_result(b, w);
    end
  endfunction

  function automatic void drive_results();
    word_t words[4];
    logic [9:0] addrs[4];
    logic [3:0] valid;
    valid = '0;
    for (int b = 0; b < BANKS; b++) begin
      words[b] = '0;
      addrs[b] = '0;
      if (agu_queue[b].size() > 0 && agu_queue[b][0].due <= cycle) begin
        agu_item_t item;
        item = agu_queue[b].pop_front();
        valid[b] = 1'b1;
        words[b] = item.word;
        addrs[b] = item.addr;
      end
    end
    agu_valid = valid;
    for (int b = 0; b < BANKS; b++) begin
      agu_word[85*b +: 85] = words[b];
      agu_addr[10*b +: 10] = addrs[b];
    end
    board.agu(cycle, valid, words, addrs, registers.predict_en());
    for (int b = 0; b < BANKS; b++)
      if (valid[b] && board.lqi_free(word_lqi(words[b]))) lqi_free_since[word_lqi(words[b])] = cycle;
  endfunction

  function automatic void drive_dispatch();
    lis_group group;
    int n;
    group = null;
    dsp_valid = '0;
    if (dispatch_queue.size() > 0) begin
      if (dispatch_queue[0].earliest <= cycle) group = dispatch_queue[0];
    end else if (generator != 0) begin
      int available;
      available = free_lqi_count();
      if (rename.held < available) available = rename.held;
      group = generator == 1 ? generate_workload(available) : generate_random(available);
    end
    if (group == null) return;
    n = group.count();
    if (n == 0) return;
    if (n > rename.held || n > free_lqi_count()) begin
      if (dispatch_queue.size() == 0 || dispatch_queue[0] != group) fail("bench: generator exceeded credits");
      return;
    end
    if (dispatch_queue.size() > 0 && dispatch_queue[0] == group) void'(dispatch_queue.pop_front());
    for (int s = 0; s < SLOTS; s++) begin
      lis_load load;
      load = group.loads[s];
      if (load == null) continue;
      load.slot = s;
      load.lqi = pick_lqi();
      case (load.tag_mode)
        1: begin
          load.base_tag = new_pending_tag();
          load.base_ready = 1'b0;
          schedule_wake(load.base_tag, cycle + load.wake_delay);
        end
        2: load.base_ready = !tag_pending[load.base_tag];
        default: begin
          load.base_tag = idle_tag();
          load.base_ready = 1'b1;
        end
      endcase
      board.dispatch(load, cycle, registers.steer_en(), registers.threshold[1:0], csr_unsure);
      dsp_valid[s] = 1'b1;
      dsp_lqi[7*s +: 7] = load.lqi;
      dsp_pc[46*s +: 46] = load.pc;
      dsp_base_arch[5*s +: 5] = load.base_arch;
      dsp_base_tag[8*s +: 8] = load.base_tag;
      dsp_base_ready[s] = load.base_ready;
      dsp_disp[12*s +: 12] = load.disp;
      dsp_dst_tag[8*s +: 8] = load.dst_tag;
      dsp_size[2*s +: 2] = load.size;
      dsp_signed[s] = load.sign_extend;
    end
    rename.take(n);
  endfunction

  function automatic void drive_wakeups();
    int port;
    port = 0;
    wku_valid = '0;
    for (int i = 0; i < wake_list.size() && port < WAKE_PORTS; ) begin
      if (wake_list[i].at <= cycle) begin
        wku_valid[port] = 1'b1;
        wku_tag[8*port +: 8] = wake_list[i].tag;
        tag_pending[wake_list[i].tag] = 1'b0;
        port++;
        wake_list.delete(i);
      end else begin
        i++;
      end
    end
    while (wake_noise && port < WAKE_PORTS && random_below(100) < 40) begin
      wku_valid[port] = 1'b1;
      wku_tag[8*port +: 8] = idle_tag();
      port++;
    end
    for (int p = 0; p < port; p++) board.wakeup(wku_tag[8*p +: 8], cycle);
  endfunction

  function automatic void drive_access(longint offset);
    word_t ignored;
    lis_group group;
    // ignored in cycle E+2
    if (offset == 2) begin
      ignored = '0;
      ignored[6:0] = 7'd101;
      dsp_valid = 4'b0010;
      dsp_lqi[7*1 +: 7] = 7'd100;
      dsp_pc[46*1 +: 46] = {random32(), random32()};
      dsp_base_ready[1] = 1'b1;
      agu_valid = 4'b0100;
      agu_word[85*2 +: 85] = ignored;
      agu_addr[10*2 +: 10] = 10'h0c0;
    end
    // taken in cycle E+3
    if (offset == 3) begin
      drive_results();
      access_load.tag_mode = 1;
      access_load.wake_delay = 0;
      access_load.expect_issue_offset = DISPATCH_ISSUE_CYCLES;
      access_ready_load.expect_issue_offset = DISPATCH_ISSUE_CYCLES;
      group = new();
      group.loads[0] = access_load;
      group.loads[2] = access_ready_load;
      dispatch_queue.push_front(group);
      access_credit_debt = 1'b1;
      rename.held += 2;
      drive_dispatch();
      rename.held -= 2;
      drive_wakeups();
    end
  endfunction

  task automatic core_step();
    bit in_reset;
    bit judge;
    bit zero_window;
    longint offset;
    cycle = core_edge + 1;
    in_reset = core_rst_n !== 1'b1;
    if (in_reset && !core_reset_seen) begin
      core_reset_seen = 1'b1;
      core_assert_cycle = cycle;
      flush_core();
    end
    if (!in_reset) core_reset_seen = 1'b0;
    if (in_reset) flush_core();

    judge = cycle >= core_assert_cycle + RESET_ACT_CYCLES;
    zero_window = judge && (in_reset || !core_released || cycle <= core_release_edge + 2);
    offset = cycle - core_release_edge;
    if (judge) observe_core(zero_window);

    drive_idle_core();
    if (core_taking()) begin
      if (access_armed && offset == 3) begin
        drive_access(3);
        access_armed = 1'b0;
      end else begin
        drive_results();
        drive_dispatch();
        drive_wakeups();
      end
    end else if (access_armed && core_released && offset == 2 && core_rst_n === 1'b1) begin
      drive_access(2);
    end

    // bounds for the counters that the bench can't count exactly
    if (rename.held <= 0) cycles_without_credit++;
    foreach (board.live[i])
      if (!board.live[i].issued && board.live[i].ready_cycle >= 0 && board.live[i].ready_cycle + 4 <= cycle &&
          board.live[i].dispatch_cycle + 6 <= cycle) begin
        cycles_ready_waiting++;
        break;
      end

    // credit conservation
    if (judge && !zero_window) begin
      if (rename.over_returned())
        fail($sformatf("credits returned %0d exceed the pool plus %0d loads taken", rename.returned, rename.taken));
      if (rename.held < 0 && !access_credit_debt) fail("bench: rename over-subscribed");
    end

    board.end_of_cycle(cycle);
    while (board.errors.size() > 0) fail(board.errors.pop_front());

    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: %s still running after %0d core cycles", test_name, watchdog_cycles));
      $display("BENCH FAIL %0d failures", failures);
      $finish;
    end
  endtask

  always @(negedge core_clk) core_step();

  // BENCH STATE OF THE RING SIDE
  typedef struct {
    longint        at;
    ring_message_t message;
  } ring_expect_t;

  typedef struct {
    ring_message_t message;
    longint        earliest;
  } ring_send_t;

  ring_send_t    ring_send_queue[$];
  ring_expect_t  ring_expect[$];
  bit            ring_held = 1'b0;
  bit            ring_held_optional = 1'b0;   // a request in the hold tail, which may be dropped
  longint        ring_free_at = 0;            // first ring cycle in which the station surely holds nothing
  ring_message_t ring_held_message = '0;
  longint        ring_held_cycle = 0;
  int            ring_held_forwards = 0;
  bit            ring_latency_reported = 1'b0;
  int            ring_reply_count = 0;
  ring_message_t ring_reply = '0;
  longint        ring_reply_cycle = 0;
  realtime       ring_reply_time = 0;
  longint        ring_latency_low = 1000;
  longint        ring_latency_high = 0;
  int            ring_sent_count = 0;
  int            ring_dropped_count = 0;

  function automatic bit ring_taking();
    return ring_rst_n === 1'b1 && ring_released && ring_cycle >= ring_release_edge + RING_FIRST_CYCLE;
  endfunction

  function automatic void observe_ring(bit quiet);
    ring_message_t out;
    bit expected;
    expected = ring_expect.size() > 0 && ring_expect[0].at == ring_cycle;
    if (quiet) begin
      if (ring_out_valid !== 1'b0)
        fail($sformatf("ring_out_valid not 0 while the ring domain is in reset (F %0d, assert %0d, message %h)",
                       ring_release_edge, ring_assert_cycle,
                       {ring_out_kind, ring_out_station, ring_out_addr, ring_out_data}));
      return;
    end
    if (ring_out_valid === 1'bx) begin
      fail("ring_out_valid unknown");
      return;
    end
    out = {ring_out_kind, ring_out_station, ring_out_addr, ring_out_data};
    if (ring_out_valid) begin
      if (expected) begin
        if (out !== ring_expect[0].message)
          fail($sformatf("ring forwarded %h, expected %h", out, ring_expect[0].message));
        void'(ring_expect.pop_front());
      end else if (ring_held && (out.kind == KIND_REPLY || out.kind == KIND_ERROR)) begin
        if (out.station !== 7'd0 || out.addr !== ring_held_message.addr)
          fail($sformatf("reply station %0d address %h, request address %h", out.station, out.addr,
                         ring_held_message.addr));
        if (ring_cycle - ring_held_cycle > RING_REPLY_CYCLES + ring_held_forwards)
          fail($sformatf("reply %0d ring cycles after its request (%0d forwarded meanwhile)",
                         ring_cycle - ring_held_cycle, ring_held_forwards));
        ring_reply = out;
        ring_reply_cycle = ring_cycle;
        ring_reply_time = $realtime;
        if (ring_held_forwards == 0 && ring_cycle - ring_held_cycle < ring_latency_low)
          ring_latency_low = ring_cycle - ring_held_cycle;
        if (ring_held_forwards == 0 && ring_cycle - ring_held_cycle > ring_latency_high)
          ring_latency_high = ring_cycle - ring_held_cycle;
        ring_reply_count++;
        ring_held = 1'b0;
        ring_held_optional = 1'b0;
        ring_free_at = ring_cycle + RING_HOLD_TAIL_CYCLES + 1;
      end else begin
        fail($sformatf("unexpected ring message %h", out));
      end
    end else if (expected) begin
      fail($sformatf("ring message %h not forwarded", ring_expect[0].message));
      void'(ring_expect.pop_front());
    end
    if (ring_held && ring_held_optional && ring_cycle - ring_held_cycle > RING_REPLY_CYCLES + ring_held_forwards + 1) begin
      ring_held = 1'b0;
      ring_held_optional = 1'b0;
      ring_dropped_count++;
    end
    if (ring_held && !ring_latency_reported &&
        ring_cycle - ring_held_cycle > RING_REPLY_CYCLES + ring_held_forwards + 1) begin
      fail($sformatf("no reply %0d ring cycles after request %h", ring_cycle - ring_held_cycle, ring_held_message));
      ring_latency_reported = 1'b1;
    end
  endfunction

  task automatic ring_step();
    bit in_reset;
    bit judge;
    bit quiet;
    ring_cycle = ring_edge + 1;
    in_reset = ring_rst_n !== 1'b1;
    if (in_reset && !ring_reset_seen) begin
      ring_reset_seen = 1'b1;
      ring_assert_cycle = ring_cycle;
    end
    if (!in_reset) ring_reset_seen = 1'b0;
    if (in_reset) begin
      ring_held = 1'b0;
      ring_held_optional = 1'b0;
      ring_free_at = 0;
      ring_expect.delete();
    end

    judge = ring_cycle >= ring_assert_cycle + RESET_ACT_CYCLES;
    quiet = judge && (in_reset || !ring_released || ring_cycle <= ring_release_edge + 2);
    if (judge) observe_ring(quiet);
    if (ring_expect.size() > 0 && ring_expect[0].at < ring_cycle) void'(ring_expect.pop_front());

    ring_in_valid = 1'b0;
    if (ring_send_queue.size() > 0 && ring_send_queue[0].earliest <= ring_cycle) begin
      ring_send_t item;
      item = ring_send_queue.pop_front();
      ring_in_valid = 1'b1;
      {ring_in_kind, ring_in_station, ring_in_addr, ring_in_data} = item.message;
      ring_sent_count++;
      if (ring_taking()) begin
        if (ring_is_local(item.message)) begin
          if (ring_held) begin
            ring_dropped_count++;
          end else begin
            ring_held = 1'b1;
            ring_held_optional = ring_cycle < ring_free_at;
            ring_held_message = item.message;
            ring_held_cycle = ring_cycle;
            ring_held_forwards = 0;
            ring_latency_reported = 1'b0;
          end
        end else begin
          ring_expect_t forward;
          forward.at = ring_cycle + 1;
          forward.message = ring_forward(item.message);
          ring_expect.push_back(forward);
        end
      end
    end
    if (ring_held && ring_expect.size() > 0) ring_held_forwards++;
  endtask

  always @(negedge ring_clk) ring_step();

  // WAITING
  task automatic core_wait(int n);
    repeat (n) @(posedge core_clk);
    #(core_period / 4.0);
  endtask

  task automatic ring_wait(int n);
    repeat (n) @(posedge ring_clk);
    #(core_period / 4.0);
  endtask

  task automatic wait_dispatched(int limit = 5000);
    int waited;
    waited = 0;
    while (dispatch_queue.size() > 0 && waited < limit) begin
      core_wait(1);
      waited++;
    end
    if (dispatch_queue.size() > 0) fail("dispatch queue did not empty");
  endtask

  task automatic wait_retired(lis_load load, int limit = 2000);
    int waited;
    waited = 0;
    while (!load.retired && waited < limit) begin
      core_wait(1);
      waited++;
    end
    if (!load.retired) fail($sformatf("%s not retired after %0d cycles", load.name(), limit));
  endtask

  function automatic bit core_idle();
    bit idle;
    idle = dispatch_queue.size() == 0 && board.live_count() == 0 && wake_list.size() == 0 && rename.held == CREDIT_POOL;
    for (int b = 0; b < BANKS; b++) if (agu_queue[b].size() > 0) idle = 0;
    return idle;
  endfunction

  // Waits until every load has finished and every credit has come back.
  task automatic drain(int limit = 4000);
    int waited;
    generator = 0;
    waited = 0;
    while (!core_idle() && waited < limit) begin
      core_wait(1);
      waited++;
    end
    if (!core_idle()) begin
      fail($sformatf("drain: %0d loads in flight, %0d groups queued, rename holds %0d credits after %0d cycles",
                     board.live_count(), dispatch_queue.size(), rename.held, limit));
      foreach (board.live[i])
        if (i < 8)
          fail($sformatf("  in flight: %s issued %0d ready %0d re-steer %0d", board.live[i].name(), board.live[i].issued,
                         board.live[i].ready_cycle, board.live[i].resteer_pending));
      flush_pending_work();
    end
    access_credit_debt = 1'b0;
    core_wait(2);
  endtask

  // Drops the bench's expectations after a failed drain, so that later checks stay meaningful.
  function automatic void flush_pending_work();
    dispatch_queue.delete();
    wake_list.delete();
  endfunction

  // RESETS
  task automatic core_reset(int low_cycles = 32);
    core_rst_n = 1'b0;
    core_wait(low_cycles);
    core_rst_n = 1'b1;
  endtask

  task automatic ring_reset(int low_core_cycles = 32);
    ring_rst_n = 1'b0;
    core_wait(low_core_cycles);
    ring_rst_n = 1'b1;
  endtask

  task automatic both_resets(int low_core_cycles = 32);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_wait(low_core_cycles);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
  endtask

  task automatic wait_core_ready();
    while (!(core_released && cycle >= core_release_edge + LAST_CREDIT_CYCLE + 2)) core_wait(1);
    while (!(ring_saw_core_released && ring_cycle >= ring_core_release_edge + RING_FIRST_CYCLE + 1)) ring_wait(1);
  endtask

  task automatic wait_ring_ready();
    while (!(ring_released && ring_cycle >= ring_release_edge + RING_FIRST_CYCLE + 1)) ring_wait(1);
  endtask

  // RING ACCESS
  task automatic ring_send(ring_message_t message, longint earliest = 0);
    ring_send_t item;
    item.message = message;
    item.earliest = earliest;
    if (ring_is_local(message) && item.earliest < ring_free_at) item.earliest = ring_free_at;
    ring_send_queue.push_back(item);
  endtask

  task automatic ring_request(int kind, logic [7:0] addr, logic [31:0] data, output ring_message_t reply,
                              output bit got, input int limit = 24);
    int start;
    int waited;
    ring_message_t message;
    message.kind = 2'(kind);
    message.station = 7'd0;
    message.addr = addr;
    message.data = data;
    while (ring_held) ring_wait(1);
    start = ring_reply_count;
    ring_send(message, ring_free_at);
    waited = 0;
    while (ring_reply_count == start && waited < limit) begin
      ring_wait(1);
      waited++;
    end
    got = ring_reply_count != start;
    reply = ring_reply;
    if (!got) ring_held = 1'b0;
  endtask

  task automatic csr_write(logic [7:0] addr, logic [31:0] data);
    ring_message_t reply;
    bit got;
    if (addr == ADDR_CTRL || addr == ADDR_THRESHOLD) csr_unsure = 1'b1;
    ring_request(KIND_WRITE, addr, data, reply, got);
    if (!got) fail($sformatf("no reply to the write of %h to register %h", data, addr));
    else if (reply.kind != KIND_REPLY || reply.data !== data)
      fail($sformatf("write of %h to register %h: reply kind %0d data %h", data, addr, reply.kind, reply.data));
    else registers.write(addr, data);
    core_wait(8);
    csr_unsure = 1'b0;
  endtask

  task automatic csr_read(logic [7:0] addr, output logic [31:0] data);
    ring_message_t reply;
    bit got;
    ring_request(KIND_READ, addr, 32'h0, reply, got);
    data = reply.data;
    if (!got) fail($sformatf("no reply to the read of register %h", addr));
    else if (reply.kind != KIND_REPLY) fail($sformatf("read of register %h: reply kind %0d", addr, reply.kind));
  endtask

  task automatic csr_read_check(logic [7:0] addr, logic [31:0] expected);
    logic [31:0] data;
    csr_read(addr, data);
    if (data !== expected) fail($sformatf("register %h reads %h, expected %h", addr, data, expected));
  endtask

  task automatic csr_expect_error(int kind, logic [7:0] addr, logic [31:0] data = 32'h0);
    ring_message_t reply;
    bit got;
    ring_request(kind, addr, data, reply, got);
    if (!got) fail($sformatf("no reply to kind %0d at address %h", kind, addr));
    else if (reply.kind != KIND_ERROR)
      fail($sformatf("kind %0d at address %h: reply kind %0d, expected an error reply", kind, addr, reply.kind));
  endtask

  // Reads CTRL and THRESHOLD into the model after an access of uncertain outcome.
  task automatic csr_sync();
    logic [31:0] data;
    csr_read(ADDR_CTRL, data);
    registers.ctrl = data;
    csr_read(ADDR_THRESHOLD, data);
    registers.threshold = data;
  endtask

  // COUNTER CHECKS
  function automatic longint expected_count(int i);
    return board.events[i] - event_offset[i];
  endfunction

  // A snapshot at a quiet time must equal the bench's own counts.
  task automatic check_counters(bit clear, longint buffull_low = 0, longint resstall_low = 0);
    logic [31:0] value;
    longint buffull_high;
    longint resstall_high;
    csr_write(ADDR_SNAPSHOT, clear ? 32'h1 : 32'h0);
    buffull_high = cycles_without_credit == 0 ? 0 : cycles_without_credit + 16;
    resstall_high = cycles_ready_waiting == 0 ? 0 : cycles_ready_waiting + 16;
    for (int i = 0; i < COUNT_BUFFULL; i++) begin
      csr_read(ADDR_DISPATCHED + 8'(i), value);
      if (value !== 32'(expected_count(i)))
        fail($sformatf("counter %h reads %0d, the bench counted %0d", ADDR_DISPATCHED + 8'(i), value, expected_count(i)));
    end
    csr_read(ADDR_BUFFULL, value);
    if (value < buffull_low || value > buffull_high)
      fail($sformatf("BUFFULL reads %0d, expected %0d to %0d", value, buffull_low, buffull_high));
    csr_read(ADDR_RESSTALL, value);
    if (value < resstall_low || value > resstall_high)
      fail($sformatf("RESSTALL reads %0d, expected %0d to %0d", value, resstall_low, resstall_high));
    if (clear) begin
      board.clear_events();
      for (int i = 0; i < COUNTERS; i++) event_offset[i] = 0;
      cycles_without_credit = 0;
      cycles_ready_waiting = 0;
    end
  endtask

  // A snapshot with clear in traffic: each value lies between the counts at request and at reply.
  task automatic clear_counters_in_traffic();
    longint at_request[COUNTERS];
    longint at_reply[COUNTERS];
    logic [31:0] value;
    for (int i = 0; i < COUNTERS; i++) at_request[i] = expected_count(i);
    csr_write(ADDR_SNAPSHOT, 32'h1);
    for (int i = 0; i < COUNTERS; i++) at_reply[i] = expected_count(i);
    for (int i = 0; i < COUNT_BUFFULL; i++) begin
      csr_read(ADDR_DISPATCHED + 8'(i), value);
      if (value < at_request[i] || value > at_reply[i])
        fail($sformatf("counter %h snapshot %0d outside %0d to %0d", ADDR_DISPATCHED + 8'(i), value, at_request[i], at_reply[i]));
      event_offset[i] += value;
    end
    cycles_without_credit = 0;
    cycles_ready_waiting = 0;
  endtask

  // STARTUP
  task automatic start_up();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_wait(48);
    ring_rst_n = 1'b1;
    core_wait(5);
    core_rst_n = 1'b1;
    wait_core_ready();
    wait_ring_ready();
  endtask

  task automatic finish_run();
    drain();
    $display("note: %0d first issues, %0d replays, %0d AGU results", board.first_issues, board.replays, board.results);
    if (ring_reply_count > 0)
      $display("note: %0d ring replies, %0d to %0d ring cycles after their requests", ring_reply_count, ring_latency_low,
               ring_latency_high);
    $display("FIGURE cycles %0d", cycle);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures", failures);
    $finish;
  endtask

  // TESTS
  // WORKLOAD
  // The rate is measured from a clean start, after load pipe 0 holds its results for four cycles, and after
  // two loads of each bank wait on one tag and wake together. The figure is the lowest of the three.
  task automatic test_workload();
    longint first_issues;
    longint first_cycle;
    real rate;
    real rate_after_hold;
    real rate_after_wait;
    logic [7:0] tag;
    watchdog_cycles = 20000;
    wake_noise = 1'b1;
    generator = 1;
    core_wait(300);
    first_issues = issues_seen;
    first_cycle = cycle;
    core_wait(2000);
    rate = real'(issues_seen - first_issues) / real'(cycle - first_cycle);

    // load pipe 0 holds its results for four cycles, then carries on in order
    foreach (agu_queue[0][i]) agu_queue[0][i].due = agu_queue[0][i].due + 4;
    agu_last_due[0] = agu_last_due[0] + 4;
    core_wait(300);
    first_issues = issues_seen;
    first_cycle = cycle;
    core_wait(1000);
    rate_after_hold = real'(issues_seen - first_issues) / real'(cycle - first_cycle);

    // two loads of each bank on one tag
    tag = new_pending_tag();
    for (int group = 0; group < 2; group++) begin
      lis_load loads[SLOTS];
      for (int s = 0; s < SLOTS; s++) begin
        loads[s] = tagged_load(tag);
        loads[s].pc = workload_pc[s][group];
        loads[s].base_arch = 5'(s);
        loads[s].disp = '0;
      end
      void'(push_group(loads[0], loads[1], loads[2], loads[3]));
    end
    schedule_wake(tag, cycle + 40);
    core_wait(340);
    first_issues = issues_seen;
    first_cycle = cycle;
    core_wait(1000);
    rate_after_wait = real'(issues_seen - first_issues) / real'(cycle - first_cycle);

    generator = 0;
    wake_noise = 1'b0;
    drain();
    $display("note: loads a cycle %0.2f from a clean start, %0.2f after a hold of load pipe 0, %0.2f after a shared wait",
             rate, rate_after_hold, rate_after_wait);
    if (rate_after_hold < rate) rate = rate_after_hold;
    if (rate_after_wait < rate) rate = rate_after_wait;
    $display("FIGURE loads_per_cycle %0.2f", rate);
    check_counters(1'b0);
  endtask

  // LATENCY
  task automatic test_latency();
    lis_load load;
    int dispatch_latency;
    int replay_latency;
    int offsets[7];
    watchdog_cycles = 30000;
    offsets = '{0, 1, 2, 3, 4, 5, 9};
    dispatch_latency = -1;
    replay_latency = -1;
    csr_write(ADDR_CTRL, 32'h1);

    // dispatch to issue
    for (int b = 0; b < BANKS; b++) begin
      load = make_load(0);
      load.expect_issue_offset = DISPATCH_ISSUE_CYCLES;
      push_one(load, b);
      drain();
      if (load.issued && load.issue_cycle - load.dispatch_cycle > dispatch_latency)
        dispatch_latency = load.issue_cycle - load.dispatch_cycle;
    end

    // wakeup in each early cycle
    foreach (offsets[i]) begin
      int k;
      k = offsets[i];
      load = waiting_load(k);
      load.expect_issue_offset = (k == INSERT_CYCLE) ? DISPATCH_ISSUE_CYCLES + 1 :
                                 (k + WAKE_ISSUE_CYCLES > DISPATCH_ISSUE_CYCLES ? k + WAKE_ISSUE_CYCLES : DISPATCH_ISSUE_CYCLES);
      push_one(load, i % BANKS);
      drain();
    end

    // re-steer to replay
    for (int b = 0; b < BANKS; b++) begin
      load = make_load(2, (b + 1 + b % 3) % BANKS);
      push_one(load, b);
      drain();
      if (!load.replayed) fail($sformatf("%s was not replayed", load.name()));
      else if (load.replay_cycle - load.result_cycle > replay_latency) replay_latency = load.replay_cycle - load.result_cycle;
    end

    $display("FIGURE dispatch_issue_cycles %0d", dispatch_latency);
    $display("FIGURE replay_issue_cycles %0d", replay_latency);
    if (dispatch_latency != DISPATCH_ISSUE_CYCLES)
      fail($sformatf("dispatch to issue %0d cycles, the specification gives %0d", dispatch_latency, DISPATCH_ISSUE_CYCLES));
    if (replay_latency != REPLAY_ISSUE_CYCLES)
      fail($sformatf("AGU result to replay %0d cycles, the specification gives %0d", replay_latency, REPLAY_ISSUE_CYCLES));
    check_counters(1'b0);
  endtask

  // RE-STEERS
  task automatic test_resteer();
    logic [7:0] tag;
    lis_load sources[$];
    int patterns[4][4];
    int targets[2];
    watchdog_cycles = 40000;
    patterns = '{'{1, 0, 3, 2}, '{1, 2, 1, 1}, '{3, 3, 3, 0}, '{2, 3, 0, 1}};
    targets = '{3, 0};
    csr_write(ADDR_CTRL, 32'h1);

    // three re-steers into a nearly full bank
    foreach (targets[t]) begin
      lis_group group;
      int together;
      tag = new_pending_tag();
      for (int i = 0; i < 16; i++) push_one(tagged_load(tag), targets[t]);
      wait_dispatched();
      core_wait(40);
      sources.delete();
      group = new();
      for (int s = 0; s < SLOTS; s++)
        if (s != targets[t]) begin
          group.loads[s] = make_load(2, targets[t]);
          sources.push_back(group.loads[s]);
        end
      dispatch_queue.push_back(group);
      foreach (sources[i]) wait_retired(sources[i]);
      together = 0;
      foreach (sources[i]) if (sources[i].result_cycle == sources[0].result_cycle) together++;
      $display("note: %0d of 3 re-steers into the nearly full bank %0d arrived in one cycle", together, targets[t]);
      schedule_wake(tag, cycle + 1);
      drain();
    end

    // four mis-steered results in one cycle
    foreach (patterns[p]) begin
      lis_load loads[4];
      for (int s = 0; s < SLOTS; s++) loads[s] = make_load(2, patterns[p][s]);
      void'(push_group(loads[0], loads[1], loads[2], loads[3]));
      drain();
      for (int s = 1; s < SLOTS; s++)
        if (loads[s].result_cycle != loads[0].result_cycle)
          fail($sformatf("pattern %0d: AGU results not in one cycle (%0d and %0d)", p, loads[0].result_cycle,
                         loads[s].result_cycle));
    end

    // three re-steers a cycle into each bank
    for (int target = 0; target < BANKS; target++) begin
      for (int g = 0; g < 40; g++) begin
        lis_load loads[4];
        for (int s = 0; s < SLOTS; s++) loads[s] = make_load(2, s == target ? (target + 1) % BANKS : target);
        void'(push_group(loads[0], loads[1], loads[2], loads[3]));
      end
      drain(8000);
    end

    // many mispredictions in a row
    for (int g = 0; g < 100; g++)
      void'(push_group(make_load(2, 1 + random_below(3)), make_load(2, (2 + random_below(3)) % 4),
                       make_load(2, (3 + random_below(3)) % 4), make_load(2, random_below(3))));
    drain(8000);
    check_counters(1'b0);
  endtask

  // RESERVE
  task automatic test_reserve();
    logic [7:0] tag_other;
    logic [7:0] tag_full;
    lis_load others[$];
    lis_load full[$];
    int dispatched;
    int capacity;
    int quiet;
    int held;
    logic [31:0] buffull_first;
    logic [31:0] buffull_second;
    logic [31:0] resstall;
    longint first_cycle;
    longint second_cycle;
    watchdog_cycles = 60000;
    csr_write(ADDR_CTRL, 32'h1);
    tag_other = new_pending_tag();
    tag_full = new_pending_tag();

    // waiting loads for banks 1 to 3, as many as each takes above its floor
    for (int g = 0; g < queue_depth - RESERVE_FLOOR; g++) begin
      lis_load loads[3];
      loads[0] = tagged_load(tag_other, 2, 0);
      loads[1] = tagged_load(tag_other, 0);
      loads[2] = tagged_load(tag_other, 2, 0);
      foreach (loads[i]) others.push_back(loads[i]);
      void'(push_group(null, loads[0], loads[1], loads[2]));
    end
    wait_dispatched();
    core_wait(20);

    // bank 0 full of waiting loads
    for (int i = 0; i < 50; i++) begin
      full.push_back(tagged_load(tag_full));
      push_one(full[i], 0);
    end
    quiet = 0;
    held = rename.held;
    while (quiet < 60) begin
      core_wait(1);
      if (rename.held != held || rename.held != 0) quiet = 0;
      else quiet++;
      held = rename.held;
    end
    dispatched = 50 - dispatch_queue.size();
    capacity = dispatched - CREDIT_POOL;
    $display("note: bank 0 took %0d waiting loads (QUEUE_DEPTH %0d less R = %0d), and %0d wait in the dispatch buffer",
             capacity, queue_depth, RESERVE_FLOOR, CREDIT_POOL);
    if (capacity != queue_depth - RESERVE_FLOOR)
      fail($sformatf("bank 0 took %0d waiting loads, expected %0d", capacity, queue_depth - RESERVE_FLOOR));

    // full dispatch buffer
    csr_write(ADDR_SNAPSHOT, 32'h0);
    first_cycle = cycle;
    csr_read(ADDR_BUFFULL, buffull_first);
    ring_wait(30);
    csr_write(ADDR_SNAPSHOT, 32'h0);
    second_cycle = cycle;
    csr_read(ADDR_BUFFULL, buffull_second);
    if (buffull_second - buffull_first > second_cycle - first_cycle + 16 ||
        buffull_second - buffull_first + 16 < second_cycle - first_cycle)
      fail($sformatf("BUFFULL rose by %0d over %0d cycles with a full dispatch buffer", buffull_second - buffull_first,
                     second_cycle - first_cycle));
    check_counters(1'b0, 1, 0);

    // re-steers into the full bank
    schedule_wake(tag_other, cycle + 1);
    foreach (others[i]) wait_retired(others[i], 4000);
    foreach (full[i])
      if (full[i].issued) fail($sformatf("%s issued before its base tag was broadcast", full[i].name()));
    schedule_wake(tag_full, cycle + 1);
    drain(8000);
    check_counters(1'b0, 1, 0);

    // three re-steers a cycle at the floor
    capacity = queue_depth - RESERVE_FLOOR;
    tag_full = new_pending_tag();
    full.delete();
    for (int i = 0; i < capacity; i++) begin
      full.push_back(tagged_load(tag_full));
      push_one(full[i], 0);
    end
    wait_dispatched();
    for (int g = 0; g < 60; g++) void'(push_group(null, make_load(2, 0), make_load(2, 0), make_load(2, 0)));
    wait_dispatched(8000);
    core_wait(200);
    csr_write(ADDR_SNAPSHOT, 32'h0);
    csr_read(ADDR_RESSTALL, resstall);
    $display("note: RESSTALL %0d after 180 re-steers into bank 0 at its floor", resstall);
    if (resstall == 0) fail("no reserve stall counted while re-steers filled the reserve of a full bank");
    foreach (full[i])
      if (full[i].issued) fail($sformatf("%s issued before its base tag was broadcast", full[i].name()));
    schedule_wake(tag_full, cycle + 1);
    drain(8000);
    check_counters(1'b0, 1, 1);

    // three re-steers a cycle into each bank above waiting pairs
    for (int b = 0; b < BANKS; b++) begin
      lis_load load;
      load = make_load(1);
      load.base_arch = 5'(24 + b);
      load.disp = '0;
      load.address = {2'b00, 2'(b), 6'h10};
      push_one(load, b);
    end
    drain();
    for (int b = 0; b < BANKS; b++) begin
      tag_full = new_pending_tag();
      csr_write(ADDR_CTRL, 32'h3);
      for (int i = 0; i < 3; i++) bank_pair(b, tag_full, tag_full);
      csr_write(ADDR_CTRL, 32'h1);
      for (int g = 0; g < 40; g++) begin
        lis_load loads[4];
        for (int s = 0; s < SLOTS; s++) begin
          loads[s] = null;
          if (s == b) continue;
          loads[s] = make_load(2, b);
          loads[s].base_arch = 5'(random_below(24));
        end
        void'(push_group(loads[0], loads[1], loads[2], loads[3]));
      end
      wait_dispatched(8000);
      core_wait(100);
      schedule_wake(tag_full, cycle + 1);
      drain(8000);
    end
    check_counters(1'b0, 1, 1);
  endtask

  // AGE ORDER
  // A waiting load for one bank, by the base value of register 24 + bank.
  function automatic lis_load bank_load(int bank, logic [7:0] tag);
    lis_load load;
    load = tagged_load(tag);
    load.base_arch = 5'(24 + bank);
    load.disp = '0;
    return load;
  endfunction

  // Two waiting loads for one bank, in one group or in two.
  task automatic bank_pair(int bank, logic [7:0] older_tag, logic [7:0] younger_tag, bit apart = 1'b0);
    lis_load loads[2];
    loads[0] = bank_load(bank, older_tag);
    loads[1] = bank_load(bank, younger_tag);
    if (apart) begin
      push_one(loads[0], 0);
      push_one(loads[1], 0);
    end else begin
      void'(push_group(loads[0], loads[1], null, null));
    end
    wait_dispatched();
    core_wait(8);
    foreach (loads[i])
      if (loads[i].possible_banks != 4'(1 << bank))
        fail($sformatf("entry reuse: the model predicts banks %b for a load of bank %0d", loads[i].possible_banks, bank));
  endtask

  task automatic wake_now(logic [7:0] tag);
    schedule_wake(tag, cycle + 1);
    core_wait(24);
  endtask

  // Ready loads in the banks after the given one, dispatched together, whose AGU results name that bank.
  function automatic lis_group resteer_sources(int bank, int count, longint earliest);
    lis_group group;
    group = new();
    group.earliest = earliest;
    for (int k = 1; k <= count; k++) begin
      int source;
      source = (bank + k) % BANKS;
      group.loads[source] = make_load(2, bank);
      group.loads[source].base_arch = 5'(24 + source);
      group.loads[source].disp = '0;
    end
    dispatch_queue.push_back(group);
    return group;
  endfunction

  task automatic wait_resteers(int bank, lis_group group);
    longint result_cycle;
    result_cycle = -1;
    foreach (group.loads[s]) begin
      if (group.loads[s] == null) continue;
      wait_retired(group.loads[s]);
      if (result_cycle < 0) result_cycle = group.loads[s].result_cycle;
      else if (group.loads[s].result_cycle != result_cycle)
        fail($sformatf("bank %0d: re-steers in AGU cycles %0d and %0d, expected one", bank, result_cycle,
                       group.loads[s].result_cycle));
    end
  endtask

  // FILL AND DRAIN
  // Waiting loads hold all but one of a bank's places above the floor, and another waiting load enters beside
  // two re-steers, in their insert cycle or a cycle before or after it. The held loads come as pairs whose older
  // load leaves, as pairs whose younger load leaves, or as single loads of which every other one leaves, so that
  // the loads take different entries whatever free entry an insert takes. The oldest held load then leaves, a
  // younger load enters alone, and every waiting load wakes as re-steers start to arrive two or three a cycle.
  // One of them each cycle is issued directly, and the others fill the bank until the reserve holds them back.
  task automatic fill_and_drain(int bank, int pattern, int offset, int width);
    logic [7:0] tag_held[$];
    logic [7:0] tag_leave;
    logic [7:0] tag_pair;
    lis_load older;
    lis_load younger;
    lis_group group;
    lis_group stream[$];
    longint start;
    longint meet;                          // insert cycle of the first re-steers

    // waiting loads one place above the floor
    for (int i = 0; i < queue_depth - RESERVE_FLOOR - 1; i++) begin
      tag_leave = new_pending_tag();
      tag_held.push_back(new_pending_tag());
      case (pattern)
        0: bank_pair(bank, tag_leave, tag_held[$]);
        1: bank_pair(bank, tag_held[$], tag_leave);
        default: bank_pair(bank, tag_leave, tag_held[$], 1'b1);
      endcase
      wake_now(tag_leave);
    end

    // a waiting load beside two re-steers
    tag_pair = new_pending_tag();
    group = resteer_sources(bank, 2, cycle + 4);
    meet = group.earliest + DISPATCH_ISSUE_CYCLES + agu_latency + 1;
    older = bank_load(bank, tag_pair);
    push_one(older, 0, meet - INSERT_CYCLE + offset);
    wait_dispatched();
    wait_resteers(bank, group);

    // oldest held load out, younger load in
    wake_now(tag_held.pop_front());
    younger = bank_load(bank, tag_pair);
    push_one(younger, 0);
    wait_dispatched();
    core_wait(8);

    // as many re-steer inserts as the bank has entries, as every waiting load wakes
    start = cycle + 4;
    for (int g = 0; g < queue_depth / (width - 1); g++) stream.push_back(resteer_sources(bank, width, start + g));
    meet = start + DISPATCH_ISSUE_CYCLES + agu_latency + 1;
    schedule_wake(tag_pair, meet);
    foreach (tag_held[i]) schedule_wake(tag_held[i], meet);
    wait_dispatched();
    foreach (stream[g]) wait_resteers(bank, stream[g]);
    wait_retired(older);
    wait_retired(younger);
    drain();
  endtask

  task automatic test_order();
    logic [7:0] tag;
    lis_group groups[4];
    int banks[4][4];
    watchdog_cycles = 40000;

    // base registers for each bank
    csr_write(ADDR_CTRL, 32'h1);
    for (int b = 0; b < BANKS; b++) begin
      lis_load load;
      load = make_load(1);
      load.base_arch = 5'(24 + b);
      load.disp = '0;
      load.address = {2'b00, 2'(b), 6'h10};
      push_one(load, b);
    end
    drain();
    csr_write(ADDR_CTRL, 32'h3);

    // eight inserts in one cycle
    for (int pass = 0; pass < 4; pass++) begin
      longint start;
      if (pass < 2) banks = '{'{0, 0, 0, 0}, '{0, 0, 0, 0}, '{1, 1, 1, 1}, '{2, 2, 3, 3}};
      else banks = '{'{0, 0, 0, 1}, '{0, 1, 1, 2}, '{0, 2, 3, 3}, '{1, 2, 3, 0}};
      tag = new_pending_tag();
      start = cycle + 4;
      for (int g = 0; g < 4; g++) begin
        groups[g] = new();
        groups[g].earliest = start;
        for (int s = 0; s < SLOTS; s++) begin
          lis_load load;
          load = (pass % 2 == 1) ? tagged_load(tag) : make_load(0);
          load.base_arch = 5'(24 + banks[g][s]);
          load.disp = '0;
          load.pc = {random32(), random32()};
          groups[g].loads[s] = load;
        end
        dispatch_queue.push_back(groups[g]);
      end
      wait_dispatched();
      for (int g = 1; g < 4; g++)
        if (groups[g].loads[0].dispatch_cycle != groups[0].loads[0].dispatch_cycle + g)
          fail($sformatf("order pass %0d: groups not dispatched in consecutive cycles", pass));
      for (int g = 0; g < 4; g++)
        for (int s = 0; s < SLOTS; s++)
          if (groups[g].loads[s].possible_banks != 4'(1 << banks[g][s]))
            fail($sformatf("order pass %0d: the model predicts banks %b for group %0d slot %0d", pass,
                           groups[g].loads[s].possible_banks, g, s));
      if (pass % 2 == 1) begin
        core_wait(30);
        schedule_wake(tag, cycle + 1);
      end else begin
        tag_pending[tag] = 1'b0;
      end
      drain();
    end

    // entries freed between waiting loads and taken again
    // Younger pairs refill entries that older loads have left, between loads that
    // still wait, and two of them wake in one cycle.
    for (int b = 0; b < BANKS; b++) begin
      logic [7:0] tag_low[4];
      logic [7:0] tag_held;
      logic [7:0] tag_first;
      logic [7:0] tag_pair;
      foreach (tag_low[i]) tag_low[i] = new_pending_tag();
      tag_held = new_pending_tag();
      tag_first = new_pending_tag();
      tag_pair = new_pending_tag();
      bank_pair(b, tag_low[0], tag_first);
      bank_pair(b, tag_low[0], tag_held);
      bank_pair(b, tag_low[0], tag_held);
      wake_now(tag_low[0]);
      bank_pair(b, tag_low[1], tag_held);
      wake_now(tag_low[1]);
      bank_pair(b, tag_low[2], tag_pair);
      schedule_wake(tag_first, cycle + 1);
      wake_now(tag_low[2]);
      bank_pair(b, tag_low[3], tag_pair);
      wake_now(tag_pair);
      schedule_wake(tag_low[3], cycle + 1);
      wake_now(tag_held);
      drain();
    end

    // age order, random readiness
    for (int g = 0; g < 60; g++) begin
      lis_load loads[4];
      for (int s = 0; s < SLOTS; s++) begin
        loads[s] = random_below(2) ? waiting_load(random_below(10)) : make_load(0);
        loads[s].base_arch = 5'(24 + random_below(2));
        loads[s].disp = '0;
      end
      void'(push_group(loads[0], loads[1], loads[2], loads[3]));
    end
    drain(8000);

    // banks filled and drained, without training
    // The load pipe answers in 1 to 3 cycles here, because a shorter pipe leaves fewer loads pending in the
    // reserve, which then lets more re-steers into the bank.
    csr_write(ADDR_CTRL, 32'h2);
    for (int b = 0; b < BANKS; b++)
      for (int pattern = 0; pattern < 3; pattern++)
        for (int offset = -1; offset <= 1; offset++) begin
          agu_latency = 2 + offset;
          fill_and_drain(b, pattern, offset, offset == 1 ? 2 : 3);
        end
    agu_latency = 3;
    check_counters(1'b0);
  endtask

  // PREDICTION AND TRAINING
  function automatic logic [45:0] pc_in_half(int half);
    logic [45:0] pc;
    pc = {random32(), random32()};
    pc[15] = pc[7] ^ half[0];
    return pc;
  endfunction

  // One instance of a strided load, dispatched a given number of cycles after the last result.
  task automatic stride_instance(logic [45:0] pc, logic [4:0] base_arch, ref logic [9:0] address, input logic [9:0] stride,
                                 inout longint last_result, input int gap, output lis_load load);
    load = make_load(1);
    load.pc = pc;
    load.base_arch = base_arch;
    load.disp = '0;
    load.address = address;
    address = address + stride;
    push_one(load, 0, last_result + gap);
    wait_retired(load);
    last_result = load.result_cycle;
  endtask

  task automatic test_predict();
    lis_load load;
    lis_load loads[4];
    logic [45:0] pc;
    logic [9:0] address;
    longint last_result;
    watchdog_cycles = 60000;

    // stride training on one PC
    pc = {random32(), random32()};
    address = 10'h010;
    last_result = cycle;
    for (int k = 0; k < 10; k++) begin
      stride_instance(pc, 5'd3, address, 10'd64, last_result, TRAIN_VISIBLE_CYCLES, load);
      if (k >= 4 && load.resteer_cycle >= 0) fail($sformatf("instance %0d of a trained stride was re-steered", k));
      if (k >= 1 && k <= 3 && load.resteer_cycle < 0) fail($sformatf("instance %0d re-steer expected", k));
    end

    // visibility window and instances in flight
    for (int gap = 0; gap < TRAIN_VISIBLE_CYCLES; gap++)
      stride_instance(pc, 5'd3, address, 10'd64, last_result, gap, load);
    for (int k = 0; k < 6; k++) begin
      load = make_load(1);
      load.pc = pc;
      load.base_arch = 5'd3;
      load.disp = '0;
      load.address = address;
      address = address + 10'd64;
      push_one(load, k % 4);
    end
    drain();

    // thresholds 3 and 0
    csr_write(ADDR_THRESHOLD, 32'h3);
    last_result = cycle;
    for (int k = 0; k < 6; k++) stride_instance(pc, 5'd3, address, 10'd64, last_result, TRAIN_VISIBLE_CYCLES, load);
    csr_write(ADDR_THRESHOLD, 32'h0);
    pc = {random32(), random32()};
    address = 10'h3c0;
    last_result = cycle;
    for (int k = 0; k < 4; k++) stride_instance(pc, 5'd5, address, 10'd0, last_result, TRAIN_VISIBLE_CYCLES, load);
    csr_write(ADDR_THRESHOLD, 32'h2);

    // training off, then steering off
    csr_write(ADDR_CTRL, 32'h2);
    last_result = cycle;
    for (int k = 0; k < 4; k++) stride_instance(pc, 5'd5, address, 10'd128, last_result, TRAIN_VISIBLE_CYCLES, load);
    csr_write(ADDR_CTRL, 32'h1);
    for (int k = 0; k < 4; k++) stride_instance(pc, 5'd5, address, 10'd64, last_result, TRAIN_VISIBLE_CYCLES, load);

    // training limit of each half
    for (int pattern = 0; pattern < 3; pattern++) begin
      for (int s = 0; s < SLOTS; s++) begin
        loads[s] = make_load(0);
        loads[s].pc = pc_in_half(pattern == 1 ? s % 2 : 0);
      end
      if (pattern == 2) loads[2].pc = loads[1].pc;
      void'(push_group(loads[0], loads[1], loads[2], loads[3]));
      drain();
      for (int s = 1; s < SLOTS; s++)
        if (loads[s].result_cycle != loads[0].result_cycle) fail("training pattern: results not in one cycle");
    end

    // base-value updates of one register
    for (int s = 0; s < SLOTS; s++) begin
      loads[s] = make_load(0);
      loads[s].base_arch = 5'd17;
      loads[s].disp = 12'(s);
    end
    void'(push_group(loads[0], loads[1], loads[2], loads[3]));
    drain();
    csr_write(ADDR_CTRL, 32'h3);
    for (int s = 0; s < SLOTS; s++) begin
      loads[s] = make_load(0);
      loads[s].base_arch = 5'd17;
      loads[s].disp = 12'(64 * s);
      push_one(loads[s], s);
    end
    drain();

    // strided PCs in flight
    for (int g = 0; g < 120; g++) begin
      for (int s = 0; s < SLOTS; s++) begin
        int k;
        k = random_below(16);
        loads[s] = make_load(1);
        loads[s].pc = random_pc[k];
        loads[s].base_arch = 5'(k);
        loads[s].disp = 12'(random_below(3) * 64);
        loads[s].address = random_pc_address[k];
        random_pc_address[k] = random_pc_address[k] + random_pc_stride[k];
      end
      void'(push_group(loads[0], loads[1], loads[2], loads[3]));
    end
    drain(8000);
    check_counters(1'b0);
  endtask

  // CORE RESET
  string sweep_outcomes = "";

  task automatic sweep_core_reset(int delay);
    realtime assert_time;
    int start_sent;
    int start_replies;
    ring_message_t message;
    logic [31:0] value;
    csr_write(ADDR_THRESHOLD, 32'h1);
    start_sent = ring_sent_count;
    start_replies = ring_reply_count;
    message = {2'(KIND_WRITE), 7'd0, ADDR_THRESHOLD, 32'h3};
    ring_send(message);
    while (ring_sent_count == start_sent) core_wait(1);
    core_wait(delay);
    assert_time = $realtime;
    core_reset(32);
    ring_wait(24);
    if (ring_reply_count == start_replies) begin
      fail($sformatf("no reply to a write with a core reset %0d cycles after it", delay));
      sweep_outcomes = {sweep_outcomes, "-"};
      ring_held = 1'b0;
    end else begin
      sweep_outcomes = {sweep_outcomes, ring_reply.kind == KIND_ERROR ? "E" : "R"};
      // A reply that leaves after the station has seen the reset belongs to a request in progress.
      if (ring_reply.kind == KIND_REPLY && ring_reply_time > assert_time + STATION_SEES_RESET_CYCLES * ring_period)
        fail($sformatf("normal reply %0.1f ring cycles after a core reset that came %0d core cycles after the request",
                       (ring_reply_time - assert_time) / ring_period, delay));
    end
    wait_core_ready();
    csr_read(ADDR_THRESHOLD, value);
    if (value !== 32'h2 && value !== 32'h3)
      fail($sformatf("THRESHOLD %h after a write and a core reset %0d cycles after it", value, delay));
    csr_write(ADDR_THRESHOLD, 32'h0);
    ring_wait(20);
    csr_read_check(ADDR_THRESHOLD, 32'h0);
    csr_sync();
  endtask

  task automatic test_reset_core();
    watchdog_cycles = 150000;

    // mid-traffic reset at minimum length
    csr_write(ADDR_CTRL, 32'h0);
    csr_write(ADDR_THRESHOLD, 32'h1);
    csr_write(ADDR_CTRL, 32'h3);
    generator = 2;
    core_wait(400);
    core_rst_n = 1'b0;
    core_wait(8);
    test_mode = 1'b1;                    // bypassed synchronizer while the reset is held
    core_wait(8);
    test_mode = 1'b0;
    core_wait(16);
    core_rst_n = 1'b1;
    generator = 0;
    wait_core_ready();
    csr_read_check(ADDR_CTRL, 32'h3);
    csr_read_check(ADDR_THRESHOLD, 32'h2);
    for (int i = 0; i < COUNTERS; i++) csr_read_check(ADDR_DISPATCHED + 8'(i), 32'h0);
    check_counters(1'b0);
    generator = 2;
    core_wait(400);
    drain();
    check_counters(1'b0);

    // first cycle after the reset
    access_load = make_load(0);
    access_ready_load = make_load(0);
    access_armed = 1'b1;
    core_reset(32);
    wait_core_ready();
    drain();
    if (!access_load.issued) fail("load dispatched in cycle E+3 and woken in E+3 did not issue");
    if (!access_ready_load.issued) fail("ready load dispatched in cycle E+3 did not issue");
    check_counters(1'b0);

    // core reset over a register write
    sweep_outcomes = "";
    for (int delay = 0; delay <= 144; delay += 4) sweep_core_reset(delay);
    $display("note: core reset sweep replies (E error, R reply) %s", sweep_outcomes);

    generator = 2;
    core_wait(300);
    drain();
    check_counters(1'b0);
  endtask

  // RING RESET
  task automatic sweep_ring_reset(int delay, bit both);
    bit answered;
    int start_sent;
    int start_replies;
    ring_message_t message;
    logic [31:0] value;
    csr_write(ADDR_THRESHOLD, 32'h1);
    start_sent = ring_sent_count;
    start_replies = ring_reply_count;
    message = {2'(KIND_WRITE), 7'd0, ADDR_THRESHOLD, 32'h3};
    ring_send(message);
    while (ring_sent_count == start_sent) core_wait(1);
    core_wait(delay);
    if (both) both_resets(32);
    else ring_reset(32);
    wait_ring_ready();
    if (both) wait_core_ready();
    ring_wait(20);
    if (ring_reply_count > start_replies + 1) fail("two replies to one write");
    sweep_outcomes = {sweep_outcomes, ring_reply_count == start_replies ? "-" :
                      (ring_reply.kind == KIND_ERROR ? "E" : "R")};
    answered = ring_reply_count != start_replies && ring_reply.kind == KIND_REPLY;
    csr_read(ADDR_THRESHOLD, value);
    if (value !== (both ? 32'h2 : 32'h1) && value !== 32'h3)
      fail($sformatf("THRESHOLD %h after a write and a reset %0d cycles after it", value, delay));
    if (!both && answered && value !== 32'h3)
      fail($sformatf("write answered before a ring reset %0d cycles after it, but THRESHOLD reads %h", delay, value));
    csr_write(ADDR_THRESHOLD, 32'h0);
    ring_wait(20);
    csr_read_check(ADDR_THRESHOLD, 32'h0);
    csr_sync();
  endtask

  task automatic test_reset_ring();
    ring_message_t message;
    int start_replies;
    watchdog_cycles = 150000;

    // mid-traffic ring reset
    csr_write(ADDR_THRESHOLD, 32'h1);
    csr_write(ADDR_CTRL, 32'h2);
    csr_write(ADDR_CTRL, 32'h3);
    generator = 2;
    for (int i = 0; i < 12; i++) ring_send({2'(KIND_READ), 7'(1 + i), 8'(i), random32()});
    message = {2'(KIND_READ), 7'd0, ADDR_CTRL, 32'h0};
    ring_send(message);
    while (!ring_held) ring_wait(1);
    ring_wait(1);
    start_replies = ring_reply_count;
    ring_rst_n = 1'b0;
    ring_send({2'(KIND_READ), 7'd0, ADDR_CTRL, 32'h0}, ring_cycle + 1);
    ring_send({2'(KIND_REPLY), 7'd3, 8'h11, 32'h1234}, ring_cycle + 2);
    ring_send({2'(KIND_WRITE), 7'd2, 8'h11, 32'h1234}, ring_cycle + 3);
    core_wait(32);
    ring_rst_n = 1'b1;
    wait_ring_ready();
    ring_wait(20);
    if (ring_reply_count != start_replies) fail("reply after a ring reset abandoned its request");
    csr_read_check(ADDR_THRESHOLD, 32'h1);
    csr_read_check(ADDR_CTRL, 32'h3);
    core_wait(300);
    drain();
    check_counters(1'b0);

    // bypassed ring synchronizer
    ring_rst_n = 1'b0;
    core_wait(8);
    test_mode = 1'b1;
    core_wait(8);
    test_mode = 1'b0;
    core_wait(16);
    ring_rst_n = 1'b1;
    wait_ring_ready();
    csr_read_check(ADDR_THRESHOLD, 32'h1);

    // first cycles after a ring reset
    for (int variant = 0; variant < 4; variant++) begin
      ring_reset(32);
      while (!ring_released) ring_wait(1);
      start_replies = ring_reply_count;
      if (variant < 2) message = {2'(KIND_READ), 7'd0, ADDR_THRESHOLD, 32'h0};
      else message = {2'(KIND_WRITE), 7'd4, 8'h21, random32()};
      ring_send(message, ring_release_edge + RING_FIRST_CYCLE - 1 + variant % 2);
      ring_wait(24);
      if (variant == 0 && ring_reply_count != start_replies) fail("request in cycle F+2 answered");
      if (variant == 1 && ring_reply_count != start_replies + 1) fail("request in cycle F+3 not answered");
    end

    // both resets at minimum length
    both_resets(32);
    wait_core_ready();
    wait_ring_ready();
    csr_read_check(ADDR_THRESHOLD, 32'h2);
    csr_write(ADDR_THRESHOLD, 32'h1);
    core_rst_n = 1'b0;
    core_wait(16);
    ring_rst_n = 1'b0;
    core_wait(16);
    core_rst_n = 1'b1;
    core_wait(16);
    ring_rst_n = 1'b1;
    wait_core_ready();
    wait_ring_ready();
    csr_read_check(ADDR_THRESHOLD, 32'h2);
    csr_write(ADDR_THRESHOLD, 32'h1);
    ring_rst_n = 1'b0;
    core_wait(16);
    core_rst_n = 1'b0;
    core_wait(16);
    ring_rst_n = 1'b1;
    core_wait(16);
    core_rst_n = 1'b1;
    wait_core_ready();
    wait_ring_ready();
    csr_read_check(ADDR_THRESHOLD, 32'h2);
    generator = 2;
    core_wait(300);
    drain();
    check_counters(1'b0);

    // resets over a register write
    sweep_outcomes = "";
    for (int delay = 0; delay <= 144; delay += 4) sweep_ring_reset(delay, 1'b0);
    $display("note: ring reset sweep replies (- none, R reply) %s", sweep_outcomes);
    sweep_outcomes = "";
    for (int delay = 2; delay <= 144; delay += 8) sweep_ring_reset(delay, 1'b1);
    $display("note: sweep of both resets replies %s", sweep_outcomes);
  endtask

  // REGISTER RING
  task automatic test_ring();
    logic [31:0] values[6];
    logic [8:0] unmapped[7];
    ring_message_t message;
    int start_replies;
    int start_dropped;
    longint local_cycle;
    real nominal_period;
    watchdog_cycles = 100000;
    values = '{32'h0, 32'h1, 32'h2, 32'h3, 32'hffff_ffff, 32'hffff_fffc};
    unmapped = '{9'h03, 9'h0f, 9'h19, 9'h20, 9'h7f, 9'h80, 9'hff};

    // reset values
    csr_read_check(ADDR_CTRL, 32'h3);
    csr_read_check(ADDR_THRESHOLD, 32'h2);
    csr_read_check(ADDR_SNAPSHOT, 32'h0);
    for (int i = 0; i < COUNTERS; i++) csr_read_check(ADDR_DISPATCHED + 8'(i), 32'h0);

    // writes and reads
    foreach (values[i]) begin
      csr_write(ADDR_CTRL, values[i]);
      csr_read_check(ADDR_CTRL, values[i] & 32'h3);
      csr_write(ADDR_THRESHOLD, values[i]);
      csr_read_check(ADDR_THRESHOLD, values[i] & 32'h3);
    end
    csr_write(ADDR_CTRL, 32'h3);
    csr_write(ADDR_THRESHOLD, 32'h2);

    // error replies
    for (int i = 0; i < COUNTERS; i++) csr_expect_error(KIND_WRITE, ADDR_DISPATCHED + 8'(i), 32'h1234_5678);
    foreach (unmapped[i]) begin
      csr_expect_error(KIND_READ, unmapped[i][7:0]);
      csr_expect_error(KIND_WRITE, unmapped[i][7:0], random32());
    end
    csr_read_check(ADDR_CTRL, 32'h3);
    csr_read_check(ADDR_THRESHOLD, 32'h2);

    // counters against bench counts
    generator = 2;
    core_wait(1500);
    drain();
    check_counters(1'b0);
    check_counters(1'b1);
    check_counters(1'b0);
    for (int i = 0; i < COUNTERS; i++) csr_read_check(ADDR_DISPATCHED + 8'(i), 32'h0);
    generator = 2;
    core_wait(400);
    clear_counters_in_traffic();
    core_wait(400);
    drain();
    check_counters(1'b0);
    csr_expect_error(KIND_WRITE, ADDR_ISSUED0, 32'h0);
    check_counters(1'b0);

    // relative addressing
    for (int i = 0; i < 24; i++) begin
      case (i % 4)
        0: message = {2'(KIND_READ), 7'(1 + random_below(127)), 8'(random32()), random32()};
        1: message = {2'(KIND_WRITE), 7'(1 + random_below(127)), 8'(random32()), random32()};
        2: message = {2'(KIND_REPLY), 7'(random32()), 8'(random32()), random32()};
        default: message = {2'(KIND_ERROR), 7'(random32()), 8'(random32()), random32()};
      endcase
      ring_send(message, i < 12 ? 0 : ring_cycle + 30);
    end
    ring_send({2'(KIND_READ), 7'd1, ADDR_CTRL, 32'h0});
    ring_send({2'(KIND_WRITE), 7'd127, ADDR_CTRL, 32'h0});
    ring_send({2'(KIND_REPLY), 7'd0, ADDR_CTRL, 32'h5});
    ring_wait(60);

    // reply behind passing traffic
    local_cycle = ring_cycle + 4;
    start_replies = ring_reply_count;
    ring_send({2'(KIND_READ), 7'd0, ADDR_THRESHOLD, 32'h0}, local_cycle);
    for (int i = 1; i <= 30; i++)
      ring_send({2'(i % 2 ? KIND_REPLY : KIND_WRITE), 7'(i % 3 + 1), 8'(i), random32()}, local_cycle + i);
    ring_wait(50);
    if (ring_reply_count != start_replies + 1) fail("no reply after passing traffic");
    else if (ring_reply_cycle != local_cycle + 32)
      fail($sformatf("reply in ring cycle %0d after passing traffic that ended in %0d", ring_reply_cycle,
                     local_cycle + 31));
    else if (ring_reply.data !== 32'h2) fail("reply after passing traffic carries the wrong data");

    // second request while held
    start_replies = ring_reply_count;
    start_dropped = ring_dropped_count;
    local_cycle = ring_cycle + 4;
    ring_send({2'(KIND_READ), 7'd0, ADDR_CTRL, 32'h0}, local_cycle);
    ring_send({2'(KIND_WRITE), 7'd0, ADDR_THRESHOLD, 32'h1}, local_cycle + 1);
    ring_send({2'(KIND_WRITE), 7'd0, ADDR_CTRL, 32'h0}, local_cycle + 5);
    ring_wait(40);
    if (ring_reply_count != start_replies + 1 || ring_dropped_count != start_dropped + 2)
      fail($sformatf("%0d replies to one request and two more while it was held", ring_reply_count - start_replies));
    csr_read_check(ADDR_THRESHOLD, 32'h2);
    csr_read_check(ADDR_CTRL, 32'h3);

    // requests soon after a reply at the slowest core clock
    // The crossing is still busy for a few ring cycles after a reply, and the
    // next request must wait for it rather than be dropped.
    nominal_period = core_period;
    core_period = 10.0;
    core_wait(4);
    for (int gap = 1; gap <= 6; gap++) begin
      logic [31:0] value;
      int waited;
      value = 32'(gap % 4);
      start_replies = ring_reply_count;
      ring_send({2'(KIND_WRITE), 7'd0, ADDR_THRESHOLD, value});
      waited = 0;
      while (ring_reply_count == start_replies && waited < 40) begin
        ring_wait(1);
        waited++;
      end
      if (ring_reply_count == start_replies || ring_reply.kind != KIND_REPLY) begin
        fail($sformatf("write of THRESHOLD before a request %0d ring cycles after its reply not answered", gap));
        ring_held = 1'b0;
        continue;
      end
      registers.write(ADDR_THRESHOLD, value);
      ring_free_at = 0;
      local_cycle = ring_reply_cycle + gap;
      start_replies = ring_reply_count;
      ring_send({2'(KIND_READ), 7'd0, ADDR_THRESHOLD, 32'h0}, local_cycle);
      ring_wait(gap + 24);
      if (ring_reply_count != start_replies + 1)
        fail($sformatf("%0d replies to a read %0d ring cycles after the last reply", ring_reply_count - start_replies, gap));
      else if (ring_reply.kind != KIND_REPLY || ring_reply.data !== value)
        fail($sformatf("read %0d ring cycles after the last reply: kind %0d data %h, expected %h", gap, ring_reply.kind,
                       ring_reply.data, value));
    end
    core_period = nominal_period;
    core_wait(4);
    csr_write(ADDR_THRESHOLD, 32'h2);

    // requests during a core reset
    core_rst_n = 1'b0;
    ring_wait(6);
    csr_expect_error(KIND_READ, ADDR_CTRL);
    csr_expect_error(KIND_WRITE, ADDR_THRESHOLD, 32'h1);
    csr_expect_error(KIND_READ, ADDR_DISPATCHED);
    csr_expect_error(KIND_WRITE, ADDR_SNAPSHOT, 32'h1);
    csr_expect_error(KIND_READ, 8'h55);
    core_rst_n = 1'b1;
    wait_core_ready();
    csr_read_check(ADDR_THRESHOLD, 32'h2);
    generator = 2;
    core_wait(300);
    drain();
    check_counters(1'b0);
  endtask

  // SQUASHED PRODUCERS
  task automatic test_squash();
    logic [7:0] tag;
    lis_load squashed[$];
    watchdog_cycles = 30000;
    tag = new_pending_tag();
    for (int i = 0; i < 8; i++) begin
      squashed.push_back(tagged_load(tag, i % 2 ? 2 : 0, (i + 1) % 4));
      push_one(squashed[i], i % 4);
    end
    wait_dispatched();
    generator = 2;
    core_wait(600);
    schedule_wake(tag, cycle + 1);
    core_wait(200);
    drain();
    foreach (squashed[i]) if (!squashed[i].retired) fail($sformatf("%s did not finish", squashed[i].name()));
    for (int i = 0; i < 4; i++) begin
      lis_load load;
      load = waiting_load(300 + 40 * i, 2, i);
      push_one(load, (i + 2) % 4);
    end
    generator = 2;
    core_wait(700);
    drain();
    check_counters(1'b0);
  endtask

  // RANDOM TRAFFIC
  task automatic test_random();
    watchdog_cycles = 60000;
    random_dispatch_percent = 40 + random_below(60);
    random_missteer_percent = 5 + random_below(30);
    random_wait_percent = 10 + random_below(60);
    agu_extra_max = random_below(4);
    wake_noise = 1'b1;
    generator = 2;
    core_wait(1500);
    clear_counters_in_traffic();
    core_wait(1500);
    drain();
    check_counters(1'b0);
    csr_write(ADDR_CTRL, 32'(random_below(4)));
    csr_write(ADDR_THRESHOLD, 32'(random_below(4)));
    agu_latency = 1 + random_below(5);
    generator = 2;
    core_wait(2000);
    drain();
    check_counters(1'b1);
    agu_latency = 3;
  endtask

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) random_state = random_state ^ (64'(seed) * 64'h2545f4914f6cdd1d);
    for (int i = 0; i < 8; i++) void'(random32());
    $display("test %s seed %0d", test_name, seed);
    queue_depth = design_queue_depth("rtl/lis.sv");
    if (queue_depth <= RESERVE_FLOOR + 1 || queue_depth > 32)
      fail($sformatf("no usable QUEUE_DEPTH in rtl/lis.sv (read %0d)", queue_depth));
    else $display("note: QUEUE_DEPTH %0d", queue_depth);
    start_up();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "resteer": test_resteer();
      "reserve": test_reserve();
      "order": test_order();
      "predict": test_predict();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "ring": test_ring();
      "squash": test_squash();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
