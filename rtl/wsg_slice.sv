// W-stacking visibility gridder slice
// The west stream feeds the ingress buffer and the kernel evaluator, which broadcasts
// each visibility to four layer lanes, one per resident slot. The hazard unit holds the
// whole head with one registered stall, the drain unit sends retiring layers east, and
// the APB side reaches the core through a request handshake.

module wsg_slice #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [127:0] s_axis_tdata,

  output logic         m_drain_valid,
  output logic         m_drain_last,
  output logic [8:0]   m_drain_layer,
  output logic [255:0] m_drain_data,

  input  logic         pclk,
  input  logic         presetn,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  if (LANES != 4) begin : g_lanes_check
    $fatal(1, "wsg_slice supports LANES = 4 only, one resident slot per lane");
  end

  // resets
  logic             core_rst_n;
  logic             apb_rst_n;
  logic             rst_n_ingress_q;
  logic             rst_n_kernel_q;
  logic             rst_n_hazard_q;
  logic [3:0]       rst_n_lane_q;
  logic             rst_n_drain_q;
  logic             rst_n_request_q;
  logic             rst_n_counters_q;
  logic             rst_n_cdc_q;

  // ingress to kernel
  logic             beat_valid;
  logic [15:0]      beat_i;
  logic [15:0]      beat_q;
  logic [4:0]       beat_u;
  logic [5:0]       beat_u_phase;
  logic [4:0]       beat_v;
  logic [5:0]       beat_v_phase;
  logic [7:0]       beat_w_first;
  logic [5:0]       beat_w_phase;
  logic             beat_close;
  logic             beat_in_contract;
  logic             front_free;
  logic             beat_dropped;

  // stall
  logic             phase;
  logic [3:0]       stall_lane;
  logic             stall_kernel;
  logic             stall_ingress;
  logic             head_stopped;
  logic [4:0]       prev_u;
  logic [4:0]       prev_v;
  logic [4:0]       next_u;
  logic [4:0]       next_v;
  logic [1:0]       next_pairs;
  logic             pre_first;
  logic [1:0]       pre_pairs;
  logic             pre_event;
  logic             issue_valid;
  logic             issue_last;
  logic             drain_start;
  logic [2:0]       cycle_class;
  logic             vis_gridded;

  // broadcast
  logic [15:0]      weight;
  logic [3:0]       weight_strobe;
  logic             row_strobe;
  logic [31:0]      data_iq;
  logic             data_strobe;
  logic             lane_valid;
  logic             lane_pair;
  logic [7:0]       lane_addr_a;
  logic [7:0]       lane_addr_b;
  logic [15:0]      lane_utap_a;
  logic [15:0]      lane_utap_b;

  // drain
  logic [7:0]       drain_base;
  logic [2:0]       drain_count;
  logic             drain_busy;
  logic             core_busy;
  logic [3:0]       lane_read;
  logic [3:0]       lane_clear;
  logic [3:0]       lane_open;
  logic [7:0]       drain_addr;
  logic [4:0][255:0] beat_chain;

  // requests
  logic             req_start;
  logic [2:0]       req_op;
  logic [7:0]       req_addr;
  logic [63:0]      req_wdata;
  logic             req_idle;
  logic             rsp_done;
  logic [63:0]      rsp_rdata;
  logic             rsp_err;
  logic             core_req_valid;
  logic [2:0]       core_req_op;
  logic [7:0]       core_req_addr;
  logic [63:0]      core_req_wdata;
  logic             core_req_done;
  logic [63:0]      core_rsp_rdata;
  logic             core_rsp_err;
  logic             table_request;
  logic             table_write;
  logic             table_done;
  logic [63:0]      table_rdata;
  logic             table_hold;
  logic             table_cycle;
  logic             load_active;
  logic             snapshot;
  logic [31:0]      counter_value;
  logic             drop_seen;
  logic [2:0]       status_sync;

  // Reset synchronizers, then one registered copy of the core reset per group to keep
  // each fanout shallow. The copies are timed as ordinary paths.
  wsg_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  wsg_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .scan_mode (scan_mode),
    .rst_n_out (apb_rst_n)
  );

  always_ff @(posedge clk) begin
    rst_n_ingress_q <= core_rst_n;
    rst_n_kernel_q <= core_rst_n;
    rst_n_hazard_q <= core_rst_n;
    rst_n_lane_q <= {4{core_rst_n}};
    rst_n_drain_q <= core_rst_n;
    rst_n_request_q <= core_rst_n;
    rst_n_counters_q <= core_rst_n;
    rst_n_cdc_q <= core_rst_n;
  end

  // west stream
  wsg_ingress u_ingress (
    .clk              (clk),
    .rst_n            (rst_n_ingress_q),
    .rst_n_sync       (core_rst_n),
    .core_busy        (core_busy),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .s_axis_tdata     (s_axis_tdata),
    .stall_q          (stall_ingress),
    .pop_ready        (front_free),
    .beat_valid       (beat_valid),
    .beat_i           (beat_i),
    .beat_q           (beat_q),
    .beat_u           (beat_u),
    .beat_u_phase     (beat_u_phase),
    .beat_v           (beat_v),
    .beat_v_phase     (beat_v_phase),
    .beat_w_first     (beat_w_first),
    .beat_w_phase     (beat_w_phase),
    .beat_close       (beat_close),
    .beat_in_contract (beat_in_contract)
  );

  // stall
  wsg_hazard #(
    .LANES (LANES)
  ) u_hazard (
    .clk             (clk),
    .rst_n           (rst_n_hazard_q),
    .clear_busy      (core_busy),
    .drain_busy      (drain_busy),
    .table_hold      (table_hold),
    .table_cycle     (table_cycle),
    .pre_first       (pre_first),
    .pre_pairs       (pre_pairs),
    .pre_event       (pre_event),
    .issue_valid     (issue_valid),
    .issue_last      (issue_last),
    .prev_u          (prev_u),
    .prev_v          (prev_v),
    .next_u          (next_u),
    .next_v          (next_v),
    .next_pairs      (next_pairs),
    .drain_start     (drain_start),
    .phase_q         (phase),
    .stall_lane_q    (stall_lane),
    .stall_kernel_q  (stall_kernel),
    .stall_ingress_q (stall_ingress),
    .head_stopped    (head_stopped),
    .cycle_class_q   (cycle_class),
    .vis_gridded_q   (vis_gridded)
  );

  // kernel evaluator
  wsg_kernel #(
    .LANES (LANES)
  ) u_kernel (
    .clk              (clk),
    .rst_n            (rst_n_kernel_q),
    .scan_en          (scan_en),
    .stall_q          (stall_kernel),
    .phase_q          (phase),
    .beat_valid       (beat_valid),
    .beat_i           (beat_i),
    .beat_q           (beat_q),
    .beat_u           (beat_u),
    .beat_u_phase     (beat_u_phase),
    .beat_v           (beat_v),
    .beat_v_phase     (beat_v_phase),
    .beat_w_first     (beat_w_first),
    .beat_w_phase     (beat_w_phase),
    .beat_close       (beat_close),
    .beat_in_contract (beat_in_contract),
    .front_free       (front_free),
    .beat_dropped_q   (beat_dropped),
    .prev_u           (prev_u),
    .prev_v           (prev_v),
    .next_u           (next_u),
    .next_v           (next_v),
    .next_pairs       (next_pairs),
    .pre_first        (pre_first),
    .pre_pairs        (pre_pairs),
    .pre_event        (pre_event),
    .issue_valid      (issue_valid),
    .issue_last       (issue_last),
    .drain_base       (drain_base),
    .drain_count      (drain_count),
    .weight           (weight),
    .weight_strobe    (weight_strobe),
    .row_strobe       (row_strobe),
    .data_iq          (data_iq),
    .data_strobe      (data_strobe),
    .lane_valid       (lane_valid),
    .lane_pair        (lane_pair),
    .lane_addr_a      (lane_addr_a),
    .lane_addr_b      (lane_addr_b),
    .lane_utap_a      (lane_utap_a),
    .lane_utap_b      (lane_utap_b),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_addr       (core_req_addr),
    .table_wdata      (core_req_wdata),
    .load_active      (load_active),
    .table_done_q     (table_done),
    .table_rdata_q    (table_rdata),
    .table_hold       (table_hold),
    .table_cycle      (table_cycle)
  );

  // layer lanes from west to east, with the drain beat passing through them
  assign beat_chain[0] = '0;

  wsg_lane u_lane_0 (
    .clk           (clk),
    .rst_n         (rst_n_lane_q[0]),
    .scan_en       (scan_en),
    .stall_q       (stall_lane[0]),
    .weight        (weight),
    .weight_strobe (weight_strobe[0]),
    .row_strobe    (row_strobe),
    .data_iq       (data_iq),
    .data_strobe   (data_strobe),
    .lane_valid    (lane_valid),
    .lane_pair     (lane_pair),
    .lane_addr_a   (lane_addr_a),
    .lane_addr_b   (lane_addr_b),
    .lane_utap_a   (lane_utap_a),
    .lane_utap_b   (lane_utap_b),
    .drain_read    (lane_read[0]),
    .drain_clear   (lane_clear[0]),
    .drain_open    (lane_open[0]),
    .drain_addr    (drain_addr),
    .beat_in       (beat_chain[0]),
    .beat_out      (beat_chain[1])
  );

  wsg_lane u_lane_1 (
    .clk           (clk),
    .rst_n         (rst_n_lane_q[1]),
    .scan_en       (scan_en),
    .stall_q       (stall_lane[1]),
    .weight        (weight),
    .weight_strobe (weight_strobe[1]),
    .row_strobe    (row_strobe),
    .data_iq       (data_iq),
    .data_strobe   (data_strobe),
    .lane_valid    (lane_valid),
    .lane_pair     (lane_pair),
    .lane_addr_a   (lane_addr_a),
    .lane_addr_b   (lane_addr_b),
    .lane_utap_a   (lane_utap_a),
    .lane_utap_b   (lane_utap_b),
    .drain_read    (lane_read[1]),
    .drain_clear   (lane_clear[1]),
    .drain_open    (lane_open[1]),
    .drain_addr    (drain_addr),
    .beat_in       (beat_chain[1]),
    .beat_out      (beat_chain[2])
  );

  wsg_lane u_lane_2 (
    .clk           (clk),
    .rst_n         (rst_n_lane_q[2]),
    .scan_en       (scan_en),
    .stall_q       (stall_lane[2]),
    .weight        (weight),
    .weight_strobe (weight_strobe[2]),
    .row_strobe    (row_strobe),
    .data_iq       (data_iq),
    .data_strobe   (data_strobe),
    .lane_valid    (lane_valid),
    .lane_pair     (lane_pair),
    .lane_addr_a   (lane_addr_a),
    .lane_addr_b   (lane_addr_b),
    .lane_utap_a   (lane_utap_a),
    .lane_utap_b   (lane_utap_b),
    .drain_read    (lane_read[2]),
    .drain_clear   (lane_clear[2]),
    .drain_open    (lane_open[2]),
    .drain_addr    (drain_addr),
    .beat_in       (beat_chain[2]),
    .beat_out      (beat_chain[3])
  );

  wsg_lane u_lane_3 (
    .clk           (clk),
    .rst_n         (rst_n_lane_q[3]),
    .scan_en       (scan_en),
    .stall_q       (stall_lane[3]),
    .weight        (weight),
    .weight_strobe (weight_strobe[3]),
    .row_strobe    (row_strobe),
    .data_iq       (data_iq),
    .data_strobe   (data_strobe),
    .lane_valid    (lane_valid),
    .lane_pair     (lane_pair),
    .lane_addr_a   (lane_addr_a),
    .lane_addr_b   (lane_addr_b),
    .lane_utap_a   (lane_utap_a),
    .lane_utap_b   (lane_utap_b),
    .drain_read    (lane_read[3]),
    .drain_clear   (lane_clear[3]),
    .drain_open    (lane_open[3]),
    .drain_addr    (drain_addr),
    .beat_in       (beat_chain[3]),
    .beat_out      (beat_chain[4])
  );

  // drain and east stream
  wsg_drain #(
    .LANES (LANES)
  ) u_drain (
    .clk           (clk),
    .rst_n         (rst_n_drain_q),
    .start         (drain_start),
    .start_base    (drain_base),
    .start_count   (drain_count),
    .drain_busy    (drain_busy),
    .core_busy_q   (core_busy),
    .lane_read_q   (lane_read),
    .lane_clear_q  (lane_clear),
    .lane_open_q   (lane_open),
    .bank_addr_q   (drain_addr),
    .beat_data     (beat_chain[4]),
    .m_drain_valid (m_drain_valid),
    .m_drain_last  (m_drain_last),
    .m_drain_layer (m_drain_layer),
    .m_drain_data  (m_drain_data)
  );

  // register requests, core side
  wsg_request u_request (
    .clk            (clk),
    .rst_n          (rst_n_request_q),
    .core_req_valid (core_req_valid),
    .core_req_op    (core_req_op),
    .load_value     (core_req_wdata[0]),
    .core_req_done  (core_req_done),
    .core_rsp_rdata (core_rsp_rdata),
    .core_rsp_err   (core_rsp_err),
    .core_busy      (core_busy),
    .head_stopped   (head_stopped),
    .table_request  (table_request),
    .table_write    (table_write),
    .table_done     (table_done),
    .table_rdata    (table_rdata),
    .load_active_q  (load_active),
    .snapshot_q     (snapshot),
    .counter_value  (counter_value)
  );

  wsg_counters u_counters (
    .clk          (clk),
    .rst_n        (rst_n_counters_q),
    .cycle_class  (cycle_class),
    .vis_gridded  (vis_gridded),
    .beat_drained (m_drain_valid),
    .beat_dropped (beat_dropped),
    .snapshot     (snapshot),
    .read_index   (core_req_addr[3:0]),
    .read_value   (counter_value),
    .drop_seen    (drop_seen)
  );

  // clock-domain crossing
  wsg_cdc_handshake u_cdc (
    .pclk           (pclk),
    .prst_n         (apb_rst_n),
    .req_start      (req_start),
    .req_op         (req_op),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .req_idle       (req_idle),
    .rsp_done       (rsp_done),
    .rsp_rdata      (rsp_rdata),
    .rsp_err        (rsp_err),
    .core_reset     (status_sync[0]),
    .clk            (clk),
    .crst_n         (rst_n_cdc_q),
    .core_req_valid (core_req_valid),
    .core_req_op    (core_req_op),
    .core_req_addr  (core_req_addr),
    .core_req_wdata (core_req_wdata),
    .core_req_done  (core_req_done),
    .core_rsp_rdata (core_rsp_rdata),
    .core_rsp_err   (core_rsp_err)
  );

  wsg_sync #(
    .WIDTH (3)
  ) u_status_sync (
    .clk (pclk),
    .d   ({drop_seen, load_active, core_busy}),
    .q   (status_sync)
  );

  // APB slave
  logic apb_pslverr_q;

  wsg_apb u_apb (
    .pclk        (pclk),
    .prst_n      (apb_rst_n),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr_q),
    .req_start   (req_start),
    .req_op      (req_op),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .req_idle    (req_idle),
    .rsp_done    (rsp_done),
    .rsp_rdata   (rsp_rdata),
    .rsp_err     (rsp_err),
    .core_reset  (status_sync[0]),
    .load_active (status_sync[1]),
    .dropped     (status_sync[2])
  );

  // PSLVERR falls with the synchronized APB reset, as PREADY does, so that
  // it is never 1 while PREADY is 0
  assign apb_pslverr = apb_pslverr_q && apb_rst_n;

  // scan chains are stitched by the flow
  assign scan_out = '0;

endmodule
