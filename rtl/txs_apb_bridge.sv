// ---------------------------------------------------------------------------
// txs_apb_bridge.sv - APB slave and handshake into the core clock
// ---------------------------------------------------------------------------

module txs_apb_bridge (
  input  logic        apb_clk,
  input  logic        apb_reset,
  input  logic        scan_en,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:2] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        init_done,

  output logic        access_start,
  output logic        access_write,
  output logic [9:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata,
  input  logic        access_error
);

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_WAIT,
    APB_RELEASE
  } apb_state_t;

  apb_state_t  apb_state;
  logic        request;
  logic        hold_write;
  logic [9:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic        hold_clk;
  logic        acknowledge_seen;
  logic        core_ready_seen;
  logic        access;
  logic        launch;
  logic        ready_q;
  logic        error_q;
  logic [31:0] rdata_q;

  logic        request_seen;
  logic        acknowledge;
  logic        core_busy;
  logic        capture;
  logic        capture_clk;
  logic        refuse;
  logic        answer;
  logic        respond;
  logic        abandoned;
  logic        response_error;
  logic [31:0] response_rdata;
  logic        response_clk;

  // ---------------------------------------------------------------------------
  // APB side
  // ---------------------------------------------------------------------------

  // Nothing is launched while the reset is asserted, so the held fields of a
  // request that the reset cut stay stable until the core has seen it fall.
  assign access = apb_psel & apb_penable & !ready_q;
  assign launch = access & (apb_state == APB_IDLE) & core_ready_seen & !acknowledge_seen & !apb_reset;

  txs_sync #(
    .WIDTH(2)
  ) u_apb_sync (
    .clk     (apb_clk),
    .data_in ({acknowledge, init_done}),
    .data_out({acknowledge_seen, core_ready_seen})
  );

  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      apb_state <= APB_IDLE;
      request   <= 1'b0;
      ready_q   <= 1'b0;
      error_q   <= 1'b0;
      rdata_q   <= '0;
    end else begin
      ready_q <= 1'b0;
      error_q <= 1'b0;
      rdata_q <= '0;
      case (apb_state)
        APB_IDLE: begin
          if (access && !core_ready_seen) begin
            ready_q <= 1'b1;
            error_q <= 1'b1;
          end else if (launch) begin
            request   <= 1'b1;
            apb_state <= APB_WAIT;
          end
        end
        APB_WAIT: begin
          if (acknowledge_seen) begin
            request   <= 1'b0;
            ready_q   <= 1'b1;
            error_q   <= response_error;
            rdata_q   <= response_rdata;
            apb_state <= APB_RELEASE;
          end else if (!core_ready_seen) begin
            request   <= 1'b0;
            ready_q   <= 1'b1;
            error_q   <= 1'b1;
            apb_state <= APB_RELEASE;
          end
        end
        default: begin
          if (!acknowledge_seen) begin
            apb_state <= APB_IDLE;
          end
        end
      endcase
    end
  end

  txs_clock_gate u_hold_gate (
    .clk        (apb_clk),
    .enable     (launch),
    .test_enable(scan_en),
    .gated_clk  (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_write <= apb_pwrite;
    hold_addr  <= apb_paddr;
    hold_wdata <= apb_pwdata;
  end

  // The synchronized reset stops completions one edge before it clears the
  // state, so that no transfer completes while the slave is in reset.
  assign apb_pready  = ready_q & !apb_reset;
  assign apb_pslverr = error_q;
  assign apb_prdata  = rdata_q;

  // ---------------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------------

  // The request fields are stable while the synchronized request is high, and
  // the response is stable while the acknowledge is high.
  txs_sync #(
    .WIDTH(1)
  ) u_core_sync (
    .clk     (core_clk),
    .data_in (request),
    .data_out(request_seen)
  );

  // A request that arrives while the core domain is clearing is answered with
  // an error and reaches no register. An access whose request fell before it
  // completed (an APB reset) is not answered, so its completion cannot answer
  // the next request.
  assign capture = request_seen & !acknowledge & !core_busy & init_done;
  assign refuse  = request_seen & !acknowledge & !init_done;
  assign answer  = request_seen & ((access_done & !abandoned) | refuse);
  assign respond = !core_reset & answer;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      acknowledge  <= 1'b0;
      core_busy    <= 1'b0;
      abandoned    <= 1'b0;
      access_start <= 1'b0;
    end else begin
      access_start <= capture;
      if (capture) begin
        core_busy <= 1'b1;
      end else if (access_done) begin
        core_busy <= 1'b0;
      end
      if (capture) begin
        abandoned <= 1'b0;
      end else if (core_busy && !request_seen) begin
        abandoned <= 1'b1;
      end
      if (!request_seen) begin
        acknowledge <= 1'b0;
      end else if (answer) begin
        acknowledge <= 1'b1;
      end
    end
  end

  txs_clock_gate u_capture_gate (
    .clk        (core_clk),
    .enable     (capture),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    access_write <= hold_write;
    access_addr  <= hold_addr;
    access_wdata <= hold_wdata;
  end

  txs_clock_gate u_response_gate (
    .clk        (core_clk),
    .enable     (respond),
    .test_enable(scan_en),
    .gated_clk  (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_error <= refuse | access_error;
    response_rdata <= refuse ? 32'd0 : access_rdata;
  end

endmodule
