// Load issue scheduler with predicted bank steering.
module lis #(
  parameter int QUEUE_DEPTH = 24
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   scan_in,           // read by the chains after scan insertion
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out,

  input  logic [3:0]   dsp_valid,
  input  logic [27:0]  dsp_lqi,
  input  logic [183:0] dsp_pc,
  input  logic [19:0]  dsp_base_arch,
  input  logic [31:0]  dsp_base_tag,
  input  logic [3:0]   dsp_base_ready,
  input  logic [47:0]  dsp_disp,
  input  logic [31:0]  dsp_dst_tag,
  input  logic [7:0]   dsp_size,
  input  logic [3:0]   dsp_signed,

  input  logic [5:0]   wku_valid,
  input  logic [47:0]  wku_tag,

  output logic [2:0]   crd_count,

  output logic [3:0]   iss_valid,
  output logic [339:0] iss_word,

  input  logic [3:0]   agu_valid,
  input  logic [39:0]  agu_addr,
  input  logic [339:0] agu_word,

  input  logic         ring_in_valid,
  input  logic [1:0]   ring_in_kind,
  input  logic [6:0]   ring_in_station,
  input  logic [7:0]   ring_in_addr,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [1:0]   ring_out_kind,
  output logic [6:0]   ring_out_station,
  output logic [7:0]   ring_out_addr,
  output logic [31:0]  ring_out_data
);
  // RESETS
  logic         core_rst;
  logic         ring_rst;

  // PREDICTION AND TRAINING
  logic [3:0]   s1_valid;
  logic [183:0] s1_pc;
  logic [19:0]  s1_base_arch;
  logic [47:0]  s1_disp;
  logic [7:0]   s2_bank;
  logic [183:0] s2_context;
  logic [1:0]   st_write_valid;
  logic [15:0]  st_write_index;
  logic [63:0]  st_write_entry;
  logic [3:0]   bv_write_valid;
  logic [19:0]  bv_write_arch;
  logic [39:0]  bv_write_value;
  logic [2:0]   train_dropped;

  // RESULTS AND RE-STEERS
  logic [3:0]   result_valid;
  logic [39:0]  result_addr;
  logic [339:0] result_word;
  logic [15:0]  resteer_direct;
  logic [15:0]  resteer_first;
  logic [15:0]  resteer_second;
  logic [7:0]   resteer_inserts;

  // INSERTS AND RESERVE
  logic [7:0]   dispatch_limit;
  logic [7:0]   dispatch_take;
  logic [671:0] dispatch_word;
  logic [7:0]   dispatch_ready;
  logic [23:0]  free_count;
  logic [3:0]   issued_normal;
  logic [3:0]   normal_ready;
  logic [3:0]   issue_allowed;

  // REGISTERS AND RING CROSSING
  logic         predict_enable;
  logic         steer_enable;
  logic [1:0]   threshold;
  logic         request;
  logic         request_write;
  logic [7:0]   request_addr;
  logic [31:0]  request_data;
  logic         acknowledge;
  logic         reply_error;
  logic [31:0]  reply_data;

  // EVENTS
  logic [2:0]   event_dispatched;
  logic [2:0]   event_resteered;
  logic         event_buffer_full;
  logic         event_reserve_stall;

  // SCAN
  // The chains are stitched after synthesis.
  assign scan_out = '0;

  // RESET SYNCHRONIZERS
  lis_reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .test_mode   (test_mode),
    .rst         (core_rst)
  );

  lis_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .rst_n_async (ring_rst_n),
    .test_mode   (test_mode),
    .rst         (ring_rst)
  );

  // DISPATCH
  lis_dispatch u_dispatch (
    .clk               (core_clk),
    .rst               (core_rst),
    .test_enable       (scan_en),
    .dsp_valid         (dsp_valid),
    .dsp_lqi           (dsp_lqi),
    .dsp_pc            (dsp_pc),
    .dsp_base_arch     (dsp_base_arch),
    .dsp_base_tag      (dsp_base_tag),
    .dsp_base_ready    (dsp_base_ready),
    .dsp_disp          (dsp_disp),
    .dsp_dst_tag       (dsp_dst_tag),
    .dsp_size          (dsp_size),
    .dsp_signed        (dsp_signed),
    .wakeup_valid      (wku_valid),
    .wakeup_tag        (wku_tag),
    .s1_valid          (s1_valid),
    .s1_pc             (s1_pc),
    .s1_base_arch      (s1_base_arch),
    .s1_disp           (s1_disp),
    .s2_bank           (s2_bank),
    .s2_context        (s2_context),
    .resteer_inserts   (resteer_inserts),
    .dispatch_limit    (dispatch_limit),
    .dispatch_take     (dispatch_take),
    .dispatch_word     (dispatch_word),
    .dispatch_ready    (dispatch_ready),
    .crd_count         (crd_count),
    .event_dispatched  (event_dispatched),
    .event_buffer_full (event_buffer_full)
  );

  // PREDICTOR
  lis_predict u_predict (
    .clk            (core_clk),
    .rst            (core_rst),
    .test_enable    (scan_en),
    .s1_valid       (s1_valid),
    .s1_pc          (s1_pc),
    .s1_base_arch   (s1_base_arch),
    .s1_disp        (s1_disp),
    .steer_enable   (steer_enable),
    .threshold      (threshold),
    .s2_bank        (s2_bank),
    .s2_context     (s2_context),
    .st_write_valid (st_write_valid),
    .st_write_index (st_write_index),
    .st_write_entry (st_write_entry),
    .bv_write_valid (bv_write_valid),
    .bv_write_arch  (bv_write_arch),
    .bv_write_value (bv_write_value)
  );

  lis_train u_train (
    .clk            (core_clk),
    .rst            (core_rst),
    .predict_enable (predict_enable),
    .result_valid   (result_valid),
    .result_addr    (result_addr),
    .result_word    (result_word),
    .st_write_valid (st_write_valid),
    .st_write_index (st_write_index),
    .st_write_entry (st_write_entry),
    .bv_write_valid (bv_write_valid),
    .bv_write_arch  (bv_write_arch),
    .bv_write_value (bv_write_value),
    .train_dropped  (train_dropped)
  );

  // AGU RESULTS
  lis_resteer u_resteer (
    .clk             (core_clk),
    .rst             (core_rst),
    .test_enable     (scan_en),
    .agu_valid       (agu_valid),
    .agu_addr        (agu_addr),
    .agu_word        (agu_word),
    .result_valid    (result_valid),
    .result_addr     (result_addr),
    .result_word     (result_word),
    .resteer_direct  (resteer_direct),
    .resteer_first   (resteer_first),
    .resteer_second  (resteer_second),
    .resteer_inserts (resteer_inserts),
    .event_resteered (event_resteered)
  );

  // RESERVE
  lis_reserve u_reserve (
    .clk                 (core_clk),
    .rst                 (core_rst),
    .free_count          (free_count),
    .issued_normal       (issued_normal),
    .taken_normal        (result_valid),
    .normal_ready        (normal_ready),
    .dispatch_limit      (dispatch_limit),
    .issue_allowed       (issue_allowed),
    .event_reserve_stall (event_reserve_stall)
  );

  // BANKS
  for (genvar b = 0; b < 4; b++) begin : g_bank
    lis_bank #(
      .DEPTH (QUEUE_DEPTH)
    ) u_bank (
      .clk             (core_clk),
      .rst             (core_rst),
      .test_enable     (scan_en),
      .wakeup_valid    (wku_valid),
      .wakeup_tag      (wku_tag),
      .resteer_direct  (resteer_direct[4*b +: 4]),
      .resteer_first   (resteer_first[4*b +: 4]),
      .resteer_second  (resteer_second[4*b +: 4]),
      .resteer_word    (result_word),
      .dispatch_take   (dispatch_take[2*b +: 2]),
      .dispatch_word   (dispatch_word[168*b +: 168]),
      .dispatch_ready  (dispatch_ready[2*b +: 2]),
      .issue_allowed   (issue_allowed[b]),
      .issue_valid     (iss_valid[b]),
      .issue_word      (iss_word[85*b +: 85]),
      .free_count      (free_count[6*b +: 6]),
      .issued_normal   (issued_normal[b]),
      .normal_ready    (normal_ready[b])
    );
  end

  // REGISTERS
  lis_csr u_csr (
    .clk                 (core_clk),
    .rst                 (core_rst),
    .request_async       (request),
    .request_write       (request_write),
    .request_addr        (request_addr),
    .request_data        (request_data),
    .acknowledge         (acknowledge),
    .reply_error         (reply_error),
    .reply_data          (reply_data),
    .predict_enable      (predict_enable),
    .steer_enable        (steer_enable),
    .threshold           (threshold),
    .event_dispatched    (event_dispatched),
    .event_issued        (iss_valid),
    .event_resteered     (event_resteered),
    .event_train_dropped (train_dropped),
    .event_buffer_full   (event_buffer_full),
    .event_reserve_stall (event_reserve_stall)
  );

  // RING STATION
  lis_ring_node u_ring_node (
    .clk               (ring_clk),
    .rst               (ring_rst),
    .ring_in_valid     (ring_in_valid),
    .ring_in_kind      (ring_in_kind),
    .ring_in_station   (ring_in_station),
    .ring_in_addr      (ring_in_addr),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_kind     (ring_out_kind),
    .ring_out_station  (ring_out_station),
    .ring_out_addr     (ring_out_addr),
    .ring_out_data     (ring_out_data),
    .core_reset_async  (core_rst),
    .request           (request),
    .request_write     (request_write),
    .request_addr      (request_addr),
    .request_data      (request_data),
    .acknowledge_async (acknowledge),
    .reply_error       (reply_error),
    .reply_data        (reply_data)
  );
endmodule
