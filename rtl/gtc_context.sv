// =============================================================================
// gtc_context.sv  Per-channel context memories, forwarding and loop A
// =============================================================================
module gtc_context
  import gtc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                s1_valid,
  input  logic                s1_accept,
  input  logic [6:0]          s1_channel,
  input  logic                s1_sop,
  input  logic                s1_eop,
  input  logic [4:0]          s1_empty,
  input  logic                s1_error,
  input  logic [255:0]        s1_data,
  input  logic [31:0]         s3_data_term,
  input  logic                s4_valid,
  input  logic [6:0]          s4_channel,
  input  logic                s5_valid,
  input  logic [6:0]          s5_channel,
  input  logic                s6_valid,
  input  logic [6:0]          s6_channel,
  input  logic                s6_sop,
  input  logic                s7_valid,
  input  logic [6:0]          s7_channel,
  input  logic                s8_valid,
  input  logic [6:0]          s8_channel,
  input  logic                s9_valid,
  input  logic [6:0]          s9_channel,
  input  logic [NS_BITS-1:0]  s6_residence,
  input  logic [NS_BITS-1:0]  s7_residence,
  input  logic                s6_frame_enable,
  input  logic                s7_frame_enable,
  input  regen_state_t        s9_regen_state,
  output logic                s2_valid,
  output logic                s2_eop,
  output logic [4:0]          s2_empty,
  output logic [255:0]        s2_data,
  output logic                s3_valid,
  output logic [6:0]          s3_channel,
  output logic                s3_sop,
  output logic                s3_eop,
  output logic [4:0]          s3_empty,
  output logic                s3_error,
  output logic [255:0]        s3_data,
  output logic [INDEX_BITS-1:0] s4_index,
  output logic                s4_second,
  output logic [31:0]         s4_check_state,
  output logic [255:0]        s4_window_front,
  output logic [NS_BITS-1:0]  s5_residence_context,
  output logic                s5_enable_context,
  output regen_state_t        s8_regen_context,
  output logic                s8_regen_forward
);

  localparam crc_matrix_t ADVANCE_WORD = advance_matrix(WORD_BYTES);
  localparam logic [31:0] SOP_STATE    = crc_advance(CRC_INIT, WORD_BYTES);
  localparam int          STATE_BITS   = INDEX_BITS + 32;

  logic                  gclk;
  logic [6:0]            s2_channel;
  logic                  s2_sop;
  logic                  s2_error;
  logic                  s2_hit_loop;
  logic                  s2_hit_writeback;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]           state_read;
  logic [63:0]           residence_read;
  logic [63:0]           regen_read;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [STATE_BITS-1:0] state_context;
  logic [STATE_BITS-1:0] s3_context;
  logic                  s3_forward;
  logic [INDEX_BITS-1:0] previous_index;
  logic [31:0]           previous_check;
  logic [STATE_BITS-1:0] s5_state_writeback;
  logic [191:0]          carry_read;
  logic                  s5_hit_current;
  logic                  s5_hit_writeback;
  logic                  s7_hit_loop;
  logic                  s7_hit_writeback;
  regen_state_t          regen_context;
  regen_state_t          s10_regen_writeback;

  gtc_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (s1_valid | s2_valid | s3_valid | s4_valid | s6_valid | s7_valid | s9_valid | ~rst_n),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // ===========================================================================
  // Word pipeline S2 and S3
  // ===========================================================================
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s2_valid <= s1_accept;
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge gclk) begin
    s2_channel <= s1_channel;
    s2_sop     <= s1_sop;
    s2_eop     <= s1_eop;
    s2_empty   <= s1_empty;
    s2_error   <= s1_error;
    s2_data    <= s1_data;
    s3_channel <= s2_channel;
    s3_sop     <= s2_sop;
    s3_eop     <= s2_eop;
    s3_empty   <= s2_empty;
    s3_error   <= s2_error;
    s3_data    <= s2_data;
  end

  // ===========================================================================
  // Group A state: word index and check state
  // ===========================================================================
  // Read in S1, selected in S2. The loop register (S4) and the write-back
  // register (S5) cover the words whose writes the memory has not yet made.
  gtc_sram_1r1w u_state_ram (
    .clk     (gclk),
    .scan_en (scan_en),
    .rd_en   (s1_valid),
    .rd_addr (s1_channel),
    .rd_data (state_read),
    .wr_en   (s4_valid),
    .wr_addr (s4_channel),
    .wr_data ({{(64-STATE_BITS){1'b0}}, s4_index, s4_check_state})
  );

  always_ff @(posedge gclk) begin
    s2_hit_loop      <= s3_valid & (s3_channel == s1_channel);
    s2_hit_writeback <= s4_valid & (s4_channel == s1_channel);
  end

  always_comb begin
    if (s2_hit_loop)
      state_context = {s4_index, s4_check_state};
    else if (s2_hit_writeback)
      state_context = s5_state_writeback;
    else
      state_context = state_read[STATE_BITS-1:0];
  end

  always_ff @(posedge gclk) begin
    s3_context         <= state_context;
    s3_forward         <= s3_valid & (s3_channel == s2_channel);
    s5_state_writeback <= {s4_index, s4_check_state};
  end

  // ---------------------------------------------------------------------------
  // Loop A
  // ---------------------------------------------------------------------------
  assign previous_index = s3_forward ? s4_index : s3_context[STATE_BITS-1:32];
  assign previous_check = s3_forward ? s4_check_state : s3_context[31:0];

  // The index saturates, so it is zero on SOP words only
  always_ff @(posedge gclk) begin
    if (s3_sop) begin
      s4_index       <= '0;
      s4_second      <= 1'b0;
      s4_check_state <= SOP_STATE ^ s3_data_term;
    end else begin
      s4_index       <= previous_index + {{(INDEX_BITS-1){1'b0}}, ~&previous_index};
      s4_second      <= previous_index == '0;
      s4_check_state <= crc_apply(ADVANCE_WORD, previous_check) ^ s3_data_term;
    end
  end

  // ===========================================================================
  // Group A carry: bytes 8 to 31 of the previous word of the channel
  // ===========================================================================
  // Read and written by the same word in S2. The memory returns the old
  // contents, which are the previous word of the channel, so no forwarding.
  // No header field lies in bytes 0 to 7, so they are not kept.
  gtc_sram_1r1w u_carry_ram0 (
    .clk     (gclk),
    .scan_en (scan_en),
    .rd_en   (s2_valid),
    .rd_addr (s2_channel),
    .rd_data (carry_read[191:128]),
    .wr_en   (s2_valid),
    .wr_addr (s2_channel),
    .wr_data (s2_data[191:128])
  );

  gtc_sram_1r1w u_carry_ram1 (
    .clk     (gclk),
    .scan_en (scan_en),
    .rd_en   (s2_valid),
    .rd_addr (s2_channel),
    .rd_data (carry_read[127:64]),
    .wr_en   (s2_valid),
    .wr_addr (s2_channel),
    .wr_data (s2_data[127:64])
  );

  gtc_sram_1r1w u_carry_ram2 (
    .clk     (gclk),
    .scan_en (scan_en),
    .rd_en   (s2_valid),
    .rd_addr (s2_channel),
    .rd_data (carry_read[63:0]),
    .wr_en   (s2_valid),
    .wr_addr (s2_channel),
    .wr_data (s2_data[63:0])
  );

  // Front half of the parser window: bytes 0 to 31 of the frame
  always_ff @(posedge gclk) begin
    s4_window_front <= s3_sop ? s3_data : {64'h0, carry_read};
  end

  // ===========================================================================
  // Group R: residence and enable of the current frame
  // ===========================================================================
  // Read in S4 and selected in S5. Written by the SOP word in S6. The enable
  // takes the first spare bit above the residence.
  gtc_sram_1r1w u_residence_ram (
    .clk     (gclk),
    .scan_en (scan_en),
    .rd_en   (s4_valid),
    .rd_addr (s4_channel),
    .rd_data (residence_read),
    .wr_en   (s6_valid & s6_sop),
    .wr_addr (s6_channel),
    .wr_data ({{(63-NS_BITS){1'b0}}, s6_frame_enable, s6_residence})
  );

  always_ff @(posedge gclk) begin
    s5_hit_current   <= s5_valid & (s5_channel == s4_channel);
    s5_hit_writeback <= s6_valid & (s6_channel == s4_channel);
  end

  always_comb begin
    if (s5_hit_current) begin
      s5_residence_context = s6_residence;
      s5_enable_context    = s6_frame_enable;
    end else if (s5_hit_writeback) begin
      s5_residence_context = s7_residence;
      s5_enable_context    = s7_frame_enable;
    end else begin
      s5_residence_context = residence_read[NS_BITS-1:0];
      s5_enable_context    = residence_read[NS_BITS];
    end
  end

  // ===========================================================================
  // Group B: regenerate state and frame flags
  // ===========================================================================
  // Read in S6 and selected in S7. Loop B forwards the word one cycle ahead.
  gtc_sram_1r1w u_regen_ram (
    .clk     (gclk),
    .scan_en (scan_en),
    .rd_en   (s6_valid),
    .rd_addr (s6_channel),
    .rd_data (regen_read),
    .wr_en   (s9_valid),
    .wr_addr (s9_channel),
    .wr_data ({{(64-REGEN_BITS){1'b0}}, s9_regen_state})
  );

  always_ff @(posedge gclk) begin
    s7_hit_loop      <= s8_valid & (s8_channel == s6_channel);
    s7_hit_writeback <= s9_valid & (s9_channel == s6_channel);
  end

  always_comb begin
    if (s7_hit_loop)
      regen_context = s9_regen_state;
    else if (s7_hit_writeback)
      regen_context = s10_regen_writeback;
    else
      regen_context = regen_read[REGEN_BITS-1:0];
  end

  always_ff @(posedge gclk) begin
    s8_regen_context    <= regen_context;
    s8_regen_forward    <= s8_valid & (s8_channel == s7_channel);
    s10_regen_writeback <= s9_regen_state;
  end

endmodule
