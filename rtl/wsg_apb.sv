// APB4 slave and register file of the slice, in the pclk domain.
// We register the bus at the pins and decode a transfer in the cycle after its
// setup phase is captured, so a local register answers with one wait state.
// A transfer that needs the core becomes one request through the clock-domain
// handshake, and PREADY stays low until the response comes back.

module wsg_apb #(
  parameter int LANES = 4
) (
  input  logic        pclk,
  input  logic        prst_n,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        req_start,
  output logic [2:0]  req_op,
  output logic [7:0]  req_addr,
  output logic [63:0] req_wdata,
  input  logic        req_idle,
  input  logic        rsp_done,
  input  logic [63:0] rsp_rdata,
  input  logic        rsp_err,
  input  logic        core_reset,
  input  logic        load_active,
  input  logic        dropped
);

  localparam logic [31:0] BLOCK_ID = {24'h57_5347, 8'(LANES)};

  // register word addresses (byte address bits 11:2)
  localparam logic [9:0] WORD_ID             = 10'h000;
  localparam logic [9:0] WORD_CTRL           = 10'h001;
  localparam logic [9:0] WORD_STATUS         = 10'h002;
  localparam logic [9:0] WORD_SNAPSHOT       = 10'h003;
  localparam logic [9:0] WORD_TABLE_ADDR     = 10'h004;
  localparam logic [9:0] WORD_TABLE_WDATA_LO = 10'h005;
  localparam logic [9:0] WORD_TABLE_WDATA_HI = 10'h006;
  localparam logic [9:0] WORD_TABLE_CMD      = 10'h007;
  localparam logic [9:0] WORD_TABLE_RDATA_LO = 10'h008;
  localparam logic [9:0] WORD_TABLE_RDATA_HI = 10'h009;

  // core request ops
  localparam logic [2:0] OP_TABLE_READ   = 3'd0;
  localparam logic [2:0] OP_TABLE_WRITE  = 3'd1;
  localparam logic [2:0] OP_SET_LOAD     = 3'd2;
  localparam logic [2:0] OP_SNAPSHOT     = 3'd3;
  localparam logic [2:0] OP_COUNTER_READ = 3'd4;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_ISSUE,
    STATE_RESPONSE
  } state_t;

  state_t      state;

  logic [9:0]  word_q;
  logic        select_q;
  logic        enable_q;
  logic        write_q;
  logic [31:0] wdata_q;
  logic [3:0]  strobe_q;

  logic        ready_q;
  logic        ready_last;
  logic        transfer_start;

  logic        ctrl_load;
  logic        load_next;
  logic [7:0]  table_addr;
  logic [63:0] table_wdata;
  logic [63:0] table_rdata;

  logic        counter_hit;
  logic        core_access;
  logic [2:0]  core_op;
  logic [31:0] local_rdata;

  function automatic logic [31:0] merge_bytes(
    input logic [31:0] old_value,
    input logic [31:0] new_value,
    input logic [3:0]  strobe
  );
    logic [31:0] merged;
    for (int i = 0; i < 4; i++) begin
      merged[8*i +: 8] = strobe[i] ? new_value[8*i +: 8] : old_value[8*i +: 8];
    end
    return merged;
  endfunction

  // bus capture at the pins
  always_ff @(posedge pclk) begin
    word_q <= apb_paddr[11:2];
    select_q <= apb_psel;
    enable_q <= apb_penable;
    write_q <= apb_pwrite;
    wdata_q <= apb_pwdata;
    strobe_q <= apb_pstrb;
  end

  // A transfer starts on its captured setup phase, or on an access phase that was
  // never answered, which happens when presetn is released in mid-transfer. The
  // access phase that has just been answered is still in the capture flops for one
  // cycle after PREADY, so that cycle is skipped.
  assign transfer_start = (state == STATE_IDLE) && select_q && !ready_q && !(enable_q && ready_last);

  // decode
  assign counter_hit = (word_q[9:4] == 6'd1) && (word_q[3:0] <= 4'd8);

  always_comb begin
    core_access = 1'b0;
    core_op = OP_COUNTER_READ;
    if (write_q) begin
      case (word_q)
        WORD_CTRL: begin
          core_access = 1'b1;
          core_op = OP_SET_LOAD;
        end
        WORD_SNAPSHOT: begin
          core_access = 1'b1;
          core_op = OP_SNAPSHOT;
        end
        WORD_TABLE_CMD: begin
          core_access = 1'b1;
          core_op = wdata_q[0] ? OP_TABLE_WRITE : OP_TABLE_READ;
        end
        default: begin
          core_access = 1'b0;
        end
      endcase
    end else begin
      core_access = counter_hit;
    end
  end

  always_comb begin
    case (word_q)
      WORD_ID:             local_rdata = BLOCK_ID;
      WORD_CTRL:           local_rdata = {31'd0, ctrl_load};
      WORD_STATUS:         local_rdata = {29'd0, dropped, load_active, core_reset};
      WORD_TABLE_ADDR:     local_rdata = {24'd0, table_addr};
      WORD_TABLE_WDATA_LO: local_rdata = table_wdata[31:0];
      WORD_TABLE_WDATA_HI: local_rdata = table_wdata[63:32];
      WORD_TABLE_RDATA_LO: local_rdata = table_rdata[31:0];
      WORD_TABLE_RDATA_HI: local_rdata = table_rdata[63:32];
      default:             local_rdata = 32'd0;
    endcase
  end

  // core request payload
  assign req_wdata = (req_op == OP_SET_LOAD) ? {63'd0, load_next} : table_wdata;

  // transfer control and register file
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      state <= STATE_IDLE;
      ready_q <= 1'b0;
      ready_last <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
      req_start <= 1'b0;
      req_op <= OP_TABLE_READ;
      req_addr <= 8'd0;
      load_next <= 1'b0;
      ctrl_load <= 1'b0;
      table_addr <= 8'd0;
      table_wdata <= 64'd0;
      table_rdata <= 64'd0;
    end else begin
      ready_q <= 1'b0;
      ready_last <= ready_q;
      apb_pslverr <= 1'b0;
      req_start <= 1'b0;

      unique case (state)
        STATE_IDLE: begin
          if (transfer_start && core_access) begin
            req_op <= core_op;
            req_addr <= (core_op == OP_COUNTER_READ) ? {4'd0, word_q[3:0]} : table_addr;
            load_next <= strobe_q[0] ? wdata_q[0] : ctrl_load;
            state <= STATE_ISSUE;
          end else if (transfer_start) begin
            ready_q <= 1'b1;
            apb_prdata <= write_q ? 32'd0 : local_rdata;
            if (write_q) begin
              case (word_q)
                WORD_TABLE_ADDR: begin
                  table_addr <= strobe_q[0] ? wdata_q[7:0] : table_addr;
                end
                WORD_TABLE_WDATA_LO: begin
                  table_wdata[31:0] <= merge_bytes(table_wdata[31:0], wdata_q, strobe_q);
                end
                WORD_TABLE_WDATA_HI: begin
                  table_wdata[63:32] <= merge_bytes(table_wdata[63:32], wdata_q, strobe_q);
                end
                default: begin
                end
              endcase
            end
          end
        end

        STATE_ISSUE: begin
          if (core_reset) begin
            ready_q <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= 32'd0;
            state <= STATE_IDLE;
          end else if (req_idle) begin
            req_start <= 1'b1;
            state <= STATE_RESPONSE;
          end
        end

        STATE_RESPONSE: begin
          if (rsp_done) begin
            ready_q <= 1'b1;
            apb_pslverr <= rsp_err;
            apb_prdata <= (req_op == OP_COUNTER_READ && !rsp_err) ? rsp_rdata[31:0] : 32'd0;
            state <= STATE_IDLE;
            if (!rsp_err && req_op == OP_SET_LOAD) begin
              ctrl_load <= load_next;
            end
            if (!rsp_err && req_op == OP_TABLE_READ) begin
              table_rdata <= rsp_rdata;
            end
          end
        end

      endcase
    end
  end

  // PREADY falls with the synchronized reset, before the flop itself is reset
  assign apb_pready = ready_q && prst_n;

endmodule
