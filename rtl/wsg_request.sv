// Core side of the register requests: table access, load mode, snapshot and counter reads

module wsg_request (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        core_req_valid,
  input  logic [2:0]  core_req_op,
  input  logic        load_value,
  output logic        core_req_done,
  output logic [63:0] core_rsp_rdata,
  output logic        core_rsp_err,

  input  logic        core_busy,
  input  logic        head_stopped,

  output logic        table_request,
  output logic        table_write,
  input  logic        table_done,
  input  logic [63:0] table_rdata,
  output logic        load_active_q,

  output logic        snapshot_q,
  input  logic [31:0] counter_value
);

  localparam logic [2:0] OP_TABLE_READ  = 3'd0;
  localparam logic [2:0] OP_TABLE_WRITE = 3'd1;
  localparam logic [2:0] OP_SET_LOAD    = 3'd2;
  localparam logic [2:0] OP_SNAPSHOT    = 3'd3;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_TABLE,
    STATE_LOAD,
    STATE_ANSWER
  } state_t;

  state_t state_q;
  logic   take;

  assign take = (state_q == STATE_IDLE) && core_req_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= STATE_IDLE;
      load_active_q <= 1'b0;
      snapshot_q <= 1'b0;
      core_req_done <= 1'b0;
      core_rsp_err <= 1'b0;
    end else begin
      snapshot_q <= 1'b0;
      core_req_done <= 1'b0;

      case (state_q)
        STATE_IDLE: begin
          if (take) begin
            state_q <= STATE_ANSWER;
            core_req_done <= 1'b1;
            core_rsp_err <= 1'b0;
            if (core_busy) begin
              core_rsp_err <= 1'b1;
            end else if (core_req_op == OP_TABLE_READ) begin
              state_q <= STATE_TABLE;
              core_req_done <= 1'b0;
            end else if (core_req_op == OP_TABLE_WRITE) begin
              if (load_active_q) begin
                state_q <= STATE_TABLE;
                core_req_done <= 1'b0;
              end else begin
                core_rsp_err <= 1'b1;
              end
            end else if (core_req_op == OP_SET_LOAD) begin
              load_active_q <= load_value;
              if (load_value) begin
                state_q <= STATE_LOAD;
                core_req_done <= 1'b0;
              end
            end else if (core_req_op == OP_SNAPSHOT) begin
              snapshot_q <= 1'b1;
            end
          end
        end

        STATE_TABLE: begin
          if (table_done) begin
            state_q <= STATE_ANSWER;
            core_req_done <= 1'b1;
          end
        end

        // load mode is entered once the head has stopped
        STATE_LOAD: begin
          if (head_stopped) begin
            state_q <= STATE_ANSWER;
            core_req_done <= 1'b1;
          end
        end

        STATE_ANSWER: begin
          state_q <= STATE_IDLE;
        end
      endcase
    end
  end

  assign table_request = (state_q == STATE_TABLE);
  assign table_write = (core_req_op == OP_TABLE_WRITE);
  assign core_rsp_rdata = (core_req_op == OP_TABLE_READ) ? table_rdata : {32'd0, counter_value};

endmodule
