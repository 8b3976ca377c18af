// Request/acknowledge crossing between the APB side (pclk) and the core (clk).
// The pclk side raises a request level and holds the payload until the synchronized
// acknowledge rises, then captures the answer and drops the request. The core side
// takes the payload into its own flops when the synchronized request rises, and raises
// the acknowledge once the core has answered, holding the answer until the next request.
// A new request waits until the acknowledge is low again.

module wsg_cdc_handshake (
  input  logic        pclk,
  input  logic        prst_n,
  input  logic        req_start,
  input  logic [2:0]  req_op,
  input  logic [7:0]  req_addr,
  input  logic [63:0] req_wdata,
  output logic        req_idle,
  output logic        rsp_done,
  output logic [63:0] rsp_rdata,
  output logic        rsp_err,
  input  logic        core_reset,
  input  logic        clk,
  input  logic        crst_n,
  output logic        core_req_valid,
  output logic [2:0]  core_req_op,
  output logic [7:0]  core_req_addr,
  output logic [63:0] core_req_wdata,
  input  logic        core_req_done,
  input  logic [63:0] core_rsp_rdata,
  input  logic        core_rsp_err
);

  // pclk side
  logic        request;
  logic        owned;
  logic [2:0]  held_op;
  logic [7:0]  held_addr;
  logic [63:0] held_wdata;
  logic        acknowledge_synced;
  logic        launch;
  logic        finish;
  logic        answer;

  // clk side
  logic        request_synced;
  logic        acknowledge;
  logic        armed;
  logic        accept;
  logic [63:0] answer_rdata;
  logic        answer_err;

  // synchronizers
  wsg_sync #(.WIDTH(1)) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_synced)
  );

  wsg_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledge_synced)
  );

  // request level
  assign req_idle = !request && !acknowledge_synced;
  assign launch = owned && req_idle && !core_reset;
  assign finish = request && acknowledge_synced;
  assign answer = owned && (finish || core_reset);

  // The request and its payload have no pclk reset. A request in flight when
  // presetn falls runs to its acknowledge, so the core never sees the payload
  // change under it and the handshake stays in step. A core reset drops it.
  always_ff @(posedge pclk) begin
    if (core_reset) begin
      request <= 1'b0;
    end else if (finish) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= 1'b1;
    end
  end

  always_ff @(posedge pclk) begin
    if (launch) begin
      held_op <= req_op;
      held_addr <= req_addr;
      held_wdata <= req_wdata;
    end
  end

  // owned: the APB side waits for this answer, which a pclk reset discards
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      owned <= 1'b0;
      rsp_done <= 1'b0;
    end else begin
      rsp_done <= answer;
      if (answer) begin
        owned <= 1'b0;
      end else if (req_start) begin
        owned <= 1'b1;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (finish) begin
      rsp_rdata <= answer_rdata;
    end
  end

  always_ff @(posedge pclk) begin
    if (core_reset) begin
      rsp_err <= 1'b1;
    end else if (finish) begin
      rsp_err <= answer_err;
    end
  end

  // core side
  assign accept = armed && request_synced && !core_req_valid && !acknowledge;

  // After a core reset a request is taken only once the request level has been
  // seen low, so a request left over from before the reset is never served.
  always_ff @(posedge clk) begin
    if (!crst_n) begin
      armed <= 1'b0;
      core_req_valid <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (!request_synced) begin
        armed <= 1'b1;
      end
      if (accept) begin
        core_req_valid <= 1'b1;
      end else if (core_req_done) begin
        core_req_valid <= 1'b0;
      end
      if (core_req_valid && core_req_done) begin
        acknowledge <= 1'b1;
      end else if (!request_synced) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      core_req_op <= held_op;
      core_req_addr <= held_addr;
      core_req_wdata <= held_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (core_req_valid && core_req_done) begin
      answer_rdata <= core_rsp_rdata;
      answer_err <= core_rsp_err;
    end
  end

endmodule
