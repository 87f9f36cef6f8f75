`timescale 1ns/1ps

module lis_scan_tb;

  `include "scan_chains.svh"

  localparam real PERIOD = 10.0;
  localparam real RING_OFFSET = 3.0;      // keeps the two clocks' edges apart
  localparam int PATTERN_BITS = 96;
  localparam int SPARE_CYCLES = 64;       // room to find a chain that is longer than listed

  function automatic int longest_chain();
    int longest = 0;
    for (int k = 0; k < CHAIN_COUNT; k++) begin
      if (CHAIN_LENGTH[k] > longest) longest = CHAIN_LENGTH[k];
    end
    return longest;
  endfunction

  localparam int SHIFT_CYCLES = longest_chain() + PATTERN_BITS + SPARE_CYCLES;

  // CLOCKS
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  initial forever #(PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #(RING_OFFSET);
    forever #(PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // DESIGN
  logic [CHAIN_COUNT-1:0] scan_in = '0;
  logic [CHAIN_COUNT-1:0] scan_out;

  lis dut (
    .core_clk         (core_clk),
    .core_rst_n       (1'b1),
    .ring_clk         (ring_clk),
    .ring_rst_n       (1'b1),
    .scan_en          (1'b1),
    .test_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .dsp_valid        ('0),
    .dsp_lqi          ('0),
    .dsp_pc           ('0),
    .dsp_base_arch    ('0),
    .dsp_base_tag     ('0),
    .dsp_base_ready   ('0),
    .dsp_disp         ('0),
    .dsp_dst_tag      ('0),
    .dsp_size         ('0),
    .dsp_signed       ('0),
    .wku_valid        ('0),
    .wku_tag          ('0),
    .crd_count        (),
    .iss_valid        (),
    .iss_word         (),
    .agu_valid        ('0),
    .agu_addr         ('0),
    .agu_word         ('0),
    .ring_in_valid    (1'b0),
    .ring_in_kind     ('0),
    .ring_in_station  ('0),
    .ring_in_addr     ('0),
    .ring_in_data     ('0),
    .ring_out_valid   (),
    .ring_out_kind    (),
    .ring_out_station (),
    .ring_out_addr    (),
    .ring_out_data    ()
  );

  // PATTERNS
  // Each chain gets alternating bits, a lone one, a lone zero and then pseudo-random bits. The lone bits sit at a
  // different place in each chain, so that chains that cross or share a flop disagree.
  bit   pattern [CHAIN_COUNT][PATTERN_BITS];
  logic captured [CHAIN_COUNT][SHIFT_CYCLES + 1];

  initial begin
    logic [15:0] lfsr;
    for (int k = 0; k < CHAIN_COUNT; k++) begin
      lfsr = 16'hace1 ^ 16'(k * 16'h1357);
      for (int i = 0; i < PATTERN_BITS; i++) begin
        if (i < 16) begin
          pattern[k][i] = i[0];
        end else if (i < 32) begin
          pattern[k][i] = (i == 16 + 2 * k);
        end else if (i < 48) begin
          pattern[k][i] = (i != 32 + 2 * k);
        end else begin
          pattern[k][i] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
      end
      scan_in[k] = pattern[k][0];
    end
  end

  // SHIFT AND COMPARE
  // At the falling edge after rising edge t, scan_out[k] holds the bit that entered before rising edge
  // t - CHAIN_LENGTH[k] + 1, so bit 0 of the pattern arrives at t = CHAIN_LENGTH[k].
  int core_cycle = 0;
  int ring_cycle = 0;
  int errors [CHAIN_COUNT];
  int checked [CHAIN_COUNT];

  function automatic void shift_chains(bit on_ring, int cycle);
    for (int k = 0; k < CHAIN_COUNT; k++) begin
      if (CHAIN_ON_RING[k] == on_ring) begin
        int position = cycle - CHAIN_LENGTH[k];
        captured[k][cycle] = scan_out[k];
        if (position >= 0 && position < PATTERN_BITS) begin
          logic expected = pattern[k][position] ^ CHAIN_INVERTS[k];
          checked[k]++;
          if (scan_out[k] !== expected) begin
            errors[k]++;
            if (errors[k] <= 3) begin
              $display("chain %0d: shift %0d: scan_out is %b, expected %b", k, cycle, scan_out[k], expected);
            end
          end
        end
        scan_in[k] = (cycle < PATTERN_BITS) ? pattern[k][cycle] : 1'b0;
      end
    end
  endfunction

  always @(negedge core_clk) begin
    if (core_cycle < SHIFT_CYCLES) begin
      core_cycle++;
      shift_chains(1'b0, core_cycle);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_cycle < SHIFT_CYCLES) begin
      ring_cycle++;
      shift_chains(1'b1, ring_cycle);
    end
  end

  // DIAGNOSIS
  // For a failing chain, the shift count and polarity at which the pattern does come out, if any.
  function automatic string observed_delay(int k);
    for (int delay = 1; delay + PATTERN_BITS <= SHIFT_CYCLES; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit match = 1'b1;
        for (int i = 0; i < PATTERN_BITS && match; i++) begin
          if (captured[k][delay + i] !== (pattern[k][i] ^ polarity[0])) match = 1'b0;
        end
        if (match) return $sformatf("the pattern comes out after %0d shifts%s", delay, polarity ? ", inverted" : "");
      end
    end
    return "the pattern does not come out";
  endfunction

  // RESULT
  initial begin
    int failed;
    failed = 0;
    wait (core_cycle == SHIFT_CYCLES && ring_cycle == SHIFT_CYCLES);
    #1;
    for (int k = 0; k < CHAIN_COUNT; k++) begin
      if (errors[k] == 0 && checked[k] == PATTERN_BITS) begin
        $display("chain %0d on %s: %0d flops, %s: %0d bits right", k, CHAIN_ON_RING[k] ? "ring_clk" : "core_clk",
                 CHAIN_LENGTH[k], CHAIN_INVERTS[k] ? "inverting" : "not inverting", checked[k]);
      end else begin
        failed++;
        $display("chain %0d on %s: %0d flops, %s: %0d of %0d bits wrong, %s", k,
                 CHAIN_ON_RING[k] ? "ring_clk" : "core_clk", CHAIN_LENGTH[k],
                 CHAIN_INVERTS[k] ? "inverting" : "not inverting", errors[k], checked[k], observed_delay(k));
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("SCAN FAIL: %0d of %0d chains", failed, CHAIN_COUNT);
    end
    $finish;
  end

  initial begin
    #(PERIOD * (SHIFT_CYCLES + 10) + RING_OFFSET);
    $fatal(1, "SCAN FAIL: time-out at shift %0d (core) and %0d (ring)", core_cycle, ring_cycle);
  end

endmodule
