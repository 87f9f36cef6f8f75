`timescale 1ns/1ps

module lis_fill_tb;
  import lis_model_pkg::*;

  // CLOCKS
  real core_period = 1.25;
  real ring_period = 10.0;
  real ring_phase = 0.1;                   // keeps ring edges off the core edges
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
  longint watchdog_cycles = 40000;
  string  test_name = "fill";

  // A broken pick repeats its error every cycle, so the run stops after the first forty.
  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL core cycle %0d: %s", cycle, message);
    if (failures >= 40) begin
      $display("BENCH FAIL %0d failures", failures);
      $finish;
    end
  endfunction

  // RANDOM NUMBERS
  logic [63:0] random_state = 64'h6a09e667f3bcc908;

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

  // RESET TRACKING
  longint core_edge = 0;
  bit     core_released = 1'b0;
  longint core_release_edge = -100;        // E
  longint ring_edge = 0;
  longint ring_cycle = 0;
  bit     ring_released = 1'b0;
  longint ring_release_edge = -100;        // F
  bit     ring_saw_core = 1'b0;
  longint ring_core_edge = -100;           // first ring edge that saw the core reset high

  always @(posedge core_clk) begin
    core_edge = core_edge + 1;
    if (core_rst_n !== 1'b1) begin
      core_released = 1'b0;
    end else if (!core_released) begin
      core_released = 1'b1;
      core_release_edge = core_edge;
    end
  end

  always @(posedge ring_clk) begin
    ring_edge = ring_edge + 1;
    if (ring_rst_n !== 1'b1) begin
      ring_released = 1'b0;
    end else if (!ring_released) begin
      ring_released = 1'b1;
      ring_release_edge = ring_edge;
    end
    if (core_rst_n !== 1'b1) begin
      ring_saw_core = 1'b0;
    end else if (!ring_saw_core) begin
      ring_saw_core = 1'b1;
      ring_core_edge = ring_edge;
    end
  end

  // QUEUE DEPTH
  // The bench reads the default of QUEUE_DEPTH from the design's top, since it may not look inside dut.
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

  // CORE SIDE STATE
  typedef struct {
    longint     due;
    word_t      word;
    logic [9:0] addr;
  } result_t;

  typedef struct {
    longint     at;
    logic [7:0] tag;
  } wake_t;

  lis_group dispatch_queue[$];
  result_t  result_queue[BANKS][$];
  longint   result_last_due[BANKS];
  wake_t    wake_list[$];
  bit       tag_pending[256];
  longint   lqi_free_since[LQI_COUNT];
  int       agu_latency = 3;

  // statistics
  longint entry_replays = 0;               // replays issued from an entry, not directly
  int     most_waiting[BANKS];             // most inserted re-steers of one bank not yet issued
  int     most_together[BANKS];            // most re-steers into one bank in one cycle

  initial begin
    for (int i = 0; i < 256; i++) tag_pending[i] = 1'b0;
    for (int i = 0; i < LQI_COUNT; i++) lqi_free_since[i] = -100;
    for (int b = 0; b < BANKS; b++) begin
      result_last_due[b] = 0;
      most_waiting[b] = 0;
      most_together[b] = 0;
    end
  end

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
    wake_t item;
    item.at = at;
    item.tag = tag;
    wake_list.push_back(item);
  endfunction

  // LOAD-QUEUE INDICES
  // An index is reused only two cycles after the last AGU result of its load.
  function automatic bit lqi_usable(int lqi);
    return board.lqi_free(lqi) && lqi_free_since[lqi] + 2 <= cycle;
  endfunction

  function automatic int free_lqi_count();
    int n;
    n = 0;
    for (int i = 0; i < LQI_COUNT; i++) if (lqi_usable(i)) n++;
    return n;
  endfunction

  function automatic int pick_lqi();
    int start;
    start = random_below(LQI_COUNT);
    for (int i = 0; i < LQI_COUNT; i++) if (lqi_usable((start + i) % LQI_COUNT)) return (start + i) % LQI_COUNT;
    return -1;
  endfunction

  // LOAD BUILDERS
  // Mode 0 keeps the address in the bank of the issuing port, mode 2 names the given bank.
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

  function automatic lis_load tagged_load(logic [7:0] tag, int mode = 0, int bank = 0);
    lis_load load;
    load = make_load(mode, bank);
    load.tag_mode = 2;
    load.base_tag = tag;
    load.base_ready = 1'b0;
    return load;
  endfunction

  function automatic void push_one(lis_load load, int slot, longint earliest = 0);
    lis_group group;
    group = new();
    group.loads[slot] = load;
    group.earliest = earliest;
    dispatch_queue.push_back(group);
  endfunction

  // STREAMS
  // Group i goes out in cycle start + i. It holds count[i] loads of the other banks whose addresses name the
  // bank, so that they arrive there as re-steers ten cycles later, and own[i], if any, in the bank's own slot.
  // Steering is off, so each slot's load is predicted to the bank of its slot.
  function automatic void push_stream(int bank, int count[$], lis_load own[$], longint start);
    int steps;
    steps = count.size() > own.size() ? count.size() : own.size();
    for (int i = 0; i < steps; i++) begin
      lis_group group;
      int n;
      int first;
      group = new();
      group.earliest = start + i;
      n = i < count.size() ? count[i] : 0;
      first = random_below(3);
      for (int k = 0; k < n; k++) group.loads[(bank + 1 + (first + k) % 3) % BANKS] = make_load(2, bank);
      if (i < own.size() && own[i] != null) group.loads[bank] = own[i];
      if (group.count() > 0) dispatch_queue.push_back(group);
    end
  endfunction

  // CORE CYCLE
  function automatic bit core_taking();
    return core_rst_n === 1'b1 && core_released && cycle >= core_release_edge + FIRST_INPUT_CYCLE;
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

  // Each load pipe answers in issue order, L cycles after the issue, with the word that was sent.
  function automatic void schedule_result(int port, word_t w);
    result_t item;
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
    item.due = cycle + agu_latency;
    if (item.due <= result_last_due[port]) item.due = result_last_due[port] + 1;
    result_last_due[port] = item.due;
    result_queue[port].push_back(item);
  endfunction

  // Every inserted re-steer is ready and older than every entry, and replays ignore the reserve, so a bank
  // whose select is not taken by a direct re-steer must issue one of them once it has had a cycle to be picked.
  function automatic void check_waiting_replays();
    for (int b = 0; b < BANKS; b++) begin
      bit direct_due;
      lis_load waiting;
      int count;
      direct_due = 1'b0;
      waiting = null;
      count = 0;
      foreach (board.live[i]) begin
        lis_load load;
        load = board.live[i];
        if (!load.resteer_pending || load.resteer_bank != b) continue;
        if (load.resteer_direct) begin
          if (load.resteer_cycle + REPLAY_ISSUE_CYCLES == cycle) direct_due = 1'b1;
          continue;
        end
        count++;
        if (load.resteer_cycle + REPLAY_ISSUE_CYCLES + 1 <= cycle && waiting == null) waiting = load;
      end
      if (count > most_waiting[b]) most_waiting[b] = count;
      if (waiting != null && !direct_due && !(iss_valid[b] === 1'b1 && iss_word[85*b + 84] === 1'b1))
        fail($sformatf("bank %0d issued no replay while re-steered %s waited since AGU cycle %0d (%0d inserted)", b,
                       waiting.name(), waiting.resteer_cycle, count));
    end
  endfunction

  function automatic void observe_core(bit zero_window);
    word_t w;
    if (zero_window) begin
      if (iss_valid !== 4'b0 || iss_word !== '0 || crd_count !== 3'd0)
        fail($sformatf("core outputs not 0 during reset (iss_valid %b crd_count %0d)", iss_valid, crd_count));
      return;
    end

    // credits
    if (^crd_count === 1'bx) begin
      fail("crd_count unknown");
    end else if (cycle < core_release_edge + FIRST_CREDIT_CYCLE) begin
      if (crd_count != 3'd0) fail($sformatf("crd_count %0d in cycle E+%0d", crd_count, cycle - core_release_edge));
    end else begin
      if (cycle <= core_release_edge + LAST_CREDIT_CYCLE && crd_count != 3'd4)
        fail($sformatf("crd_count %0d in cycle E+%0d, expected 4", crd_count, cycle - core_release_edge));
      if (crd_count > 3'd4) fail($sformatf("crd_count %0d above 4", crd_count));
      rename.give(crd_count);
    end

    // issues
    check_waiting_replays();
    for (int b = 0; b < BANKS; b++) begin
      if (iss_valid[b] === 1'bx) begin
        fail($sformatf("iss_valid[%0d] unknown", b));
        continue;
      end
      if (!iss_valid[b]) continue;
      w = iss_word[85*b +: 85];
      if (^w === 1'bx) fail($sformatf("iss_word[%0d] has unknown bits: %h", b, w));
      if (word_replay(w) && board.by_lqi[word_lqi(w)] != null && !board.by_lqi[word_lqi(w)].resteer_direct)
        entry_replays++;
      board.issue(b, w, cycle);
      schedule_result(b, w);
    end
  endfunction

  function automatic void drive_results();
    word_t words[4];
    logic [9:0] addrs[4];
    logic [3:0] valid;
    int into[BANKS];
    valid = '0;
    for (int b = 0; b < BANKS; b++) into[b] = 0;
    for (int b = 0; b < BANKS; b++) begin
      words[b] = '0;
      addrs[b] = '0;
      if (result_queue[b].size() > 0 && result_queue[b][0].due <= cycle) begin
        result_t item;
        item = result_queue[b].pop_front();
        valid[b] = 1'b1;
        words[b] = item.word;
        addrs[b] = item.addr;
        if (!word_replay(item.word) && item.addr[7:6] != 2'(b)) into[item.addr[7:6]]++;
      end
    end
    for (int b = 0; b < BANKS; b++) if (into[b] > most_together[b]) most_together[b] = into[b];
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
    dsp_valid = '0;
    if (dispatch_queue.size() == 0 || dispatch_queue[0].earliest > cycle) return;
    group = dispatch_queue[0];
    n = group.count();
    if (n > rename.held || n > free_lqi_count()) return;
    void'(dispatch_queue.pop_front());
    for (int s = 0; s < SLOTS; s++) begin
      lis_load load;
      load = group.loads[s];
      if (load == null) continue;
      load.slot = s;
      load.lqi = pick_lqi();
      if (load.tag_mode == 2) begin
        load.base_ready = !tag_pending[load.base_tag];
      end else begin
        load.base_tag = idle_tag();
        load.base_ready = 1'b1;
      end
      board.dispatch(load, cycle, registers.steer_en(), registers.threshold[1:0], 1'b0);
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
    for (int p = 0; p < port; p++) board.wakeup(wku_tag[8*p +: 8], cycle);
  endfunction

  task automatic core_step();
    bit zero_window;
    cycle = core_edge + 1;
    zero_window = core_rst_n !== 1'b1 || !core_released || cycle <= core_release_edge + 2;
    if (cycle >= 1 + RESET_ACT_CYCLES) observe_core(zero_window);

    dsp_valid = '0;
    wku_valid = '0;
    agu_valid = '0;
    if (core_taking()) begin
      drive_results();
      drive_dispatch();
      drive_wakeups();
    end

    // credit conservation
    if (!zero_window) begin
      if (rename.over_returned())
        fail($sformatf("credits returned %0d exceed the pool plus %0d loads taken", rename.returned, rename.taken));
      if (rename.held < 0) fail("bench: rename over-subscribed");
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

  // RING SIDE
  // Only this station's registers are used, one request at a time, so every message out is a reply.
  ring_message_t ring_send_queue[$];
  ring_message_t ring_request_held = '0;
  ring_message_t ring_reply = '0;
  bit            ring_waiting = 1'b0;
  longint        ring_request_cycle = 0;
  int            ring_reply_count = 0;

  function automatic bit ring_taking();
    return ring_rst_n === 1'b1 && ring_released && ring_cycle >= ring_release_edge + RING_FIRST_CYCLE;
  endfunction

  task automatic ring_step();
    ring_message_t out;
    ring_cycle = ring_edge + 1;
    if (ring_taking() && ring_cycle > ring_release_edge + RING_FIRST_CYCLE) begin
      if (ring_out_valid === 1'bx) begin
        fail("ring_out_valid unknown");
      end else if (ring_out_valid) begin
        out = {ring_out_kind, ring_out_station, ring_out_addr, ring_out_data};
        if (!ring_waiting || out.kind < KIND_REPLY || out.station != 7'd0 || out.addr != ring_request_held.addr)
          fail($sformatf("unexpected ring message %h", out));
        else if (ring_cycle - ring_request_cycle > RING_REPLY_CYCLES)
          fail($sformatf("reply %0d ring cycles after its request", ring_cycle - ring_request_cycle));
        ring_reply = out;
        ring_reply_count++;
        ring_waiting = 1'b0;
      end
    end

    ring_in_valid = 1'b0;
    if (ring_send_queue.size() > 0 && !ring_waiting && ring_taking()) begin
      ring_request_held = ring_send_queue.pop_front();
      ring_in_valid = 1'b1;
      {ring_in_kind, ring_in_station, ring_in_addr, ring_in_data} = ring_request_held;
      ring_waiting = 1'b1;
      ring_request_cycle = ring_cycle;
    end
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

  task automatic wait_dispatched(int limit = 3000);
    int waited;
    waited = 0;
    while (dispatch_queue.size() > 0 && waited < limit) begin
      core_wait(1);
      waited++;
    end
    if (dispatch_queue.size() > 0) fail($sformatf("%0d groups not dispatched after %0d cycles", dispatch_queue.size(), limit));
  endtask

  function automatic bit core_idle();
    bit idle;
    idle = dispatch_queue.size() == 0 && board.live_count() == 0 && wake_list.size() == 0 && rename.held == CREDIT_POOL;
    for (int b = 0; b < BANKS; b++) if (result_queue[b].size() > 0) idle = 1'b0;
    return idle;
  endfunction

  // Every load must finish and every credit come back; what is left is reported and dropped.
  task automatic drain(int limit = 2000);
    int waited;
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
          fail($sformatf("  in flight: %s issued %0d ready %0d re-steer %0d to bank %0d", board.live[i].name(),
                         board.live[i].issued, board.live[i].ready_cycle, board.live[i].resteer_pending,
                         board.live[i].resteer_bank));
      $display("BENCH FAIL %0d failures", failures);
      $finish;
    end
    if (!rename.complete())
      fail($sformatf("credits returned %0d, expected the pool plus %0d loads", rename.returned, rename.taken));
    core_wait(2);
  endtask

  // REGISTER ACCESS
  task automatic ring_request(int kind, logic [7:0] addr, logic [31:0] data, output ring_message_t reply);
    int start;
    int waited;
    start = ring_reply_count;
    ring_send_queue.push_back({2'(kind), 7'd0, addr, data});
    waited = 0;
    while (ring_reply_count == start && waited < 3 * RING_REPLY_CYCLES) begin
      ring_wait(1);
      waited++;
    end
    if (ring_reply_count == start) begin
      fail($sformatf("no reply to a request of kind %0d at register %h", kind, addr));
      ring_waiting = 1'b0;
      reply = '0;
    end else begin
      reply = ring_reply;
    end
    ring_wait(2);
  endtask

  task automatic csr_write(logic [7:0] addr, logic [31:0] data);
    ring_message_t reply;
    ring_request(KIND_WRITE, addr, data, reply);
    if (reply.kind != KIND_REPLY || reply.data !== data)
      fail($sformatf("write of %h to register %h: reply kind %0d data %h", data, addr, reply.kind, reply.data));
    else registers.write(addr, data);
    core_wait(8);
  endtask

  task automatic csr_read_check(logic [7:0] addr, longint expected);
    ring_message_t reply;
    ring_request(KIND_READ, addr, 32'h0, reply);
    if (reply.kind != KIND_REPLY) fail($sformatf("read of register %h: reply kind %0d", addr, reply.kind));
    else if (reply.data !== 32'(expected))
      fail($sformatf("register %h reads %0d, the bench counted %0d", addr, reply.data, expected));
  endtask

  // Counters that the bench counts exactly, from a snapshot at a quiet time.
  task automatic check_counters();
    csr_write(ADDR_SNAPSHOT, 32'h0);
    for (int i = 0; i < COUNT_BUFFULL; i++) csr_read_check(ADDR_DISPATCHED + 8'(i), board.events[i]);
  endtask

  // STARTUP
  task automatic start_up();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_wait(48);
    ring_rst_n = 1'b1;
    core_wait(5);
    core_rst_n = 1'b1;
    while (!(core_released && cycle >= core_release_edge + LAST_CREDIT_CYCLE + 2)) core_wait(1);
    while (!(ring_released && ring_cycle >= ring_release_edge + RING_FIRST_CYCLE + 1)) ring_wait(1);
    while (!(ring_saw_core && ring_cycle >= ring_core_edge + RING_FIRST_CYCLE + 1)) ring_wait(1);
  endtask

  // SCENARIOS
  // Bottom first, top last: waiting loads and single re-steer inserts (two re-steers a cycle, one of them issued
  // directly) fill the bank upwards from its lowest free entry, then three re-steers in one cycle put their
  // second insert into the highest free entry, older than every entry below it. A gap after that cycle lets the
  // lower insert leave first, so the next single insert meets the top entry with nothing else older than it.
  task automatic bottom_then_top(int bank, int held, int pairs, bit gap, int after, int wake_offset);
    logic [7:0] tag;
    int count[$];
    lis_load own[$];
    longint start;
    tag = new_pending_tag();
    for (int i = 0; i < held; i++) push_one(tagged_load(tag), bank);
    wait_dispatched();
    core_wait(6);
    repeat (pairs) count.push_back(2);
    count.push_back(3);
    if (gap) count.push_back(0);
    repeat (after) count.push_back(2);
    start = cycle + 2;
    push_stream(bank, count, own, start);
    schedule_wake(tag, start + wake_offset);
    drain();
  endtask

  // Top first: waiting loads enter beside single re-steer inserts, which puts them into the highest entries,
  // and three re-steers a cycle then fill the bank from both ends towards the middle. A dispatched load takes
  // three cycles to its insert and a re-steered one ten, so each waiting load goes out seven cycles after the
  // pair it enters beside.
  task automatic top_then_middle(int bank, int held, int triples, int tail, int wake_offset);
    logic [7:0] tag;
    int count[$];
    lis_load own[$];
    longint start;
    tag = new_pending_tag();
    for (int i = 0; i < held; i++) begin
      count.push_back(2);
      count.push_back(0);
    end
    repeat (2) count.push_back(0);
    repeat (triples) count.push_back(3);
    repeat (tail) count.push_back(1 + random_below(3));
    for (int i = 0; i < 7 + 2 * held; i++) own.push_back(null);
    for (int i = 0; i < held; i++) own[7 + 2 * i] = tagged_load(tag);
    start = cycle + 2;
    push_stream(bank, count, own, start);
    schedule_wake(tag, start + wake_offset);
    drain();
  endtask

  // Random arrivals into one bank, with waiting and ready loads of its own slot between them.
  task automatic random_stream(int bank);
    logic [7:0] tags[2];
    int count[$];
    lis_load own[$];
    int steps;
    longint start;
    foreach (tags[i]) tags[i] = new_pending_tag();
    steps = 12 + random_below(24);
    for (int i = 0; i < steps; i++) begin
      int pick;
      pick = random_below(100);
      count.push_back(pick < 8 ? 0 : pick < 20 ? 1 : pick < 62 ? 2 : 3);
      pick = random_below(100);
      if (pick < 12) own.push_back(tagged_load(tags[random_below(2)]));
      else if (pick < 20) own.push_back(make_load(0));
      else own.push_back(null);
    end
    start = cycle + 2;
    push_stream(bank, count, own, start);
    foreach (tags[i]) schedule_wake(tags[i], start + random_below(steps + 30));
    drain();
  endtask

  // Every bank at once: each slot's load names a random bank, mostly one that moves every few cycles.
  task automatic shifting_streams(int steps);
    int hot;
    hot = random_below(BANKS);
    for (int i = 0; i < steps; i++) begin
      lis_group group;
      if (i % 12 == 0) hot = random_below(BANKS);
      group = new();
      group.earliest = cycle + 2 + i;
      for (int s = 0; s < SLOTS; s++) begin
        int target;
        if (random_below(100) < 15) continue;
        target = random_below(100) < 70 && s != hot ? hot : random_below(BANKS);
        if (random_below(100) < 10) begin
          logic [7:0] tag;
          tag = new_pending_tag();
          group.loads[s] = tagged_load(tag, 2, target);
          schedule_wake(tag, group.earliest + random_below(24));
        end else begin
          group.loads[s] = make_load(2, target);
        end
      end
      if (group.count() > 0) dispatch_queue.push_back(group);
    end
    drain(4000);
  endtask

  // FILL TEST
  task automatic test_fill();
    int bottoms[$];
    watchdog_cycles = 60000;
    csr_write(ADDR_CTRL, 32'h1);         // steering off: each load is predicted to the bank of its slot

    // bottom first, top last
    bottoms = '{1, 4, 6, 9, queue_depth - 10, queue_depth - 6};
    for (int b = 0; b < BANKS; b++)
      foreach (bottoms[i]) begin
        int held;
        held = (i + b) % 2 == 0 ? queue_depth - RESERVE_FLOOR : 0;
        bottom_then_top(b, held, bottoms[i] - held > 0 ? bottoms[i] - held : 1, 1'b0, i % 3, 12 + random_below(30));
      end
    for (int b = 0; b < BANKS; b++)
      for (int pairs = 4; pairs <= 7; pairs++) bottom_then_top(b, 0, pairs, 1'b1, 2 + random_below(3), 40);

    // top first
    for (int b = 0; b < BANKS; b++) begin
      top_then_middle(b, queue_depth - RESERVE_FLOOR, 8, 4, 20 + random_below(30));
      top_then_middle(b, 1 + random_below(queue_depth - RESERVE_FLOOR), 3 + random_below(12), random_below(8),
                      random_below(60));
    end

    // random arrivals
    for (int k = 0; k < 8; k++) random_stream(random_below(BANKS));
    shifting_streams(300);

    // short load pipe
    // The load pipes answer after one cycle, the least that the interface allows. A load then counts against the
    // other banks' reserve for four cycles instead of six, so re-steers fill a bank two entries deeper than at three.
    agu_latency = 1;
    for (int b = 0; b < BANKS; b++) begin
      bottom_then_top(b, 0, queue_depth - 4, 1'b0, 2, 30);
      bottom_then_top(b, queue_depth - RESERVE_FLOOR, queue_depth - 7, 1'b0, 2, 30);
      top_then_middle(b, queue_depth - RESERVE_FLOOR, 10, 4, 30);
      top_then_middle(b, 2, 10, 4, 40);
      repeat (3) random_stream(b);
    end
    agu_latency = 3;

    check_counters();
    $display("note: most inserted re-steers not yet issued, banks 0 to 3: %0d %0d %0d %0d", most_waiting[0],
             most_waiting[1], most_waiting[2], most_waiting[3]);
    $display("note: most re-steers into banks 0 to 3 in one cycle: %0d %0d %0d %0d", most_together[0],
             most_together[1], most_together[2], most_together[3]);
    $display("note: %0d first issues, %0d replays (%0d from entries), %0d AGU results", board.first_issues,
             board.replays, entry_replays, board.results);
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
    start_up();
    case (test_name)
      "fill": if (queue_depth > RESERVE_FLOOR + 1 && queue_depth <= 32) test_fill();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    drain();
    $display("FIGURE cycles %0d", cycle);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

endmodule
