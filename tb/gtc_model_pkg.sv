// =============================================================================
// gtc_model_pkg.sv  Grodno-TC reference model
// =============================================================================

package gtc_model_pkg;

  // ---------------------------------------------------------------------------
  // Sizes and constants
  // ---------------------------------------------------------------------------
  localparam int          CHANNELS       = 128;
  localparam int          WORD_BYTES     = 32;
  localparam int          LATENCY_CYCLES = 11;
  localparam int          MINIMUM_DATA   = 60;
  localparam logic [31:0] ID_VALUE       = 32'h4754_0101;
  localparam logic [31:0] CRC_POLYNOMIAL = 32'hEDB8_8320;

  typedef logic [7:0] octet_t;
  typedef octet_t     octets_t[$];

  typedef enum int {
    KIND_OTHER,
    KIND_L2,
    KIND_IPV4
  } frame_kind_t;

  typedef enum int {
    COUNT_FRAMES,
    COUNT_CORRECTED,
    COUNT_STOMPED
  } counter_t;

  typedef enum int {
    REG_ID,
    REG_CONTROL,
    REG_LATENCY,
    REG_DROPPED,
    REG_EVENT_EN,
    REG_MAPPER,
    REG_FRAMES,
    REG_CORRECTED,
    REG_STOMPED,
    REG_RESERVED,
    REG_UNMAPPED
  } register_t;

  // ---------------------------------------------------------------------------
  // Word records
  // ---------------------------------------------------------------------------
  typedef struct {
    bit           valid;
    logic [6:0]   channel;
    bit           sop;
    bit           eop;
    logic [4:0]   empty;
    bit           error;
    logic [255:0] data;
    logic [79:0]  ts;
  } ingress_t;

  // Row 3 leaves the EOP FCS bytes open, so those lanes are masked and the
  // checker instead proves that the frame leaves with a bad FCS.
  typedef struct {
    bit           valid;
    logic [6:0]   channel;
    bit           sop;
    bit           eop;
    logic [4:0]   empty;
    bit           error;
    logic [255:0] data;
    logic [255:0] care;
    int           row;
    bit           fcs_must_fail;
    logic [31:0]  fcs_good;
    int           fcs_lane;
    logic [31:0]  fcs_left;
    bit           either_zero;
  } egress_t;

  typedef struct {
    longint      ingress_cycle;
    logic [23:0] frames;
    logic [19:0] corrected;
    logic [19:0] stomped;
  } count_point_t;

  // ---------------------------------------------------------------------------
  // Byte lanes
  // ---------------------------------------------------------------------------
  function automatic octet_t lane_of(logic [255:0] data, int lane);
    return data[255 - 8 * lane -: 8];
  endfunction

  function automatic logic [255:0] lane_set(logic [255:0] data, int lane, octet_t value);
    logic [255:0] result;
    result = data;
    result[255 - 8 * lane -: 8] = value;
    return result;
  endfunction

  function automatic octet_t fcs_byte(logic [31:0] value, int index);
    return value[8 * index +: 8];
  endfunction

  // ---------------------------------------------------------------------------
  // CRC-32 of IEEE 802.3
  // ---------------------------------------------------------------------------
  function automatic logic [31:0] crc_step(logic [31:0] state, octet_t value);
    logic [31:0] result;
    result = state ^ {24'h0, value};
    for (int bit_index = 0; bit_index < 8; bit_index++)
      result = result[0] ? (result >> 1) ^ CRC_POLYNOMIAL : result >> 1;
    return result;
  endfunction

  function automatic logic [31:0] fcs_of(octets_t bytes, int count);
    logic [31:0] state;
    state = '1;
    for (int index = 0; index < count; index++)
      state = crc_step(state, bytes[index]);
    return ~state;
  endfunction

  // Received FCS bytes as a 32-bit value, byte k in bits 8k+7:8k
  function automatic logic [31:0] fcs_field(octets_t bytes, int offset);
    return {bytes[offset + 3], bytes[offset + 2], bytes[offset + 1], bytes[offset]};
  endfunction

  // ---------------------------------------------------------------------------
  // Frame classification
  // ---------------------------------------------------------------------------
  function automatic bit is_tpid(octets_t bytes, int offset);
    logic [15:0] value;
    value = {bytes[offset], bytes[offset + 1]};
    return value == 16'h8100 || value == 16'h88A8;
  endfunction

  function automatic int tags_of(octets_t bytes);
    if (!is_tpid(bytes, 12))
      return 0;
    if (!is_tpid(bytes, 16))
      return 1;
    return 2;
  endfunction

  function automatic frame_kind_t kind_of(octets_t bytes, int tags);
    logic [15:0] ethertype;
    ethertype = {bytes[12 + 4 * tags], bytes[13 + 4 * tags]};
    if (ethertype == 16'h88F7)
      return KIND_L2;
    if (ethertype == 16'h0800)
      return KIND_IPV4;
    return KIND_OTHER;
  endfunction

  function automatic int ptp_offset_of(frame_kind_t kind, int tags);
    return (kind == KIND_IPV4 ? 42 : 14) + 4 * tags;
  endfunction

  function automatic int rewrite_word_of(frame_kind_t kind, int tags);
    return (ptp_offset_of(kind, tags) + 13) / WORD_BYTES;
  endfunction

  // Every condition of a candidate, over header bytes that reach the rewrite word
  function automatic bit is_candidate(octets_t bytes, frame_kind_t kind, int tags);
    int          ptp;
    logic [15:0] port;
    ptp = ptp_offset_of(kind, tags);
    if (kind == KIND_OTHER)
      return 0;
    if (kind == KIND_IPV4) begin
      port = {bytes[36 + 4 * tags], bytes[37 + 4 * tags]};
      if (bytes[14 + 4 * tags] != 8'h45)
        return 0;
      if (({bytes[20 + 4 * tags], bytes[21 + 4 * tags]} & 16'h3FFF) != 0)
        return 0;
      if (bytes[23 + 4 * tags] != 8'd17)
        return 0;
      if (port != 16'd319 && port != 16'd320)
        return 0;
    end
    if (bytes[ptp][3:0] > 4'd3)
      return 0;
    if (bytes[ptp + 1][3:0] != 4'd2)
      return 0;
    return 1;
  endfunction

  function automatic int predicted_length_of(octets_t bytes, frame_kind_t kind, int tags);
    int ptp;
    int length;
    ptp = ptp_offset_of(kind, tags);
    if (kind == KIND_IPV4)
      length = 14 + 4 * tags + {bytes[16 + 4 * tags], bytes[17 + 4 * tags]};
    else
      length = ptp + {bytes[ptp + 2], bytes[ptp + 3]};
    return length < MINIMUM_DATA ? MINIMUM_DATA : length;
  endfunction

  // ---------------------------------------------------------------------------
  // Residence time
  // ---------------------------------------------------------------------------
  function automatic logic [63:0] residence_of(logic [47:0] tod_sec, logic [31:0] tod_nsec,
                                               logic [79:0] ts, logic [31:0] latency_ns,
                                               logic [31:0] mapper_ns);
    logic [63:0] seconds;
    logic [63:0] nanoseconds;
    seconds     = {16'h0, tod_sec} - {16'h0, ts[79:32]};
    nanoseconds = {32'h0, tod_nsec} - {32'h0, ts[31:0]};
    return seconds * 64'd1_000_000_000 + nanoseconds + {32'h0, latency_ns} + {32'h0, mapper_ns};
  endfunction

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  function automatic register_t register_of(logic [11:0] address);
    if (address[1:0] != 2'b00)
      return REG_UNMAPPED;
    if (address == 12'h000)
      return REG_ID;
    if (address == 12'h004)
      return REG_CONTROL;
    if (address == 12'h008)
      return REG_LATENCY;
    if (address == 12'h00C)
      return REG_DROPPED;
    if (address == 12'h010)
      return REG_EVENT_EN;
    if (address >= 12'h400 && address < 12'h600)
      return REG_MAPPER;
    if (address >= 12'h800) begin
      case (address[3:2])
        2'd0:    return REG_FRAMES;
        2'd1:    return REG_CORRECTED;
        2'd2:    return REG_STOMPED;
        default: return REG_RESERVED;
      endcase
    end
    return REG_UNMAPPED;
  endfunction

  function automatic int channel_of_address(logic [11:0] address);
    if (address >= 12'h800)
      return (address - 12'h800) >> 4;
    return (address - 12'h400) >> 2;
  endfunction

  function automatic bit is_writable(register_t kind);
    return kind == REG_CONTROL || kind == REG_LATENCY || kind == REG_EVENT_EN ||
           kind == REG_MAPPER;
  endfunction

  // ---------------------------------------------------------------------------
  // Counter reads
  // ---------------------------------------------------------------------------
  // A read between entered and ended may return the count after any frame
  // from the last one that left before it entered to the last one that arrived
  // before it ended.
  function automatic bit value_allowed(count_point_t points [$], counter_t counter,
                                       logic [31:0] value, longint entered, longint ended,
                                       output string allowed);
    bit ok;
    ok      = 0;
    allowed = "";
    foreach (points[index]) begin
      logic [31:0] count;
      if (index > 0 && points[index].ingress_cycle > ended)
        break;
      if (index + 1 < points.size())
        if (points[index + 1].ingress_cycle + LATENCY_CYCLES < entered)
          continue;
      case (counter)
        COUNT_FRAMES:    count = {8'h0, points[index].frames};
        COUNT_CORRECTED: count = {12'h0, points[index].corrected};
        default:         count = {12'h0, points[index].stomped};
      endcase
      allowed = {allowed, $sformatf(" %0d", count)};
      if (count == value)
        ok = 1;
    end
    return ok;
  endfunction

  // ---------------------------------------------------------------------------
  // Per-channel frame state
  // ---------------------------------------------------------------------------
  class frame_state;
    bit          in_frame;
    int          word_index;
    octets_t     in_bytes;
    octets_t     out_bytes;
    logic [63:0] residence;
    bit          residence_known;
    bit          enable;
    frame_kind_t kind;
    int          tags;
    int          rewrite_word;
    bit          changed;
    int          predicted;
    logic [47:0] correction_in;
    logic [47:0] correction_out;
    longint      sop_cycle;
    bit          top_written;

    function new();
      clear();
    endfunction

    function void clear();
      in_frame        = 0;
      word_index      = 0;
      in_bytes.delete();
      out_bytes.delete();
      residence       = '0;
      residence_known = 0;
      enable          = 0;
      kind            = KIND_OTHER;
      tags            = 0;
      rewrite_word    = 0;
      changed         = 0;
      predicted       = 0;
      correction_in   = '0;
      correction_out  = '0;
      sop_cycle       = 0;
      top_written     = 0;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Block model
  // ---------------------------------------------------------------------------
  class tc_model;
    bit           corr_en;
    logic [3:0]   event_en;
    logic [3:0]   event_en_open;
    logic [31:0]  latency_ns;
    logic [31:0]  dropped;
    logic [31:0]  mapper       [CHANNELS];
    bit           mapper_known [CHANNELS];
    frame_state   state        [CHANNELS];
    count_point_t history          [CHANNELS][$];
    count_point_t history_at_reset [CHANNELS][$];
    int           rows_seen    [8];
    int           changed_seen;
    int           early_seen;
    int           changed_types  [4];
    int           disabled_types [4];
    int           top_moved_gaps [6];
    bit           top_patch;
    longint       top_patch_cycle;
    logic [15:0]  top_patch_value;
    bit           write_open;
    logic [11:0]  open_address;
    logic [31:0]  open_value;
    string        faults       [$];

    function new();
      for (int channel = 0; channel < CHANNELS; channel++) begin
        state[channel]        = new();
        mapper[channel]       = '0;
        mapper_known[channel] = 0;
      end
      for (int row = 0; row < 8; row++)
        rows_seen[row] = 0;
      changed_seen = 0;
      early_seen   = 0;
      for (int message_type = 0; message_type < 4; message_type++) begin
        changed_types[message_type]  = 0;
        disabled_types[message_type] = 0;
      end
      for (int gap = 0; gap < 6; gap++)
        top_moved_gaps[gap] = 0;
      top_patch       = 0;
      top_patch_cycle = 0;
      top_patch_value = '0;
      write_open      = 0;
      open_address    = '0;
      open_value      = '0;
      core_reset();
    endfunction

    // Registers and counters return to reset, mapper constants are kept
    function void core_reset();
      count_point_t origin;
      corr_en       = 0;
      event_en      = 4'hF;
      event_en_open = '0;
      latency_ns    = '0;
      dropped       = '0;
      if (register_of(open_address) != REG_MAPPER)
        write_open = 0;
      origin        = '{ingress_cycle: -1, frames: '0, corrected: '0, stomped: '0};
      for (int channel = 0; channel < CHANNELS; channel++) begin
        state[channel].clear();
        history_at_reset[channel] = history[channel];
        history[channel].delete();
        history[channel].push_back(origin);
      end
    endfunction

    // Register writes that completed without error
    function void register_write(logic [11:0] address, logic [31:0] value);
      if (address == open_address)
        write_open = 0;
      case (register_of(address))
        REG_CONTROL: corr_en = value[0];
        REG_LATENCY: latency_ns = value;
        REG_EVENT_EN: begin
          event_en      = value[3:0];
          event_en_open = '0;
        end
        REG_MAPPER: begin
          mapper[channel_of_address(address)]       = value;
          mapper_known[channel_of_address(address)] = 1;
        end
        default: ;
      endcase
    endfunction

    // A write that may or may not have taken effect. The next read may return
    // the old or the written value and settles the register on it.
    function void register_write_open(logic [11:0] address, logic [31:0] value);
      write_open   = 1;
      open_address = address;
      open_value   = value;
    endfunction

    function bit read_settles(logic [11:0] address, logic [31:0] data, output logic [31:0] old_value);
      bit exact;
      old_value = register_value(address, exact);
      if (data != old_value && data != open_value)
        return 0;
      register_write(address, data);
      return 1;
    endfunction

    // Expected read value, with exact cleared for a value whose order is free
    function logic [31:0] register_value(logic [11:0] address, output bit exact);
      exact = 1;
      case (register_of(address))
        REG_ID:      return ID_VALUE;
        REG_CONTROL: return {31'h0, corr_en};
        REG_LATENCY: return latency_ns;
        REG_EVENT_EN: begin
          exact = event_en_open == '0;
          return {28'h0, event_en};
        end
        REG_DROPPED: return dropped;
        REG_MAPPER: begin
          exact = mapper_known[channel_of_address(address)];
          return mapper[channel_of_address(address)];
        end
        REG_FRAMES, REG_CORRECTED, REG_STOMPED: begin
          exact = 0;
          return '0;
        end
        default:     return '0;
      endcase
    endfunction

    function bit counter_allowed(int channel, counter_t counter, logic [31:0] value,
                                 longint entered, longint ended, output string allowed);
      return value_allowed(history[channel], counter, value, entered, ended, allowed);
    endfunction

    // One word while the core is out of reset: the egress word 11 cycles later
    function egress_t accept(ingress_t word, logic [47:0] tod_sec, logic [31:0] tod_nsec,
                             longint cycle);
      egress_t    result;
      frame_state frame;
      octet_t     in_lanes  [WORD_BYTES];
      octet_t     out_lanes [WORD_BYTES];
      int         valid_lanes;

      result = '{default: '0};
      result.fcs_lane = 0;
      top_patch       = 0;
      if (!word.valid)
        return result;

      frame = state[word.channel];
      if (!word.sop && !frame.in_frame) begin
        dropped++;
        return result;
      end

      // Frame start
      if (word.sop) begin
        frame.clear();
        frame.in_frame        = 1;
        frame.residence       = residence_of(tod_sec, tod_nsec, word.ts, latency_ns,
                                             mapper[word.channel]);
        frame.residence_known = mapper_known[word.channel];
        frame.enable          = corr_en;
        frame.sop_cycle       = cycle;
      end

      result.valid   = 1;
      result.channel = word.channel;
      result.sop     = word.sop;
      result.eop     = word.eop;
      result.empty   = word.eop ? word.empty : 5'd0;
      result.error   = word.error;
      result.care    = '1;
      valid_lanes    = word.eop ? WORD_BYTES - word.empty : WORD_BYTES;
      for (int lane = 0; lane < WORD_BYTES; lane++) begin
        in_lanes[lane]  = lane_of(word.data, lane);
        out_lanes[lane] = in_lanes[lane];
      end

      // Kind from the first word
      if (frame.word_index == 0) begin
        octets_t head;
        foreach (in_lanes[lane])
          head.push_back(in_lanes[lane]);
        frame.tags         = tags_of(head);
        frame.kind         = kind_of(head, frame.tags);
        frame.rewrite_word = rewrite_word_of(frame.kind, frame.tags);
      end

      // Rewrite word
      if (frame.kind != KIND_OTHER && frame.word_index == frame.rewrite_word && !word.eop) begin
        octets_t head;
        int      ptp;
        int      message_type;
        bit      eligible;
        head = frame.in_bytes;
        foreach (in_lanes[lane])
          head.push_back(in_lanes[lane]);
        ptp = ptp_offset_of(frame.kind, frame.tags);
        frame.predicted = predicted_length_of(head, frame.kind, frame.tags);
        eligible = is_candidate(head, frame.kind, frame.tags) && frame.enable &&
                   frame.predicted >= WORD_BYTES * (frame.rewrite_word + 1);

        // Event-type enable, as held when the rewrite word is presented
        if (eligible) begin
          message_type = int'(head[ptp][3:0]);
          if (event_en_open[message_type])
            faults.push_back($sformatf("channel %0d rewrite word of messageType %0d presented while a write of its EVENT_EN bit was in progress",
                                       word.channel, message_type));
          if (!event_en[message_type]) begin
            disabled_types[message_type]++;
            eligible = 0;
          end
        end

        if (eligible) begin
          int base;
          base          = WORD_BYTES * frame.word_index;
          frame.changed = 1;
          changed_seen++;
          changed_types[message_type]++;
          if (!frame.residence_known)
            faults.push_back($sformatf("channel %0d changed a frame before its mapper constant was written",
                                       word.channel));
          for (int index = 0; index < 6; index++)
            frame.correction_in = {frame.correction_in[39:0], head[ptp + 8 + index]};
          frame.correction_out = frame.correction_in + frame.residence[47:0];
          for (int index = 0; index < 6; index++)
            if (ptp + 8 + index >= base)
              out_lanes[ptp + 8 + index - base] = frame.correction_out[47 - 8 * index -: 8];
          if (frame.kind == KIND_IPV4) begin
            out_lanes[40 + 4 * frame.tags - base] = 8'h00;
            out_lanes[41 + 4 * frame.tags - base] = 8'h00;
          end

          // Two tags: bytes 30 and 31 are still in the pipeline with word 0
          // when this word follows it within four cycles, and are then
          // rewritten there. The bench patches that egress word.
          if (frame.kind == KIND_L2 && frame.tags == 2) begin
            longint gap;
            gap = cycle - frame.sop_cycle;
            if (gap <= 4) begin
              frame.top_written   = 1;
              frame.out_bytes[30] = frame.correction_out[47:40];
              frame.out_bytes[31] = frame.correction_out[39:32];
              top_patch           = 1;
              top_patch_cycle     = frame.sop_cycle;
              top_patch_value     = frame.correction_out[47:32];
            end
            if (frame.correction_out[47:32] != frame.correction_in[47:32])
              top_moved_gaps[gap < 5 ? int'(gap) : 5]++;
          end
        end
      end

      // Early FCS bytes of a straddling prediction
      if (frame.changed && frame.predicted % WORD_BYTES >= 29 &&
          frame.word_index == frame.predicted / WORD_BYTES && !word.eop) begin
        octets_t     out_prefix;
        octets_t     in_prefix;
        int          first;
        logic [31:0] delta;
        first      = frame.predicted % WORD_BYTES;
        out_prefix = frame.out_bytes;
        in_prefix  = frame.in_bytes;
        for (int lane = 0; lane < first; lane++) begin
          out_prefix.push_back(out_lanes[lane]);
          in_prefix.push_back(in_lanes[lane]);
        end
        delta = fcs_of(out_prefix, frame.predicted) ^ fcs_of(in_prefix, frame.predicted);
        for (int lane = first; lane < WORD_BYTES; lane++)
          out_lanes[lane] = in_lanes[lane] ^ fcs_byte(delta, lane - first);
        early_seen++;
      end

      for (int lane = 0; lane < valid_lanes; lane++) begin
        frame.in_bytes.push_back(in_lanes[lane]);
        frame.out_bytes.push_back(out_lanes[lane]);
      end

      if (word.eop)
        finish_frame(frame, word.channel, cycle, out_lanes, result);

      for (int lane = 0; lane < WORD_BYTES; lane++)
        result.data = lane_set(result.data, lane, out_lanes[lane]);
      frame.word_index++;
      return result;
    endfunction

    // FCS rows at the EOP word, and the counters
    function void finish_frame(frame_state frame, int channel, longint cycle,
                               ref octet_t out_lanes [WORD_BYTES], ref egress_t result);
      int           data_length;
      int           base;
      int           row;
      bit           input_good;
      logic [31:0]  in_fcs;
      logic [31:0]  out_fcs;
      logic [31:0]  value;
      count_point_t point;

      data_length = frame.in_bytes.size() - 4;
      base        = WORD_BYTES * frame.word_index;
      if (data_length < 12) begin
        faults.push_back($sformatf("channel %0d frame of %0d bytes is below the specified minimum",
                                   channel, data_length + 4));
        data_length = 12;
      end
      in_fcs     = fcs_of(frame.in_bytes, data_length);
      out_fcs    = fcs_of(frame.out_bytes, data_length);
      input_good = fcs_field(frame.in_bytes, data_length) == in_fcs;

      if (!frame.changed)
        row = input_good ? 1 : 2;
      else if (data_length < frame.predicted)
        row = 3;
      else if (!input_good)
        row = 4;
      else if (frame.kind == KIND_L2 && frame.tags == 2 && !frame.top_written &&
               frame.correction_out[47:32] != frame.correction_in[47:32])
        row = 5;
      else if (data_length > frame.predicted && data_length % WORD_BYTES >= 29)
        row = 6;
      else
        row = 7;

      case (row)
        1:       value = fcs_field(frame.in_bytes, data_length);
        2:       value = ~in_fcs;
        7:       value = out_fcs;
        default: value = ~out_fcs;
      endcase
      for (int index = 0; index < 4; index++) begin
        int lane;
        lane = data_length + index - base;
        if (lane >= 0) begin
          if (row == 3)
            result.care[255 - 8 * lane -: 8] = 8'h00;
          else
            out_lanes[lane] = fcs_byte(value, index);
        end
        else begin
          result.fcs_left[8 * index +: 8] = frame.out_bytes[data_length + index];
        end
      end
      // The rows themselves: a good frame stays good and a stomp is never good
      if (row != 3) begin
        logic [31:0] sent;
        for (int index = 0; index < 4; index++)
          sent[8 * index +: 8] = data_length + index - base >= 0 ?
                                 out_lanes[data_length + index - base] :
                                 frame.out_bytes[data_length + index];
        if ((row == 1 || row == 7) && input_good && sent != out_fcs)
          faults.push_back($sformatf("channel %0d row %0d frame would leave with a bad FCS",
                                     channel, row));
        if (row != 1 && row != 7 && sent == out_fcs)
          faults.push_back($sformatf("channel %0d row %0d stomp would leave a good FCS",
                                     channel, row));
      end

      result.row           = row;
      result.fcs_must_fail = row == 3;
      result.fcs_good      = out_fcs;
      result.fcs_lane      = data_length - base;
      rows_seen[row]++;

      point               = history[channel][$];
      point.ingress_cycle = cycle;
      point.frames        = point.frames + 1;
      point.corrected     = point.corrected + frame.changed;
      point.stomped       = point.stomped + (row >= 2 && row <= 6);
      history[channel].push_back(point);
      frame.in_frame = 0;
    endfunction

    function logic [31:0] count_now(int channel, counter_t counter);
      case (counter)
        COUNT_FRAMES:    return {8'h0, history[channel][$].frames};
        COUNT_CORRECTED: return {12'h0, history[channel][$].corrected};
        default:         return {12'h0, history[channel][$].stomped};
      endcase
    endfunction
  endclass

endpackage
