// =============================================================================
// gtc_regs.sv  Core-clock register file and memory access waits
// =============================================================================

module gtc_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        acc_valid,
  input  logic        acc_write,
  input  logic [11:0] acc_addr,
  input  logic [31:0] acc_wdata,
  output logic        acc_done,
  output logic [31:0] acc_rdata,
  output logic        acc_err,
  output logic        corr_en,
  output logic [3:0]  event_en,
  output logic [31:0] latency_ns,
  input  logic        drop_event,
  output logic        mp_req,
  output logic        mp_write,
  output logic [6:0]  mp_channel,
  output logic [31:0] mp_wdata,
  input  logic        mp_grant,
  input  logic [31:0] mp_rdata,
  output logic        cnt_req,
  output logic [6:0]  cnt_channel,
  output logic [1:0]  cnt_field,
  input  logic        cnt_grant,
  input  logic [31:0] cnt_rdata
);

  localparam logic [31:0] ID_VALUE   = 32'h4754_0101;
  localparam logic [7:0]  WAIT_LIMIT = 8'd255;

  logic        gclk;
  logic        gate_enable;

  logic        hit_id;
  logic        hit_control;
  logic        hit_latency;
  logic        hit_dropped;
  logic        hit_event;
  logic        hit_mapper;
  logic        hit_counter;
  logic        access_error;
  logic        start_wait;
  logic [31:0] local_rdata;

  logic [31:0] dropped;
  logic        waiting;
  logic        to_mapper;
  logic        capture;
  logic [7:0]  wait_count;
  logic        grant;

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------

  assign gate_enable = acc_valid | waiting | capture | acc_done | drop_event | ~rst_n;

  gtc_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------

  assign hit_id      = acc_addr == 12'h000;
  assign hit_control = acc_addr == 12'h004;
  assign hit_latency = acc_addr == 12'h008;
  assign hit_dropped = acc_addr == 12'h00C;
  assign hit_event   = acc_addr == 12'h010;
  assign hit_mapper  = acc_addr[11:9] == 3'b010 && acc_addr[1:0] == 2'b00;
  assign hit_counter = acc_addr[11] && acc_addr[1:0] == 2'b00;

  assign access_error = !(hit_id || hit_control || hit_latency || hit_dropped || hit_event || hit_mapper || hit_counter)
                        || (acc_write && (hit_id || hit_dropped || hit_counter));

  assign start_wait = hit_mapper || (hit_counter && !acc_write);

  always_comb begin
    local_rdata = '0;
    if (!acc_write) begin
      if (hit_id) begin
        local_rdata = ID_VALUE;
      end
      if (hit_control) begin
        local_rdata = {31'd0, corr_en};
      end
      if (hit_latency) begin
        local_rdata = latency_ns;
      end
      if (hit_dropped) begin
        local_rdata = dropped;
      end
      if (hit_event) begin
        local_rdata = {28'd0, event_en};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Mapper and counter requests
  // ---------------------------------------------------------------------------

  // The bridge holds acc_write, acc_addr and acc_wdata from acc_valid until
  // acc_done, so the request fields are taken from them directly. A mapper
  // request is withdrawn in the first reset cycle, because a write granted
  // there would take effect without an acc_done to report it.
  assign mp_req      = waiting & to_mapper & rst_n;
  assign mp_write    = acc_write;
  assign mp_channel  = acc_addr[8:2];
  assign mp_wdata    = acc_wdata;
  assign cnt_req     = waiting & ~to_mapper;
  assign cnt_channel = acc_addr[10:4];
  assign cnt_field   = acc_addr[3:2];

  assign grant = to_mapper ? mp_grant : cnt_grant;

  always_ff @(posedge gclk) begin
    if (acc_valid) begin
      to_mapper  <= hit_mapper;
      wait_count <= '0;
    end else if (waiting) begin
      wait_count <= wait_count + 8'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Registers and access completion
  // ---------------------------------------------------------------------------

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      corr_en    <= 1'b0;
      event_en   <= 4'hF;
      latency_ns <= '0;
      dropped    <= '0;
      waiting    <= 1'b0;
      capture    <= 1'b0;
      acc_done   <= 1'b0;
      acc_err    <= 1'b0;
      acc_rdata  <= '0;
    end else begin
      acc_done  <= 1'b0;
      acc_err   <= 1'b0;
      acc_rdata <= '0;
      capture   <= 1'b0;

      if (drop_event) begin
        dropped <= dropped + 32'd1;
      end

      // Local registers and errors
      if (acc_valid && !start_wait) begin
        acc_done  <= 1'b1;
        acc_err   <= access_error;
        acc_rdata <= local_rdata;
        if (acc_write && hit_control) begin
          corr_en <= acc_wdata[0];
        end
        if (acc_write && hit_latency) begin
          latency_ns <= acc_wdata;
        end
        if (acc_write && hit_event) begin
          event_en <= acc_wdata[3:0];
        end
      end

      // Memory accesses
      if (acc_valid && start_wait) begin
        waiting <= 1'b1;
      end

      // Grant or wait limit
      if (waiting) begin
        if (grant) begin
          waiting  <= 1'b0;
          acc_done <= acc_write;
          capture  <= !acc_write;
        end else if (wait_count == WAIT_LIMIT) begin
          waiting  <= 1'b0;
          acc_done <= 1'b1;
          acc_err  <= 1'b1;
        end
      end

      if (capture) begin
        acc_done  <= 1'b1;
        acc_rdata <= to_mapper ? mp_rdata : cnt_rdata;
      end
    end
  end

endmodule
