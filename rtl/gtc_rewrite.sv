// =============================================================================
// gtc_rewrite.sv  Correction add, byte-lane insertion and delta term
// =============================================================================
module gtc_rewrite
  import gtc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   s5_valid,
  input  logic [6:0]             s5_channel,
  input  logic                   s5_sop,
  input  logic                   s5_eop,
  input  logic [4:0]             s5_empty,
  input  logic                   s5_error,
  input  logic [255:0]           s5_data,
  input  logic [INDEX_BITS-1:0]  s5_index,
  input  logic [KINDS-1:0]       s5_kind,
  input  logic [NS_BITS-1:0]     s5_correction,
  input  logic                   s5_change,
  input  logic [LENGTH_BITS-1:0] s5_predicted_end,
  input  logic [LENGTH_BITS-1:0] s5_data_length,
  input  logic [NS_BITS-1:0]     s6_residence,
  input  logic                   s8_valid,
  input  logic [6:0]             s8_channel,
  input  logic                   s9_valid,
  input  logic [6:0]             s9_channel,
  input  logic                   s10_valid,
  input  logic [6:0]             s10_channel,
  output logic                   s6_valid,
  output logic [6:0]             s6_channel,
  output logic                   s6_sop,
  output logic                   s7_valid,
  output logic [6:0]             s7_channel,
  output logic                   s7_sop,
  output logic                   s7_eop,
  output logic [4:0]             s7_empty,
  output logic                   s7_error,
  output logic [INDEX_BITS-1:0]  s7_index,
  output logic                   s7_change,
  output logic                   s7_top_moved,
  output logic [LENGTH_BITS-1:0] s7_predicted_end,
  output logic [LENGTH_BITS-1:0] s7_data_length,
  output logic [255:0]           s7_out_data,
  output logic [31:0]            s7_delta_term,
  output logic [15:0]            s8_top_patch,
  output logic [15:0]            s9_top_patch,
  output logic [15:0]            s10_top_patch
);


  localparam crc_word_matrix_t WORD_MATRIX = word_matrix();

  function automatic logic [255:0] lane_mask(input int first, input int count);
    logic [255:0] mask;
    mask = '0;
    for (int lane = first; lane < first + count; lane++)
      mask[255 - 8 * lane -: 8] = 8'hFF;
    return mask;
  endfunction

  // The last count bytes of value, most significant first, from lane first
  function automatic logic [255:0] place(input logic [NS_BITS-1:0] value, input int first, input int count);
    logic [255:0] word;
    word = '0;
    for (int b = 0; b < count; b++)
      word[255 - 8 * (first + b) -: 8] = value[8 * (count - 1 - b) +: 8];
    return word;
  endfunction

  // First lane of the written nanosecond bytes, and of the UDP checksum
  function automatic int ns_first_lane(input int kind);
    case (kind)
      KIND_L2_0:   return 22;
      KIND_L2_1:   return 26;
      KIND_L2_2:   return 0;
      KIND_IPV4_0: return 18;
      KIND_IPV4_1: return 22;
      default:     return 26;
    endcase
  endfunction

  function automatic int checksum_lane(input int kind);
    return 8 + 4 * (kind - KIND_IPV4_0);
  endfunction

  // CRC term of bytes 30 and 31 of the word before, at the end of this word:
  // bit j of the input is bit j of the top 16 nanosecond bits
  function automatic crc_matrix_t previous_top_matrix();
    crc_matrix_t rows;
    logic [31:0] column;
    rows = '0;
    for (int j = 0; j < 16; j++) begin
      column = crc_advance(32'h1 << (j % 8), (j < 8 ? 1 : 2) + WORD_BYTES);
      for (int o = 0; o < 32; o++)
        rows[32 * o + j] = column[o];
    end
    return rows;
  endfunction

  localparam crc_matrix_t PREVIOUS_TOP = previous_top_matrix();

  logic                   gclk;
  logic                   s6_eop;
  logic [4:0]             s6_empty;
  logic                   s6_error;
  logic [255:0]           s6_data;
  logic [INDEX_BITS-1:0]  s6_index;
  logic [KINDS-1:0]       s6_kind;
  logic [NS_BITS-1:0]     s6_correction;
  logic                   s6_change;
  logic [LENGTH_BITS-1:0] s6_predicted_end;
  logic [LENGTH_BITS-1:0] s6_data_length;
  logic [NS_BITS-1:0]     new_correction;
  logic                   top_request;
  logic [15:0]            top_flip;
  logic                   same_s7;
  logic                   same_s8;
  logic                   same_s9;
  logic                   same_s10;
  logic [3:0]             word0_at;
  logic                   top_written;
  logic [15:0]            s7_top_patch;
  logic [15:0]            s7_top_delta;
  logic [31:0]            term_top;
  logic [255:0]           s7_data;
  logic [KINDS-1:0]       s7_kind;
  logic [NS_BITS-1:0]     s7_new_correction;
  logic [255:0]           kind_mask [KINDS];
  logic [255:0]           kind_value [KINDS];
  logic [255:0]           insert_mask;
  logic [255:0]           insert_value;
  logic [255:0]           delta;
  logic [NS_BITS-1:0]     s7_changed_bits;
  logic [255:0]           checksum_lanes;
  logic [31:0]            term_at_0;
  logic [31:0]            term_at_18;
  logic [31:0]            term_at_22;
  logic [31:0]            term_at_26;
  logic [31:0]            term_checksum;
  logic [31:0]            nanosecond_term;
  logic [31:0]            delta_register;
  logic [31:0]            low_options [4];

  gtc_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (s5_valid | s6_valid | s7_valid | ~rst_n),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // ===========================================================================
  // S6 registers and correction add
  // ===========================================================================
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      s6_valid <= 1'b0;
      s7_valid <= 1'b0;
    end else begin
      s6_valid <= s5_valid;
      s7_valid <= s6_valid;
    end
  end

  always_ff @(posedge gclk) begin
    s6_channel       <= s5_channel;
    s6_sop           <= s5_sop;
    s6_eop           <= s5_eop;
    s6_empty         <= s5_empty;
    s6_error         <= s5_error;
    s6_data          <= s5_data;
    s6_index         <= s5_index;
    s6_kind          <= s5_kind;
    s6_correction    <= s5_correction;
    s6_change        <= s5_change;
    s6_predicted_end <= s5_predicted_end;
    s6_data_length   <= s5_data_length;
  end

  assign new_correction = prefix_sum(s6_correction, s6_residence);

  // ===========================================================================
  // Top nanosecond bytes of two-tag L2
  // ===========================================================================
  // With two tags in L2, bytes 30 and 31 of the correction leave in word 0 and
  // the low 32 bits come in word 1, the rewrite word. While the rewrite word is
  // in S6, word 0 is the nearest word of its channel in S7 to S10, and its top
  // bytes are flipped there to those of the new correction. The rewrite word
  // then adds their change to its delta term. Once word 0 has left S10, a
  // change in the top bytes is flagged for a stomp.
  assign top_request = s6_valid & s6_change & s6_kind[KIND_L2_2];
  assign top_flip    = {16{top_request}} & (new_correction[47:32] ^ s6_correction[47:32]);

  assign same_s7  = s7_valid & (s7_channel == s6_channel);
  assign same_s8  = s8_valid & (s8_channel == s6_channel);
  assign same_s9  = s9_valid & (s9_channel == s6_channel);
  assign same_s10 = s10_valid & (s10_channel == s6_channel);

  assign word0_at[0] = same_s7;
  assign word0_at[1] = ~same_s7 & same_s8;
  assign word0_at[2] = ~same_s7 & ~same_s8 & same_s9;
  assign word0_at[3] = ~same_s7 & ~same_s8 & ~same_s9 & same_s10;
  assign top_written = top_request & (|word0_at);

  assign s7_top_patch  = {16{word0_at[0]}} & top_flip;
  assign s8_top_patch  = {16{word0_at[1]}} & top_flip;
  assign s9_top_patch  = {16{word0_at[2]}} & top_flip;
  assign s10_top_patch = {16{word0_at[3]}} & top_flip;

  // ===========================================================================
  // S7 registers and insertion
  // ===========================================================================
  always_ff @(posedge gclk) begin
    s7_channel        <= s6_channel;
    s7_sop            <= s6_sop;
    s7_eop            <= s6_eop;
    s7_empty          <= s6_empty;
    s7_error          <= s6_error;
    s7_data           <= s6_data;
    s7_index          <= s6_index;
    s7_kind           <= s6_kind;
    s7_change         <= s6_change;
    s7_predicted_end  <= s6_predicted_end;
    s7_data_length    <= s6_data_length;
    s7_new_correction <= new_correction;
    s7_changed_bits   <= new_correction ^ s6_correction;
    s7_top_moved      <= s6_kind[KIND_L2_2] & ~top_written & (new_correction[47:32] != s6_correction[47:32]);
    s7_top_delta      <= {16{top_written}} & top_flip;
  end

  for (genvar k = 0; k < KINDS; k++) begin : g_kind
    localparam int           FIRST    = ns_first_lane(k);
    localparam int           COUNT    = (k == KIND_L2_2) ? 4 : 6;
    localparam logic [255:0] CHECKSUM = (k >= KIND_IPV4_0) ? lane_mask(checksum_lane(k), 2) : 256'h0;
    localparam logic [255:0] MASK     = lane_mask(FIRST, COUNT) | CHECKSUM;

    assign kind_mask[k]  = MASK;
    assign kind_value[k] = place(s7_new_correction, FIRST, COUNT);
  end

  always_comb begin
    insert_mask  = '0;
    insert_value = '0;
    for (int k = 0; k < KINDS; k++) begin
      insert_mask  = insert_mask | ({256{s7_change & s7_kind[k]}} & kind_mask[k]);
      insert_value = insert_value | ({256{s7_kind[k]}} & kind_value[k]);
    end
  end

  assign delta       = insert_mask & (insert_value ^ s7_data);
  assign s7_out_data = s7_data ^ delta ^ {240'h0, s7_top_patch};

  // ===========================================================================
  // S7 delta term, advanced by the two low bits of q = Np mod 32
  // ===========================================================================
  // The change pattern is nonzero only in the written lanes, so each lane
  // placement gets its own small tree instead of one tree over the word.
  assign checksum_lanes = {256{s7_kind[KIND_IPV4_0]}} & lane_mask(8, 2)
                        | {256{s7_kind[KIND_IPV4_1]}} & lane_mask(12, 2)
                        | {256{s7_kind[KIND_IPV4_2]}} & lane_mask(16, 2);

  assign term_at_0     = crc_apply_word(WORD_MATRIX, place(s7_changed_bits, 0, 4));
  assign term_at_18    = crc_apply_word(WORD_MATRIX, place(s7_changed_bits, 18, 6));
  assign term_at_22    = crc_apply_word(WORD_MATRIX, place(s7_changed_bits, 22, 6));
  assign term_at_26    = crc_apply_word(WORD_MATRIX, place(s7_changed_bits, 26, 6));
  assign term_checksum = crc_apply_word(WORD_MATRIX, s7_data & checksum_lanes);
  assign term_top      = crc_apply(PREVIOUS_TOP, {16'h0, s7_top_delta});

  assign nanosecond_term = ({32{s7_kind[KIND_L2_2]}} & (term_at_0 ^ term_top))
                         | ({32{s7_kind[KIND_IPV4_0]}} & term_at_18)
                         | ({32{s7_kind[KIND_L2_0] | s7_kind[KIND_IPV4_1]}} & term_at_22)
                         | ({32{s7_kind[KIND_L2_1] | s7_kind[KIND_IPV4_2]}} & term_at_26);

  assign delta_register = {32{s7_change}} & (nanosecond_term ^ term_checksum);

  for (genvar step = 0; step < 4; step++) begin : g_low
    localparam crc_matrix_t FORWARD = advance_matrix(step);
    assign low_options[step] = crc_apply(FORWARD, delta_register);
  end

  assign s7_delta_term = low_options[s7_predicted_end[1:0]];

endmodule
