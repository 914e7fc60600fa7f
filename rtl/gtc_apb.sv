// =============================================================================
// gtc_apb.sv  APB slave and request crossing into the core clock
// =============================================================================

module gtc_apb (
  input  logic        pclk,
  input  logic        prst_n,
  input  logic        clk,
  input  logic        crst_n,
  input  logic        scan_en,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        acc_valid,
  output logic        acc_write,
  output logic [11:0] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_done,
  input  logic [31:0] acc_rdata,
  input  logic        acc_err
);

  // pclk side
  logic        pclk_gated;
  logic        pclk_enable;
  logic        request_pclk;
  logic        start;
  logic        accept;
  logic        pair_clear;
  logic        held;
  logic        core_ready_pclk;
  logic        ack_pclk;
  logic        apb_ready;
  logic        request_flag;
  logic        waiting;
  logic        request_write;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;

  // clk side
  logic        capture_clk;
  logic        answer_clk;
  logic        request_clk;
  logic        apb_ready_clk;
  logic        core_ready;
  logic        bridge_ready;
  logic        busy;
  logic        issue;
  logic        ack_flag;
  logic        answer_err;
  logic [31:0] answer_rdata;

  // ---------------------------------------------------------------------------
  // Reset state crossings
  // ---------------------------------------------------------------------------

  // These two synchronizers have no reset, so each side reads the true state of
  // the other straight after its own reset.
  gtc_sync u_core_ready_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (core_ready),
    .q     (core_ready_pclk)
  );

  // apb_ready rises only with both flags of the handshake seen at zero, so
  // that a request flag cleared by a reset reaches the core side before it.
  always_ff @(posedge pclk) begin
    apb_ready <= prst_n & core_ready_pclk & (apb_ready | pair_clear);
  end

  gtc_sync u_apb_ready_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (apb_ready),
    .q     (apb_ready_clk)
  );

  // core_ready rises only after the pclk side has dropped apb_ready, so even a
  // core reset shorter than a pclk cycle is seen there.
  always_ff @(posedge clk) begin
    if (!crst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= core_ready | ~apb_ready_clk;
    end
  end

  // bridge_ready has no reset and falls two cycles into a core reset, so an
  // access completed just before it is still acknowledged. It rises only with
  // no access open, so a late answer never reaches the next transfer.
  always_ff @(posedge clk) begin
    bridge_ready <= core_ready & apb_ready_clk & (bridge_ready | ~busy);
  end

  // ---------------------------------------------------------------------------
  // pclk side
  // ---------------------------------------------------------------------------

  // Any selected cycle outside a transfer starts one, so a setup phase lost in
  // the APB reset does no harm. A transfer is taken only out of the APB reset,
  // with the core ready and the bridge open or opening at this edge; until
  // then a transfer with the core ready waits.
  assign start       = apb_psel & ~waiting & ~(apb_penable & apb_pready);
  assign pair_clear  = ~request_flag & ~ack_pclk;
  assign accept      = start & prst_n & ~held & core_ready_pclk & (apb_ready | pair_clear);
  assign pclk_enable = apb_psel | waiting | ~prst_n | ~core_ready_pclk | ~apb_ready | held;

  gtc_clock_gate u_pclk_gate (
    .clk     (pclk),
    .enable  (pclk_enable),
    .scan_en (scan_en),
    .gclk    (pclk_gated)
  );

  gtc_clock_gate u_request_gate (
    .clk     (pclk),
    .enable  (accept),
    .scan_en (scan_en),
    .gclk    (request_pclk)
  );

  // No reset, so that the pclk side reads the true acknowledge in its reset
  gtc_sync u_ack_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (ack_flag),
    .q     (ack_pclk)
  );

  // Request fields
  always_ff @(posedge request_pclk) begin
    request_write <= apb_pwrite;
    request_addr  <= apb_paddr;
    request_wdata <= apb_pwdata;
  end

  // The request flag toggles with each transfer taken. Once the bridge is
  // closed (apb_ready low since the edge before), it is cleared only with
  // the acknowledge seen at zero: the core side has then seen apb_ready low,
  // stopped issuing and cleared ack_flag, so neither reset clears one flag
  // of the pair while the other side can still act on the difference.
  always_ff @(posedge pclk_gated) begin
    if (accept) begin
      request_flag <= ~request_flag;
    end else if (!apb_ready && !ack_pclk) begin
      request_flag <= 1'b0;
    end
  end

  // A transfer that was waiting when the APB reset took effect may already
  // have been performed. If the master keeps it selected through the reset,
  // it ends with an error after the release instead of being taken again.
  always_ff @(posedge pclk_gated) begin
    if (!apb_psel) begin
      held <= 1'b0;
    end else if (!prst_n && waiting) begin
      held <= 1'b1;
    end else if (prst_n && start) begin
      held <= 1'b0;
    end
  end

  // A waiting transfer gives the acknowledge one more cycle once the core is
  // seen in reset, because the two synchronizers may resolve a cycle apart.
  always_ff @(posedge pclk_gated) begin
    if (!prst_n) begin
      waiting      <= 1'b0;
      apb_pready   <= 1'b0;
      apb_pslverr  <= 1'b0;
      apb_prdata   <= '0;
    end else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;

      if (waiting) begin
        if (ack_pclk == request_flag) begin
          waiting     <= 1'b0;
          apb_pready  <= 1'b1;
          apb_pslverr <= answer_err;
          apb_prdata  <= answer_rdata;
        end else if (!core_ready_pclk && !apb_ready) begin
          waiting     <= 1'b0;
          apb_pready  <= 1'b1;
          apb_pslverr <= 1'b1;
        end
      end else if (start) begin
        if (!core_ready_pclk || held) begin
          apb_pready  <= 1'b1;
          apb_pslverr <= 1'b1;
        end else if (accept) begin
          waiting     <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // clk side
  // ---------------------------------------------------------------------------

  // Handshake flags
  gtc_sync u_request_sync (
    .clk   (clk),
    .rst_n (crst_n),
    .d     (request_flag),
    .q     (request_clk)
  );

  // No access is issued, nor its fields taken, while the core is in reset or
  // from the first cycle of a core reset until the bridge reopens.
  assign issue = crst_n & core_ready & bridge_ready & ~busy & (request_clk ^ ack_flag);

  always_ff @(posedge clk) begin
    if (!crst_n) begin
      acc_valid <= 1'b0;
      busy      <= 1'b0;
    end else begin
      acc_valid <= issue;

      if (issue) begin
        busy <= 1'b1;
      end else if (acc_done) begin
        busy <= 1'b0;
      end
    end
  end

  // Cleared only once the pclk side is in reset or has seen the core reset, so
  // an access completed just before a core reset is still acknowledged.
  always_ff @(posedge clk) begin
    if (!apb_ready_clk) begin
      ack_flag <= 1'b0;
    end else if (acc_done && bridge_ready) begin
      ack_flag <= ~ack_flag;
    end
  end

  gtc_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (issue),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  // Request capture
  always_ff @(posedge capture_clk) begin
    acc_write <= request_write;
    acc_addr  <= request_addr;
    acc_wdata <= request_wdata;
  end

  // Answer capture
  gtc_clock_gate u_answer_gate (
    .clk     (clk),
    .enable  (acc_done),
    .scan_en (scan_en),
    .gclk    (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    answer_rdata <= acc_rdata;
    answer_err   <= acc_err;
  end

endmodule
