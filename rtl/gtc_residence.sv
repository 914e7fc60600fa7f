// =============================================================================
// gtc_residence.sv  Mapper constants and residence time arithmetic
// =============================================================================
module gtc_residence
  import gtc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               s1_valid,
  input  logic [6:0]         s1_channel,
  input  logic               s1_sop,
  input  logic               s1_eop,
  input  logic [79:0]        s1_ts,
  input  logic               s2_valid,
  input  logic               s3_valid,
  input  logic               s4_valid,
  input  logic               s5_valid,
  input  logic               s5_sop,
  input  logic               s6_valid,
  input  logic [47:0]        tod_sec,
  input  logic [31:0]        tod_nsec,
  input  logic [31:0]        latency_ns,
  input  logic               corr_en,
  input  logic [NS_BITS-1:0] s5_residence_context,
  input  logic               s5_enable_context,
  input  logic               mp_req,
  input  logic               mp_write,
  input  logic [6:0]         mp_channel,
  input  logic [31:0]        mp_wdata,
  output logic               mp_grant,
  output logic [31:0]        mp_rdata,
  output logic               s5_frame_enable,
  output logic [NS_BITS-1:0] s6_residence,
  output logic [NS_BITS-1:0] s7_residence,
  output logic               s6_frame_enable,
  output logic               s7_frame_enable
);

  // Constant parts of the negated digits and of -ts_nsec
  function automatic logic [NS_BITS-1:0] digit_constant();
    logic [NS_BITS-1:0] total;
    total = 48'd1;
    for (int i = 0; i < BILLION_DIGITS; i++)
      total = total + (48'd1 << billion_shift(i));
    return total;
  endfunction

  localparam logic [NS_BITS-1:0] DIGIT_CONSTANT = digit_constant();

  logic                        gclk;
  logic                        pipe_read;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]                 mapper_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [NS_BITS-1:0]          ts_seconds;
  logic [NS_BITS-1:0]          tod_seconds;
  logic [10:0][NS_BITS-1:0]    stamp_operand;
  logic [10:0][NS_BITS-1:0]    tod_operand;
  logic [1:0][NS_BITS-1:0]     s2_stamp;
  logic [1:0][NS_BITS-1:0]     with_latency;
  logic [1:0][NS_BITS-1:0]     with_mapper;
  logic [1:0][NS_BITS-1:0]     s3_offset;
  logic [NS_BITS-1:0]          s4_offset;
  logic [47:0]                 s4_tod_sec;
  logic [31:0]                 s4_tod_nsec;
  logic [1:0][NS_BITS-1:0]     s5_sum;
  logic [NS_BITS-1:0]          residence;
  logic                        s2_enable;
  logic                        s3_enable;
  logic                        s4_enable;
  logic                        s5_enable;

  gtc_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (s1_valid | s2_valid | s3_valid | s4_valid | s5_valid | s6_valid | mp_req | ~rst_n),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // ===========================================================================
  // Mapper constants
  // ===========================================================================
  // The pipeline reads on SOP words that are not EOP words. Register accesses
  // take the remaining cycles out of reset, so a request left over when the
  // core reset asserts is never performed.
  assign pipe_read = s1_valid & s1_sop & ~s1_eop;
  assign mp_grant  = mp_req & ~pipe_read & rst_n;

  gtc_sram_1rw u_mapper_ram (
    .clk     (gclk),
    .scan_en (scan_en),
    .en      (pipe_read | mp_grant),
    .we      (mp_grant & mp_write),
    .addr    (pipe_read ? s1_channel : mp_channel),
    .wdata   ({32'h0, mp_wdata}),
    .rdata   (mapper_word)
  );

  assign mp_rdata = mapper_word[31:0];

  // ===========================================================================
  // Frame enable
  // ===========================================================================
  // CORR_EN is taken in the cycle of the mapper read and kept for the frame,
  // so a frame whose constant was read before the enable was set is never
  // changed. Later words of the frame take it from the residence context.
  always_ff @(posedge gclk) begin
    s2_enable <= corr_en;
    s3_enable <= s2_enable;
    s4_enable <= s3_enable;
    s5_enable <= s4_enable;
  end

  assign s5_frame_enable = s5_sop ? s5_enable : s5_enable_context;

  // ===========================================================================
  // Offset K = LATENCY_NS + MAPPER - ts_sec * 10^9 - ts_nsec, S1 to S3
  // ===========================================================================
  // -(x << s) is taken as (~x << s) + (1 << s); the constants are summed into
  // one operand.
  assign ts_seconds = s1_ts[79:32];

  always_comb begin
    for (int i = 0; i < BILLION_DIGITS; i++)
      stamp_operand[i] = (BILLION_MINUS[i] ? ts_seconds : ~ts_seconds) << billion_shift(i);
    stamp_operand[9]  = ~{16'h0, s1_ts[31:0]};
    stamp_operand[10] = DIGIT_CONSTANT;
  end

  always_ff @(posedge gclk) begin
    s2_stamp <= compress_eleven(stamp_operand);
  end

  assign with_latency = carry_save(s2_stamp[0], s2_stamp[1], {16'h0, latency_ns});
  assign with_mapper  = carry_save(with_latency[0], with_latency[1], {16'h0, mapper_word[31:0]});

  always_ff @(posedge gclk) begin
    s3_offset <= with_mapper;
    s4_offset <= prefix_sum(s3_offset[0], s3_offset[1]);
  end

  // ===========================================================================
  // Residence R = tod_sec * 10^9 + tod_nsec + K, S4 and S5
  // ===========================================================================
  // Sampled at the end of the cycle in which the SOP word is in S3
  always_ff @(posedge gclk) begin
    s4_tod_sec  <= tod_sec;
    s4_tod_nsec <= tod_nsec;
  end

  assign tod_seconds = s4_tod_sec;

  always_comb begin
    for (int i = 0; i < BILLION_DIGITS; i++)
      tod_operand[i] = (BILLION_MINUS[i] ? ~tod_seconds : tod_seconds) << billion_shift(i);
    tod_operand[9]  = {16'h0, s4_tod_nsec};
    tod_operand[10] = s4_offset;
  end

  always_ff @(posedge gclk) begin
    s5_sum <= compress_eleven(tod_operand);
  end

  assign residence = prefix_sum(s5_sum[0], s5_sum[1]);

  always_ff @(posedge gclk) begin
    s6_residence    <= s5_sop ? residence : s5_residence_context;
    s7_residence    <= s6_residence;
    s6_frame_enable <= s5_frame_enable;
    s7_frame_enable <= s6_frame_enable;
  end

endmodule
