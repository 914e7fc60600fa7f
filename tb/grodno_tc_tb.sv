// =============================================================================
// grodno_tc_tb.sv  Grodno-TC self-checking top-level testbench
// =============================================================================

`timescale 1ns/1ps

module grodno_tc_tb;
  import gtc_model_pkg::*;

  // ---------------------------------------------------------------------------
  // Run settings
  // ---------------------------------------------------------------------------
  string test_name     = "workload";
  int    seed          = 1;
  real   clk_period_ns = 0.941;

  localparam real    PCLK_PERIOD_NS   = 10.0;
  localparam real    WATCHDOG_NS      = 40_000.0;
  localparam int     REPORT_LIMIT     = 40;
  localparam int     APB_TIMEOUT      = 400;
  localparam int     WAIT_LIMIT       = 256;
  localparam int     APB_RESET_GRACE  = 8;
  localparam int     ENABLE_MARGIN    = 60;
  localparam int     SHORT_RESET      = 8;
  localparam int     LIMIT_BUSY_FIRST = 260;
  localparam int     LIMIT_BUSY_LAST  = 275;

  typedef enum int {
    SOURCE_NONE,
    SOURCE_WORKLOAD,
    SOURCE_ONE_WORD,
    SOURCE_SOP_ONLY
  } source_t;

  typedef enum int {
    FCS_GOOD,
    FCS_BAD,
    FCS_INVERTED
  } fcs_mode_t;

  typedef struct {
    frame_kind_t kind;
    int          tags;
    bit          second_tpid;
    int          data_length;
    int          length_field;
    logic [15:0] ethertype;
    octet_t      message_byte;
    octet_t      version_byte;
    octet_t      ihl;
    logic [15:0] fragment;
    octet_t      protocol;
    logic [15:0] port;
    logic [63:0] correction;
    fcs_mode_t   fcs_mode;
  } frame_spec_t;

  typedef enum int {
    JUDGE_NONE,
    JUDGE_MAP,
    JUDGE_STARVED,
    JUDGE_IN_RESET
  } judge_t;

  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] value;
    judge_t      judge;
  } apb_request_t;

  typedef ingress_t words_t[$];
  typedef int       channels_t[$];
  typedef string    string_list_t[$];

  typedef struct {
    bit          done;
    bit          error;
    bit          aborted;
    logic [31:0] data;
    longint      entered;
    longint      entered_pclk;
    longint      ended;
    int          waits;
  } apb_result_t;

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------
  class frame_source;
    logic [63:0] random_state;
    logic [47:0] tod_second0;
    longint      tod_offset_ns;
    bit          recent_stamps;

    function new(string name, int seed);
      random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 17);
      for (int index = 0; index < name.len(); index++)
        random_state = (random_state << 5) ^ (random_state >> 59) ^ 64'(name[index]);
      void'(random32());
      tod_second0   = {16'(random32()), random32()};
      tod_offset_ns = 1_000_000_000 - random_range(500, 900);
      recent_stamps = 0;
    endfunction

    // Random numbers
    function logic [31:0] random32();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state[63:32] ^ random_state[31:0];
    endfunction

    function int random_range(int low, int high);
      return low + int'(random32() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return random_range(0, 99) < percent;
    endfunction

    function logic [255:0] random256();
      logic [255:0] value;
      for (int index = 0; index < 8; index++)
        value[32 * index +: 32] = random32();
      return value;
    endfunction

    // Time of day
    function void time_at(longint nanoseconds, output logic [47:0] seconds,
                          output logic [31:0] fraction);
      longint whole;
      longint rest;
      whole = nanoseconds / 1_000_000_000;
      rest  = nanoseconds % 1_000_000_000;
      if (rest < 0) begin
        rest  += 1_000_000_000;
        whole -= 1;
      end
      seconds  = tod_second0 + 48'(whole);
      fraction = 32'(rest);
    endfunction

    function void tod_at(longint cycle, output logic [47:0] seconds,
                         output logic [31:0] fraction);
      time_at(tod_offset_ns + cycle, seconds, fraction);
    endfunction

    // Words with long runs of equal bits, for carry chains
    function logic [31:0] extreme32();
      case (random_range(0, 7))
        0:       return 32'hFFFF_FFFF;
        1:       return 32'h0000_0000;
        2:       return 32'h8000_0000;
        3:       return 32'h7FFF_FFFF;
        4:       return 32'h0000_0001;
        5:       return 32'hFFFF_FFFF << random_range(1, 31);
        6:       return 32'hFFFF_FFFF >> random_range(1, 31);
        default: return 32'h1 << random_range(0, 31);
      endcase
    endfunction

    // Mostly a recent stamp, sometimes any value or an extreme one
    function logic [79:0] stamp_for(longint cycle);
      logic [47:0] seconds;
      logic [31:0] fraction;
      if (!recent_stamps && chance(6))
        return {16'(random32()), random32(), random32()};
      if (!recent_stamps && chance(4))
        return {16'(extreme32()), extreme32(), extreme32()};
      time_at(tod_offset_ns + cycle - random_range(0, 2_000_000), seconds, fraction);
      return {seconds, fraction};
    endfunction

    // Frames
    function logic [63:0] random_correction();
      logic [47:0] nanoseconds;
      case (random_range(0, 9))
        0:       nanoseconds = -48'(random_range(1, 1_000_000));
        1:       nanoseconds = {16'(random32()), random32()};
        default: nanoseconds = {16'(random32()), 1'b0, 31'(random32())};
      endcase
      return {nanoseconds, 16'(random32())};
    endfunction

    function frame_spec_t event_spec(frame_kind_t kind, int tags, int data_length);
      frame_spec_t spec;
      spec.kind         = kind;
      spec.tags         = tags;
      spec.second_tpid  = chance(50);
      spec.data_length  = data_length;
      spec.length_field = -1;
      spec.ethertype    = kind == KIND_L2 ? 16'h88F7 : kind == KIND_IPV4 ? 16'h0800 : 16'h86DD;
      spec.message_byte = {4'(random32()), 4'(random_range(0, 3))};
      spec.version_byte = {4'(random32()), 4'd2};
      spec.ihl          = 8'h45;
      spec.fragment     = {2'(random32()), 14'h0};
      spec.protocol     = 8'd17;
      spec.port         = chance(50) ? 16'd319 : 16'd320;
      spec.correction   = random_correction();
      spec.fcs_mode     = FCS_GOOD;
      return spec;
    endfunction

    // One condition of section 4.1 broken at a time
    function frame_spec_t non_event_spec(int variant, int data_length);
      frame_spec_t spec;
      spec = event_spec(variant % 2 ? KIND_IPV4 : KIND_L2, random_range(0, 2), data_length);
      case (variant)
        0, 1:  spec.message_byte[3:0] = 4'(random_range(4, 15));
        2, 3:  spec.version_byte[3:0] = chance(50) ? 4'd1 : 4'(random_range(3, 15));
        4: begin
          spec.kind = KIND_OTHER;
          case (random_range(0, 3))
            0:       spec.ethertype = 16'h86DD;
            1:       spec.ethertype = 16'h88F8;
            2:       spec.ethertype = 16'h9100;
            default: spec.ethertype = 16'hF788;
          endcase
        end
        5:     spec.ihl = chance(50) ? 8'h46 : 8'h55;
        7:     spec.fragment = 16'h2000;
        9:     spec.fragment = {3'b000, 13'(random_range(1, 8191))};
        11:    spec.protocol = 8'd6;
        13:    spec.port = chance(50) ? 16'd318 : 16'd321;
        14: begin
          spec.tags      = 2;
          spec.kind      = KIND_OTHER;
          spec.ethertype = 16'h8100;
        end
        15:    spec.port = 16'h3F01;
        default: spec.message_byte[3:0] = 4'(random_range(8, 15));
      endcase
      return spec;
    endfunction

    function void put16(ref octets_t bytes, input int offset, input logic [15:0] value);
      if (offset < bytes.size())
        bytes[offset] = value[15:8];
      if (offset + 1 < bytes.size())
        bytes[offset + 1] = value[7:0];
    endfunction

    function void put8(ref octets_t bytes, input int offset, input octet_t value);
      if (offset < bytes.size())
        bytes[offset] = value;
    endfunction

    function octets_t build_frame(frame_spec_t spec);
      octets_t     bytes;
      int          length;
      int          ptp;
      int          ip;
      logic [31:0] fcs;

      length = spec.data_length;
      for (int index = 0; index < length; index++)
        bytes.push_back(8'(random32()));

      // Ethernet and tags
      put16(bytes, 0, 16'h011B);
      for (int tag = 0; tag < spec.tags; tag++)
        put16(bytes, 12 + 4 * tag, (tag == 1 && spec.second_tpid) ? 16'h88A8 : 16'h8100);
      put16(bytes, 12 + 4 * spec.tags, spec.ethertype);

      // IPv4 and UDP
      ip  = 14 + 4 * spec.tags;
      ptp = spec.kind == KIND_IPV4 ? ip + 28 : ip;
      if (spec.kind == KIND_IPV4) begin
        put8(bytes, ip, spec.ihl);
        put16(bytes, ip + 2, spec.length_field >= 0 ? 16'(spec.length_field) : 16'(length - ip));
        put16(bytes, ip + 6, spec.fragment);
        put8(bytes, ip + 9, spec.protocol);
        put16(bytes, ip + 22, spec.port);
        put16(bytes, ip + 24, 16'(length - ip - 20));
      end

      // PTP header
      if (spec.kind != KIND_OTHER) begin
        put8(bytes, ptp, spec.message_byte);
        put8(bytes, ptp + 1, spec.version_byte);
        if (spec.kind == KIND_L2)
          put16(bytes, ptp + 2,
                spec.length_field >= 0 ? 16'(spec.length_field) : 16'(length - ptp));
        else
          put16(bytes, ptp + 2, 16'(length - ptp));
        for (int index = 0; index < 8; index++)
          put8(bytes, ptp + 8 + index, spec.correction[63 - 8 * index -: 8]);
      end

      // FCS
      fcs = fcs_of(bytes, length);
      case (spec.fcs_mode)
        FCS_BAD:      fcs ^= 32'h1 << random_range(0, 31);
        FCS_INVERTED: fcs = ~fcs;
        default:      ;
      endcase
      for (int index = 0; index < 4; index++)
        bytes.push_back(fcs_byte(fcs, index));
      return bytes;
    endfunction

    // Words of a frame, with junk in empty lanes
    function words_t frame_words(int channel, octets_t bytes, logic [79:0] ts);
      words_t words;
      int     count;
      count = (bytes.size() + WORD_BYTES - 1) / WORD_BYTES;
      for (int word_index = 0; word_index < count; word_index++) begin
        ingress_t word;
        word.valid   = 1;
        word.channel = 7'(channel);
        word.sop     = word_index == 0;
        word.eop     = word_index == count - 1;
        word.empty   = word.eop ? 5'(WORD_BYTES * count - bytes.size()) : 5'd0;
        word.error   = chance(5);
        word.data    = random256();
        word.ts      = word.sop ? ts : {16'(random32()), random32(), random32()};
        for (int lane = 0; lane < WORD_BYTES; lane++)
          if (WORD_BYTES * word_index + lane < bytes.size())
            word.data = lane_set(word.data, lane, bytes[WORD_BYTES * word_index + lane]);
        words.push_back(word);
      end
      return words;
    endfunction

    function ingress_t idle_word();
      ingress_t word;
      word.valid   = 0;
      word.channel = 7'(random32());
      word.sop     = 1'(random32());
      word.eop     = 1'(random32());
      word.empty   = 5'(random32());
      word.error   = 1'(random32());
      word.data    = random256();
      word.ts      = {16'(random32()), random32(), random32()};
      return word;
    endfunction

    function frame_spec_t workload_spec(bit events);
      frame_spec_t spec;
      int          length;
      length = chance(20) ? random_range(60, 100) : random_range(64, 250);
      if (events && chance(60)) begin
        spec = event_spec(chance(50) ? KIND_L2 : KIND_IPV4, random_range(0, 2), length);
        if (chance(10))
          spec.length_field = random_range(30, length);
      end
      else begin
        spec = non_event_spec(random_range(0, 15), length);
      end
      case (random_range(0, 19))
        0:       spec.fcs_mode = FCS_BAD;
        1:       spec.fcs_mode = FCS_INVERTED;
        default: spec.fcs_mode = FCS_GOOD;
      endcase
      return spec;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  logic         clk          = 1'b0;
  logic         rst_n        = 1'b0;
  logic         in_valid     = 1'b0;
  logic [6:0]   in_channel   = '0;
  logic         in_sop       = 1'b0;
  logic         in_eop       = 1'b0;
  logic [4:0]   in_empty     = '0;
  logic         in_error     = 1'b0;
  logic [255:0] in_data      = '0;
  logic [79:0]  in_ts        = '0;
  logic [47:0]  tod_sec      = '0;
  logic [31:0]  tod_nsec     = '0;
  logic         out_valid;
  logic [6:0]   out_channel;
  logic         out_sop;
  logic         out_eop;
  logic [4:0]   out_empty;
  logic         out_error;
  logic [255:0] out_data;
  logic         pclk         = 1'b0;
  logic         presetn      = 1'b0;
  logic [11:0]  apb_paddr    = '0;
  logic         apb_psel     = 1'b0;
  logic         apb_penable  = 1'b0;
  logic         apb_pwrite   = 1'b0;
  logic [31:0]  apb_pwdata   = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en      = 1'b0;
  logic         scan_mode    = 1'b0;
  logic [15:0]  scan_in      = '0;
  logic [15:0]  scan_out;

  grodno_tc dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (in_valid),
    .in_channel  (in_channel),
    .in_sop      (in_sop),
    .in_eop      (in_eop),
    .in_empty    (in_empty),
    .in_error    (in_error),
    .in_data     (in_data),
    .in_ts       (in_ts),
    .tod_sec     (tod_sec),
    .tod_nsec    (tod_nsec),
    .out_valid   (out_valid),
    .out_channel (out_channel),
    .out_sop     (out_sop),
    .out_eop     (out_eop),
    .out_empty   (out_empty),
    .out_error   (out_error),
    .out_data    (out_data),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------------------
  tc_model         model;
  frame_source     gen;
  longint          cyc            = 0;
  longint          pcyc           = 0;
  int              errors         = 0;

  // ingress
  ingress_t        ingress_queue [$];
  ingress_t        pending       [CHANNELS][$];
  ingress_t        live          [CHANNELS][$];
  source_t         source         = SOURCE_NONE;
  bit              events_on      = 0;
  bit              event_channel [CHANNELS];
  int              flood_channels [$];
  longint          last_valid_cycle = -100;
  longint          words_accepted = 0;

  // core reset sequencing, applied by the driver
  int              core_reset_request = 0;
  int              core_reset_left    = 0;
  int              core_release_left  = 0;
  bit              core_active        = 0;
  longint          core_release_pcyc  = 0;

  // egress checking
  egress_t         expected [longint];
  bit              egress_checking  = 0;
  longint          probe_cycle      = -1;
  int              latency_measured = -1;
  longint          words_seen       = 0;
  longint          first_out_cycle  = -1;
  longint          last_out_cycle   = -1;
  int              row_checked [8];

  // APB master and checking
  apb_request_t    apb_requests [$];
  apb_result_t     apb_results  [int];
  int              apb_issued       = 0;
  int              apb_completed    = 0;
  bit              apb_chained      = 0;
  bit              apb_checking     = 0;
  bit              scan_window      = 0;

  // ---------------------------------------------------------------------------
  // Reporting
  // ---------------------------------------------------------------------------
  function automatic void fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("MISMATCH %s", message);
  endfunction

  function automatic void finish_run();
    foreach (model.faults[index])
      fail($sformatf("bench: %s", model.faults[index]));
    if (latency_measured < 0)
      fail("latency: no egress word was seen after a reset");
    $display("ROWS unchanged-good %0d unchanged-bad %0d short %0d changed-bad %0d carry %0d late-fcs %0d changed-good %0d",
             row_checked[1], row_checked[2], row_checked[3], row_checked[4],
             row_checked[5], row_checked[6], row_checked[7]);
    $display("WORDS accepted %0d checked %0d changed %0d early %0d in %0d cycles", words_accepted,
             words_seen, model.changed_seen, model.early_seen, cyc);
    $display("FIGURE latency_cycles %0d", latency_measured);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks and cycle counts
  // ---------------------------------------------------------------------------
  initial begin
    realtime high_time;
    realtime low_time;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    high_time = $rtoi(clk_period_ns * 500.0) / 1000.0;
    low_time  = clk_period_ns - high_time;
    forever begin
      #(low_time) clk = 1'b1;
      #(high_time) clk = 1'b0;
    end
  end

  initial begin
    #2.3;
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  always @(posedge clk)
    cyc++;

  always @(posedge pclk)
    pcyc++;

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // Frame into the channel's pending words
  function automatic void add_frame(int channel, frame_spec_t spec);
    logic [79:0] stamp;
    stamp            = gen.stamp_for(cyc + ingress_queue.size() + 40);
    pending[channel] = {pending[channel], gen.frame_words(channel, gen.build_frame(spec), stamp)};
  endfunction

  // Pending words of all channels in random order, with some idle cycles
  function automatic void schedule(int idle_percent);
    int ready [$];
    forever begin
      ready.delete();
      for (int channel = 0; channel < CHANNELS; channel++)
        if (pending[channel].size() > 0)
          ready.push_back(channel);
      if (ready.size() == 0)
        break;
      if (gen.chance(idle_percent)) begin
        ingress_queue.push_back(gen.idle_word());
      end
      else begin
        int channel;
        channel = ready[gen.random_range(0, ready.size() - 1)];
        ingress_queue.push_back(pending[channel].pop_front());
      end
    end
  endfunction

  // Words of a list of channels in turn, one channel each cycle
  function automatic void schedule_round(int channels [$]);
    bit any;
    do begin
      any = 0;
      foreach (channels[index]) begin
        if (pending[channels[index]].size() > 0) begin
          ingress_queue.push_back(pending[channels[index]].pop_front());
          any = 1;
        end
        else begin
          ingress_queue.push_back(gen.idle_word());
        end
      end
    end while (any);
  endfunction

  // ---------------------------------------------------------------------------
  // Continuous sources
  // ---------------------------------------------------------------------------
  function automatic ingress_t source_word();
    int       channel;
    words_t   words;
    case (source)
      SOURCE_WORKLOAD: begin
        channel = gen.random_range(0, CHANNELS - 1);
        if (live[channel].size() == 0) begin
          frame_spec_t spec;
          spec = gen.workload_spec(events_on && event_channel[channel]);
          live[channel] = gen.frame_words(channel, gen.build_frame(spec), gen.stamp_for(cyc));
        end
        return live[channel].pop_front();
      end
      SOURCE_ONE_WORD: begin
        frame_spec_t spec;
        channel = flood_channels[gen.random_range(0, flood_channels.size() - 1)];
        spec = gen.chance(30) ? gen.event_spec(KIND_L2, 0, gen.random_range(12, 28)) :
                            gen.non_event_spec(4, gen.random_range(12, 28));
        spec.fcs_mode = gen.chance(25) ? FCS_BAD : FCS_GOOD;
        words = gen.frame_words(channel, gen.build_frame(spec), gen.stamp_for(cyc));
        return words[0];
      end
      SOURCE_SOP_ONLY: begin
        frame_spec_t spec;
        channel = flood_channels[gen.random_range(0, flood_channels.size() - 1)];
        spec = gen.non_event_spec(4, gen.random_range(40, 200));
        words = gen.frame_words(channel, gen.build_frame(spec), gen.stamp_for(cyc));
        return words[0];
      end
      default: return gen.idle_word();
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Egress check
  // ---------------------------------------------------------------------------
  function automatic string describe_egress();
    return $sformatf("valid %b channel %0d sop %b eop %b empty %0d error %b data %h",
                     out_valid, out_channel, out_sop, out_eop, out_empty, out_error, out_data);
  endfunction

  function automatic void check_egress();
    egress_t      want;
    bit           zero;
    logic [255:0] difference;

    want = '{default: '0};
    if (expected.exists(cyc)) begin
      want = expected[cyc];
      expected.delete(cyc);
    end
    if (!egress_checking)
      return;

    zero = !out_valid && out_channel == '0 && !out_sop && !out_eop && out_empty == '0 &&
           !out_error && out_data == '0;
    if (want.either_zero && zero)
      return;

    if (out_valid) begin
      if (probe_cycle >= 0 && cyc > probe_cycle) begin
        if (latency_measured < 0)
          latency_measured = int'(cyc - probe_cycle);
        else if (latency_measured != int'(cyc - probe_cycle))
          fail($sformatf("cycle %0d: latency %0d after a reset, %0d before", cyc,
                         cyc - probe_cycle, latency_measured));
        probe_cycle = -1;
      end
      words_seen++;
      if (first_out_cycle < 0)
        first_out_cycle = cyc;
      last_out_cycle = cyc;
    end

    if (!want.valid) begin
      if (!zero)
        fail($sformatf("cycle %0d: egress must be all zero, seen %s", cyc, describe_egress()));
      return;
    end
    if (!out_valid) begin
      fail($sformatf("cycle %0d: channel %0d word missing (sop %b eop %b), egress idle",
                     cyc, want.channel, want.sop, want.eop));
      return;
    end
    if (out_channel != want.channel || out_sop != want.sop || out_eop != want.eop ||
        out_empty != want.empty || out_error != want.error)
      fail($sformatf("cycle %0d: control expected channel %0d sop %b eop %b empty %0d error %b, seen %s",
                     cyc, want.channel, want.sop, want.eop, want.empty, want.error,
                     describe_egress()));

    difference = (out_data ^ want.data) & want.care;
    if (difference != '0) begin
      string lanes;
      lanes = "";
      for (int lane = 0; lane < WORD_BYTES; lane++)
        if (lane_of(difference, lane) != 8'h00)
          lanes = {lanes, $sformatf(" %0d:%h/%h", lane, lane_of(want.data, lane),
                                    lane_of(out_data, lane))};
      fail($sformatf("cycle %0d: channel %0d %s row %0d lanes expected/seen%s", cyc, want.channel,
                     want.eop ? "EOP" : want.sop ? "SOP" : "mid", want.row, lanes));
    end

    if (want.fcs_must_fail) begin
      logic [31:0] sent;
      for (int index = 0; index < 4; index++)
        sent[8 * index +: 8] = want.fcs_lane + index >= 0 ?
                               lane_of(out_data, want.fcs_lane + index) :
                               want.fcs_left[8 * index +: 8];
      if (sent == want.fcs_good)
        fail($sformatf("cycle %0d: channel %0d frame of row 3 left with a good FCS %h", cyc,
                       want.channel, sent));
    end
    if (want.eop)
      row_checked[want.row]++;
  endfunction

  // ---------------------------------------------------------------------------
  // Core reset sequencing
  // ---------------------------------------------------------------------------
  // The reset acts within three cycles, so an expected word there may also
  // be all zero, and nothing is expected after that.
  function automatic void reset_step();
    if (core_reset_request > 0) begin
      longint cycles [$];
      rst_n              = 1'b0;
      core_active        = 0;
      core_reset_left    = core_reset_request;
      core_reset_request = 0;
      probe_cycle        = -1;
      model.core_reset();
      foreach (expected[cycle])
        cycles.push_back(cycle);
      foreach (cycles[index]) begin
        if (cycles[index] <= cyc + 3)
          expected[cycles[index]].either_zero = 1;
        else
          expected.delete(cycles[index]);
      end
    end
    else if (core_reset_left > 0) begin
      core_reset_left--;
      if (core_reset_left == 0) begin
        rst_n             = 1'b1;
        core_release_left = 4;
        core_release_pcyc = pcyc;
      end
    end
    else if (core_release_left > 0) begin
      core_release_left--;
      if (core_release_left == 0) begin
        core_active = 1;
        probe_cycle = -2;
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Ingress driver
  // ---------------------------------------------------------------------------
  function automatic void drive_ingress();
    ingress_t    word;
    logic [47:0] seconds;
    logic [31:0] fraction;

    if (core_release_left > 0)
      word = gen.idle_word();
    else if (ingress_queue.size() > 0)
      word = ingress_queue.pop_front();
    else if (source != SOURCE_NONE)
      word = source_word();
    else
      word = gen.idle_word();

    in_valid   = word.valid;
    in_channel = word.channel;
    in_sop     = word.sop;
    in_eop     = word.eop;
    in_empty   = word.empty;
    in_error   = word.error;
    in_data    = word.data;
    in_ts      = word.ts;
    gen.tod_at(cyc, seconds, fraction);
    tod_sec  = seconds;
    tod_nsec = fraction;

    if (word.valid)
      last_valid_cycle = cyc;
    if (word.valid && core_active) begin
      egress_t result;
      gen.tod_at(cyc + 3, seconds, fraction);
      result = model.accept(word, seconds, fraction, cyc);
      if (result.valid) begin
        expected[cyc + LATENCY_CYCLES] = result;
        words_accepted++;
        if (probe_cycle == -2)
          probe_cycle = cyc;
      end
      if (model.top_patch)
        patch_top_bytes(model.top_patch_cycle + LATENCY_CYCLES, model.top_patch_value);
    end
  endfunction

  // Bytes 30 and 31 of a two-tag SOP word that has not left yet
  function automatic void patch_top_bytes(longint cycle, logic [15:0] value);
    if (!expected.exists(cycle)) begin
      fail($sformatf("bench: no SOP word expected in cycle %0d for its top correction bytes", cycle));
      return;
    end
    expected[cycle].data = lane_set(lane_set(expected[cycle].data, 30, value[15:8]), 31, value[7:0]);
  endfunction

  always @(negedge clk) begin
    check_egress();
    reset_step();
    drive_ingress();
  end

  // ---------------------------------------------------------------------------
  // Clock-domain waits
  // ---------------------------------------------------------------------------
  task automatic clk_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic pclk_cycles(int count);
    repeat (count) begin
      @(posedge pclk);
      #1;
    end
  endtask

  // Ingress has drained and every channel has been idle long enough to read exactly
  task automatic wait_quiet();
    wait (ingress_queue.size() == 0 && source == SOURCE_NONE);
    while (cyc - last_valid_cycle < 16 + LATENCY_CYCLES)
      @(negedge clk);
  endtask

  task automatic wait_drained();
    wait (ingress_queue.size() == 0);
  endtask

  // ---------------------------------------------------------------------------
  // APB master
  // ---------------------------------------------------------------------------
  function automatic void judge_map(apb_request_t request, apb_result_t result);
    register_t   kind;
    bit          exact;
    logic [31:0] value;
    string       allowed;
    kind = register_of(request.address);
    if (request.write) begin
      if (result.error == is_writable(kind))
        fail($sformatf("APB write %h: pslverr %b, expected %b", request.address, result.error,
                       !is_writable(kind)));
      if (!result.error)
        model.register_write(request.address, request.value);
      return;
    end
    if (result.error != (kind == REG_UNMAPPED)) begin
      fail($sformatf("APB read %h: pslverr %b, expected %b", request.address, result.error,
                     kind == REG_UNMAPPED));
      return;
    end
    if (result.error)
      return;
    if (model.write_open && request.address == model.open_address) begin
      if (!model.read_settles(request.address, result.data, value))
        fail($sformatf("APB read %h returned %h, expected %h or %h", request.address, result.data,
                       value, model.open_value));
      return;
    end
    value = model.register_value(request.address, exact);
    if (kind == REG_FRAMES || kind == REG_CORRECTED || kind == REG_STOMPED) begin
      counter_t counter;
      counter = kind == REG_FRAMES ? COUNT_FRAMES : kind == REG_CORRECTED ? COUNT_CORRECTED :
                COUNT_STOMPED;
      if (!model.counter_allowed(channel_of_address(request.address), counter, result.data,
                                 result.entered, result.ended, allowed))
        fail($sformatf("APB read %h (channel %0d %s) returned %0d, allowed%s", request.address,
                       channel_of_address(request.address), counter.name(), result.data, allowed));
    end
    else if (exact && result.data != value) begin
      fail($sformatf("APB read %h returned %h, expected %h", request.address, result.data, value));
    end
  endfunction

  function automatic void judge_transfer(apb_request_t request, apb_result_t result);
    string name;
    name = $sformatf("APB %s %h", request.write ? "write" : "read", request.address);
    if (!result.done)
      return;
    case (request.judge)
      JUDGE_MAP:
        judge_map(request, result);
      JUDGE_STARVED: begin
        if (!result.error)
          fail($sformatf("%s completed although its memory was busy in every cycle", name));
        else if (result.ended - result.entered < WAIT_LIMIT)
          fail($sformatf("%s ended with an error after %0d core cycles, before the wait limit",
                         name, result.ended - result.entered));
      end
      JUDGE_IN_RESET: begin
        if (!result.error || result.waits != 0)
          fail($sformatf("%s during core reset: pslverr %b after %0d wait cycles, expected an error in the first access cycle",
                         name, result.error, result.waits));
        if (rst_n)
          fail($sformatf("bench: %s meant for core reset ended after rst_n rose", name));
      end
      default: ;
    endcase
  endfunction

  // Inputs change 1 ns after the rising edge of pclk and outputs are sampled
  // 1 ns before the next one.
  initial begin
    forever begin
      apb_request_t request;
      apb_result_t  result;
      if (!apb_chained) begin
        wait (apb_requests.size() > 0);
        @(posedge pclk);
        #1;
      end
      request = apb_requests[0];
      result  = '{default: '0};

      // Bits of EVENT_EN that this write changes are open until it is judged
      if (request.write && request.address == 12'h010)
        model.event_en_open = model.event_en ^ request.value[3:0];

      apb_psel       = 1'b1;
      apb_penable    = 1'b0;
      apb_pwrite     = request.write;
      apb_paddr      = request.address;
      apb_pwdata     = request.write ? request.value : gen.random32();
      result.entered      = cyc;
      result.entered_pclk = pcyc;
      @(posedge pclk);
      #1;
      apb_penable = 1'b1;
      forever begin
        #8;
        if (!presetn) begin
          result.aborted = 1;
          break;
        end
        if (apb_pready) begin
          result.done  = 1;
          result.error = apb_pslverr;
          result.data  = apb_prdata;
          result.ended = cyc + 2;
          break;
        end
        result.waits++;
        if (result.waits > APB_TIMEOUT) begin
          fail($sformatf("APB %s %h: no apb_pready after %0d access cycles",
                         request.write ? "write" : "read", request.address, result.waits));
          result.aborted = 1;
          break;
        end
        @(posedge pclk);
        #1;
      end

      // A queued request starts in the cycle after the ending one
      @(posedge pclk);
      #1;
      judge_transfer(request, result);
      if (request.write && request.address == 12'h010 && result.done && result.error)
        model.event_en_open = '0;
      void'(apb_requests.pop_front());
      apb_results[apb_completed] = result;
      apb_completed++;
      apb_chained = apb_requests.size() > 0 && presetn;
      if (!apb_chained) begin
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite  = 1'(gen.random32());
        apb_paddr   = 12'(gen.random32());
        apb_pwdata  = gen.random32();
      end
    end
  end

  task automatic apb_call(bit write, logic [11:0] address, logic [31:0] value, judge_t judge,
                          output apb_result_t result);
    int ticket;
    ticket = apb_issued;
    apb_issued++;
    apb_requests.push_back('{write: write, address: address, value: value, judge: judge});
    wait (apb_completed > ticket);
    result = apb_results[ticket];
    apb_results.delete(ticket);
  endtask

  // Outside the cycle that ends a transfer the slave outputs are zero
  initial begin
    forever begin
      @(posedge pclk);
      #9;
      if (apb_checking && !scan_window) begin
        if (apb_psel && apb_penable && apb_pready) begin
          if (apb_pslverr && !apb_pwrite && apb_prdata != '0)
            fail($sformatf("APB read of %h ended with an error and data %h", apb_paddr, apb_prdata));
        end
        else if (apb_pready || apb_pslverr || apb_prdata != '0) begin
          fail($sformatf("APB outputs outside an ending cycle: pready %b pslverr %b prdata %h (psel %b penable %b)",
                         apb_pready, apb_pslverr, apb_prdata, apb_psel, apb_penable));
        end
      end
    end
  end

  // Queued without waiting, so that transfers follow each other directly
  function automatic void apb_post(bit write, logic [11:0] address, logic [31:0] value);
    apb_issued++;
    apb_requests.push_back('{write: write, address: address, value: value, judge: JUDGE_MAP});
  endfunction

  task automatic apb_drain();
    wait (apb_completed == apb_issued);
  endtask

  task automatic register_write(logic [11:0] address, logic [31:0] value);
    apb_result_t result;
    apb_call(1, address, value, JUDGE_MAP, result);
  endtask

  task automatic register_read(logic [11:0] address);
    apb_result_t result;
    apb_call(0, address, 0, JUDGE_MAP, result);
  endtask

  function automatic logic [11:0] counter_address(int channel, counter_t counter);
    return 12'h800 + 12'(16 * channel) + 12'(4 * int'(counter));
  endfunction

  function automatic logic [11:0] mapper_address(int channel);
    return 12'h400 + 12'(4 * channel);
  endfunction

  task automatic read_counters(int channel);
    register_read(counter_address(channel, COUNT_FRAMES));
    register_read(counter_address(channel, COUNT_CORRECTED));
    register_read(counter_address(channel, COUNT_STOMPED));
  endtask

  // A waited access that must end with an error after the wait limit, and change nothing
  task automatic starved_access(bit write, logic [11:0] address, logic [31:0] value);
    apb_result_t result;
    apb_call(write, address, value, JUDGE_STARVED, result);
  endtask

  // Mapper constants, latency and enable, with event traffic held off meanwhile
  task automatic configure(int channels [$], logic [31:0] latency, bit wide = 1);
    events_on = 0;
    register_write(12'h008, latency);
    foreach (channels[index]) begin
      logic [31:0] constant;
      case (wide ? gen.random_range(0, 3) : 4)
        0, 1:    constant = gen.random32();
        2:       constant = gen.extreme32();
        3:       constant = gen.random32() & 32'h00FF_FFFF;
        default: constant = gen.random32() & 32'h0000_0FFF;
      endcase
      register_write(mapper_address(channels[index]), constant);
      event_channel[channels[index]] = 1;
    end
    register_write(12'h004, 32'h1);
    clk_cycles(16);
    events_on = 1;
  endtask

  function automatic channels_t pick_channels(int count);
    channels_t channels;
    while (channels.size() < count) begin
      int channel;
      channel = gen.random_range(0, CHANNELS - 1);
      if (!(channel inside {channels}))
        channels.push_back(channel);
    end
    return channels;
  endfunction

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  task automatic core_reset(int cycles);
    core_reset_request = cycles;
    wait (core_reset_left > 0);
  endtask

  // presetn acts within three pclk cycles, so outputs are judged from then on
  task automatic apb_reset_assert();
    @(posedge pclk);
    #1;
    presetn      = 1'b0;
    apb_checking = 0;
    pclk_cycles(3);
    apb_checking = 1;
  endtask

  // Returns just after the release, so a following transfer has its setup
  // phase in the first cycle after it
  task automatic apb_reset_release();
    @(posedge pclk);
    #1;
    presetn = 1'b1;
  endtask


  // An access in the first pclk cycle after rst_n rises. The core counts as
  // in reset for up to eight pclk cycles more, so a transfer that starts there
  // may end with an error and is repeated.
  task automatic access_after_core_reset(bit write, logic [11:0] address, logic [31:0] value);
    apb_result_t result;
    wait (rst_n);
    forever begin
      apb_call(write, address, value, JUDGE_NONE, result);
      if (!result.done)
        return;
      if (!result.error)
        break;
      if (result.entered_pclk - core_release_pcyc > APB_RESET_GRACE) begin
        fail($sformatf("APB %s %h starting %0d pclk cycles after rst_n rose ended with an error",
                       write ? "write" : "read", address, result.entered_pclk - core_release_pcyc));
        return;
      end
    end
    if (write) begin
      model.register_write(address, value);
    end
    else begin
      bit          exact;
      logic [31:0] want;
      want = model.register_value(address, exact);
      if (exact && result.data != want)
        fail($sformatf("APB read %h after rst_n returned %h, expected %h", address, result.data, want));
    end
  endtask

  // An access that starts while the core is in reset ends at once with an error
  task automatic access_in_core_reset(bit write, logic [11:0] address, logic [31:0] value);
    apb_result_t result;
    apb_call(write, address, value, JUDGE_IN_RESET, result);
  endtask

  // A write pending while rst_n is low for less than one pclk period. The
  // write ends normally only if it was performed before the reset, which
  // clears LATENCY_NS but keeps a mapper constant. An error leaves no effect.
  task automatic short_reset_write(logic [11:0] address, int delay);
    apb_result_t result;
    logic [31:0] held;
    logic [31:0] value;
    logic [31:0] want;
    longint      fell;
    bit          exact;

    held   = model.register_value(address, exact);
    value  = held ^ (gen.random32() | 32'h1);
    fork
      apb_call(1, address, value, JUDGE_NONE, result);
      begin
        wait (apb_psel && apb_pwrite && apb_paddr == address);
        if (delay > 0)
          pclk_cycles(delay);
        core_reset(SHORT_RESET);
        fell = cyc;
      end
    join
    $display("NOTE write %h with rst_n low %0d cycles from pclk cycle %0d of the transfer: done %b pslverr %b after %0d wait cycles, ended %0d cycles after rst_n fell",
             address, SHORT_RESET, delay, result.done, result.error, result.waits,
             result.ended - fell);
    if (!result.done) begin
      fail($sformatf("APB write %h across a short rst_n did not end", address));
      return;
    end
    if (result.ended <= fell)
      fail($sformatf("bench: APB write %h ended before the short rst_n fell", address));
    if (!result.error && register_of(address) == REG_MAPPER)
      model.register_write(address, value);

    // Value after the reset, then the register in normal use
    wait (rst_n);
    pclk_cycles(APB_RESET_GRACE + 1);
    apb_call(0, address, 0, JUDGE_NONE, result);
    want = model.register_value(address, exact);
    if (!result.done || result.error || result.data != want)
      fail($sformatf("APB read %h after a short rst_n: pslverr %b data %h, expected %h (written %h, held %h)",
                     address, result.error, result.data, want, value, held));
    register_write(address, gen.random32());
    register_read(address);
  endtask

  // ---------------------------------------------------------------------------
  // Frame sets
  // ---------------------------------------------------------------------------
  function automatic frame_kind_t kind_for(int index);
    return index < 3 ? KIND_L2 : KIND_IPV4;
  endfunction

  // An event frame of kind index mod 6 and a random length
  function automatic void add_event(int channel, int index, int shortest, int longest);
    add_frame(channel, gen.event_spec(kind_for(index % 6), index % 3,
                                      gen.random_range(shortest, longest)));
  endfunction

  // Every kind at every frame length, good and bad FCS
  function automatic void sweep_frames(int channels [$], int first_length, int last_length);
    for (int length = first_length; length <= last_length; length++)
      for (int kind = 0; kind < 6; kind++)
        for (int bad = 0; bad < 2; bad++) begin
          frame_spec_t spec;
          spec = gen.event_spec(kind_for(kind), kind % 3, length - 4);
          spec.fcs_mode = bad ? (gen.chance(30) ? FCS_INVERTED : FCS_BAD) : FCS_GOOD;
          add_frame(channels[gen.random_range(0, channels.size() - 1)], spec);
        end
  endfunction

  // Every end shift of the regenerate state, from the data length against the
  // predicted length (lane n of the first FCS byte, negative when it
  // straddles, less the predicted lane q)
  function automatic void shift_frames(int channels [$]);
    for (int shift = -34; shift <= 28; shift++) begin
      int          lanes [$];
      int          lane;
      int          kind;
      int          predicted;
      int          data_length;
      frame_spec_t spec;
      for (int first = -3; first <= 28; first++)
        if (first - shift >= 0 && first - shift < WORD_BYTES)
          lanes.push_back(first);
      lane        = lanes[gen.random_range(0, lanes.size() - 1)];
      kind        = gen.random_range(0, 5);
      predicted   = 64 + lane - shift + WORD_BYTES * gen.random_range(0, 1);
      data_length = predicted + (lane + WORD_BYTES - predicted % WORD_BYTES) % WORD_BYTES +
                    WORD_BYTES * gen.random_range(0, 1);
      spec = sized_spec(kind_for(kind), kind % 3, data_length, predicted);
      spec.fcs_mode = gen.chance(20) ? FCS_BAD : FCS_GOOD;
      add_frame(channels[gen.random_range(0, channels.size() - 1)], spec);
    end
  endfunction

  // Every variant of a frame that is not a candidate
  function automatic void non_event_frames(int count);
    for (int index = 0; index < count; index++) begin
      frame_spec_t spec;
      spec = gen.non_event_spec(index % 16, gen.random_range(56, 120));
      spec.fcs_mode = gen.chance(20) ? FCS_BAD : FCS_GOOD;
      add_frame(gen.random_range(0, CHANNELS - 1), spec);
    end
  endfunction

  function automatic frame_spec_t sized_spec(frame_kind_t kind, int tags, int data_length,
                                             int predicted);
    frame_spec_t spec;
    spec = gen.event_spec(kind, tags, data_length);
    spec.length_field = predicted - 14 - 4 * tags;
    return spec;
  endfunction

  // Padding, bridge tags, short ends, early FCS bytes and carries
  function automatic void special_frames(int channels [$]);
    frame_spec_t spec;
    int          channel;
    words_t      words;

    // Sync with messageLength 44 after one bridge tag (66 and 68 bytes) and two (70 and 72)
    for (int index = 0; index < 2; index++) begin
      spec = sized_spec(KIND_L2, 1, (index ? 68 : 66) - 4, 62);
      add_frame(channels[index], spec);
      spec.fcs_mode = FCS_BAD;
      add_frame(channels[index + 2], spec);
    end
    for (int index = 0; index < 2; index++) begin
      spec = sized_spec(KIND_L2, 2, (index ? 72 : 70) - 4, 66);
      add_frame(channels[index], spec);
      spec.fcs_mode = FCS_INVERTED;
      add_frame(channels[index + 2], spec);
    end
    for (int tags = 0; tags < 3; tags++) begin
      spec = sized_spec(KIND_L2, tags, 60, 14 + 4 * tags + 36);
      add_frame(channels[tags], spec);
    end

    // Frames that end before the predicted end
    add_frame(channels[0], sized_spec(KIND_L2, 0, 60, 74));
    add_frame(channels[1], sized_spec(KIND_L2, 1, 93, 95));
    add_frame(channels[2], sized_spec(KIND_IPV4, 0, 90, 94));
    add_frame(channels[3], sized_spec(KIND_IPV4, 2, 80, 126));
    add_frame(channels[0], sized_spec(KIND_L2, 2, 92, 93));

    // Predicted FCS straddling two words, as predicted, bad, and longer than predicted
    for (int kind = 0; kind < 6; kind++)
      for (int predicted = 93; predicted <= 95; predicted++) begin
        add_frame(channels[kind % 4], sized_spec(kind_for(kind), kind % 3, predicted, predicted));
        spec = sized_spec(kind_for(kind), kind % 3, predicted, predicted);
        spec.fcs_mode = FCS_BAD;
        add_frame(channels[(kind + 1) % 4], spec);
        spec = sized_spec(kind_for(kind), kind % 3, predicted + gen.random_range(1, 4), predicted);
        add_frame(channels[(kind + 2) % 4], spec);
        spec = sized_spec(kind_for(kind), kind % 3, predicted + gen.random_range(5, 40), predicted);
        add_frame(channels[(kind + 3) % 4], spec);
      end
    for (int length = 61; length <= 64; length++)
      add_frame(channels[length % 4], sized_spec(KIND_L2, 0, length, 60));
    add_frame(channels[1], sized_spec(KIND_L2, 0, 124, 61));
    add_frame(channels[2], sized_spec(KIND_L2, 1, 120, 62));

    // Corrections with two tags that do and do not carry into the top 16 bits
    spec = gen.event_spec(KIND_L2, 2, 80);
    spec.correction = {48'hFFFF_FFFF_FF9C, 16'h8000};
    add_frame(channels[0], spec);
    spec.correction = {48'h0000_FFFF_FFF0, 16'h0001};
    add_frame(channels[1], spec);
    spec.correction = {48'hFFFF_8000_0000, 16'h0000};
    add_frame(channels[2], spec);
    spec.correction = {48'h7FFF_FFFF_FF00, 16'hFFFF};
    add_frame(channels[3], spec);
    spec = gen.event_spec(KIND_IPV4, 2, 90);
    spec.correction = {48'hFFFF_FFFF_FF9C, 16'h0000};
    add_frame(channels[3], spec);

    // A TPID at offset 16 with no tag at 12 is the messageLength, not a second tag
    add_frame(channels[1], sized_spec(KIND_L2, 0, 90, 14 + 16'h8100));
    add_frame(channels[2], sized_spec(KIND_L2, 0, 90, 14 + 16'h88A8));

    // Upstream stomps, changed and unchanged
    for (int kind = 0; kind < 6; kind++) begin
      spec = gen.event_spec(kind_for(kind), kind % 3, gen.random_range(60, 140));
      spec.fcs_mode = FCS_INVERTED;
      add_frame(channels[kind % 4], spec);
    end
    spec = gen.non_event_spec(0, 70);
    spec.fcs_mode = FCS_INVERTED;
    add_frame(channels[2], spec);

    // Candidates left unchanged: rewrite word is the EOP word, or the prediction ends too early
    add_frame(channels[0], gen.event_spec(KIND_L2, 0, 28));
    add_frame(channels[1], gen.event_spec(KIND_L2, 2, 56));
    add_frame(channels[2], gen.event_spec(KIND_IPV4, 0, 56));
    add_frame(channels[3], sized_spec(KIND_IPV4, 1, 80, 48));
    add_frame(channels[0], sized_spec(KIND_L2, 2, 80, 40));
    add_frame(channels[1], sized_spec(KIND_IPV4, 2, 90, 63));

    // Frames abandoned by a new SOP after their rewrite word
    for (int index = 0; index < 4; index++) begin
      spec = gen.event_spec(kind_for(index * 2), index % 3, 150);
      words = gen.frame_words(channels[index], gen.build_frame(spec), gen.stamp_for(cyc + 100));
      for (int word_index = 0; word_index < 2 + index % 2; word_index++)
        pending[channels[index]].push_back(words[word_index]);
      add_frame(channels[index], gen.event_spec(KIND_IPV4, index % 3, 100));
    end
  endfunction

  // Bridge-tagged Syncs of 68 bytes (and 66), bad FCS on every third
  function automatic words_t sync_words(int channel, int index);
    frame_spec_t spec;
    spec = sized_spec(KIND_L2, 1, index % 4 == 3 ? 62 : 64, 62);
    if (index % 3 == 1)
      spec.fcs_mode = gen.chance(50) ? FCS_BAD : FCS_INVERTED;
    return gen.frame_words(channel, gen.build_frame(spec),
                           gen.stamp_for(cyc + ingress_queue.size() + 40));
  endfunction

  // The early-write word, the EOP word and the next SOP of a channel in
  // consecutive cycles
  function automatic void sync_chain(int first, int second);
    words_t words;

    // One channel in every cycle
    for (int index = 0; index < 6; index++)
      ingress_queue = {ingress_queue, sync_words(first, index)};
    add_event(first, 4, 60, 120);
    ingress_queue = {ingress_queue, pending[first]};
    pending[first].delete();

    // A gap after the SOP word only
    for (int index = 0; index < 6; index++) begin
      words = sync_words(second, index);
      ingress_queue.push_back(words.pop_front());
      repeat (index % 3 + 1)
        ingress_queue.push_back(gen.idle_word());
      ingress_queue = {ingress_queue, words};
    end
    add_event(second, 3, 60, 120);
    ingress_queue = {ingress_queue, pending[second]};
    pending[second].delete();
  endfunction

  // CORR_EN changed between the SOP word and the rewrite word of event
  // frames on every listed channel. Both words are kept ENABLE_MARGIN cycles
  // away from the write, whose ordering against an SOP is free.
  task automatic enable_mid_frame(int channels [$], bit at_sop);
    words_t rest [$];

    register_write(12'h004, {31'h0, at_sop});
    clk_cycles(ENABLE_MARGIN);
    foreach (channels[index]) begin
      frame_spec_t spec;
      words_t      words;
      spec  = gen.event_spec(index == 0 ? KIND_L2 : KIND_IPV4, index == 0 ? 2 : index - 1,
                             gen.random_range(70, 140));
      words = gen.frame_words(channels[index], gen.build_frame(spec), gen.stamp_for(cyc + 10));
      ingress_queue.push_back(words.pop_front());
      rest.push_back(words);
    end
    wait_drained();

    clk_cycles(ENABLE_MARGIN);
    register_write(12'h004, {31'h0, !at_sop});
    clk_cycles(ENABLE_MARGIN);
    foreach (channels[index])
      pending[channels[index]] = rest[index];
    schedule(10);
    wait_quiet();
    foreach (channels[index])
      register_read(counter_address(channels[index], COUNT_CORRECTED));
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------
  // rst_n rises after 8 cycles, presetn once the core is out of reset for APB
  task automatic run_start();
    fork
      begin
        clk_cycles(4);
        egress_checking = 1;
      end
    join_none
    pclk_cycles(3);
    apb_checking = 1;
    pclk_cycles(9);
    apb_reset_release();
  endtask

  // Core reset between the tests of one run, with EVENT_EN read in the first
  // cycle after it
  task automatic restart_core();
    wait_quiet();
    apb_drain();
    events_on = 0;
    for (int channel = 0; channel < CHANNELS; channel++)
      event_channel[channel] = 0;
    core_reset(SHORT_RESET);
    access_after_core_reset(0, 12'h010, 0);
  endtask

  task automatic print_throughput();
    real span_ns;
    if (last_out_cycle <= first_out_cycle) begin
      fail("workload: no egress words to measure");
      return;
    end
    span_ns = real'(last_out_cycle - first_out_cycle + 1) * clk_period_ns;
    $display("FIGURE throughput_gbps %0.2f", real'(words_seen) * 256.0 / span_ns);
    $display("FIGURE workload_cycles %0d", last_out_cycle - first_out_cycle + 1);
  endtask

  task automatic test_workload();
    int mapped [$];
    mapped = pick_channels(16);
    source = SOURCE_WORKLOAD;
    configure(mapped, gen.random32() & 32'h0000_FFFF);
    repeat (3)
      read_counters(mapped[gen.random_range(0, mapped.size() - 1)]);
    register_read(12'h008);
    while (cyc < 3600)
      @(negedge clk);
    source = SOURCE_NONE;
    wait_quiet();
    print_throughput();
    read_counters(mapped[0]);
    read_counters(mapped[1]);
    register_read(12'h00C);
  endtask

  task automatic test_frames();
    int mapped [$];
    mapped = pick_channels(12);
    non_event_frames(96);
    schedule(10);
    configure(mapped, gen.chance(50) ? gen.extreme32() : gen.random32());
    wait_drained();
    sweep_frames(mapped, 60, 104);
    shift_frames(mapped);
    schedule(8);
    repeat (2)
      read_counters(mapped[gen.random_range(0, mapped.size() - 1)]);
    wait_quiet();
    for (int index = 0; index < 3; index++)
      read_counters(mapped[index]);
  endtask

  task automatic test_special();
    int mapped [$];
    mapped = pick_channels(4);
    gen.recent_stamps = 1;

    // Events before CORR_EN is set pass unchanged
    for (int kind = 0; kind < 6; kind++)
      add_event(mapped[kind % 4], kind, 60, 120);
    schedule(20);
    wait_quiet();
    read_counters(mapped[0]);

    configure(mapped, gen.random32() & 32'h0000_0FFF, 0);
    special_frames(mapped);
    schedule(25);
    wait_quiet();
    foreach (mapped[index])
      read_counters(mapped[index]);

    // Back-to-back EOP words of bridge-tagged Syncs
    sync_chain(mapped[0], mapped[1]);
    wait_quiet();
    read_counters(mapped[0]);
    read_counters(mapped[1]);

    // CORR_EN cleared, then set, inside frames
    enable_mid_frame(mapped, 1);
    enable_mid_frame(mapped, 0);
  endtask

  task automatic test_back2back();
    int mapped [$];
    mapped = pick_channels(4);
    configure(mapped, gen.random32());

    // One channel in every cycle, then two, three and four in turn
    for (int group = 1; group <= 4; group++) begin
      int members [$];
      for (int index = 0; index < group; index++)
        members.push_back(mapped[index]);
      for (int index = 0; index < 24; index++) begin
        frame_spec_t spec;
        int          length;
        length = gen.chance(15) ? gen.random_range(16, 32) : gen.random_range(56, 200);
        spec = gen.event_spec(kind_for(index % 6), index % 3, length - 4);
        if (gen.chance(15))
          spec.fcs_mode = FCS_BAD;
        add_frame(members[index % group], spec);
      end
      schedule_round(members);
    end
    for (int index = 0; index < 40; index++)
      add_frame(mapped[gen.random_range(0, 3)],
                gen.event_spec(kind_for(index % 6), index % 3, gen.random_range(28, 160)));
    schedule(0);
    wait_quiet();
    read_counters(mapped[0]);
    read_counters(mapped[1]);
  endtask

  task automatic test_flood();
    int          mapped [$];
    int          spare [$];
    spare = pick_channels(6);
    mapped = spare[0:1];
    configure(mapped, gen.random32());

    // One-word frames on one channel: the mapper is free and counters are not
    flood_channels = '{spare[2]};
    source = SOURCE_ONE_WORD;
    clk_cycles(20);
    register_write(mapper_address(spare[3]), gen.random32());
    register_read(mapper_address(spare[3]));
    register_write(12'h010, gen.random32());
    register_read(12'h010);
    starved_access(0, counter_address(spare[2], COUNT_FRAMES), 0);
    register_write(mapper_address(spare[4]), gen.random32());
    starved_access(0, 12'h80C + 12'(16 * spare[1]), 0);
    source = SOURCE_NONE;
    wait_quiet();
    read_counters(spare[2]);

    // One-word frames on many channels
    flood_channels = '{spare[2], spare[3], spare[4], spare[5], mapped[0], mapped[1]};
    source = SOURCE_ONE_WORD;
    clk_cycles(20);
    starved_access(0, counter_address(spare[5], COUNT_STOMPED), 0);
    register_write(mapper_address(spare[5]), gen.random32());
    register_read(mapper_address(spare[4]));
    source = SOURCE_NONE;
    wait_quiet();
    read_counters(spare[5]);
    read_counters(mapped[0]);

    // SOP words in every cycle: the mapper is busy, counters are free
    flood_channels = '{spare[2], spare[3], spare[4], spare[5]};
    source = SOURCE_SOP_ONLY;
    clk_cycles(20);
    starved_access(1, mapper_address(spare[3]), gen.random32());
    register_read(counter_address(spare[4], COUNT_FRAMES));
    register_write(12'h010, gen.random32());
    register_read(12'h010);
    source = SOURCE_NONE;
    wait_quiet();
    register_read(mapper_address(spare[3]));
    register_read(12'h00C);
  endtask

  // A mapper access behind SOP words that stop a given number of cycles
  // after its setup phase. Near the wait limit it may end either way, but an
  // error must come after the limit and leave no effect.
  task automatic limit_access(bit write, int channel, int busy, output bit error);
    apb_result_t result;
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] want;
    bit          exact;
    string       operation;

    operation = write ? "write" : "read";
    address   = mapper_address(channel);
    value     = gen.random32() | 32'h1;
    source    = SOURCE_SOP_ONLY;
    clk_cycles(8);
    fork
      apb_call(write, address, value, JUDGE_NONE, result);
      begin
        wait (apb_psel);
        clk_cycles(busy);
        source = SOURCE_NONE;
      end
    join
    error = result.error;
    $display("NOTE mapper %s behind %0d busy cycles: pslverr %b after %0d core cycles",
             operation, busy, result.error, result.ended - result.entered);

    if (!result.done) begin
      fail($sformatf("APB mapper %s behind %0d busy cycles did not end", operation, busy));
      return;
    end
    if (result.error) begin
      if (result.ended - result.entered < WAIT_LIMIT)
        fail($sformatf("APB mapper %s behind %0d busy cycles ended with an error after %0d core cycles, before the wait limit",
                       operation, busy, result.ended - result.entered));
      return;
    end
    if (write) begin
      model.register_write(address, value);
      return;
    end
    want = model.register_value(address, exact);
    if (result.data != want)
      fail($sformatf("APB mapper read behind %0d busy cycles returned %h, expected %h", busy,
                     result.data, want));
  endtask

  // Mapper reads and writes whose memory frees up on either side of the wait
  // limit, each followed by an ID read
  task automatic test_waits();
    int    spare [$];
    int    ended_normally [2];
    int    ended_in_error [2];
    string operations [2];
    bit    error;

    spare = pick_channels(4);
    flood_channels = '{spare[0], spare[1]};
    register_write(mapper_address(spare[2]), gen.random32() | 32'h1);
    register_write(mapper_address(spare[3]), gen.random32());
    ended_normally = '{0, 0};
    ended_in_error = '{0, 0};
    operations     = '{"reads", "writes"};

    for (int busy = LIMIT_BUSY_FIRST; busy <= LIMIT_BUSY_LAST; busy++)
      for (int write = 0; write < 2; write++) begin
        limit_access(1'(write), spare[2 + write], busy, error);
        if (error)
          ended_in_error[write]++;
        else
          ended_normally[write]++;
        register_read(12'h000);
      end

    for (int write = 0; write < 2; write++)
      if (ended_normally[write] == 0 || ended_in_error[write] == 0)
        fail($sformatf("bench: mapper %s ended %0d times normally and %0d times in error, so the busy cycles do not straddle the wait limit",
                       operations[write], ended_normally[write], ended_in_error[write]));

    wait_quiet();
    register_read(mapper_address(spare[2]));
    register_read(mapper_address(spare[3]));
  endtask

  // Every channel counted, and FRAMES of every channel read exactly
  task automatic test_counters();
    int mapped [$];
    mapped = pick_channels(4);
    configure(mapped, gen.random32());
    for (int channel = 0; channel < CHANNELS; channel++) begin
      int frames;
      frames = event_channel[channel] ? 4 : gen.random_range(2, 3);
      for (int index = 0; index < frames; index++) begin
        frame_spec_t spec;
        spec = event_channel[channel] ?
               gen.event_spec(kind_for(gen.random_range(0, 5)), gen.random_range(0, 2),
                              gen.random_range(12, 90)) :
               gen.non_event_spec(gen.random_range(0, 15), gen.random_range(12, 90));
        spec.fcs_mode = gen.chance(25) ? FCS_BAD : FCS_GOOD;
        add_frame(channel, spec);
      end
    end
    schedule(0);
    wait_quiet();
    for (int channel = 0; channel < CHANNELS; channel++)
      apb_post(0, counter_address(channel, COUNT_FRAMES), 0);
    foreach (mapped[index]) begin
      apb_post(0, counter_address(mapped[index], COUNT_CORRECTED), 0);
      apb_post(0, counter_address(mapped[index], COUNT_STOMPED), 0);
    end
    for (int index = 0; index < 8; index++)
      apb_post(0, counter_address(gen.random_range(0, CHANNELS - 1), COUNT_STOMPED), 0);
    apb_drain();
  endtask

  task automatic test_core_reset();
    int          mapped [$];
    apb_result_t result;
    logic [31:0] constant;

    // Counter reads straight after reset
    register_read(counter_address(gen.random_range(0, CHANNELS - 1), COUNT_FRAMES));
    mapped = pick_channels(4);
    register_read(counter_address(mapped[0], COUNT_STOMPED));
    register_read(12'h00C);

    // Events before CORR_EN
    for (int kind = 0; kind < 12; kind++)
      add_event(mapped[kind % 4], kind, 60, 130);
    schedule(10);
    wait_quiet();
    configure(mapped, gen.random32() & 32'h000F_FFFF);

    // rst_n in mid-traffic and during a counter read
    for (int index = 0; index < 20; index++) begin
      add_event(mapped[index % 4], index, 60, 200);
      add_frame(gen.random_range(0, CHANNELS - 1),
                gen.non_event_spec(index % 16, gen.random_range(60, 200)));
    end
    schedule(5);
    clk_cycles(150);
    fork
      apb_call(0, counter_address(mapped[1], COUNT_FRAMES), 0, JUDGE_NONE, result);
      begin
        pclk_cycles(2);
        core_reset(250);
      end
    join
    $display("NOTE counter read across rst_n: done %b pslverr %b after %0d wait cycles",
             result.done, result.error, result.waits);
    if (result.done && !result.error) begin
      string allowed;
      if (!value_allowed(model.history_at_reset[mapped[1]], COUNT_FRAMES, result.data,
                         result.entered, result.ended, allowed))
        fail($sformatf("APB counter read performed before rst_n returned %0d, allowed%s",
                       result.data, allowed));
    end
    pclk_cycles(4);
    access_in_core_reset(0, 12'h000, 0);
    access_in_core_reset(1, 12'h008, gen.random32());
    access_in_core_reset(1, 12'h010, gen.random32());
    access_after_core_reset(0, counter_address(mapped[1], COUNT_FRAMES), 0);
    register_read(12'h004);
    register_read(12'h008);
    register_read(mapper_address(mapped[2]));
    read_counters(mapped[0]);
    wait_quiet();
    register_read(12'h00C);

    // rst_n while a mapper write waits behind SOP words
    configure(mapped, gen.random32() & 32'h000F_FFFF);
    constant = model.mapper[mapped[3]];
    flood_channels = '{mapped[0], mapped[1]};
    source = SOURCE_SOP_ONLY;
    clk_cycles(10);
    fork
      apb_call(1, mapper_address(mapped[3]), ~constant, JUDGE_NONE, result);
      begin
        clk_cycles(60);
        core_reset(100);
        source = SOURCE_NONE;
      end
    join
    if (!result.done || !result.error)
      fail($sformatf("APB mapper write in progress at rst_n: done %b pslverr %b, expected an error",
                     result.done, result.error));
    access_after_core_reset(0, mapper_address(mapped[3]), 0);
    foreach (mapped[index])
      register_read(mapper_address(mapped[index]));
    register_read(12'h004);
    register_read(12'h008);

    // Short rst_n while a register write is pending
    for (int delay = 0; delay < 4; delay++) begin
      short_reset_write(12'h008, delay);
      short_reset_write(mapper_address(mapped[delay]), delay);
      short_reset_write(12'h010, delay);
    end

    // rst_n in mid-traffic with EVENT_EN changed, which then reads 0xF
    configure(mapped, gen.random32() & 32'h000F_FFFF);
    register_write(12'h010, {gen.random32() & 32'hFFFF_FFF0, 4'(gen.random_range(0, 14))});
    for (int index = 0; index < 24; index++)
      add_frame(mapped[index % 4], typed_spec(index % 6, index / 6, gen.random_range(60, 200)));
    schedule(5);
    clk_cycles(120);
    core_reset(60);
    access_after_core_reset(0, 12'h010, 0);
    register_read(12'h004);
    read_counters(mapped[1]);
    wait_quiet();

    // After the reset CONTROL alone enables every type
    configure(mapped, gen.random32() & 32'h000F_FFFF);
    for (int index = 0; index < 24; index++)
      add_frame(mapped[index % 4], typed_spec(index % 6, index / 6, gen.random_range(60, 200)));
    schedule(10);
    wait_quiet();
    foreach (mapped[index])
      register_read(counter_address(mapped[index], COUNT_CORRECTED));

    // EVENT_EN written in the first cycle after rst_n
    core_reset(40);
    access_after_core_reset(1, 12'h010, 32'hFFFF_FFFA);
    register_read(12'h010);

    // Traffic again after the reset
    configure(mapped, gen.random32());
    for (int index = 0; index < 24; index++)
      add_event(mapped[index % 4], index, 60, 200);
    schedule(10);
    wait_quiet();
    read_counters(mapped[0]);
    register_read(12'h00C);
  endtask

  task automatic test_apb_reset();
    int          mapped [$];
    int          spare [$];
    apb_result_t result;
    logic [31:0] old_value;
    
    bit          exact;
    spare = pick_channels(6);
    mapped = spare[0:3];
    configure(mapped, gen.random32() & 32'h00FF_FFFF);
    register_write(mapper_address(spare[4]), gen.random32());
    register_write(12'h010, {gen.random32() & 32'hFFFF_FFF0, 4'(gen.random_range(1, 14))});

    // presetn in mid-traffic on an idle bus, then an access in its first cycle after
    for (int index = 0; index < 60; index++)
      add_event(mapped[index % 4], index, 60, 200);
    schedule(10);
    clk_cycles(100);
    apb_reset_assert();
    pclk_cycles(4);
    apb_reset_release();
    register_read(12'h000);
    register_read(12'h010);
    register_write(mapper_address(spare[5]), gen.random32());
    register_read(mapper_address(spare[5]));

    // presetn during a counter read in mid-traffic
    fork
      apb_call(0, counter_address(mapped[0], COUNT_FRAMES), 0, JUDGE_NONE, result);
      begin
        pclk_cycles(2);
        apb_reset_assert();
      end
    join
    if (result.done && !result.error) begin
      string allowed;
      if (!model.counter_allowed(mapped[0], COUNT_FRAMES, result.data, result.entered,
                                 result.ended, allowed))
        fail($sformatf("APB counter read ending as presetn fell returned %0d, allowed%s",
                       result.data, allowed));
    end
    pclk_cycles(3);
    apb_reset_release();
    register_read(counter_address(mapped[0], COUNT_CORRECTED));
    wait_quiet();

    // presetn while a mapper write waits behind SOP words
    old_value = model.mapper[spare[4]];
    flood_channels = '{spare[4], spare[5]};
    source = SOURCE_SOP_ONLY;
    clk_cycles(10);
    fork
      apb_call(1, mapper_address(spare[4]), ~old_value, JUDGE_NONE, result);
      begin
        pclk_cycles(8);
        apb_reset_assert();
      end
    join
    if (!result.aborted)
      fail("APB mapper write was not in progress when presetn was asserted");
    pclk_cycles(2);
    source = SOURCE_NONE;
    apb_reset_release();
    register_read(12'h000);
    clk_cycles(300);
    apb_call(0, mapper_address(spare[4]), 0, JUDGE_NONE, result);
    if (!result.done || result.error || (result.data != old_value && result.data != ~old_value))
      fail($sformatf("APB mapper read after presetn: pslverr %b data %h, expected %h or %h",
                     result.error, result.data, old_value, ~old_value));
    model.register_write(mapper_address(spare[4]), result.data);
    register_read(mapper_address(spare[4]));
    register_read(12'h004);
    register_read(12'h008);
    foreach (mapped[index])
      register_read(mapper_address(mapped[index]));
    wait_quiet();
    read_counters(mapped[1]);

    // EVENT_EN across presetn: kept, written and read in the first cycle after
    // it, and written while presetn falls
    apb_reset_assert();
    pclk_cycles(4);
    apb_reset_release();
    register_read(12'h010);
    apb_reset_assert();
    pclk_cycles(4);
    apb_reset_release();
    register_write(12'h010, {28'h0, 4'(gen.random_range(1, 14))});
    register_read(12'h010);
    event_en_across_apb_reset();
    for (int index = 0; index < 24; index++)
      add_frame(mapped[index % 4], typed_spec(index % 6, index / 6, gen.random_range(60, 200)));
    schedule(10);
    wait_quiet();
    foreach (mapped[index])
      register_read(counter_address(mapped[index], COUNT_CORRECTED));
  endtask

  // An EVENT_EN write cut by presetn takes effect or not, and the value read
  // afterwards is the one that frames are processed with
  task automatic event_en_across_apb_reset();
    apb_result_t result;
    logic [3:0]  old_value;
    logic [3:0]  new_value;

    old_value = model.event_en;
    new_value = ~old_value;
    fork
      apb_call(1, 12'h010, {28'h0, new_value}, JUDGE_NONE, result);
      begin
        wait (apb_psel);
        pclk_cycles(1);
        apb_reset_assert();
      end
    join
    $display("NOTE EVENT_EN write across presetn: done %b pslverr %b aborted %b", result.done,
             result.error, result.aborted);
    if (result.done && !result.error)
      model.register_write(12'h010, {28'h0, new_value});
    pclk_cycles(2);
    apb_reset_release();
    apb_call(0, 12'h010, 0, JUDGE_NONE, result);
    if (!result.done || result.error ||
        (result.data != {28'h0, old_value} && result.data != {28'h0, new_value}) ||
        (model.event_en_open == '0 && result.data != {28'h0, model.event_en}))
      fail($sformatf("APB read 010 after a write cut by presetn: pslverr %b data %h, expected %h or %h",
                     result.error, result.data, old_value, new_value));
    model.register_write(12'h010, result.data);
  endtask

  task automatic test_registers();
    int            channels [$];
    logic [11:0]   unmapped [$];
    logic [11:0]   read_only [$];
    int            drop_channels [$];
    frame_spec_t   spec;
    words_t        words;
    channels = pick_channels(4);

    // Read-write registers and the ID
    register_read(12'h000);
    register_read(12'h010);
    register_write(12'h004, 32'hFFFF_FFFE);
    register_read(12'h004);
    register_write(12'h004, 32'hFFFF_FFFF);
    register_read(12'h004);
    register_write(12'h004, 32'h0);
    register_write(12'h010, 32'hFFFF_FFF0);
    register_read(12'h010);
    register_write(12'h010, 32'hFFFF_FFFF);
    register_read(12'h010);
    register_write(12'h010, 32'h0000_0005);
    register_read(12'h010);
    register_read(12'h004);
    register_write(12'h008, gen.random32());
    register_read(12'h008);
    register_write(mapper_address(0), gen.random32());
    register_write(mapper_address(CHANNELS - 1), gen.random32());
    foreach (channels[index])
      register_write(mapper_address(channels[index]), gen.random32());
    register_read(mapper_address(0));
    register_read(mapper_address(CHANNELS - 1));
    register_read(mapper_address(channels[0]));

    // Errors: unmapped and unaligned addresses, writes to read-only registers
    unmapped = '{12'h014, 12'h018, 12'h030, 12'h110, 12'h210, 12'h0FC, 12'h3FC, 12'h600,
                 12'h7FC, 12'h001, 12'h011, 12'h402, 12'h80B};
    foreach (unmapped[index]) begin
      register_read(unmapped[index]);
      register_write(unmapped[index], gen.random32() | 32'hB);
    end
    register_read(mapper_address(0));
    register_read(12'h010);
    register_read(12'h004);
    register_read(12'h008);
    read_only = '{12'h000, 12'h00C, counter_address(channels[1], COUNT_FRAMES),
                  counter_address(channels[1], COUNT_CORRECTED),
                  counter_address(channels[1], COUNT_STOMPED), 12'h80C + 12'(16 * channels[1]),
                  12'hFFC};
    foreach (read_only[index])
      register_write(read_only[index], gen.random32());
    register_read(12'h80C + 12'(16 * channels[2]));
    register_read(12'hFFC);
    register_read(12'h000);

    // Words before the first SOP, and after an EOP, are dropped and counted
    drop_channels = pick_channels(6);
    foreach (drop_channels[index]) begin
      spec = gen.non_event_spec(4, gen.random_range(40, 120));
      words = gen.frame_words(drop_channels[index], gen.build_frame(spec), gen.stamp_for(cyc));
      words.pop_front();
      foreach (words[word_index])
        pending[drop_channels[index]].push_back(words[word_index]);
      add_frame(drop_channels[index], spec);
      words = gen.frame_words(drop_channels[index], gen.build_frame(spec), gen.stamp_for(cyc));
      pending[drop_channels[index]].push_back(words[$]);
    end
    schedule(20);
    wait_quiet();
    register_read(12'h00C);
    register_write(12'h00C, 32'h0);
    register_read(12'h00C);
    read_counters(drop_channels[0]);

    // Events with CORR_EN set
    register_write(12'h010, 32'hF);
    configure(channels, gen.random32());
    for (int index = 0; index < 12; index++)
      add_event(channels[index % 4], index, 60, 120);
    schedule(10);
    wait_quiet();
    read_counters(channels[0]);
    register_write(12'h010, 32'h6);

    // Both resets with a scan pulse inside: registers reset, mapper constants kept
    fork
      core_reset(120);
      apb_reset_assert();
    join
    scan_window     = 1;
    egress_checking = 0;
    scan_mode       = 1'b1;
    clk_cycles(3);
    scan_en = 1'b1;
    clk_cycles(6);
    scan_en = 1'b0;
    clk_cycles(3);
    scan_mode = 1'b0;
    clk_cycles(6);
    egress_checking = 1;
    wait (rst_n);
    scan_window = 0;
    pclk_cycles(APB_RESET_GRACE);
    apb_reset_release();
    register_read(12'h004);
    register_read(12'h010);
    register_read(12'h008);
    register_read(12'h00C);
    register_read(mapper_address(channels[0]));
    register_read(mapper_address(CHANNELS - 1));
    read_counters(channels[0]);

    // Both resets again, EVENT_EN first after them
    register_write(12'h010, 32'h9);
    fork
      core_reset(40);
      apb_reset_assert();
    join
    wait (rst_n);
    pclk_cycles(APB_RESET_GRACE);
    apb_reset_release();
    register_read(12'h010);
    register_read(12'h004);
  endtask

  // ---------------------------------------------------------------------------
  // Event-type enable
  // ---------------------------------------------------------------------------
  function automatic frame_spec_t typed_spec(int kind, int message_type, int data_length);
    frame_spec_t spec;
    spec = gen.event_spec(kind_for(kind), kind % 3, data_length);
    spec.message_byte[3:0] = 4'(message_type);
    return spec;
  endfunction

  function automatic bit rewrites_word_one(int kind);
    return kind >= 2;
  endfunction

  // Every messageType on every kind, and per type a bad FCS, a straddling
  // predicted FCS and a two-tag carry
  function automatic void type_frames(int channels [$]);
    for (int message_type = 0; message_type < 4; message_type++) begin
      frame_spec_t spec;
      int          kind;
      int          predicted;

      for (kind = 0; kind < 6; kind++)
        add_frame(channels[(message_type + kind) % 4],
                  typed_spec(kind, message_type, gen.random_range(60, 140)));

      spec = typed_spec(gen.random_range(0, 5), message_type, gen.random_range(60, 140));
      spec.fcs_mode = gen.chance(50) ? FCS_BAD : FCS_INVERTED;
      add_frame(channels[message_type], spec);

      kind      = gen.random_range(0, 5);
      predicted = gen.random_range(93, 95);
      spec      = sized_spec(kind_for(kind), kind % 3, predicted, predicted);
      spec.message_byte[3:0] = 4'(message_type);
      add_frame(channels[(message_type + 1) % 4], spec);

      spec = typed_spec(2, message_type, 80);
      spec.correction = {48'hFFFF_FFFF_FF9C, 16'h8000};
      add_frame(channels[(message_type + 2) % 4], spec);
    end
  endfunction

  // One EVENT_EN value over a full set of typed frames, then the counters.
  // Every type must come out changed when its bit is set and unchanged when
  // it is clear, or the set did not test the value.
  task automatic type_pass(int channels [$], logic [3:0] value);
    int changed_before  [4];
    int disabled_before [4];

    changed_before  = model.changed_types;
    disabled_before = model.disabled_types;
    type_frames(channels);
    schedule(10);
    wait_quiet();
    register_read(12'h010);
    foreach (channels[index]) begin
      apb_post(0, counter_address(channels[index], COUNT_CORRECTED), 0);
      apb_post(0, counter_address(channels[index], COUNT_STOMPED), 0);
    end
    apb_post(0, counter_address(channels[0], COUNT_FRAMES), 0);
    apb_drain();

    for (int message_type = 0; message_type < 4; message_type++) begin
      int changed;
      int disabled;
      changed  = model.changed_types[message_type] - changed_before[message_type];
      disabled = model.disabled_types[message_type] - disabled_before[message_type];
      if (value[message_type] ? (changed == 0 || disabled != 0) : (changed != 0 || disabled == 0))
        fail($sformatf("bench: EVENT_EN %h messageType %0d gave %0d changed and %0d disabled frames",
                       value, message_type, changed, disabled));
    end
  endtask

  task automatic test_event_types();
    int          mapped [$];
    logic [31:0] values [$];
    mapped = pick_channels(4);

    // Release 1.1 software: CONTROL written with 0x1, EVENT_EN never written
    configure(mapped, gen.random32());
    register_read(12'h010);
    type_pass(mapped, 4'hF);

    // Each bit alone, each bit clear, and values with bits 31:4 set
    values = '{32'h0, 32'h1, 32'h2, 32'h4, 32'h8, 32'hE, 32'hD, 32'hB, 32'h7,
               32'hFFFF_FFF5, 32'h0000_00FA, 32'hF};
    foreach (values[index]) begin
      register_write(12'h010, values[index]);
      type_pass(mapped, values[index][3:0]);
    end
  endtask

  // EVENT_EN changed between the SOP word and the rewrite word. Frames whose
  // rewrite word is word 0, and frames sent up to word 1, take the old value.
  // Frames sent up to word 0 whose rewrite word is word 1 take the new one.
  task automatic event_en_mid_frame(int channels [$], logic [3:0] old_value,
                                    logic [3:0] new_value);
    words_t rest [$];
    int     used [$];
    int     next;

    register_write(12'h010, {28'h0, old_value});
    next = 0;
    for (int message_type = 0; message_type < 4; message_type++) begin
      for (int kind = 0; kind < 6; kind++) begin
        words_t words;
        words = gen.frame_words(channels[next],
                                gen.build_frame(typed_spec(kind, message_type,
                                                           gen.random_range(70, 150))),
                                gen.stamp_for(cyc + 10));
        ingress_queue.push_back(words.pop_front());
        rest.push_back(words);
        used.push_back(channels[next]);
        next++;
      end
      for (int kind = 2; kind < 6; kind++) begin
        words_t words;
        words = gen.frame_words(channels[next],
                                gen.build_frame(typed_spec(kind, message_type,
                                                           gen.random_range(70, 150))),
                                gen.stamp_for(cyc + 10));
        ingress_queue.push_back(words.pop_front());
        ingress_queue.push_back(words.pop_front());
        rest.push_back(words);
        used.push_back(channels[next]);
        next++;
      end
    end
    wait_drained();

    register_write(12'h010, {28'h0, new_value});
    foreach (used[index])
      pending[used[index]] = rest[index];
    schedule(10);
    wait_quiet();
    register_read(12'h010);
    for (int index = 0; index < used.size(); index += 5)
      register_read(counter_address(used[index], COUNT_CORRECTED));
  endtask

  // EVENT_EN changed between two frames of one channel while other channels
  // carry frames. Rewrite words of types whose bit changes are kept out of the
  // write, whose order against them is free. Frames whose rewrite word came
  // before it end during it, and SOP words sent during it are followed by
  // their rewrite word (word 1) after it.
  task automatic event_en_in_traffic(int channels [$], logic [3:0] old_value,
                                     logic [3:0] new_value);
    int     single;
    int     others [$];
    int     flipped [$];
    int     steady [$];
    int     flip_type;
    int     before_words;
    int     during_words;
    int     after_words;
    words_t rest [$];
    words_t heads;

    single = channels[0];
    others = channels[1:$];
    for (int message_type = 0; message_type < 4; message_type++)
      if (old_value[message_type] != new_value[message_type])
        flipped.push_back(message_type);
      else
        steady.push_back(message_type);
    flip_type = flipped[gen.random_range(0, flipped.size() - 1)];
    register_write(12'h010, {28'h0, old_value});

    // Before the write, up to the rewrite word of the frames that end during it
    for (int index = 0; index < 30; index++)
      add_frame(others[gen.random_range(8, others.size() - 1)],
                typed_spec(gen.random_range(0, 5), gen.random_range(0, 3),
                           gen.random_range(60, 160)));
    add_frame(single, typed_spec(gen.random_range(0, 5), gen.random_range(0, 3), 90));
    add_frame(single, typed_spec(gen.random_range(0, 5), flip_type, gen.random_range(60, 160)));
    for (int index = 0; index < 4; index++) begin
      words_t words;
      int     kind;
      kind  = gen.random_range(0, 5);
      words = gen.frame_words(others[index], gen.build_frame(
                typed_spec(kind, flipped[gen.random_range(0, flipped.size() - 1)],
                           gen.random_range(130, 220))),
                gen.stamp_for(cyc + ingress_queue.size() + 40));
      for (int word_index = 0; word_index <= (rewrites_word_one(kind) ? 1 : 0); word_index++)
        pending[others[index]].push_back(words.pop_front());
      rest.push_back(words);
    end
    schedule(10);
    before_words = ingress_queue.size();

    // During the write: steady types and frames that are not events
    for (int index = 0; index < 4; index++)
      pending[others[index]] = rest[index];
    for (int index = 0; index < 40; index++) begin
      frame_spec_t spec;
      if (steady.size() > 0 && gen.chance(60))
        spec = typed_spec(gen.random_range(0, 5), steady[gen.random_range(0, steady.size() - 1)],
                          gen.random_range(60, 160));
      else
        spec = gen.non_event_spec(gen.random_range(0, 15), gen.random_range(56, 160));
      add_frame(others[gen.random_range(8, others.size() - 1)], spec);
    end
    schedule(10);
    during_words = ingress_queue.size() - before_words;

    // After the write: the rest of the frames started during it, then every
    // type again, the single channel first with the flipped one
    for (int index = 4; index < 8; index++) begin
      words_t words;
      words = gen.frame_words(others[index], gen.build_frame(
                typed_spec(index - 2, flipped[gen.random_range(0, flipped.size() - 1)],
                           gen.random_range(70, 160))),
                gen.stamp_for(cyc + before_words + 40));
      heads.push_back(words.pop_front());
      pending[others[index]] = words;
    end
    add_frame(single, typed_spec(gen.random_range(0, 5), flip_type, gen.random_range(60, 160)));
    add_frame(single, typed_spec(gen.random_range(0, 5), gen.random_range(0, 3), 120));
    for (int index = 0; index < 30; index++)
      add_frame(others[gen.random_range(8, others.size() - 1)],
                typed_spec(gen.random_range(0, 5), gen.random_range(0, 3),
                           gen.random_range(60, 160)));
    schedule(10);
    after_words = ingress_queue.size() - before_words - during_words;

    // The write once the frames before it have left, with the SOP words of
    // the late frames put in front of the queue 20 cycles into it
    wait (ingress_queue.size() <= after_words + during_words);
    fork
      register_write(12'h010, {28'h0, new_value});
      begin
        wait (apb_psel);
        clk_cycles(20);
        foreach (heads[index])
          ingress_queue.push_front(heads[index]);
      end
    join
    $display("NOTE EVENT_EN %h to %h in traffic: %0d of %0d words left of the frames during the write",
             old_value, new_value, ingress_queue.size() - after_words, during_words + heads.size());
    if (ingress_queue.size() < after_words)
      fail($sformatf("bench: EVENT_EN write of %h ended after %0d words of the following frames had left",
                     new_value, after_words - ingress_queue.size()));
    wait_quiet();
    register_read(12'h010);
    register_read(counter_address(single, COUNT_CORRECTED));
    register_read(counter_address(others[0], COUNT_CORRECTED));
    register_read(counter_address(others[4], COUNT_CORRECTED));
  endtask

  task automatic test_event_writes();
    int channels [$];
    channels = pick_channels(40);
    configure(channels, gen.random32());

    // Rewrite word on either side of the write
    event_en_mid_frame(channels, 4'hF, 4'h0);
    event_en_mid_frame(channels, 4'h0, 4'hF);
    event_en_mid_frame(channels, 4'h5, 4'hA);
    event_en_mid_frame(channels, 4'hA, 4'h5);

    // Between frames of one channel, with frames in flight on others
    event_en_in_traffic(channels, 4'h5, 4'h3);
    event_en_in_traffic(channels, 4'h3, 4'h6);
    event_en_in_traffic(channels, 4'h6, 4'hC);
    event_en_in_traffic(channels, 4'hC, 4'hF);
  endtask

  // ---------------------------------------------------------------------------
  // Two-tag correction top bytes
  // ---------------------------------------------------------------------------
  localparam int TOP_LATENCY_NS = 100;
  localparam int TOP_MAPPER_NS  = 50;
  localparam int TOP_STAMP_AGE  = 103;

  ingress_t top_plan [longint];
  int       top_frames = 0;

  // Stamp of an SOP word presented in the given cycle, for R = 253 ns
  function automatic logic [79:0] aged_stamp(longint cycle);
    logic [47:0] seconds;
    logic [31:0] fraction;
    gen.tod_at(cycle + 3 - TOP_STAMP_AGE, seconds, fraction);
    return {seconds, fraction};
  endfunction

  // Event frame with messageLength 44 after two tags, of 70 or 72 bytes
  function automatic frame_spec_t top_spec(logic [47:0] nanoseconds, int message_type);
    frame_spec_t spec;
    spec = sized_spec(KIND_L2, 2, top_frames % 3 == 1 ? 68 : 66, 66);
    spec.second_tpid       = top_frames % 5 != 4;
    spec.message_byte[3:0] = 4'(message_type);
    spec.correction        = {nanoseconds, top_frames % 4 == 0 ? 16'h0 : 16'(gen.random32())};
    if (top_frames % 11 == 7)
      spec.fcs_mode = FCS_BAD;
    top_frames++;
    return spec;
  endfunction

  // Word 0 at the SOP slot and word 1 gap slots later. Slot k is presented
  // in cycle base + k.
  function automatic words_t plan_frame(int channel, frame_spec_t spec, longint base,
                                        longint sop_slot, int gap);
    words_t words;
    words = gen.frame_words(channel, gen.build_frame(spec), aged_stamp(base + sop_slot));
    plan_word(sop_slot, words.pop_front());
    plan_word(sop_slot + gap, words.pop_front());
    return words;
  endfunction

  function automatic void plan_word(longint slot, ingress_t word);
    if (top_plan.exists(slot))
      fail($sformatf("bench: slot %0d of the two-tag plan is taken twice", slot));
    top_plan[slot] = word;
  endfunction

  // The remaining words of a frame in the next free slots after word 1
  function automatic void plan_rest(longint after, words_t words);
    longint slot;
    slot = after;
    foreach (words[index]) begin
      do
        slot++;
      while (top_plan.exists(slot));
      top_plan[slot] = words[index];
    end
  endfunction

  // Corrections that do and do not carry or borrow across bit 32 with R = 253 ns
  function automatic void top_corrections(ref logic [47:0] values [$]);
    values = '{-48'd58};
    for (int value = 1; value <= 100; value++)
      if (value != 58)
        values.push_back(-48'(value));
    values = {values, -48'd252, -48'd253, -48'd254, -48'd255, -48'd400, -48'd1_000_000};
    values = {values, 48'h0000_FFFF_FF03, 48'h0000_FFFF_FF02, 48'h0000_FFFF_FFFF,
              48'h0000_FFFF_FF9C, 48'h0000_FFFF_FE00, 48'h0000_7FFF_FFFF};
    for (int bit_index = 0; bit_index < 16; bit_index++)
      values.push_back({16'((32'h1 << bit_index) - 1), 32'hFFFF_FFFF - 32'(gen.random_range(0, 252))});
    for (int index = 0; index < 6; index++)
      values.push_back({16'(gen.random32()), gen.random32() & 32'h7FFF_FFFF});
  endfunction

  // Frames of one group as SOP slot * 16 + gap to word 1
  function automatic channels_t top_layout(int index);
    case (index)
      0:       return '{1};
      1:       return '{2};
      2:       return '{2, 18};
      3:       return '{3};
      4:       return '{3, 19, 35};
      5:       return '{3, 17};
      6:       return '{3, 20};
      7:       return '{1, 33};
      8:       return '{17, 3};
      9:       return '{4};
      10:      return '{4, 20, 36};
      11:      return '{5};
      12:      return '{5, 17, 51};
      13:      return '{21, 4};
      14:      return '{6};
      default: return '{12};
    endcase
  endfunction

  // Every correction once, in groups of every layout in turn, then a frame
  // abandoned after its SOP and a dropped word between SOP and word 1
  task automatic top_stream(int channels [$], int outsider, int types [$]);
    logic [47:0] values [$];
    longint      base;
    longint      start;
    longint      last;
    int          group;
    int          next;
    frame_spec_t spec;
    words_t      words;

    top_corrections(values);
    wait_drained();
    @(posedge clk);
    #0.1;
    base  = cyc;
    start = 0;
    group = 0;
    next  = 0;
    top_plan.delete();
    while (next < values.size()) begin
      channels_t layout;
      words_t    rest [$];
      longint    after [$];
      layout = top_layout(group % 16);
      foreach (layout[index]) begin
        if (next == values.size())
          break;
        spec = top_spec(values[next], types[next % types.size()]);
        rest.push_back(plan_frame(channels[(group + index) % channels.size()], spec, base,
                                  start + layout[index] / 16, layout[index] % 16));
        after.push_back(start + layout[index] / 16 + layout[index] % 16);
        next++;
      end
      foreach (rest[index])
        plan_rest(after[index], rest[index]);
      void'(top_plan.last(last));
      start = last + 1 + group % 3;
      group++;
    end

    // A new SOP on the same channel right after word 0
    spec = top_spec(-48'd20, 0);
    words = gen.frame_words(channels[0], gen.build_frame(spec), aged_stamp(base + start));
    plan_word(start, words[0]);
    spec = top_spec(-48'd21, 1);
    plan_rest(start + 2, plan_frame(channels[0], spec, base, start + 1, 1));

    // Words of a channel outside any frame, dropped between SOP and word 1
    spec = top_spec(-48'd22, 0);
    plan_rest(start + 8, plan_frame(channels[1], spec, base, start + 6, 2));
    words = gen.frame_words(outsider, gen.build_frame(gen.non_event_spec(4, 80)), gen.stamp_for(cyc));
    plan_word(start + 7, words[1]);
    spec = top_spec(-48'd23, 1);
    plan_rest(start + 16, plan_frame(channels[2], spec, base, start + 12, 4));
    plan_word(start + 14, words[2]);

    void'(top_plan.last(last));
    for (longint slot = 0; slot <= last; slot++)
      ingress_queue.push_back(top_plan.exists(slot) ? top_plan[slot] : gen.idle_word());
    wait_quiet();
    foreach (channels[index])
      read_counters(channels[index]);
    register_read(12'h00C);
  endtask

  task automatic test_top_bytes();
    int channels [$];
    int gaps_before [6];
    int stomps_before;
    int disabled_before [4];

    channels = pick_channels(5);
    register_write(12'h008, TOP_LATENCY_NS);
    for (int index = 0; index < 4; index++)
      register_write(mapper_address(channels[index]), TOP_MAPPER_NS);
    register_write(12'h004, 32'h1);
    register_read(12'h010);

    // Sync and Delay_Req, then every type with Pdelay disabled
    gaps_before   = model.top_moved_gaps;
    stomps_before = model.rows_seen[5];
    top_stream(channels[0:3], channels[4], '{0, 1});
    for (int gap = 1; gap < 6; gap++)
      if (model.top_moved_gaps[gap] == gaps_before[gap])
        fail($sformatf("bench: no two-tag frame with word 1 %0d%s cycles after word 0 moved its top bytes",
                       gap, gap == 5 ? " or more" : ""));
    if (model.rows_seen[5] == stomps_before)
      fail("bench: no two-tag frame was stomped for its top bytes");

    disabled_before = model.disabled_types;
    register_write(12'h010, 32'h3);
    top_stream(channels[0:3], channels[4], '{2, 0, 3, 1});
    if (model.disabled_types[2] == disabled_before[2] || model.disabled_types[3] == disabled_before[3])
      fail("bench: no two-tag Pdelay frame was left unchanged by EVENT_EN");
  endtask

  // ---------------------------------------------------------------------------
  // APB reset pulses
  // ---------------------------------------------------------------------------
  logic [31:0] pulse_value = 32'h0;

  function automatic logic [31:0] next_pulse_value();
    pulse_value += 32'h1111;
    return pulse_value;
  endfunction

  // presetn low for seven pclk cycles from 1 ns after an edge, after idle
  // cycles of the bus. With a write dropped, the master's own reset cuts its
  // setup phase at the third edge, so it has no access phase.
  task automatic pulse_with_drop(int idle, bit drop, logic [11:0] address);
    apb_drain();
    pclk_cycles(idle - 1);
    @(posedge pclk);
    #1;
    presetn      = 1'b0;
    apb_checking = 0;
    pclk_cycles(2);
    if (drop) begin
      apb_psel    = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite  = 1'b1;
      apb_paddr   = address;
      apb_pwdata  = next_pulse_value();
    end
    pclk_cycles(1);
    apb_psel     = 1'b0;
    apb_checking = 1;
    pclk_cycles(4);
    presetn = 1'b1;
  endtask

  // A write that the master keeps selected through a presetn pulse. The setup
  // phase comes setup_after pclk cycles after presetn falls, or before the fall
  // for a negative value. The task returns in the ending cycle with the bus
  // still selected, so the caller must queue the next transfer at once.
  task automatic kept_write(logic [11:0] address, logic [31:0] value, int setup_after, int pulse,
                            int core_reset_at, output apb_result_t result, output int after_release);
    int fall;
    int setup;

    fall   = setup_after < 0 ? -setup_after : 0;
    setup  = fall + setup_after;
    result = '{default: '0};
    apb_drain();
    @(posedge pclk);
    #1;
    for (int cycle = 0; ; cycle++) begin
      if (cycle == setup) begin
        apb_psel            = 1'b1;
        apb_penable         = 1'b0;
        apb_pwrite          = 1'b1;
        apb_paddr           = address;
        apb_pwdata          = value;
        result.entered      = cyc;
        result.entered_pclk = pcyc;
      end
      if (cycle == setup + 1)
        apb_penable = 1'b1;
      if (cycle == fall) begin
        presetn      = 1'b0;
        apb_checking = 0;
      end
      if (cycle == fall + 3)
        apb_checking = 1;
      if (cycle == fall + pulse)
        presetn = 1'b1;
      if (core_reset_at > 0 && cycle == fall + core_reset_at)
        core_reset_request = SHORT_RESET;

      if (cycle > setup) begin
        #8;
        if (apb_pready) begin
          result.done   = 1;
          result.error  = apb_pslverr;
          result.data   = apb_prdata;
          result.ended  = cyc + 2;
          after_release = cycle - fall - pulse;
          return;
        end
        result.waits++;
        if (result.waits > APB_TIMEOUT) begin
          fail($sformatf("APB write %h kept through presetn: no apb_pready after %0d access cycles",
                         address, result.waits));
          presetn     = 1'b1;
          apb_psel    = 1'b0;
          apb_penable = 1'b0;
          return;
        end
      end
      @(posedge pclk);
      #1;
    end
  endtask

  // Kept write, then a read of its register in the next cycle and a write
  // and read of another value. A write waiting when the reset takes effect
  // ends with an error after the release, having been performed or not in the
  // core. A write set up in the reset is taken after the release.
  task automatic kept_case(logic [11:0] address, int setup_after, int pulse, int core_reset_at = 0,
                           bit write_next = 0);
    apb_result_t result;
    apb_result_t next;
    logic [31:0] value;
    longint      ending_pclk;
    int          after_release;
    string       name;

    value = next_pulse_value();
    name  = $sformatf("APB write %h kept through presetn (setup %0d cycles after the fall, pulse %0d)",
                      address, setup_after, pulse);
    kept_write(address, value, setup_after, pulse, core_reset_at, result, after_release);
    ending_pclk = pcyc;

    // Any SOP flood stops with the ending
    source = SOURCE_NONE;
    if (!result.done)
      return;
    $display("NOTE %s: pslverr %b, ended %0d pclk cycles after the release", name, result.error,
             after_release);
    if (after_release < 1)
      fail($sformatf("%s ended before the release", name));
    if (setup_after < 0 && !result.error)
      fail($sformatf("%s ended without pslverr", name));
    if (setup_after >= 0 && result.error)
      fail($sformatf("%s ended with pslverr", name));

    // A core reset after the first performance clears the register, so a
    // second performance shows in the read that follows.
    if (setup_after >= 0)
      model.register_write(address, value);
    else if (core_reset_at == 0)
      model.register_write_open(address, value);

    apb_call(write_next, address, next_pulse_value(), JUDGE_MAP, next);
    if (next.entered_pclk != ending_pclk + 1)
      fail($sformatf("bench: transfer after the %s started %0d pclk cycles after its ending cycle",
                     name, next.entered_pclk - ending_pclk));
    if (!write_next)
      register_write(address, next_pulse_value());
    register_read(address);
  endtask

  // Odd and even numbers of transfers since the last pulse, the read after
  // each release included, every write and every dropped write with its own
  // value, so that a repeated or dropped access shows in the next read
  task automatic test_apb_pulses();
    string steps [$];
    int    drops [$];
    int    idles [$];
    int    spare [$];

    steps = '{"W", "W", "", "WRW", "RW", "WWWW", "R", "WRWRWW", "RR"};
    drops = '{0, 1, 1, 0, 1, 0, 1, 1, 1};
    idles = '{5, 5, 5, 1, 5, 3, 2, 5, 5};
    pulse_with_drop(5, 0, 12'h008);
    foreach (steps[round]) begin
      if (round > 0)
        register_read(12'h008);
      foreach (steps[round][index]) begin
        if (steps[round][index] == "W")
          register_write(12'h008, next_pulse_value());
        else
          register_read(12'h008);
      end
      pulse_with_drop(idles[round], 1'(drops[round]), round == 8 ? 12'h010 : 12'h008);
    end
    register_read(12'h008);
    register_read(12'h010);
    register_read(12'h004);

    // A repeat of the same write changes nothing, so the last transfer is a
    // mapper write starved by SOP words, which a repeat would perform.
    spare = pick_channels(3);
    register_write(mapper_address(spare[2]), next_pulse_value());
    flood_channels = '{spare[0], spare[1]};
    source = SOURCE_SOP_ONLY;
    clk_cycles(20);
    starved_access(1, mapper_address(spare[2]), next_pulse_value());
    source = SOURCE_NONE;
    pulse_with_drop(5, 0, 12'h008);
    register_read(mapper_address(spare[2]));
    register_read(12'h008);
    short_core_resets(2);

    // Writes kept selected through presetn
    kept_case(12'h008, -1, 5);
    kept_case(mapper_address(spare[2]), -1, 6, 0, 1);
    kept_case(12'h008, -1, 7);
    kept_case(12'h008, 3, 5);
    kept_case(mapper_address(spare[2]), 4, 6, 0, 1);
    kept_case(12'h008, 6, 7);

    // rst_n pulsed inside presetn. The pulse outlasts the eight pclk cycles
    // after rst_n in which the core still counts as in reset, so the transfer
    // after the release must complete normally.
    kept_case(12'h008, -1, 14, 3);

    // Kept mapper write still starved by SOP words when the reset takes effect
    source = SOURCE_SOP_ONLY;
    clk_cycles(20);
    kept_case(mapper_address(spare[2]), -3, 6);
  endtask

  // Short rst_n after an odd number of transfers, with a write whose setup
  // phase is in each pclk cycle after it. Where the request flag is still
  // being cleared, the write waits for the bridge instead of ending with an
  // error. Transfers taken counts those since the flags were last cleared.
  task automatic short_core_resets(int taken);
    apb_result_t result;
    logic [31:0] value;
    for (int phase = 0; phase < 2; phase++)
      for (int delay = 0; delay < 8; delay++) begin
        if (taken % 2 == 0)
          register_read(12'h008);
        @(posedge pclk);
        #(1 + 5 * phase);
        core_reset(SHORT_RESET);
        pclk_cycles(delay);
        value = next_pulse_value();
        apb_call(1, 12'h008, value, JUDGE_NONE, result);
        if (!result.done)
          fail($sformatf("APB write 008 %0d pclk cycles after a short rst_n did not end", delay));
        else if (!result.error)
          model.register_write(12'h008, value);
        taken = result.done && !result.error;

        wait (rst_n);
        pclk_cycles(APB_RESET_GRACE + 1);
        register_read(12'h008);
        taken++;
      end
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------
  // Tests of one run, separated by commas
  function automatic string_list_t split_tests(string text);
    string_list_t names;
    int           start;
    start = 0;
    for (int index = 0; index <= text.len(); index++)
      if (index == text.len() || text[index] == ",") begin
        names.push_back(text.substr(start, index - 1));
        start = index + 1;
      end
    return names;
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload":     test_workload();
      "frames":       test_frames();
      "special":      test_special();
      "back2back":    test_back2back();
      "flood":        test_flood();
      "waits":        test_waits();
      "core_reset":   test_core_reset();
      "apb_reset":    test_apb_reset();
      "registers":    test_registers();
      "counters":     test_counters();
      "event_types":  test_event_types();
      "event_writes": test_event_writes();
      "top_bytes":    test_top_bytes();
      "apb_pulses":   test_apb_pulses();
      default:        fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    octets_t check_text;
    string   tests [$];
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    tests = split_tests(test_name);
    gen   = new(tests[0], seed);
    model = new();
    for (int row = 0; row < 8; row++)
      row_checked[row] = 0;
    for (int channel = 0; channel < CHANNELS; channel++)
      event_channel[channel] = 0;
    core_reset_left = 8;

    check_text = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
    if (fcs_of(check_text, 9) != 32'hCBF4_3926)
      fail("bench: the CRC-32 check value is wrong");

    run_start();
    foreach (tests[index]) begin
      if (index > 0)
        restart_core();
      run_test(tests[index]);
    end
    wait_quiet();
    clk_cycles(LATENCY_CYCLES + 4);
    finish_run();
  end

endmodule
