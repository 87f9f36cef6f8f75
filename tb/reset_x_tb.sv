`timescale 1ns/1ps

module lis_reset_x_tb;

  // CLOCKS
  localparam real CORE_PERIOD = 1.25;
  localparam real RING_PERIOD = 10.0;
  localparam real RING_PHASE = 3.3;        // keeps ring edges off every core edge

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  initial forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // DESIGN PORTS
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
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
  wire  [7:0]   scan_out;

  lis dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (8'd0),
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

  // EDGE COUNTS
  // core_edge and ring_edge count rising edges. Inputs change and outputs are sampled at falling edges, so the
  // sample after rising edge m is the output of cycle m+1.
  int core_edge = 0;
  int ring_edge = 0;
  int core_release = -1;                   // E, the first edge that samples core_rst_n high
  int ring_release = -1;                   // F, the same for ring_rst_n

  always @(posedge core_clk) core_edge++;
  always @(posedge ring_clk) ring_edge++;

  // UNKNOWN OUTPUTS
  // Every output of a domain is checked in every cycle from cycle E+3 (core) or F+3 (ring) of the first reset
  // to the end, later resets included. scan_out is left out: once the chains are stitched it shows the last flop
  // of each chain, which may hold data that no reset clears, and it has no meaning outside scan shift.
  int unknown_samples = 0;
  int core_checked = 0;
  int ring_checked = 0;
  string reported [$];

  function automatic void report_unknown(string name, logic [339:0] value, int width, string clock, int cycle);
    string bits;
    unknown_samples++;
    foreach (reported[i]) begin
      if (reported[i] == name) return;
    end
    reported.push_back(name);
    bits = "";
    for (int i = width - 1; i >= 0; i--) begin
      bits = {bits, value[i] === 1'bx ? "x" : value[i] === 1'bz ? "z" : value[i] ? "1" : "0"};
    end
    $display("%s is unknown in %s cycle %0d: %s", name, clock, cycle, bits);
  endfunction

  always @(negedge core_clk) begin
    if (core_release >= 0 && core_edge + 1 >= core_release + 3) begin
      core_checked++;
      if ($isunknown(crd_count)) report_unknown("crd_count", 340'(crd_count), 3, "core", core_edge + 1);
      if ($isunknown(iss_valid)) report_unknown("iss_valid", 340'(iss_valid), 4, "core", core_edge + 1);
      for (int b = 0; b < 4; b++) begin
        if ($isunknown(iss_word[85*b +: 85])) begin
          report_unknown($sformatf("iss_word[%0d]", b), 340'(iss_word[85*b +: 85]), 85, "core", core_edge + 1);
        end
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_release >= 0 && ring_edge + 1 >= ring_release + 3) begin
      ring_checked++;
      if ($isunknown(ring_out_valid)) report_unknown("ring_out_valid", 340'(ring_out_valid), 1, "ring", ring_edge + 1);
      if ($isunknown(ring_out_kind)) report_unknown("ring_out_kind", 340'(ring_out_kind), 2, "ring", ring_edge + 1);
      if ($isunknown(ring_out_station)) begin
        report_unknown("ring_out_station", 340'(ring_out_station), 7, "ring", ring_edge + 1);
      end
      if ($isunknown(ring_out_addr)) report_unknown("ring_out_addr", 340'(ring_out_addr), 8, "ring", ring_edge + 1);
      if ($isunknown(ring_out_data)) report_unknown("ring_out_data", 340'(ring_out_data), 32, "ring", ring_edge + 1);
    end
  end

  // RENAME
  // Loads go out only against credits. PCs repeat so that the stride table trains and hits, and some loads wait
  // for a wakeup two cycles after dispatch.
  int credits = 0;
  int loads_wanted = 0;
  int loads_sent = 0;
  int issued = 0;
  int replays = 0;
  logic [7:0] wake_tag [2];
  logic [1:0] wake_valid = '0;

  always @(negedge core_clk) begin
    int number;
    if (core_rst_n !== 1'b1) begin
      credits = 0;
    end else begin
      credits += crd_count;
    end

    wku_valid = '0;
    wku_tag = '0;
    if (wake_valid[1]) begin
      wku_valid[0] = 1'b1;
      wku_tag[7:0] = wake_tag[1];
    end
    wake_valid = {wake_valid[0], 1'b0};
    wake_tag[1] = wake_tag[0];

    dsp_valid = '0;
    if (core_rst_n === 1'b1 && loads_sent < loads_wanted) begin
      for (int s = 0; s < 4; s++) begin
        if (credits > 0 && loads_sent < loads_wanted && (s < 2 || loads_sent[0])) begin
          number = loads_sent;
          dsp_valid[s] = 1'b1;
          dsp_lqi[7*s +: 7] = 7'(number);
          dsp_pc[46*s +: 46] = 46'h1000 + 46'(number % 3);
          dsp_base_arch[5*s +: 5] = 5'(1 + number % 3);
          dsp_base_tag[8*s +: 8] = 8'(16 + number);
          dsp_base_ready[s] = (number % 4 != 1);
          dsp_disp[12*s +: 12] = 12'(8 * s);
          dsp_dst_tag[8*s +: 8] = 8'(128 + number);
          dsp_size[2*s +: 2] = 2'(number);
          dsp_signed[s] = number[1];
          if (!dsp_base_ready[s] && !wake_valid[0]) begin
            wake_valid[0] = 1'b1;
            wake_tag[0] = 8'(16 + number);
          end else if (!dsp_base_ready[s]) begin
            dsp_base_ready[s] = 1'b1;
          end
          credits--;
          loads_sent++;
        end
      end
    end
  end

  // LOAD PIPES
  // Each issue returns on agu_ three cycles later with its word. The address steps by 64 bytes for each load of
  // one PC, so the bank moves and some loads re-steer.
  logic [3:0]        pipe_valid [3];
  logic [3:0][84:0]  pipe_word [3];

  function automatic logic [9:0] load_address(logic [84:0] word);
    int lqi = word[6:0];
    return 10'(64 * (lqi / 3) + 16 * (lqi % 3));
  endfunction

  always @(negedge core_clk) begin
    agu_valid = '0;
    agu_word = '0;
    agu_addr = '0;
    if (core_rst_n !== 1'b1) begin
      for (int d = 0; d < 3; d++) pipe_valid[d] = '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (pipe_valid[2][b]) begin
          agu_valid[b] = 1'b1;
          agu_word[85*b +: 85] = pipe_word[2][b];
          agu_addr[10*b +: 10] = load_address(pipe_word[2][b]);
        end
      end
      pipe_valid[2] = pipe_valid[1];
      pipe_word[2] = pipe_word[1];
      pipe_valid[1] = pipe_valid[0];
      pipe_word[1] = pipe_word[0];
      for (int b = 0; b < 4; b++) begin
        pipe_valid[0][b] = iss_valid[b] === 1'b1;
        pipe_word[0][b] = iss_word[85*b +: 85];
        if (iss_valid[b] === 1'b1) begin
          issued++;
          if (iss_word[85*b + 84]) replays++;
        end
      end
    end
  end

  // RING MASTER
  int replies = 0;
  int error_replies = 0;
  int forwarded = 0;

  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      if (ring_out_kind === 2'd2 && ring_out_station === 7'd0) replies++;
      else if (ring_out_kind === 2'd3 && ring_out_station === 7'd0) error_replies++;
      else forwarded++;
    end
  end

  task automatic ring_message(logic [1:0] kind, logic [6:0] station, logic [7:0] addr, logic [31:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_kind = kind;
    ring_in_station = station;
    ring_in_addr = addr;
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_kind = '0;
    ring_in_station = '0;
    ring_in_addr = '0;
    ring_in_data = '0;
  endtask

  // A request, then the time-out that the master waits for its reply.
  task automatic ring_request(logic [1:0] kind, logic [7:0] addr, logic [31:0] data);
    ring_message(kind, 7'd0, addr, data);
    repeat (24) @(negedge ring_clk);
  endtask

  // RESETS
  // Each release lands on a falling edge, so the next rising edge is E or F. A reset is held for the
  // specification's least length: 8 core cycles and 4 ring cycles.
  task automatic hold_reset(bit core, bit ring);
    int core_start = core_edge;
    int ring_start = ring_edge;
    if (core) core_rst_n = 1'b0;
    if (ring) ring_rst_n = 1'b0;
    wait (core_edge >= core_start + 8 && ring_edge >= ring_start + 4);
  endtask

  task automatic release_core();
    @(negedge core_clk);
    core_rst_n = 1'b1;
    if (core_release < 0) core_release = core_edge + 1;
  endtask

  task automatic release_ring();
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    if (ring_release < 0) ring_release = ring_edge + 1;
  endtask

  task automatic core_cycles(int n);
    repeat (n) @(negedge core_clk);
  endtask

  // SEQUENCE
  initial begin
    string order;
    order = "core_first";
    void'($value$plusargs("release=%s", order));

    // Both resets from power-up, released in the order given
    hold_reset(1'b1, 1'b1);
    case (order)
      "core_first": begin
        release_core();
        repeat (2) @(negedge ring_clk);
        release_ring();
      end
      "ring_first": begin
        release_ring();
        repeat (2) @(negedge ring_clk);
        release_core();
      end
      "together": begin
        fork
          release_core();
          release_ring();
        join
      end
      default: $fatal(1, "RESET-X FAIL: unknown release order %s", order);
    endcase
    $display("%s: E = core edge %0d, F = ring edge %0d", order, core_release, ring_release);

    // Idle, then loads and register accesses
    core_cycles(300);
    loads_wanted = 24;
    fork
      begin
        ring_request(2'd0, 8'h00, 32'd0);
        ring_request(2'd1, 8'h01, 32'd3);
        ring_message(2'd0, 7'd5, 8'h10, 32'd0);
        ring_request(2'd1, 8'h02, 32'd1);
        ring_request(2'd0, 8'h10, 32'd0);
      end
      core_cycles(400);
    join

    // Core reset alone in mid-traffic, with a request arriving during it
    loads_wanted += 24;
    core_cycles(6);
    fork
      begin
        hold_reset(1'b1, 1'b0);
        release_core();
      end
      begin
        repeat (1) @(negedge ring_clk);
        ring_message(2'd0, 7'd0, 8'h00, 32'd0);
      end
    join
    core_cycles(300);
    loads_wanted = loads_sent + 16;
    core_cycles(200);

    // Ring reset alone while a request is held
    ring_message(2'd0, 7'd0, 8'h11, 32'd0);
    hold_reset(1'b0, 1'b1);
    release_ring();
    repeat (4) @(negedge ring_clk);
    ring_request(2'd0, 8'h00, 32'd0);
    core_cycles(300);

    $display("%0d loads sent, %0d issues (%0d replays), %0d replies, %0d error replies, %0d forwarded",
             loads_sent, issued, replays, replies, error_replies, forwarded);
    $display("%0d core cycles and %0d ring cycles checked", core_checked, ring_checked);
    if (unknown_samples != 0) begin
      $error("RESET-X FAIL: %0d unknown output samples after reset", unknown_samples);
    end else if (issued == 0 || replies == 0 || core_checked < 1000 || ring_checked < 100) begin
      $error("RESET-X FAIL: the run did not exercise the block (no issue, no reply or too few cycles)");
    end else begin
      $display("RESET-X PASS");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #50us;
    $fatal(1, "RESET-X FAIL: time-out");
  end

endmodule
