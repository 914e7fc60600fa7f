// =============================================================================
// grodno_tc.sv  Grodno-TC transparent-clock processor, top level
// =============================================================================
module grodno_tc
  import gtc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [6:0]   in_channel,
  input  logic         in_sop,
  input  logic         in_eop,
  input  logic [4:0]   in_empty,
  input  logic         in_error,
  input  logic [255:0] in_data,
  input  logic [79:0]  in_ts,
  input  logic [47:0]  tod_sec,
  input  logic [31:0]  tod_nsec,
  output logic         out_valid,
  output logic [6:0]   out_channel,
  output logic         out_sop,
  output logic         out_eop,
  output logic [4:0]   out_empty,
  output logic         out_error,
  output logic [255:0] out_data,
  input  logic         pclk,
  input  logic         presetn,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // ===========================================================================
  // Interconnect
  // ===========================================================================
  logic                   core_rst_n;
  logic                   apb_rst_n;

  logic                   acc_valid;
  logic                   acc_write;
  logic [11:0]            acc_addr;
  logic [31:0]            acc_wdata;
  logic                   acc_done;
  logic [31:0]            acc_rdata;
  logic                   acc_err;
  logic                   corr_en;
  logic [3:0]             event_en;
  logic [31:0]            latency_ns;
  logic                   drop_event;
  logic                   mp_req;
  logic                   mp_write;
  logic [6:0]             mp_channel;
  logic [31:0]            mp_wdata;
  logic                   mp_grant;
  logic [31:0]            mp_rdata;
  logic                   cnt_req;
  logic [6:0]             cnt_channel;
  logic [1:0]             cnt_field;
  logic                   cnt_grant;
  logic [31:0]            cnt_rdata;
  logic                   ev_valid;
  logic [6:0]             ev_channel;
  logic                   ev_corrected;
  logic                   ev_stomped;

  logic                   s1_valid;
  logic                   s1_accept;
  logic [6:0]             s1_channel;
  logic                   s1_sop;
  logic                   s1_eop;
  logic [4:0]             s1_empty;
  logic                   s1_error;
  logic [255:0]           s1_data;
  logic [79:0]            s1_ts;

  logic                   s2_valid;
  logic                   s2_eop;
  logic [4:0]             s2_empty;
  logic [255:0]           s2_data;

  logic                   s3_valid;
  logic [6:0]             s3_channel;
  logic                   s3_sop;
  logic                   s3_eop;
  logic [4:0]             s3_empty;
  logic                   s3_error;
  logic [255:0]           s3_data;
  logic [31:0]            s3_data_term;

  logic                   s4_valid;
  logic [6:0]             s4_channel;
  logic [4:0]             s4_empty;
  logic [INDEX_BITS-1:0]  s4_index;
  logic                   s4_second;
  logic [31:0]            s4_check_state;
  logic [255:0]           s4_window_front;

  logic                   s5_valid;
  logic [6:0]             s5_channel;
  logic                   s5_sop;
  logic                   s5_eop;
  logic [4:0]             s5_empty;
  logic                   s5_error;
  logic [255:0]           s5_data;
  logic [INDEX_BITS-1:0]  s5_index;
  logic [KINDS-1:0]       s5_kind;
  logic [NS_BITS-1:0]     s5_correction;
  logic                   s5_change;
  logic [LENGTH_BITS-1:0] s5_predicted_end;
  logic [LENGTH_BITS-1:0] s5_data_length;
  logic [NS_BITS-1:0]     s5_residence_context;
  logic                   s5_enable_context;
  logic                   s5_frame_enable;

  logic                   s6_valid;
  logic [6:0]             s6_channel;
  logic                   s6_sop;
  logic [NS_BITS-1:0]     s6_residence;
  logic                   s6_frame_enable;

  logic                   s7_valid;
  logic [6:0]             s7_channel;
  logic                   s7_sop;
  logic                   s7_eop;
  logic [4:0]             s7_empty;
  logic                   s7_error;
  logic [INDEX_BITS-1:0]  s7_index;
  logic                   s7_change;
  logic                   s7_top_moved;
  logic [LENGTH_BITS-1:0] s7_predicted_end;
  logic [LENGTH_BITS-1:0] s7_data_length;
  logic [255:0]           s7_out_data;
  logic [31:0]            s7_delta_term;
  logic [NS_BITS-1:0]     s7_residence;
  logic                   s7_frame_enable;

  logic                   s8_valid;
  logic [6:0]             s8_channel;
  regen_state_t           s8_regen_context;
  logic                   s8_regen_forward;

  logic                   s9_valid;
  logic [6:0]             s9_channel;
  regen_state_t           s9_regen_state;
  logic                   s9_good;
  logic [31:0]            s9_check_term;

  logic                   s10_valid;
  logic [6:0]             s10_channel;
  logic [15:0]            s8_top_patch;
  logic [15:0]            s9_top_patch;
  logic [15:0]            s10_top_patch;

  assign scan_out = '0;

  // ===========================================================================
  // Resets, APB and registers
  // ===========================================================================
  gtc_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_pin_n (rst_n),
    .scan_mode (scan_mode),
    .rst_n     (core_rst_n)
  );

  gtc_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_pin_n (presetn),
    .scan_mode (scan_mode),
    .rst_n     (apb_rst_n)
  );

  gtc_apb u_apb (
    .pclk        (pclk),
    .prst_n      (apb_rst_n),
    .clk         (clk),
    .crst_n      (core_rst_n),
    .scan_en     (scan_en),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .acc_valid   (acc_valid),
    .acc_write   (acc_write),
    .acc_addr    (acc_addr),
    .acc_wdata   (acc_wdata),
    .acc_done    (acc_done),
    .acc_rdata   (acc_rdata),
    .acc_err     (acc_err)
  );

  gtc_regs u_regs (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .acc_valid   (acc_valid),
    .acc_write   (acc_write),
    .acc_addr    (acc_addr),
    .acc_wdata   (acc_wdata),
    .acc_done    (acc_done),
    .acc_rdata   (acc_rdata),
    .acc_err     (acc_err),
    .corr_en     (corr_en),
    .event_en    (event_en),
    .latency_ns  (latency_ns),
    .drop_event  (drop_event),
    .mp_req      (mp_req),
    .mp_write    (mp_write),
    .mp_channel  (mp_channel),
    .mp_wdata    (mp_wdata),
    .mp_grant    (mp_grant),
    .mp_rdata    (mp_rdata),
    .cnt_req     (cnt_req),
    .cnt_channel (cnt_channel),
    .cnt_field   (cnt_field),
    .cnt_grant   (cnt_grant),
    .cnt_rdata   (cnt_rdata)
  );

  gtc_counters u_counters (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .ev_valid     (ev_valid),
    .ev_channel   (ev_channel),
    .ev_corrected (ev_corrected),
    .ev_stomped   (ev_stomped),
    .rd_req       (cnt_req),
    .rd_channel   (cnt_channel),
    .rd_field     (cnt_field),
    .rd_grant     (cnt_grant),
    .rd_data      (cnt_rdata)
  );

  // ===========================================================================
  // Datapath
  // ===========================================================================
  gtc_ingress u_ingress (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .in_valid   (in_valid),
    .in_channel (in_channel),
    .in_sop     (in_sop),
    .in_eop     (in_eop),
    .in_empty   (in_empty),
    .in_error   (in_error),
    .in_data    (in_data),
    .in_ts      (in_ts),
    .s1_valid   (s1_valid),
    .s1_accept  (s1_accept),
    .s1_channel (s1_channel),
    .s1_sop     (s1_sop),
    .s1_eop     (s1_eop),
    .s1_empty   (s1_empty),
    .s1_error   (s1_error),
    .s1_data    (s1_data),
    .s1_ts      (s1_ts),
    .drop_event (drop_event)
  );

  gtc_context u_context (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .s1_valid             (s1_valid),
    .s1_accept            (s1_accept),
    .s1_channel           (s1_channel),
    .s1_sop               (s1_sop),
    .s1_eop               (s1_eop),
    .s1_empty             (s1_empty),
    .s1_error             (s1_error),
    .s1_data              (s1_data),
    .s3_data_term         (s3_data_term),
    .s4_valid             (s4_valid),
    .s4_channel           (s4_channel),
    .s5_valid             (s5_valid),
    .s5_channel           (s5_channel),
    .s6_valid             (s6_valid),
    .s6_channel           (s6_channel),
    .s6_sop               (s6_sop),
    .s7_valid             (s7_valid),
    .s7_channel           (s7_channel),
    .s8_valid             (s8_valid),
    .s8_channel           (s8_channel),
    .s9_valid             (s9_valid),
    .s9_channel           (s9_channel),
    .s6_residence         (s6_residence),
    .s7_residence         (s7_residence),
    .s6_frame_enable      (s6_frame_enable),
    .s7_frame_enable      (s7_frame_enable),
    .s9_regen_state       (s9_regen_state),
    .s2_valid             (s2_valid),
    .s2_eop               (s2_eop),
    .s2_empty             (s2_empty),
    .s2_data              (s2_data),
    .s3_valid             (s3_valid),
    .s3_channel           (s3_channel),
    .s3_sop               (s3_sop),
    .s3_eop               (s3_eop),
    .s3_empty             (s3_empty),
    .s3_error             (s3_error),
    .s3_data              (s3_data),
    .s4_index             (s4_index),
    .s4_second            (s4_second),
    .s4_check_state       (s4_check_state),
    .s4_window_front      (s4_window_front),
    .s5_residence_context (s5_residence_context),
    .s5_enable_context    (s5_enable_context),
    .s8_regen_context     (s8_regen_context),
    .s8_regen_forward     (s8_regen_forward)
  );

  gtc_crc_check u_crc_check (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .s2_valid       (s2_valid),
    .s2_eop         (s2_eop),
    .s2_empty       (s2_empty),
    .s2_data        (s2_data),
    .s4_valid       (s4_valid),
    .s4_empty       (s4_empty),
    .s4_check_state (s4_check_state),
    .s5_valid       (s5_valid),
    .s5_empty_high  (s5_empty[4:3]),
    .s6_valid       (s6_valid),
    .s7_valid       (s7_valid),
    .s8_valid       (s8_valid),
    .s3_data_term   (s3_data_term),
    .s9_good        (s9_good),
    .s9_check_term  (s9_check_term)
  );

  gtc_parser u_parser (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .s3_valid         (s3_valid),
    .s3_channel       (s3_channel),
    .s3_sop           (s3_sop),
    .s3_eop           (s3_eop),
    .s3_empty         (s3_empty),
    .s3_error         (s3_error),
    .s3_data          (s3_data),
    .s4_index         (s4_index),
    .s4_second        (s4_second),
    .s4_window_front  (s4_window_front),
    .event_en         (event_en),
    .s5_frame_enable  (s5_frame_enable),
    .s4_valid         (s4_valid),
    .s4_channel       (s4_channel),
    .s4_empty         (s4_empty),
    .s5_valid         (s5_valid),
    .s5_channel       (s5_channel),
    .s5_sop           (s5_sop),
    .s5_eop           (s5_eop),
    .s5_empty         (s5_empty),
    .s5_error         (s5_error),
    .s5_data          (s5_data),
    .s5_index         (s5_index),
    .s5_kind          (s5_kind),
    .s5_correction    (s5_correction),
    .s5_change        (s5_change),
    .s5_predicted_end (s5_predicted_end),
    .s5_data_length   (s5_data_length)
  );

  gtc_residence u_residence (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .s1_valid             (s1_valid),
    .s1_channel           (s1_channel),
    .s1_sop               (s1_sop),
    .s1_eop               (s1_eop),
    .s1_ts                (s1_ts),
    .s2_valid             (s2_valid),
    .s3_valid             (s3_valid),
    .s4_valid             (s4_valid),
    .s5_valid             (s5_valid),
    .s5_sop               (s5_sop),
    .s6_valid             (s6_valid),
    .tod_sec              (tod_sec),
    .tod_nsec             (tod_nsec),
    .latency_ns           (latency_ns),
    .corr_en              (corr_en),
    .s5_residence_context (s5_residence_context),
    .s5_enable_context    (s5_enable_context),
    .mp_req               (mp_req),
    .mp_write             (mp_write),
    .mp_channel           (mp_channel),
    .mp_wdata             (mp_wdata),
    .mp_grant             (mp_grant),
    .mp_rdata             (mp_rdata),
    .s5_frame_enable      (s5_frame_enable),
    .s6_residence         (s6_residence),
    .s7_residence         (s7_residence),
    .s6_frame_enable      (s6_frame_enable),
    .s7_frame_enable      (s7_frame_enable)
  );

  gtc_rewrite u_rewrite (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .s5_valid         (s5_valid),
    .s5_channel       (s5_channel),
    .s5_sop           (s5_sop),
    .s5_eop           (s5_eop),
    .s5_empty         (s5_empty),
    .s5_error         (s5_error),
    .s5_data          (s5_data),
    .s5_index         (s5_index),
    .s5_kind          (s5_kind),
    .s5_correction    (s5_correction),
    .s5_change        (s5_change),
    .s5_predicted_end (s5_predicted_end),
    .s5_data_length   (s5_data_length),
    .s6_residence     (s6_residence),
    .s8_valid         (s8_valid),
    .s8_channel       (s8_channel),
    .s9_valid         (s9_valid),
    .s9_channel       (s9_channel),
    .s10_valid        (s10_valid),
    .s10_channel      (s10_channel),
    .s6_valid         (s6_valid),
    .s6_channel       (s6_channel),
    .s6_sop           (s6_sop),
    .s7_valid         (s7_valid),
    .s7_channel       (s7_channel),
    .s7_sop           (s7_sop),
    .s7_eop           (s7_eop),
    .s7_empty         (s7_empty),
    .s7_error         (s7_error),
    .s7_index         (s7_index),
    .s7_change        (s7_change),
    .s7_top_moved     (s7_top_moved),
    .s7_predicted_end (s7_predicted_end),
    .s7_data_length   (s7_data_length),
    .s7_out_data      (s7_out_data),
    .s7_delta_term    (s7_delta_term),
    .s8_top_patch     (s8_top_patch),
    .s9_top_patch     (s9_top_patch),
    .s10_top_patch    (s10_top_patch)
  );

  gtc_crc_regen u_crc_regen (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .s7_valid         (s7_valid),
    .s7_channel       (s7_channel),
    .s7_sop           (s7_sop),
    .s7_eop           (s7_eop),
    .s7_empty         (s7_empty),
    .s7_error         (s7_error),
    .s7_index         (s7_index),
    .s7_change        (s7_change),
    .s7_top_moved     (s7_top_moved),
    .s7_predicted_end (s7_predicted_end),
    .s7_data_length   (s7_data_length),
    .s7_out_data      (s7_out_data),
    .s7_delta_term    (s7_delta_term),
    .s8_top_patch     (s8_top_patch),
    .s9_top_patch     (s9_top_patch),
    .s10_top_patch    (s10_top_patch),
    .s8_regen_context (s8_regen_context),
    .s8_regen_forward (s8_regen_forward),
    .s9_good          (s9_good),
    .s9_check_term    (s9_check_term),
    .s8_valid         (s8_valid),
    .s8_channel       (s8_channel),
    .s9_valid         (s9_valid),
    .s9_channel       (s9_channel),
    .s10_valid        (s10_valid),
    .s10_channel      (s10_channel),
    .s9_regen_state   (s9_regen_state),
    .ev_valid         (ev_valid),
    .ev_channel       (ev_channel),
    .ev_corrected     (ev_corrected),
    .ev_stomped       (ev_stomped),
    .out_valid        (out_valid),
    .out_channel      (out_channel),
    .out_sop          (out_sop),
    .out_eop          (out_eop),
    .out_empty        (out_empty),
    .out_error        (out_error),
    .out_data         (out_data)
  );

endmodule
