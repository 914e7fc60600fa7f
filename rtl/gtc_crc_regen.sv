// =============================================================================
// gtc_crc_regen.sv  Loop B, FCS regeneration and stomp, egress
// =============================================================================
module gtc_crc_regen
  import gtc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   s7_valid,
  input  logic [6:0]             s7_channel,
  input  logic                   s7_sop,
  input  logic                   s7_eop,
  input  logic [4:0]             s7_empty,
  input  logic                   s7_error,
  input  logic [INDEX_BITS-1:0]  s7_index,
  input  logic                   s7_change,
  input  logic                   s7_top_moved,
  input  logic [LENGTH_BITS-1:0] s7_predicted_end,
  input  logic [LENGTH_BITS-1:0] s7_data_length,
  input  logic [255:0]           s7_out_data,
  input  logic [31:0]            s7_delta_term,
  input  logic [15:0]            s8_top_patch,
  input  logic [15:0]            s9_top_patch,
  input  logic [15:0]            s10_top_patch,
  input  regen_state_t           s8_regen_context,
  input  logic                   s8_regen_forward,
  input  logic                   s9_good,
  input  logic [31:0]            s9_check_term,
  output logic                   s8_valid,
  output logic [6:0]             s8_channel,
  output logic                   s9_valid,
  output logic [6:0]             s9_channel,
  output logic                   s10_valid,
  output logic [6:0]             s10_channel,
  output regen_state_t           s9_regen_state,
  output logic                   ev_valid,
  output logic [6:0]             ev_channel,
  output logic                   ev_corrected,
  output logic                   ev_stomped,
  output logic                   out_valid,
  output logic [6:0]             out_channel,
  output logic                   out_sop,
  output logic                   out_eop,
  output logic [4:0]             out_empty,
  output logic                   out_error,
  output logic [255:0]           out_data
);

  localparam crc_matrix_t ADVANCE_WORD = advance_matrix(WORD_BYTES);

  logic                   gclk;
  logic                   s8_sop;
  logic                   s8_eop;
  logic [4:0]             s8_empty;
  logic                   s8_error;
  logic [255:0]           s8_data;
  logic [INDEX_BITS-1:0]  s8_index;
  logic                   s8_change;
  logic                   s8_top_moved;
  logic [LENGTH_BITS-1:0] s8_predicted_end;
  logic [LENGTH_BITS-1:0] s8_data_length;
  logic [31:0]            s8_low_term;
  regen_state_t           entering;
  regen_state_t           leaving;
  logic [31:0]            set_options [8];
  logic [31:0]            end_options [8];
  logic                   early;
  logic [1:0]             drained_bytes;
  logic [4:0]             offset_bytes;
  logic [5:0]             end_shift;
  logic                   s9_sop;
  logic                   s9_eop;
  logic [4:0]             s9_empty;
  logic                   s9_error;
  logic [255:0]           s9_data;
  logic [31:0]            s9_entering_term;
  logic [31:0]            s9_end_partial;
  logic [2:0]             s9_end_step;
  logic                   s9_lane_mapped;
  logic                   s9_short;
  logic                   s9_long;
  logic                   s9_changed;
  logic                   s9_top_moved;
  logic                   s9_early;
  logic [4:0]             s9_early_lane;
  logic [31:0]            step_options [8];
  logic [31:0]            frame_term;
  logic                   stomp;
  logic [31:0]            fcs_patch;
  logic                   s10_sop;
  logic                   s10_eop;
  logic [4:0]             s10_empty;
  logic                   s10_error;
  logic [255:0]           s10_data;
  logic [31:0]            s10_patch;
  logic [5:0]             s10_patch_start;
  logic                   s10_patch_enable;
  logic                   s10_changed;
  logic                   s10_stomp;
  logic [255:0]           patched_data;

  gtc_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (s7_valid | s8_valid | s9_valid | s10_valid | out_valid | ~rst_n),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // ===========================================================================
  // Valid pipeline S8 to S11
  // ===========================================================================
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      s8_valid  <= 1'b0;
      s9_valid  <= 1'b0;
      s10_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      s8_valid  <= s7_valid;
      s9_valid  <= s8_valid;
      s10_valid <= s9_valid;
      out_valid <= s10_valid;
    end
  end

  // ===========================================================================
  // S8 registers
  // ===========================================================================
  always_ff @(posedge gclk) begin
    s8_channel       <= s7_channel;
    s8_sop           <= s7_sop;
    s8_eop           <= s7_eop;
    s8_empty         <= s7_empty;
    s8_error         <= s7_error;
    s8_data          <= s7_out_data;
    s8_index         <= s7_index;
    s8_change        <= s7_change;
    s8_top_moved     <= s7_top_moved;
    s8_predicted_end <= s7_predicted_end;
    s8_data_length   <= s7_data_length;
    s8_low_term      <= s7_delta_term;
  end

  // ===========================================================================
  // S8 loop B
  // ===========================================================================
  always_comb begin
    if (s8_sop)
      entering = '0;
    else if (s8_regen_forward)
      entering = s9_regen_state;
    else
      entering = s8_regen_context;
  end

  // Rewrite word: Y = Adv(q) of the delta term, high bits of q here
  for (genvar step = 0; step < 8; step++) begin : g_set
    localparam crc_matrix_t FORWARD = advance_matrix(4 * step);
    assign set_options[step] = crc_apply(FORWARD, s8_low_term);
  end

  // Early-write word: the predicted FCS straddles into the next word
  assign early = entering.changed
               & ~entering.early_done
               & (s8_index == entering.predicted_end[16:5])
               & (entering.predicted_end[4:0] >= 5'd29)
               & ~s8_eop;

  assign drained_bytes = ~entering.predicted_end[1:0] + 2'd1;

  always_comb begin
    leaving = entering;
    if (s8_change) begin
      leaving.delta_state   = set_options[s8_predicted_end[4:2]];
      leaving.changed       = 1'b1;
      leaving.predicted_end = s8_predicted_end;
      leaving.top_moved     = s8_top_moved;
    end else if (early) begin
      leaving.delta_state   = entering.delta_state >> {drained_bytes, 3'b000};
      leaving.early_done    = 1'b1;
    end else begin
      leaving.delta_state   = crc_apply(ADVANCE_WORD, entering.delta_state);
    end
    leaving.early_last = early;
  end

  // ---------------------------------------------------------------------------
  // S8 first step of the end advance by n - q, offset by 34 bytes
  // ---------------------------------------------------------------------------
  assign offset_bytes = entering.early_done ? 5'd0 : entering.predicted_end[4:0];
  assign end_shift    = 6'd62 - {1'b0, s8_empty} - {1'b0, offset_bytes};

  for (genvar step = 0; step < 8; step++) begin : g_end
    localparam crc_matrix_t STRIDE = advance_matrix(8 * step - 34);
    assign end_options[step] = crc_apply(STRIDE, entering.delta_state);
  end

  always_ff @(posedge gclk) begin
    s9_regen_state   <= leaving;
    s9_channel       <= s8_channel;
    s9_sop           <= s8_sop;
    s9_eop           <= s8_eop;
    s9_empty         <= s8_empty;
    s9_error         <= s8_error;
    s9_data          <= s8_data ^ {240'h0, s8_top_patch};
    s9_entering_term <= entering.delta_state;
    s9_end_partial   <= end_options[end_shift[5:3]];
    s9_end_step      <= end_shift[2:0];
    s9_lane_mapped   <= entering.early_last & (s8_empty >= 5'd29);
    s9_short         <= s8_data_length < entering.predicted_end;
    s9_long          <= s8_data_length > entering.predicted_end;
    s9_changed       <= entering.changed;
    s9_top_moved     <= entering.top_moved;
    s9_early         <= early;
    s9_early_lane    <= entering.predicted_end[4:0];
  end

  // ===========================================================================
  // S9 FCS term and stomp decision
  // ===========================================================================
  for (genvar step = 0; step < 8; step++) begin : g_step
    localparam crc_matrix_t FORWARD = advance_matrix(step);
    assign step_options[step] = crc_apply(FORWARD, s9_end_partial);
  end

  // After an early write in the previous word, FCS byte k is byte k + n of Y
  assign frame_term = s9_lane_mapped ? (s9_entering_term << {s9_empty[1:0], 3'b000}) : step_options[s9_end_step];

  assign stomp = s9_changed ? (s9_short | ~s9_good | s9_top_moved | (s9_long & (s9_empty >= 5'd29))) : ~s9_good;

  assign fcs_patch = ({32{stomp}} & s9_check_term) ^ ({32{s9_changed}} & frame_term);

  always_ff @(posedge gclk) begin
    s10_channel      <= s9_channel;
    s10_sop          <= s9_sop;
    s10_eop          <= s9_eop;
    s10_empty        <= s9_empty;
    s10_error        <= s9_error;
    s10_data         <= s9_data ^ {240'h0, s9_top_patch};
    s10_patch        <= s9_early ? s9_entering_term : fcs_patch;
    s10_patch_start  <= s9_early ? {1'b0, s9_early_lane} + 6'd3 : 6'd31 - {1'b0, s9_empty};
    s10_patch_enable <= s9_early | s9_eop;
    s10_changed      <= s9_changed;
    s10_stomp        <= stomp;
  end

  // ===========================================================================
  // S10 FCS insertion
  // ===========================================================================
  // Byte k of the patch goes to lane start + k - 3; lanes before 0 have left.
  always_comb begin
    patched_data = s10_data ^ {240'h0, s10_top_patch};
    for (int lane = 0; lane < WORD_BYTES; lane++)
      for (int k = 0; k < 4; k++)
        patched_data[255 - 8 * lane -: 8] = patched_data[255 - 8 * lane -: 8]
                                          ^ ({8{s10_patch_enable && (s10_patch_start == 6'(lane + 3 - k))}} & s10_patch[8 * k +: 8]);
  end

  assign ev_valid     = s10_valid & s10_eop;
  assign ev_channel   = s10_channel;
  assign ev_corrected = s10_changed;
  assign ev_stomped   = s10_stomp;

  // ===========================================================================
  // S11 egress registers, zero without a word
  // ===========================================================================
  always_ff @(posedge gclk) begin
    if (!rst_n || !s10_valid) begin
      out_channel <= '0;
      out_sop     <= 1'b0;
      out_eop     <= 1'b0;
      out_empty   <= '0;
      out_error   <= 1'b0;
      out_data    <= '0;
    end else begin
      out_channel <= s10_channel;
      out_sop     <= s10_sop;
      out_eop     <= s10_eop;
      out_empty   <= s10_empty;
      out_error   <= s10_error;
      out_data    <= patched_data;
    end
  end

endmodule
