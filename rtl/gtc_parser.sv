// =============================================================================
// gtc_parser.sv  Header decode through the carry window
// =============================================================================
module gtc_parser
  import gtc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   s3_valid,
  input  logic [6:0]             s3_channel,
  input  logic                   s3_sop,
  input  logic                   s3_eop,
  input  logic [4:0]             s3_empty,
  input  logic                   s3_error,
  input  logic [255:0]           s3_data,
  input  logic [INDEX_BITS-1:0]  s4_index,
  input  logic                   s4_second,
  input  logic [255:0]           s4_window_front,
  input  logic [3:0]             event_en,
  input  logic                   s5_frame_enable,
  output logic                   s4_valid,
  output logic [6:0]             s4_channel,
  output logic [4:0]             s4_empty,
  output logic                   s5_valid,
  output logic [6:0]             s5_channel,
  output logic                   s5_sop,
  output logic                   s5_eop,
  output logic [4:0]             s5_empty,
  output logic                   s5_error,
  output logic [255:0]           s5_data,
  output logic [INDEX_BITS-1:0]  s5_index,
  output logic [KINDS-1:0]       s5_kind,
  output logic [NS_BITS-1:0]     s5_correction,
  output logic                   s5_change,
  output logic [LENGTH_BITS-1:0] s5_predicted_end,
  output logic [LENGTH_BITS-1:0] s5_data_length
);

  logic                   gclk;
  logic                   s4_sop;
  logic                   s4_eop;
  logic                   s4_error;
  logic [255:0]           s4_data;
  logic [511:0]           window;
  logic [KINDS-1:0]       kind;
  logic [KINDS-1:0]       kind_enable;
  logic [NS_BITS-1:0]     correction [KINDS];
  logic [15:0]            length_field [KINDS];
  logic [NS_BITS-1:0]     selected_correction;
  logic [15:0]            selected_length;
  logic [2:0]             tags;
  logic [2:0]             l2_rewrite_word;
  logic [15:0]            s5_length_field;
  logic [LENGTH_BITS-1:0] header_bytes;
  logic [LENGTH_BITS-1:0] stated_end;
  logic                   second_word;

  gtc_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (s3_valid | s4_valid | s5_valid | ~rst_n),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  function automatic logic [7:0] octet(input logic [511:0] bytes, input int offset);
    return bytes[511 - 8 * offset -: 8];
  endfunction

  function automatic logic [15:0] pair(input logic [511:0] bytes, input int offset);
    return {octet(bytes, offset), octet(bytes, offset + 1)};
  endfunction

  function automatic logic is_tag(input logic [511:0] bytes, input int offset);
    return (pair(bytes, offset) == 16'h8100) || (pair(bytes, offset) == 16'h88A8);
  endfunction

  function automatic logic [1:0] message_type(input logic [511:0] bytes, input int offset);
    logic [7:0] value;
    value = octet(bytes, offset);
    return value[1:0];
  endfunction

  function automatic logic is_event(input logic [511:0] bytes, input int offset);
    return (octet(bytes, offset) & 8'h0C) == 8'h00 && (octet(bytes, offset + 1) & 8'h0F) == 8'h02;
  endfunction

  // ===========================================================================
  // S4 registers
  // ===========================================================================
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge gclk) begin
    s4_channel <= s3_channel;
    s4_sop     <= s3_sop;
    s4_eop     <= s3_eop;
    s4_empty   <= s3_empty;
    s4_error   <= s3_error;
    s4_data    <= s3_data;
  end

  // ===========================================================================
  // S4 decode
  // ===========================================================================
  // Bytes 0 to 63 of the frame in word 1; in word 0 only bytes 0 to 31 are real.
  assign window = {s4_window_front, s4_data};

  // L2 with up to one tag is rewritten in word 0, everything else in word 1
  assign l2_rewrite_word = {s4_second, s4_sop, s4_sop};

  assign tags[0] = !is_tag(window, 12);
  assign tags[1] = is_tag(window, 12) && !is_tag(window, 16);
  assign tags[2] = is_tag(window, 12) && is_tag(window, 16);

  for (genvar t = 0; t < 3; t++) begin : g_tags
    localparam int TYPE_AT = 12 + 4 * t;
    localparam int L2_PTP  = 14 + 4 * t;
    localparam int IP_PTP  = 42 + 4 * t;

    assign kind[KIND_L2_0 + t] = tags[t]
                               && l2_rewrite_word[t]
                               && pair(window, TYPE_AT) == 16'h88F7
                               && is_event(window, L2_PTP);

    assign kind[KIND_IPV4_0 + t] = tags[t]
                                 && s4_second
                                 && pair(window, TYPE_AT) == 16'h0800
                                 && octet(window, 14 + 4 * t) == 8'h45
                                 && (pair(window, 20 + 4 * t) & 16'h3FFF) == 16'h0000
                                 && octet(window, 23 + 4 * t) == 8'd17
                                 && (pair(window, 36 + 4 * t) == 16'd319 || pair(window, 36 + 4 * t) == 16'd320)
                                 && is_event(window, IP_PTP);

    // EVENT_EN is read here, with the rewrite word, rather than at the SOP
    assign kind_enable[KIND_L2_0 + t]   = event_en[message_type(window, L2_PTP)];
    assign kind_enable[KIND_IPV4_0 + t] = event_en[message_type(window, IP_PTP)];

    assign correction[KIND_L2_0 + t]   = {pair(window, L2_PTP + 8), pair(window, L2_PTP + 10), pair(window, L2_PTP + 12)};
    assign correction[KIND_IPV4_0 + t] = {pair(window, IP_PTP + 8), pair(window, IP_PTP + 10), pair(window, IP_PTP + 12)};
    assign length_field[KIND_L2_0 + t]   = pair(window, L2_PTP + 2);
    assign length_field[KIND_IPV4_0 + t] = pair(window, 16 + 4 * t);
  end

  always_comb begin
    selected_correction = '0;
    selected_length     = '0;
    for (int k = 0; k < KINDS; k++) begin
      selected_correction = selected_correction | ({NS_BITS{kind[k]}} & correction[k]);
      selected_length     = selected_length | ({16{kind[k]}} & length_field[k]);
    end
  end

  // ===========================================================================
  // S5 registers
  // ===========================================================================
  always_ff @(posedge gclk) begin
    s5_channel      <= s4_channel;
    s5_sop          <= s4_sop;
    s5_eop          <= s4_eop;
    s5_empty        <= s4_empty;
    s5_error        <= s4_error;
    s5_data         <= s4_data;
    s5_index        <= s4_index;
    s5_kind         <= kind & kind_enable;
    s5_correction   <= selected_correction;
    s5_length_field <= selected_length;
  end

  // ===========================================================================
  // S5 predicted end and frame decision
  // ===========================================================================
  always_comb begin
    if (s5_kind[KIND_L2_2] || s5_kind[KIND_IPV4_2])
      header_bytes = 17'd22;
    else if (s5_kind[KIND_L2_1] || s5_kind[KIND_IPV4_1])
      header_bytes = 17'd18;
    else
      header_bytes = 17'd14;
  end

  assign stated_end       = {1'b0, s5_length_field} + header_bytes;
  assign s5_predicted_end = (stated_end < 17'd60) ? 17'd60 : stated_end;
  assign second_word      = s5_kind[KIND_L2_2] | s5_kind[KIND_IPV4_0] | s5_kind[KIND_IPV4_1] | s5_kind[KIND_IPV4_2];
  assign s5_change        = (|s5_kind) & s5_frame_enable & ~s5_eop & (~second_word | (s5_predicted_end >= 17'd64));
  assign s5_data_length   = {s5_index, 5'b0} + 17'd28 - {12'b0, s5_empty};

endmodule
