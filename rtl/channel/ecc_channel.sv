// ECC channel partition

module ecc_channel #(
  parameter int CAPTURE_DEPTH = 9
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic [2:0]   chan_id,

  output logic         phy_p0_wrdata_en,
  output logic [255:0] phy_p0_wrdata,
  output logic [23:0]  phy_p0_wrecc,
  output logic [5:0]   phy_p0_wrptr,
  output logic         phy_p0_wrreplay,
  input  logic         phy_p0_wrerr,
  input  logic [5:0]   phy_p0_wrerr_ptr,
  input  logic         phy_p0_rddata_valid,
  input  logic [255:0] phy_p0_rddata,
  input  logic [23:0]  phy_p0_rdecc,
  input  logic [1:0]   phy_p0_rdsev,

  output logic         phy_p1_wrdata_en,
  output logic [255:0] phy_p1_wrdata,
  output logic [23:0]  phy_p1_wrecc,
  output logic [5:0]   phy_p1_wrptr,
  output logic         phy_p1_wrreplay,
  input  logic         phy_p1_wrerr,
  input  logic [5:0]   phy_p1_wrerr_ptr,
  input  logic         phy_p1_rddata_valid,
  input  logic [255:0] phy_p1_rddata,
  input  logic [23:0]  phy_p1_rdecc,
  input  logic [1:0]   phy_p1_rdsev,

  input  logic         ctl_p0_wr_valid,
  output logic         ctl_p0_wr_ready,
  input  logic [255:0] ctl_p0_wr_data,
  input  logic         ctl_p0_wr_poison,
  output logic         ctl_p0_wr_retry,
  output logic         ctl_p0_rd_valid,
  input  logic         ctl_p0_rd_ready,
  output logic [255:0] ctl_p0_rd_data,
  output logic [1:0]   ctl_p0_rd_status,

  input  logic         ctl_p1_wr_valid,
  output logic         ctl_p1_wr_ready,
  input  logic [255:0] ctl_p1_wr_data,
  input  logic         ctl_p1_wr_poison,
  output logic         ctl_p1_wr_retry,
  output logic         ctl_p1_rd_valid,
  input  logic         ctl_p1_rd_ready,
  output logic [255:0] ctl_p1_rd_data,
  output logic [1:0]   ctl_p1_rd_status,

  input  logic         cmd_in_valid,
  input  logic [2:0]   cmd_in_op,
  input  logic [2:0]   cmd_in_chan,
  input  logic [7:0]   cmd_in_addr,
  input  logic [1:0]   cmd_in_data,
  output logic         cmd_out_valid,
  output logic [2:0]   cmd_out_op,
  output logic [2:0]   cmd_out_chan,
  output logic [7:0]   cmd_out_addr,
  output logic [1:0]   cmd_out_data,

  input  logic         rsp_in_valid,
  input  logic [63:0]  rsp_in_data,
  input  logic [87:0]  rsp_in_event,
  output logic         rsp_out_valid,
  output logic [63:0]  rsp_out_data,
  output logic [87:0]  rsp_out_event
);

  // reset
  logic rst_n;

  reset_sync u_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  // Scan chains are stitched after placement.
  logic scan_unused;

  assign scan_unused = scan_en ^ (^scan_in);
  assign scan_out = 4'd0;

  // pseudo-channel ports as arrays
  logic         phy_wrdata_en [2];
  logic [255:0] phy_wrdata [2];
  logic [23:0]  phy_wrecc [2];
  logic [5:0]   phy_wrptr [2];
  logic         phy_wrreplay [2];
  logic         phy_wrerr [2];
  logic [5:0]   phy_wrerr_ptr [2];
  logic         phy_rddata_valid [2];
  logic [255:0] phy_rddata [2];
  logic [23:0]  phy_rdecc [2];
  logic [1:0]   phy_rdsev [2];
  logic         ctl_wr_valid [2];
  logic         ctl_wr_ready [2];
  logic [255:0] ctl_wr_data [2];
  logic         ctl_wr_poison [2];
  logic         ctl_wr_retry [2];
  logic         ctl_rd_valid [2];
  logic         ctl_rd_ready [2];
  logic [255:0] ctl_rd_data [2];
  logic [1:0]   ctl_rd_status [2];

  assign phy_p0_wrdata_en = phy_wrdata_en[0];
  assign phy_p0_wrdata = phy_wrdata[0];
  assign phy_p0_wrecc = phy_wrecc[0];
  assign phy_p0_wrptr = phy_wrptr[0];
  assign phy_p0_wrreplay = phy_wrreplay[0];
  assign phy_wrerr[0] = phy_p0_wrerr;
  assign phy_wrerr_ptr[0] = phy_p0_wrerr_ptr;
  assign phy_rddata_valid[0] = phy_p0_rddata_valid;
  assign phy_rddata[0] = phy_p0_rddata;
  assign phy_rdecc[0] = phy_p0_rdecc;
  assign phy_rdsev[0] = phy_p0_rdsev;
  assign ctl_wr_valid[0] = ctl_p0_wr_valid;
  assign ctl_p0_wr_ready = ctl_wr_ready[0];
  assign ctl_wr_data[0] = ctl_p0_wr_data;
  assign ctl_wr_poison[0] = ctl_p0_wr_poison;
  assign ctl_p0_wr_retry = ctl_wr_retry[0];
  assign ctl_p0_rd_valid = ctl_rd_valid[0];
  assign ctl_rd_ready[0] = ctl_p0_rd_ready;
  assign ctl_p0_rd_data = ctl_rd_data[0];
  assign ctl_p0_rd_status = ctl_rd_status[0];

  assign phy_p1_wrdata_en = phy_wrdata_en[1];
  assign phy_p1_wrdata = phy_wrdata[1];
  assign phy_p1_wrecc = phy_wrecc[1];
  assign phy_p1_wrptr = phy_wrptr[1];
  assign phy_p1_wrreplay = phy_wrreplay[1];
  assign phy_wrerr[1] = phy_p1_wrerr;
  assign phy_wrerr_ptr[1] = phy_p1_wrerr_ptr;
  assign phy_rddata_valid[1] = phy_p1_rddata_valid;
  assign phy_rddata[1] = phy_p1_rddata;
  assign phy_rdecc[1] = phy_p1_rdecc;
  assign phy_rdsev[1] = phy_p1_rdsev;
  assign ctl_wr_valid[1] = ctl_p1_wr_valid;
  assign ctl_p1_wr_ready = ctl_wr_ready[1];
  assign ctl_wr_data[1] = ctl_p1_wr_data;
  assign ctl_wr_poison[1] = ctl_p1_wr_poison;
  assign ctl_p1_wr_retry = ctl_wr_retry[1];
  assign ctl_p1_rd_valid = ctl_rd_valid[1];
  assign ctl_rd_ready[1] = ctl_p1_rd_ready;
  assign ctl_p1_rd_data = ctl_rd_data[1];
  assign ctl_p1_rd_status = ctl_rd_status[1];

  // shared state from the ring node and the log
  logic        log_corrected_en;
  logic        write_stop;
  logic        test_state;
  logic        mbist_valid;
  logic [7:0]  mbist_address;
  logic        mbist_write;
  logic        mbist_background;
  logic        mbist_enter;
  logic        mbist_exit;
  logic [4:0]  mbist_fail;
  logic [15:0] timestamp;

  // free-running cycle counter
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      timestamp <= 16'd0;
    end else begin
      timestamp <= timestamp + 16'd1;
    end
  end

  // per pseudo-channel paths
  logic        record_valid [2];
  logic [63:0] record [2];
  logic [4:0]  events [2];
  logic        write_idle [2];
  logic        overflow [2];

  for (genvar pc = 0; pc < 2; pc++) begin : g_pc
    logic         accept_valid;
    logic         check_valid;
    logic [5:0]   check_slot;
    logic [255:0] check_data;
    logic [23:0]  check_ecc;
    logic [3:0]   check_parity;
    logic [5:0]   alloc_slot;
    logic         replay_read;
    logic [5:0]   replay_read_slot;
    logic         replay_load;
    logic [5:0]   replay_load_slot;
    logic [255:0] replay_data;
    logic [23:0]  replay_ecc;
    logic         replay_parity_error;
    logic         replay_poisoned;
    logic         report_valid;
    logic         report_accepted;
    logic         report_fatal;
    logic [5:0]   report_slot;
    logic [23:0]  outcome_syndrome;
    logic [5:0]   outcome_position;
    logic [1:0]   outcome_severity;
    logic         outcome_corrected;
    logic         outcome_due;
    logic         outcome_poisoned;
    logic         outcome_poison_codeword;
    logic         test_drop;

    read_path u_read_path (
      .clk                     (core_clk),
      .rst_n                   (rst_n),
      .test_mode               (test_mode),
      .test_state              (test_state),
      .phy_rddata_valid        (phy_rddata_valid[pc]),
      .phy_rddata              (phy_rddata[pc]),
      .phy_rdecc               (phy_rdecc[pc]),
      .phy_rdsev               (phy_rdsev[pc]),
      .ctl_rd_valid            (ctl_rd_valid[pc]),
      .ctl_rd_data             (ctl_rd_data[pc]),
      .ctl_rd_status           (ctl_rd_status[pc]),
      .outcome_syndrome        (outcome_syndrome),
      .outcome_position        (outcome_position),
      .outcome_severity        (outcome_severity),
      .outcome_corrected       (outcome_corrected),
      .outcome_due             (outcome_due),
      .outcome_poisoned        (outcome_poisoned),
      .outcome_poison_codeword (outcome_poison_codeword),
      .test_drop               (test_drop)
    );

    write_path u_write_path (
      .clk                 (core_clk),
      .rst_n               (rst_n),
      .test_mode           (test_mode),
      .ctl_wr_valid        (ctl_wr_valid[pc]),
      .ctl_wr_ready        (ctl_wr_ready[pc]),
      .ctl_wr_data         (ctl_wr_data[pc]),
      .ctl_wr_poison       (ctl_wr_poison[pc]),
      .alloc_slot          (alloc_slot),
      .accept_valid        (accept_valid),
      .check_valid         (check_valid),
      .check_slot          (check_slot),
      .check_data          (check_data),
      .check_ecc           (check_ecc),
      .check_parity        (check_parity),
      .replay_load         (replay_load),
      .replay_slot         (replay_load_slot),
      .replay_data         (replay_data),
      .replay_ecc          (replay_ecc),
      .replay_parity_error (replay_parity_error),
      .replay_poisoned     (replay_poisoned),
      .phy_wrdata_en       (phy_wrdata_en[pc]),
      .phy_wrdata          (phy_wrdata[pc]),
      .phy_wrecc           (phy_wrecc[pc]),
      .phy_wrptr           (phy_wrptr[pc]),
      .phy_wrreplay        (phy_wrreplay[pc])
    );

    retry_buffer u_retry_buffer (
      .clk              (core_clk),
      .rst_n            (rst_n),
      .write_enable     (check_valid),
      .write_slot       (check_slot),
      .write_data       (check_data),
      .write_ecc        (check_ecc),
      .write_parity     (check_parity),
      .read_enable      (replay_read),
      .read_slot        (replay_read_slot),
      .read_data        (replay_data),
      .read_ecc         (replay_ecc),
      .parity_error     (replay_parity_error),
      .mbist_valid      (mbist_valid),
      .mbist_address    (mbist_address),
      .mbist_write      (mbist_write),
      .mbist_background (mbist_background),
      .mbist_clear      (mbist_enter),
      .data_fail        (mbist_fail[2*pc]),
      .check_fail       (mbist_fail[2*pc + 1])
    );

    retry_ctrl u_retry_ctrl (
      .clk              (core_clk),
      .rst_n            (rst_n),
      .phy_wrerr        (phy_wrerr[pc]),
      .phy_wrerr_ptr    (phy_wrerr_ptr[pc]),
      .accept_valid     (accept_valid),
      .check_valid      (check_valid),
      .check_slot       (check_slot),
      .alloc_slot       (alloc_slot),
      .write_stop       (write_stop),
      .test_state       (test_state),
      .mbist_exit       (mbist_exit),
      .ctl_wr_ready     (ctl_wr_ready[pc]),
      .ctl_wr_retry     (ctl_wr_retry[pc]),
      .replay_read      (replay_read),
      .replay_read_slot (replay_read_slot),
      .replay_load      (replay_load),
      .replay_load_slot (replay_load_slot),
      .report_valid     (report_valid),
      .report_accepted  (report_accepted),
      .report_fatal     (report_fatal),
      .report_slot      (report_slot),
      .write_idle       (write_idle[pc])
    );

    error_record #(
      .PSEUDO_CHANNEL (1'(pc))
    ) u_error_record (
      .clk                     (core_clk),
      .rst_n                   (rst_n),
      .test_mode               (test_mode),
      .test_state              (test_state),
      .log_corrected_en        (log_corrected_en),
      .timestamp               (timestamp),
      .ctl_rd_valid            (ctl_rd_valid[pc]),
      .ctl_rd_ready            (ctl_rd_ready[pc]),
      .outcome_syndrome        (outcome_syndrome),
      .outcome_position        (outcome_position),
      .outcome_severity        (outcome_severity),
      .outcome_corrected       (outcome_corrected),
      .outcome_due             (outcome_due),
      .outcome_poisoned        (outcome_poisoned),
      .outcome_poison_codeword (outcome_poison_codeword),
      .test_drop               (test_drop),
      .report_valid            (report_valid),
      .report_accepted         (report_accepted),
      .report_fatal            (report_fatal),
      .report_slot             (report_slot),
      .replay_parity_error     (replay_poisoned),
      .record_valid            (record_valid[pc]),
      .record                  (record[pc]),
      .event_corrected         (events[pc][0]),
      .event_poisoned          (events[pc][1]),
      .event_link_retry        (events[pc][2]),
      .event_overrun           (events[pc][3])
    );

    assign events[pc][4] = overflow[pc];
  end

  // capture queue and log
  logic        log_free;
  logic        log_write;
  logic [63:0] log_data;
  logic        queue_empty;
  logic        readout_request;
  logic [7:0]  readout_index;
  logic        readout_valid;
  logic [63:0] readout_data;
  logic [7:0]  log_write_pointer;
  logic        log_wrap;

  capture_queue #(
    .CAPTURE_DEPTH (CAPTURE_DEPTH)
  ) u_capture_queue (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .record0_valid (record_valid[0]),
    .record0       (record[0]),
    .record1_valid (record_valid[1]),
    .record1       (record[1]),
    .log_free      (log_free),
    .log_write     (log_write),
    .log_data      (log_data),
    .queue_empty   (queue_empty),
    .overflow0     (overflow[0]),
    .overflow1     (overflow[1])
  );

  error_log u_error_log (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .test_state       (test_state),
    .mbist_exit       (mbist_exit),
    .log_write        (log_write),
    .log_data         (log_data),
    .records_pending  (!queue_empty || record_valid[0] || record_valid[1]),
    .log_free         (log_free),
    .readout_request  (readout_request),
    .readout_index    (readout_index),
    .readout_valid    (readout_valid),
    .readout_data     (readout_data),
    .write_pointer    (log_write_pointer),
    .wrap             (log_wrap),
    .mbist_valid      (mbist_valid),
    .mbist_address    (mbist_address),
    .mbist_write      (mbist_write),
    .mbist_background (mbist_background),
    .mbist_clear      (mbist_enter),
    .mbist_fail       (mbist_fail[4])
  );

  // service ring
  ring_node u_ring_node (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .chan_id           (chan_id),
    .cmd_in_valid      (cmd_in_valid),
    .cmd_in_op         (cmd_in_op),
    .cmd_in_chan       (cmd_in_chan),
    .cmd_in_addr       (cmd_in_addr),
    .cmd_in_data       (cmd_in_data),
    .cmd_out_valid     (cmd_out_valid),
    .cmd_out_op        (cmd_out_op),
    .cmd_out_chan      (cmd_out_chan),
    .cmd_out_addr      (cmd_out_addr),
    .cmd_out_data      (cmd_out_data),
    .rsp_in_valid      (rsp_in_valid),
    .rsp_in_data       (rsp_in_data),
    .rsp_in_event      (rsp_in_event),
    .rsp_out_valid     (rsp_out_valid),
    .rsp_out_data      (rsp_out_data),
    .rsp_out_event     (rsp_out_event),
    .events0           (events[0]),
    .events1           (events[1]),
    .write_idle        (write_idle[0] && write_idle[1]),
    .readout_valid     (readout_valid),
    .readout_data      (readout_data),
    .log_write_pointer (log_write_pointer),
    .log_wrap          (log_wrap),
    .mbist_fail        (mbist_fail),
    .log_corrected_en  (log_corrected_en),
    .readout_request   (readout_request),
    .readout_index     (readout_index),
    .mbist_valid       (mbist_valid),
    .mbist_address     (mbist_address),
    .mbist_write       (mbist_write),
    .mbist_background  (mbist_background),
    .mbist_enter       (mbist_enter),
    .mbist_exit        (mbist_exit),
    .write_stop        (write_stop),
    .test_state        (test_state)
  );

endmodule
