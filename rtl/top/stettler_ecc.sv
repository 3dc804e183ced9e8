// Stettler-ECC top

module stettler_ecc (
  input  logic           core_clk,
  input  logic           core_rst_n,
  input  logic           pclk,
  input  logic           presetn,
  input  logic           tck,
  input  logic           trst_n,

  // test
  input  logic           test_mode,
  input  logic           scan_en,
  input  logic [33:0]    scan_in,
  output logic [33:0]    scan_out,
  output logic           scan_phase,

  // channel 0 PHY
  output logic           phy_c0_p0_wrdata_en,
  output logic [255:0]   phy_c0_p0_wrdata,
  output logic [23:0]    phy_c0_p0_wrecc,
  output logic [5:0]     phy_c0_p0_wrptr,
  output logic           phy_c0_p0_wrreplay,
  input  logic           phy_c0_p0_wrerr,
  input  logic [5:0]     phy_c0_p0_wrerr_ptr,
  input  logic           phy_c0_p0_rddata_valid,
  input  logic [255:0]   phy_c0_p0_rddata,
  input  logic [23:0]    phy_c0_p0_rdecc,
  input  logic [1:0]     phy_c0_p0_rdsev,
  output logic           phy_c0_p1_wrdata_en,
  output logic [255:0]   phy_c0_p1_wrdata,
  output logic [23:0]    phy_c0_p1_wrecc,
  output logic [5:0]     phy_c0_p1_wrptr,
  output logic           phy_c0_p1_wrreplay,
  input  logic           phy_c0_p1_wrerr,
  input  logic [5:0]     phy_c0_p1_wrerr_ptr,
  input  logic           phy_c0_p1_rddata_valid,
  input  logic [255:0]   phy_c0_p1_rddata,
  input  logic [23:0]    phy_c0_p1_rdecc,
  input  logic [1:0]     phy_c0_p1_rdsev,

  // channel 0 controller
  input  logic           ctl_c0_p0_wr_valid,
  output logic           ctl_c0_p0_wr_ready,
  input  logic [255:0]   ctl_c0_p0_wr_data,
  input  logic           ctl_c0_p0_wr_poison,
  output logic           ctl_c0_p0_wr_retry,
  output logic           ctl_c0_p0_rd_valid,
  input  logic           ctl_c0_p0_rd_ready,
  output logic [255:0]   ctl_c0_p0_rd_data,
  output logic [1:0]     ctl_c0_p0_rd_status,
  input  logic           ctl_c0_p1_wr_valid,
  output logic           ctl_c0_p1_wr_ready,
  input  logic [255:0]   ctl_c0_p1_wr_data,
  input  logic           ctl_c0_p1_wr_poison,
  output logic           ctl_c0_p1_wr_retry,
  output logic           ctl_c0_p1_rd_valid,
  input  logic           ctl_c0_p1_rd_ready,
  output logic [255:0]   ctl_c0_p1_rd_data,
  output logic [1:0]     ctl_c0_p1_rd_status,

  // channel 1 PHY
  output logic           phy_c1_p0_wrdata_en,
  output logic [255:0]   phy_c1_p0_wrdata,
  output logic [23:0]    phy_c1_p0_wrecc,
  output logic [5:0]     phy_c1_p0_wrptr,
  output logic           phy_c1_p0_wrreplay,
  input  logic           phy_c1_p0_wrerr,
  input  logic [5:0]     phy_c1_p0_wrerr_ptr,
  input  logic           phy_c1_p0_rddata_valid,
  input  logic [255:0]   phy_c1_p0_rddata,
  input  logic [23:0]    phy_c1_p0_rdecc,
  input  logic [1:0]     phy_c1_p0_rdsev,
  output logic           phy_c1_p1_wrdata_en,
  output logic [255:0]   phy_c1_p1_wrdata,
  output logic [23:0]    phy_c1_p1_wrecc,
  output logic [5:0]     phy_c1_p1_wrptr,
  output logic           phy_c1_p1_wrreplay,
  input  logic           phy_c1_p1_wrerr,
  input  logic [5:0]     phy_c1_p1_wrerr_ptr,
  input  logic           phy_c1_p1_rddata_valid,
  input  logic [255:0]   phy_c1_p1_rddata,
  input  logic [23:0]    phy_c1_p1_rdecc,
  input  logic [1:0]     phy_c1_p1_rdsev,

  // channel 1 controller
  input  logic           ctl_c1_p0_wr_valid,
  output logic           ctl_c1_p0_wr_ready,
  input  logic [255:0]   ctl_c1_p0_wr_data,
  input  logic           ctl_c1_p0_wr_poison,
  output logic           ctl_c1_p0_wr_retry,
  output logic           ctl_c1_p0_rd_valid,
  input  logic           ctl_c1_p0_rd_ready,
  output logic [255:0]   ctl_c1_p0_rd_data,
  output logic [1:0]     ctl_c1_p0_rd_status,
  input  logic           ctl_c1_p1_wr_valid,
  output logic           ctl_c1_p1_wr_ready,
  input  logic [255:0]   ctl_c1_p1_wr_data,
  input  logic           ctl_c1_p1_wr_poison,
  output logic           ctl_c1_p1_wr_retry,
  output logic           ctl_c1_p1_rd_valid,
  input  logic           ctl_c1_p1_rd_ready,
  output logic [255:0]   ctl_c1_p1_rd_data,
  output logic [1:0]     ctl_c1_p1_rd_status,

  // channel 2 PHY
  output logic           phy_c2_p0_wrdata_en,
  output logic [255:0]   phy_c2_p0_wrdata,
  output logic [23:0]    phy_c2_p0_wrecc,
  output logic [5:0]     phy_c2_p0_wrptr,
  output logic           phy_c2_p0_wrreplay,
  input  logic           phy_c2_p0_wrerr,
  input  logic [5:0]     phy_c2_p0_wrerr_ptr,
  input  logic           phy_c2_p0_rddata_valid,
  input  logic [255:0]   phy_c2_p0_rddata,
  input  logic [23:0]    phy_c2_p0_rdecc,
  input  logic [1:0]     phy_c2_p0_rdsev,
  output logic           phy_c2_p1_wrdata_en,
  output logic [255:0]   phy_c2_p1_wrdata,
  output logic [23:0]    phy_c2_p1_wrecc,
  output logic [5:0]     phy_c2_p1_wrptr,
  output logic           phy_c2_p1_wrreplay,
  input  logic           phy_c2_p1_wrerr,
  input  logic [5:0]     phy_c2_p1_wrerr_ptr,
  input  logic           phy_c2_p1_rddata_valid,
  input  logic [255:0]   phy_c2_p1_rddata,
  input  logic [23:0]    phy_c2_p1_rdecc,
  input  logic [1:0]     phy_c2_p1_rdsev,

  // channel 2 controller
  input  logic           ctl_c2_p0_wr_valid,
  output logic           ctl_c2_p0_wr_ready,
  input  logic [255:0]   ctl_c2_p0_wr_data,
  input  logic           ctl_c2_p0_wr_poison,
  output logic           ctl_c2_p0_wr_retry,
  output logic           ctl_c2_p0_rd_valid,
  input  logic           ctl_c2_p0_rd_ready,
  output logic [255:0]   ctl_c2_p0_rd_data,
  output logic [1:0]     ctl_c2_p0_rd_status,
  input  logic           ctl_c2_p1_wr_valid,
  output logic           ctl_c2_p1_wr_ready,
  input  logic [255:0]   ctl_c2_p1_wr_data,
  input  logic           ctl_c2_p1_wr_poison,
  output logic           ctl_c2_p1_wr_retry,
  output logic           ctl_c2_p1_rd_valid,
  input  logic           ctl_c2_p1_rd_ready,
  output logic [255:0]   ctl_c2_p1_rd_data,
  output logic [1:0]     ctl_c2_p1_rd_status,

  // channel 3 PHY
  output logic           phy_c3_p0_wrdata_en,
  output logic [255:0]   phy_c3_p0_wrdata,
  output logic [23:0]    phy_c3_p0_wrecc,
  output logic [5:0]     phy_c3_p0_wrptr,
  output logic           phy_c3_p0_wrreplay,
  input  logic           phy_c3_p0_wrerr,
  input  logic [5:0]     phy_c3_p0_wrerr_ptr,
  input  logic           phy_c3_p0_rddata_valid,
  input  logic [255:0]   phy_c3_p0_rddata,
  input  logic [23:0]    phy_c3_p0_rdecc,
  input  logic [1:0]     phy_c3_p0_rdsev,
  output logic           phy_c3_p1_wrdata_en,
  output logic [255:0]   phy_c3_p1_wrdata,
  output logic [23:0]    phy_c3_p1_wrecc,
  output logic [5:0]     phy_c3_p1_wrptr,
  output logic           phy_c3_p1_wrreplay,
  input  logic           phy_c3_p1_wrerr,
  input  logic [5:0]     phy_c3_p1_wrerr_ptr,
  input  logic           phy_c3_p1_rddata_valid,
  input  logic [255:0]   phy_c3_p1_rddata,
  input  logic [23:0]    phy_c3_p1_rdecc,
  input  logic [1:0]     phy_c3_p1_rdsev,

  // channel 3 controller
  input  logic           ctl_c3_p0_wr_valid,
  output logic           ctl_c3_p0_wr_ready,
  input  logic [255:0]   ctl_c3_p0_wr_data,
  input  logic           ctl_c3_p0_wr_poison,
  output logic           ctl_c3_p0_wr_retry,
  output logic           ctl_c3_p0_rd_valid,
  input  logic           ctl_c3_p0_rd_ready,
  output logic [255:0]   ctl_c3_p0_rd_data,
  output logic [1:0]     ctl_c3_p0_rd_status,
  input  logic           ctl_c3_p1_wr_valid,
  output logic           ctl_c3_p1_wr_ready,
  input  logic [255:0]   ctl_c3_p1_wr_data,
  input  logic           ctl_c3_p1_wr_poison,
  output logic           ctl_c3_p1_wr_retry,
  output logic           ctl_c3_p1_rd_valid,
  input  logic           ctl_c3_p1_rd_ready,
  output logic [255:0]   ctl_c3_p1_rd_data,
  output logic [1:0]     ctl_c3_p1_rd_status,

  // channel 4 PHY
  output logic           phy_c4_p0_wrdata_en,
  output logic [255:0]   phy_c4_p0_wrdata,
  output logic [23:0]    phy_c4_p0_wrecc,
  output logic [5:0]     phy_c4_p0_wrptr,
  output logic           phy_c4_p0_wrreplay,
  input  logic           phy_c4_p0_wrerr,
  input  logic [5:0]     phy_c4_p0_wrerr_ptr,
  input  logic           phy_c4_p0_rddata_valid,
  input  logic [255:0]   phy_c4_p0_rddata,
  input  logic [23:0]    phy_c4_p0_rdecc,
  input  logic [1:0]     phy_c4_p0_rdsev,
  output logic           phy_c4_p1_wrdata_en,
  output logic [255:0]   phy_c4_p1_wrdata,
  output logic [23:0]    phy_c4_p1_wrecc,
  output logic [5:0]     phy_c4_p1_wrptr,
  output logic           phy_c4_p1_wrreplay,
  input  logic           phy_c4_p1_wrerr,
  input  logic [5:0]     phy_c4_p1_wrerr_ptr,
  input  logic           phy_c4_p1_rddata_valid,
  input  logic [255:0]   phy_c4_p1_rddata,
  input  logic [23:0]    phy_c4_p1_rdecc,
  input  logic [1:0]     phy_c4_p1_rdsev,

  // channel 4 controller
  input  logic           ctl_c4_p0_wr_valid,
  output logic           ctl_c4_p0_wr_ready,
  input  logic [255:0]   ctl_c4_p0_wr_data,
  input  logic           ctl_c4_p0_wr_poison,
  output logic           ctl_c4_p0_wr_retry,
  output logic           ctl_c4_p0_rd_valid,
  input  logic           ctl_c4_p0_rd_ready,
  output logic [255:0]   ctl_c4_p0_rd_data,
  output logic [1:0]     ctl_c4_p0_rd_status,
  input  logic           ctl_c4_p1_wr_valid,
  output logic           ctl_c4_p1_wr_ready,
  input  logic [255:0]   ctl_c4_p1_wr_data,
  input  logic           ctl_c4_p1_wr_poison,
  output logic           ctl_c4_p1_wr_retry,
  output logic           ctl_c4_p1_rd_valid,
  input  logic           ctl_c4_p1_rd_ready,
  output logic [255:0]   ctl_c4_p1_rd_data,
  output logic [1:0]     ctl_c4_p1_rd_status,

  // channel 5 PHY
  output logic           phy_c5_p0_wrdata_en,
  output logic [255:0]   phy_c5_p0_wrdata,
  output logic [23:0]    phy_c5_p0_wrecc,
  output logic [5:0]     phy_c5_p0_wrptr,
  output logic           phy_c5_p0_wrreplay,
  input  logic           phy_c5_p0_wrerr,
  input  logic [5:0]     phy_c5_p0_wrerr_ptr,
  input  logic           phy_c5_p0_rddata_valid,
  input  logic [255:0]   phy_c5_p0_rddata,
  input  logic [23:0]    phy_c5_p0_rdecc,
  input  logic [1:0]     phy_c5_p0_rdsev,
  output logic           phy_c5_p1_wrdata_en,
  output logic [255:0]   phy_c5_p1_wrdata,
  output logic [23:0]    phy_c5_p1_wrecc,
  output logic [5:0]     phy_c5_p1_wrptr,
  output logic           phy_c5_p1_wrreplay,
  input  logic           phy_c5_p1_wrerr,
  input  logic [5:0]     phy_c5_p1_wrerr_ptr,
  input  logic           phy_c5_p1_rddata_valid,
  input  logic [255:0]   phy_c5_p1_rddata,
  input  logic [23:0]    phy_c5_p1_rdecc,
  input  logic [1:0]     phy_c5_p1_rdsev,

  // channel 5 controller
  input  logic           ctl_c5_p0_wr_valid,
  output logic           ctl_c5_p0_wr_ready,
  input  logic [255:0]   ctl_c5_p0_wr_data,
  input  logic           ctl_c5_p0_wr_poison,
  output logic           ctl_c5_p0_wr_retry,
  output logic           ctl_c5_p0_rd_valid,
  input  logic           ctl_c5_p0_rd_ready,
  output logic [255:0]   ctl_c5_p0_rd_data,
  output logic [1:0]     ctl_c5_p0_rd_status,
  input  logic           ctl_c5_p1_wr_valid,
  output logic           ctl_c5_p1_wr_ready,
  input  logic [255:0]   ctl_c5_p1_wr_data,
  input  logic           ctl_c5_p1_wr_poison,
  output logic           ctl_c5_p1_wr_retry,
  output logic           ctl_c5_p1_rd_valid,
  input  logic           ctl_c5_p1_rd_ready,
  output logic [255:0]   ctl_c5_p1_rd_data,
  output logic [1:0]     ctl_c5_p1_rd_status,

  // channel 6 PHY
  output logic           phy_c6_p0_wrdata_en,
  output logic [255:0]   phy_c6_p0_wrdata,
  output logic [23:0]    phy_c6_p0_wrecc,
  output logic [5:0]     phy_c6_p0_wrptr,
  output logic           phy_c6_p0_wrreplay,
  input  logic           phy_c6_p0_wrerr,
  input  logic [5:0]     phy_c6_p0_wrerr_ptr,
  input  logic           phy_c6_p0_rddata_valid,
  input  logic [255:0]   phy_c6_p0_rddata,
  input  logic [23:0]    phy_c6_p0_rdecc,
  input  logic [1:0]     phy_c6_p0_rdsev,
  output logic           phy_c6_p1_wrdata_en,
  output logic [255:0]   phy_c6_p1_wrdata,
  output logic [23:0]    phy_c6_p1_wrecc,
  output logic [5:0]     phy_c6_p1_wrptr,
  output logic           phy_c6_p1_wrreplay,
  input  logic           phy_c6_p1_wrerr,
  input  logic [5:0]     phy_c6_p1_wrerr_ptr,
  input  logic           phy_c6_p1_rddata_valid,
  input  logic [255:0]   phy_c6_p1_rddata,
  input  logic [23:0]    phy_c6_p1_rdecc,
  input  logic [1:0]     phy_c6_p1_rdsev,

  // channel 6 controller
  input  logic           ctl_c6_p0_wr_valid,
  output logic           ctl_c6_p0_wr_ready,
  input  logic [255:0]   ctl_c6_p0_wr_data,
  input  logic           ctl_c6_p0_wr_poison,
  output logic           ctl_c6_p0_wr_retry,
  output logic           ctl_c6_p0_rd_valid,
  input  logic           ctl_c6_p0_rd_ready,
  output logic [255:0]   ctl_c6_p0_rd_data,
  output logic [1:0]     ctl_c6_p0_rd_status,
  input  logic           ctl_c6_p1_wr_valid,
  output logic           ctl_c6_p1_wr_ready,
  input  logic [255:0]   ctl_c6_p1_wr_data,
  input  logic           ctl_c6_p1_wr_poison,
  output logic           ctl_c6_p1_wr_retry,
  output logic           ctl_c6_p1_rd_valid,
  input  logic           ctl_c6_p1_rd_ready,
  output logic [255:0]   ctl_c6_p1_rd_data,
  output logic [1:0]     ctl_c6_p1_rd_status,

  // channel 7 PHY
  output logic           phy_c7_p0_wrdata_en,
  output logic [255:0]   phy_c7_p0_wrdata,
  output logic [23:0]    phy_c7_p0_wrecc,
  output logic [5:0]     phy_c7_p0_wrptr,
  output logic           phy_c7_p0_wrreplay,
  input  logic           phy_c7_p0_wrerr,
  input  logic [5:0]     phy_c7_p0_wrerr_ptr,
  input  logic           phy_c7_p0_rddata_valid,
  input  logic [255:0]   phy_c7_p0_rddata,
  input  logic [23:0]    phy_c7_p0_rdecc,
  input  logic [1:0]     phy_c7_p0_rdsev,
  output logic           phy_c7_p1_wrdata_en,
  output logic [255:0]   phy_c7_p1_wrdata,
  output logic [23:0]    phy_c7_p1_wrecc,
  output logic [5:0]     phy_c7_p1_wrptr,
  output logic           phy_c7_p1_wrreplay,
  input  logic           phy_c7_p1_wrerr,
  input  logic [5:0]     phy_c7_p1_wrerr_ptr,
  input  logic           phy_c7_p1_rddata_valid,
  input  logic [255:0]   phy_c7_p1_rddata,
  input  logic [23:0]    phy_c7_p1_rdecc,
  input  logic [1:0]     phy_c7_p1_rdsev,

  // channel 7 controller
  input  logic           ctl_c7_p0_wr_valid,
  output logic           ctl_c7_p0_wr_ready,
  input  logic [255:0]   ctl_c7_p0_wr_data,
  input  logic           ctl_c7_p0_wr_poison,
  output logic           ctl_c7_p0_wr_retry,
  output logic           ctl_c7_p0_rd_valid,
  input  logic           ctl_c7_p0_rd_ready,
  output logic [255:0]   ctl_c7_p0_rd_data,
  output logic [1:0]     ctl_c7_p0_rd_status,
  input  logic           ctl_c7_p1_wr_valid,
  output logic           ctl_c7_p1_wr_ready,
  input  logic [255:0]   ctl_c7_p1_wr_data,
  input  logic           ctl_c7_p1_wr_poison,
  output logic           ctl_c7_p1_wr_retry,
  output logic           ctl_c7_p1_rd_valid,
  input  logic           ctl_c7_p1_rd_ready,
  output logic [255:0]   ctl_c7_p1_rd_data,
  output logic [1:0]     ctl_c7_p1_rd_status,

  // APB
  input  logic [11:0]    apb_paddr,
  input  logic           apb_psel,
  input  logic           apb_penable,
  input  logic           apb_pwrite,
  input  logic [31:0]    apb_pwdata,
  input  logic [3:0]     apb_pstrb,
  input  logic [2:0]     apb_pprot,
  output logic [31:0]    apb_prdata,
  output logic           apb_pready,
  output logic           apb_pslverr,

  // TAP
  input  logic           tap_tms,
  input  logic           tap_tdi,
  output logic           tap_tdo
);

  // group clocks and scan enables
  logic [3:0] group_clock;
  logic [3:0] scan_enable_group;
  logic       phase_marker;

  shift_stagger u_stagger (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .group_clock       (group_clock),
    .scan_enable_group (scan_enable_group),
    .scan_phase        (phase_marker)
  );

  // APB clock, from group 0 in test mode
  logic apb_clock;

  AO22x2_ASAP7_75t_R u_pclk_mux (
    .A1 (pclk),
    .A2 (~test_mode),
    .B1 (group_clock[0]),
    .B2 (test_mode),
    .Y  (apb_clock)
  );

  // resets
  logic core_reset_n;
  logic apb_reset_n;
  logic apb_core_ready;
  logic tap_reset_n;

  reset_sync u_core_reset_sync (
    .clk       (group_clock[0]),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  reset_sync u_apb_reset_sync (
    .clk       (apb_clock),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_reset_n)
  );

  reset_sync u_core_flag_sync (
    .clk       (apb_clock),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (apb_core_ready)
  );

  reset_sync u_tap_reset_sync (
    .clk       (tck),
    .rst_in_n  (trst_n),
    .test_mode (1'b0),
    .rst_out_n (tap_reset_n)
  );

  // service ring, hop k enters partition k
  logic [7:0]       ring_cmd_valid;
  logic [7:0][2:0]  ring_cmd_op;
  logic [7:0][2:0]  ring_cmd_chan;
  logic [7:0][7:0]  ring_cmd_addr;
  logic [7:0][1:0]  ring_cmd_data;
  logic [8:0]       ring_rsp_valid;
  logic [8:0][63:0] ring_rsp_data;
  logic [8:0][87:0] ring_rsp_event;
  logic             east_cmd_valid_unused;
  logic [2:0]       east_cmd_op_unused;
  logic [2:0]       east_cmd_chan_unused;
  logic [7:0]       east_cmd_addr_unused;
  logic [1:0]       east_cmd_data_unused;

  assign ring_rsp_valid[8] = 1'b0;
  assign ring_rsp_data[8] = 64'd0;
  assign ring_rsp_event[8] = 88'd0;

  // scan port gates
  // Gate the chain ends and the phase marker with the raw mode pins, so that
  // outside shift case analysis holds every scan output low and no path
  // reaches it. The top's own chains are empty until the layout stitches its
  // flops between scan_in and the gate, so they pass scan_in through here.
  logic        scan_ports_open;
  logic [33:0] chain_out;

  assign scan_ports_open = test_mode && scan_en;
  assign chain_out[33:32] = scan_in[33:32];
  assign scan_out = chain_out & {34{scan_ports_open}};
  assign scan_phase = phase_marker && scan_ports_open;

  // APB registers
  logic        apb_request;
  logic [2:0]  apb_request_target;
  logic        apb_request_write;
  logic        apb_request_value;
  logic        apb_request_strobe;
  logic [2:0]  apb_request_channel;
  logic [7:0]  apb_request_index;
  logic [3:0]  apb_request_counter_pc;
  logic [2:0]  apb_request_counter_kind;
  logic        apb_acknowledge;
  logic        apb_response_error;
  logic [63:0] apb_response_data;
  logic [1:0]  mbist_run_state;

  apb_regs u_apb_regs (
    .pclk                 (apb_clock),
    .prst_n               (apb_reset_n),
    .apb_paddr            (apb_paddr),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_pwdata           (apb_pwdata),
    .apb_pstrb            (apb_pstrb),
    .apb_pprot            (apb_pprot),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr),
    .core_ready           (apb_core_ready),
    .mbist_run_state      (mbist_run_state),
    .request              (apb_request),
    .request_target       (apb_request_target),
    .request_write        (apb_request_write),
    .request_value        (apb_request_value),
    .request_strobe       (apb_request_strobe),
    .request_channel      (apb_request_channel),
    .request_index        (apb_request_index),
    .request_counter_pc   (apb_request_counter_pc),
    .request_counter_kind (apb_request_counter_kind),
    .acknowledge          (apb_acknowledge),
    .response_error       (apb_response_error),
    .response_data        (apb_response_data)
  );

  // Run the core side of the registers, the log readout and MBIST on group 1
  // and the ring and the APB clock on group 0, to even out the top's two chains.
  logic        log_corrected_en;
  logic        config_valid;
  logic        config_grant;
  logic        counter_clear;
  logic [3:0]  counter_pc;
  logic [2:0]  counter_kind;
  logic [31:0] counter_data;
  logic        readout_start;
  logic        readout_status;
  logic [2:0]  readout_channel;
  logic [7:0]  readout_index;
  logic        readout_done;
  logic        readout_error;
  logic [63:0] readout_data;

  apb_core_port u_apb_core_port (
    .clk                  (group_clock[1]),
    .rst_n                (core_reset_n),
    .request              (apb_request),
    .request_target       (apb_request_target),
    .request_write        (apb_request_write),
    .request_value        (apb_request_value),
    .request_strobe       (apb_request_strobe),
    .request_channel      (apb_request_channel),
    .request_index        (apb_request_index),
    .request_counter_pc   (apb_request_counter_pc),
    .request_counter_kind (apb_request_counter_kind),
    .acknowledge          (apb_acknowledge),
    .response_error       (apb_response_error),
    .response_data        (apb_response_data),
    .log_corrected_en     (log_corrected_en),
    .config_valid         (config_valid),
    .config_grant         (config_grant),
    .counter_clear        (counter_clear),
    .counter_pc           (counter_pc),
    .counter_kind         (counter_kind),
    .counter_data         (counter_data),
    .readout_start        (readout_start),
    .readout_status       (readout_status),
    .readout_channel      (readout_channel),
    .readout_index        (readout_index),
    .readout_done         (readout_done),
    .readout_error        (readout_error),
    .readout_data         (readout_data)
  );

  // error counters, channels 0 to 3 on group 0 and 4 to 7 on group 1
  logic [31:0] counter_data_low;
  logic [31:0] counter_data_high;

  error_counters u_error_counters_low (
    .clk       (group_clock[0]),
    .rst_n     (core_reset_n),
    .event_in  (ring_rsp_event[0][43:0]),
    .clear     (counter_clear),
    .read_pc   (counter_pc[2:0]),
    .read_kind (counter_kind),
    .read_data (counter_data_low)
  );

  error_counters u_error_counters_high (
    .clk       (group_clock[1]),
    .rst_n     (core_reset_n),
    .event_in  (ring_rsp_event[0][87:44]),
    .clear     (counter_clear),
    .read_pc   (counter_pc[2:0]),
    .read_kind (counter_kind),
    .read_data (counter_data_high)
  );

  assign counter_data = counter_pc[3] ? counter_data_high : counter_data_low;

  // ring responses
  logic        rsp_valid;
  logic [63:0] rsp_data;

  // log readout
  logic       readout_outstanding;
  logic       readout_hold;
  logic       readout_cmd_valid;
  logic [2:0] readout_cmd_op;
  logic [2:0] readout_cmd_chan;
  logic [7:0] readout_cmd_addr;
  logic       readout_cmd_grant;

  log_readout u_log_readout (
    .clk         (group_clock[1]),
    .rst_n       (core_reset_n),
    .start       (readout_start),
    .status      (readout_status),
    .channel     (readout_channel),
    .index       (readout_index),
    .done        (readout_done),
    .error       (readout_error),
    .data        (readout_data),
    .outstanding (readout_outstanding),
    .mbist_hold  (readout_hold),
    .cmd_valid   (readout_cmd_valid),
    .cmd_op      (readout_cmd_op),
    .cmd_chan    (readout_cmd_chan),
    .cmd_addr    (readout_cmd_addr),
    .cmd_grant   (readout_cmd_grant),
    .rsp_valid   (rsp_valid),
    .rsp_data    (rsp_data)
  );

  // MBIST
  logic        mbist_start_request;
  logic        mbist_start_acknowledge;
  logic [39:0] mbist_fail;
  logic [7:0]  test_ready;
  logic        mbist_cmd_valid;
  logic [2:0]  mbist_cmd_op;
  logic [2:0]  mbist_cmd_chan;
  logic [7:0]  mbist_cmd_addr;
  logic [1:0]  mbist_cmd_data;

  always_comb begin
    for (int chan = 0; chan < 8; chan++) begin
      test_ready[chan] = ring_rsp_event[0][11*chan + 10];
    end
  end

  mbist_ctrl u_mbist_ctrl (
    .clk                 (group_clock[1]),
    .rst_n               (core_reset_n),
    .start_request       (mbist_start_request),
    .start_acknowledge   (mbist_start_acknowledge),
    .run_state           (mbist_run_state),
    .fail                (mbist_fail),
    .test_ready          (test_ready),
    .readout_outstanding (readout_outstanding),
    .readout_hold        (readout_hold),
    .cmd_valid           (mbist_cmd_valid),
    .cmd_op              (mbist_cmd_op),
    .cmd_chan            (mbist_cmd_chan),
    .cmd_addr            (mbist_cmd_addr),
    .cmd_data            (mbist_cmd_data),
    .rsp_valid           (rsp_valid),
    .rsp_fail            (rsp_data[13:9])
  );

  // ring command source
  ring_mux u_ring_mux (
    .clk           (group_clock[0]),
    .rst_n         (core_reset_n),
    .mbist_valid   (mbist_cmd_valid),
    .mbist_op      (mbist_cmd_op),
    .mbist_chan    (mbist_cmd_chan),
    .mbist_addr    (mbist_cmd_addr),
    .mbist_data    (mbist_cmd_data),
    .readout_valid (readout_cmd_valid),
    .readout_op    (readout_cmd_op),
    .readout_chan  (readout_cmd_chan),
    .readout_addr  (readout_cmd_addr),
    .readout_grant (readout_cmd_grant),
    .config_valid  (config_valid),
    .config_data   (log_corrected_en),
    .config_grant  (config_grant),
    .cmd_valid     (ring_cmd_valid[0]),
    .cmd_op        (ring_cmd_op[0]),
    .cmd_chan      (ring_cmd_chan[0]),
    .cmd_addr      (ring_cmd_addr[0]),
    .cmd_data      (ring_cmd_data[0]),
    .rsp_in_valid  (ring_rsp_valid[0]),
    .rsp_in_data   (ring_rsp_data[0]),
    .rsp_valid     (rsp_valid),
    .rsp_data      (rsp_data)
  );

  // TAP
  jtag_tap u_tap (
    .tck                     (tck),
    .rst_n                   (tap_reset_n),
    .tms                     (tap_tms),
    .tdi                     (tap_tdi),
    .tdo                     (tap_tdo),
    .mbist_start_request     (mbist_start_request),
    .mbist_start_acknowledge (mbist_start_acknowledge),
    .mbist_run_state         (mbist_run_state),
    .mbist_fail              (mbist_fail)
  );

  // partitions, west to east

  ecc_channel u_chan0 (
    .core_clk            (group_clock[0]),
    .core_rst_n          (core_rst_n),
    .test_mode           (test_mode),
    .scan_en             (scan_enable_group[0]),
    .scan_in             (scan_in[3:0]),
    .scan_out            (chain_out[3:0]),
    .chan_id             (3'd0),
    .phy_p0_wrdata_en    (phy_c0_p0_wrdata_en),
    .phy_p0_wrdata       (phy_c0_p0_wrdata),
    .phy_p0_wrecc        (phy_c0_p0_wrecc),
    .phy_p0_wrptr        (phy_c0_p0_wrptr),
    .phy_p0_wrreplay     (phy_c0_p0_wrreplay),
    .phy_p0_wrerr        (phy_c0_p0_wrerr),
    .phy_p0_wrerr_ptr    (phy_c0_p0_wrerr_ptr),
    .phy_p0_rddata_valid (phy_c0_p0_rddata_valid),
    .phy_p0_rddata       (phy_c0_p0_rddata),
    .phy_p0_rdecc        (phy_c0_p0_rdecc),
    .phy_p0_rdsev        (phy_c0_p0_rdsev),
    .phy_p1_wrdata_en    (phy_c0_p1_wrdata_en),
    .phy_p1_wrdata       (phy_c0_p1_wrdata),
    .phy_p1_wrecc        (phy_c0_p1_wrecc),
    .phy_p1_wrptr        (phy_c0_p1_wrptr),
    .phy_p1_wrreplay     (phy_c0_p1_wrreplay),
    .phy_p1_wrerr        (phy_c0_p1_wrerr),
    .phy_p1_wrerr_ptr    (phy_c0_p1_wrerr_ptr),
    .phy_p1_rddata_valid (phy_c0_p1_rddata_valid),
    .phy_p1_rddata       (phy_c0_p1_rddata),
    .phy_p1_rdecc        (phy_c0_p1_rdecc),
    .phy_p1_rdsev        (phy_c0_p1_rdsev),
    .ctl_p0_wr_valid     (ctl_c0_p0_wr_valid),
    .ctl_p0_wr_ready     (ctl_c0_p0_wr_ready),
    .ctl_p0_wr_data      (ctl_c0_p0_wr_data),
    .ctl_p0_wr_poison    (ctl_c0_p0_wr_poison),
    .ctl_p0_wr_retry     (ctl_c0_p0_wr_retry),
    .ctl_p0_rd_valid     (ctl_c0_p0_rd_valid),
    .ctl_p0_rd_ready     (ctl_c0_p0_rd_ready),
    .ctl_p0_rd_data      (ctl_c0_p0_rd_data),
    .ctl_p0_rd_status    (ctl_c0_p0_rd_status),
    .ctl_p1_wr_valid     (ctl_c0_p1_wr_valid),
    .ctl_p1_wr_ready     (ctl_c0_p1_wr_ready),
    .ctl_p1_wr_data      (ctl_c0_p1_wr_data),
    .ctl_p1_wr_poison    (ctl_c0_p1_wr_poison),
    .ctl_p1_wr_retry     (ctl_c0_p1_wr_retry),
    .ctl_p1_rd_valid     (ctl_c0_p1_rd_valid),
    .ctl_p1_rd_ready     (ctl_c0_p1_rd_ready),
    .ctl_p1_rd_data      (ctl_c0_p1_rd_data),
    .ctl_p1_rd_status    (ctl_c0_p1_rd_status),
    .cmd_in_valid        (ring_cmd_valid[0]),
    .cmd_in_op           (ring_cmd_op[0]),
    .cmd_in_chan         (ring_cmd_chan[0]),
    .cmd_in_addr         (ring_cmd_addr[0]),
    .cmd_in_data         (ring_cmd_data[0]),
    .cmd_out_valid       (ring_cmd_valid[1]),
    .cmd_out_op          (ring_cmd_op[1]),
    .cmd_out_chan        (ring_cmd_chan[1]),
    .cmd_out_addr        (ring_cmd_addr[1]),
    .cmd_out_data        (ring_cmd_data[1]),
    .rsp_in_valid        (ring_rsp_valid[1]),
    .rsp_in_data         (ring_rsp_data[1]),
    .rsp_in_event        (ring_rsp_event[1]),
    .rsp_out_valid       (ring_rsp_valid[0]),
    .rsp_out_data        (ring_rsp_data[0]),
    .rsp_out_event       (ring_rsp_event[0])
  );

  ecc_channel u_chan1 (
    .core_clk            (group_clock[0]),
    .core_rst_n          (core_rst_n),
    .test_mode           (test_mode),
    .scan_en             (scan_enable_group[0]),
    .scan_in             (scan_in[7:4]),
    .scan_out            (chain_out[7:4]),
    .chan_id             (3'd1),
    .phy_p0_wrdata_en    (phy_c1_p0_wrdata_en),
    .phy_p0_wrdata       (phy_c1_p0_wrdata),
    .phy_p0_wrecc        (phy_c1_p0_wrecc),
    .phy_p0_wrptr        (phy_c1_p0_wrptr),
    .phy_p0_wrreplay     (phy_c1_p0_wrreplay),
    .phy_p0_wrerr        (phy_c1_p0_wrerr),
    .phy_p0_wrerr_ptr    (phy_c1_p0_wrerr_ptr),
    .phy_p0_rddata_valid (phy_c1_p0_rddata_valid),
    .phy_p0_rddata       (phy_c1_p0_rddata),
    .phy_p0_rdecc        (phy_c1_p0_rdecc),
    .phy_p0_rdsev        (phy_c1_p0_rdsev),
    .phy_p1_wrdata_en    (phy_c1_p1_wrdata_en),
    .phy_p1_wrdata       (phy_c1_p1_wrdata),
    .phy_p1_wrecc        (phy_c1_p1_wrecc),
    .phy_p1_wrptr        (phy_c1_p1_wrptr),
    .phy_p1_wrreplay     (phy_c1_p1_wrreplay),
    .phy_p1_wrerr        (phy_c1_p1_wrerr),
    .phy_p1_wrerr_ptr    (phy_c1_p1_wrerr_ptr),
    .phy_p1_rddata_valid (phy_c1_p1_rddata_valid),
    .phy_p1_rddata       (phy_c1_p1_rddata),
    .phy_p1_rdecc        (phy_c1_p1_rdecc),
    .phy_p1_rdsev        (phy_c1_p1_rdsev),
    .ctl_p0_wr_valid     (ctl_c1_p0_wr_valid),
    .ctl_p0_wr_ready     (ctl_c1_p0_wr_ready),
    .ctl_p0_wr_data      (ctl_c1_p0_wr_data),
    .ctl_p0_wr_poison    (ctl_c1_p0_wr_poison),
    .ctl_p0_wr_retry     (ctl_c1_p0_wr_retry),
    .ctl_p0_rd_valid     (ctl_c1_p0_rd_valid),
    .ctl_p0_rd_ready     (ctl_c1_p0_rd_ready),
    .ctl_p0_rd_data      (ctl_c1_p0_rd_data),
    .ctl_p0_rd_status    (ctl_c1_p0_rd_status),
    .ctl_p1_wr_valid     (ctl_c1_p1_wr_valid),
    .ctl_p1_wr_ready     (ctl_c1_p1_wr_ready),
    .ctl_p1_wr_data      (ctl_c1_p1_wr_data),
    .ctl_p1_wr_poison    (ctl_c1_p1_wr_poison),
    .ctl_p1_wr_retry     (ctl_c1_p1_wr_retry),
    .ctl_p1_rd_valid     (ctl_c1_p1_rd_valid),
    .ctl_p1_rd_ready     (ctl_c1_p1_rd_ready),
    .ctl_p1_rd_data      (ctl_c1_p1_rd_data),
    .ctl_p1_rd_status    (ctl_c1_p1_rd_status),
    .cmd_in_valid        (ring_cmd_valid[1]),
    .cmd_in_op           (ring_cmd_op[1]),
    .cmd_in_chan         (ring_cmd_chan[1]),
    .cmd_in_addr         (ring_cmd_addr[1]),
    .cmd_in_data         (ring_cmd_data[1]),
    .cmd_out_valid       (ring_cmd_valid[2]),
    .cmd_out_op          (ring_cmd_op[2]),
    .cmd_out_chan        (ring_cmd_chan[2]),
    .cmd_out_addr        (ring_cmd_addr[2]),
    .cmd_out_data        (ring_cmd_data[2]),
    .rsp_in_valid        (ring_rsp_valid[2]),
    .rsp_in_data         (ring_rsp_data[2]),
    .rsp_in_event        (ring_rsp_event[2]),
    .rsp_out_valid       (ring_rsp_valid[1]),
    .rsp_out_data        (ring_rsp_data[1]),
    .rsp_out_event       (ring_rsp_event[1])
  );

  ecc_channel u_chan2 (
    .core_clk            (group_clock[1]),
    .core_rst_n          (core_rst_n),
    .test_mode           (test_mode),
    .scan_en             (scan_enable_group[1]),
    .scan_in             (scan_in[11:8]),
    .scan_out            (chain_out[11:8]),
    .chan_id             (3'd2),
    .phy_p0_wrdata_en    (phy_c2_p0_wrdata_en),
    .phy_p0_wrdata       (phy_c2_p0_wrdata),
    .phy_p0_wrecc        (phy_c2_p0_wrecc),
    .phy_p0_wrptr        (phy_c2_p0_wrptr),
    .phy_p0_wrreplay     (phy_c2_p0_wrreplay),
    .phy_p0_wrerr        (phy_c2_p0_wrerr),
    .phy_p0_wrerr_ptr    (phy_c2_p0_wrerr_ptr),
    .phy_p0_rddata_valid (phy_c2_p0_rddata_valid),
    .phy_p0_rddata       (phy_c2_p0_rddata),
    .phy_p0_rdecc        (phy_c2_p0_rdecc),
    .phy_p0_rdsev        (phy_c2_p0_rdsev),
    .phy_p1_wrdata_en    (phy_c2_p1_wrdata_en),
    .phy_p1_wrdata       (phy_c2_p1_wrdata),
    .phy_p1_wrecc        (phy_c2_p1_wrecc),
    .phy_p1_wrptr        (phy_c2_p1_wrptr),
    .phy_p1_wrreplay     (phy_c2_p1_wrreplay),
    .phy_p1_wrerr        (phy_c2_p1_wrerr),
    .phy_p1_wrerr_ptr    (phy_c2_p1_wrerr_ptr),
    .phy_p1_rddata_valid (phy_c2_p1_rddata_valid),
    .phy_p1_rddata       (phy_c2_p1_rddata),
    .phy_p1_rdecc        (phy_c2_p1_rdecc),
    .phy_p1_rdsev        (phy_c2_p1_rdsev),
    .ctl_p0_wr_valid     (ctl_c2_p0_wr_valid),
    .ctl_p0_wr_ready     (ctl_c2_p0_wr_ready),
    .ctl_p0_wr_data      (ctl_c2_p0_wr_data),
    .ctl_p0_wr_poison    (ctl_c2_p0_wr_poison),
    .ctl_p0_wr_retry     (ctl_c2_p0_wr_retry),
    .ctl_p0_rd_valid     (ctl_c2_p0_rd_valid),
    .ctl_p0_rd_ready     (ctl_c2_p0_rd_ready),
    .ctl_p0_rd_data      (ctl_c2_p0_rd_data),
    .ctl_p0_rd_status    (ctl_c2_p0_rd_status),
    .ctl_p1_wr_valid     (ctl_c2_p1_wr_valid),
    .ctl_p1_wr_ready     (ctl_c2_p1_wr_ready),
    .ctl_p1_wr_data      (ctl_c2_p1_wr_data),
    .ctl_p1_wr_poison    (ctl_c2_p1_wr_poison),
    .ctl_p1_wr_retry     (ctl_c2_p1_wr_retry),
    .ctl_p1_rd_valid     (ctl_c2_p1_rd_valid),
    .ctl_p1_rd_ready     (ctl_c2_p1_rd_ready),
    .ctl_p1_rd_data      (ctl_c2_p1_rd_data),
    .ctl_p1_rd_status    (ctl_c2_p1_rd_status),
    .cmd_in_valid        (ring_cmd_valid[2]),
    .cmd_in_op           (ring_cmd_op[2]),
    .cmd_in_chan         (ring_cmd_chan[2]),
    .cmd_in_addr         (ring_cmd_addr[2]),
    .cmd_in_data         (ring_cmd_data[2]),
    .cmd_out_valid       (ring_cmd_valid[3]),
    .cmd_out_op          (ring_cmd_op[3]),
    .cmd_out_chan        (ring_cmd_chan[3]),
    .cmd_out_addr        (ring_cmd_addr[3]),
    .cmd_out_data        (ring_cmd_data[3]),
    .rsp_in_valid        (ring_rsp_valid[3]),
    .rsp_in_data         (ring_rsp_data[3]),
    .rsp_in_event        (ring_rsp_event[3]),
    .rsp_out_valid       (ring_rsp_valid[2]),
    .rsp_out_data        (ring_rsp_data[2]),
    .rsp_out_event       (ring_rsp_event[2])
  );

  ecc_channel u_chan3 (
    .core_clk            (group_clock[1]),
    .core_rst_n          (core_rst_n),
    .test_mode           (test_mode),
    .scan_en             (scan_enable_group[1]),
    .scan_in             (scan_in[15:12]),
    .scan_out            (chain_out[15:12]),
    .chan_id             (3'd3),
    .phy_p0_wrdata_en    (phy_c3_p0_wrdata_en),
    .phy_p0_wrdata       (phy_c3_p0_wrdata),
    .phy_p0_wrecc        (phy_c3_p0_wrecc),
    .phy_p0_wrptr        (phy_c3_p0_wrptr),
    .phy_p0_wrreplay     (phy_c3_p0_wrreplay),
    .phy_p0_wrerr        (phy_c3_p0_wrerr),
    .phy_p0_wrerr_ptr    (phy_c3_p0_wrerr_ptr),
    .phy_p0_rddata_valid (phy_c3_p0_rddata_valid),
    .phy_p0_rddata       (phy_c3_p0_rddata),
    .phy_p0_rdecc        (phy_c3_p0_rdecc),
    .phy_p0_rdsev        (phy_c3_p0_rdsev),
    .phy_p1_wrdata_en    (phy_c3_p1_wrdata_en),
    .phy_p1_wrdata       (phy_c3_p1_wrdata),
    .phy_p1_wrecc        (phy_c3_p1_wrecc),
    .phy_p1_wrptr        (phy_c3_p1_wrptr),
    .phy_p1_wrreplay     (phy_c3_p1_wrreplay),
    .phy_p1_wrerr        (phy_c3_p1_wrerr),
    .phy_p1_wrerr_ptr    (phy_c3_p1_wrerr_ptr),
    .phy_p1_rddata_valid (phy_c3_p1_rddata_valid),
    .phy_p1_rddata       (phy_c3_p1_rddata),
    .phy_p1_rdecc        (phy_c3_p1_rdecc),
    .phy_p1_rdsev        (phy_c3_p1_rdsev),
    .ctl_p0_wr_valid     (ctl_c3_p0_wr_valid),
    .ctl_p0_wr_ready     (ctl_c3_p0_wr_ready),
    .ctl_p0_wr_data      (ctl_c3_p0_wr_data),
    .ctl_p0_wr_poison    (ctl_c3_p0_wr_poison),
    .ctl_p0_wr_retry     (ctl_c3_p0_wr_retry),
    .ctl_p0_rd_valid     (ctl_c3_p0_rd_valid),
    .ctl_p0_rd_ready     (ctl_c3_p0_rd_ready),
    .ctl_p0_rd_data      (ctl_c3_p0_rd_data),
    .ctl_p0_rd_status    (ctl_c3_p0_rd_status),
    .ctl_p1_wr_valid     (ctl_c3_p1_wr_valid),
    .ctl_p1_wr_ready     (ctl_c3_p1_wr_ready),
    .ctl_p1_wr_data      (ctl_c3_p1_wr_data),
    .ctl_p1_wr_poison    (ctl_c3_p1_wr_poison),
    .ctl_p1_wr_retry     (ctl_c3_p1_wr_retry),
    .ctl_p1_rd_valid     (ctl_c3_p1_rd_valid),
    .ctl_p1_rd_ready     (ctl_c3_p1_rd_ready),
    .ctl_p1_rd_data      (ctl_c3_p1_rd_data),
    .ctl_p1_rd_status    (ctl_c3_p1_rd_status),
    .cmd_in_valid        (ring_cmd_valid[3]),
    .cmd_in_op           (ring_cmd_op[3]),
    .cmd_in_chan         (ring_cmd_chan[3]),
    .cmd_in_addr         (ring_cmd_addr[3]),
    .cmd_in_data         (ring_cmd_data[3]),
    .cmd_out_valid       (ring_cmd_valid[4]),
    .cmd_out_op          (ring_cmd_op[4]),
    .cmd_out_chan        (ring_cmd_chan[4]),
    .cmd_out_addr        (ring_cmd_addr[4]),
    .cmd_out_data        (ring_cmd_data[4]),
    .rsp_in_valid        (ring_rsp_valid[4]),
    .rsp_in_data         (ring_rsp_data[4]),
    .rsp_in_event        (ring_rsp_event[4]),
    .rsp_out_valid       (ring_rsp_valid[3]),
    .rsp_out_data        (ring_rsp_data[3]),
    .rsp_out_event       (ring_rsp_event[3])
  );

  ecc_channel u_chan4 (
    .core_clk            (group_clock[2]),
    .core_rst_n          (core_rst_n),
    .test_mode           (test_mode),
    .scan_en             (scan_enable_group[2]),
    .scan_in             (scan_in[19:16]),
    .scan_out            (chain_out[19:16]),
    .chan_id             (3'd4),
    .phy_p0_wrdata_en    (phy_c4_p0_wrdata_en),
    .phy_p0_wrdata       (phy_c4_p0_wrdata),
    .phy_p0_wrecc        (phy_c4_p0_wrecc),
    .phy_p0_wrptr        (phy_c4_p0_wrptr),
    .phy_p0_wrreplay     (phy_c4_p0_wrreplay),
    .phy_p0_wrerr        (phy_c4_p0_wrerr),
    .phy_p0_wrerr_ptr    (phy_c4_p0_wrerr_ptr),
    .phy_p0_rddata_valid (phy_c4_p0_rddata_valid),
    .phy_p0_rddata       (phy_c4_p0_rddata),
    .phy_p0_rdecc        (phy_c4_p0_rdecc),
    .phy_p0_rdsev        (phy_c4_p0_rdsev),
    .phy_p1_wrdata_en    (phy_c4_p1_wrdata_en),
    .phy_p1_wrdata       (phy_c4_p1_wrdata),
    .phy_p1_wrecc        (phy_c4_p1_wrecc),
    .phy_p1_wrptr        (phy_c4_p1_wrptr),
    .phy_p1_wrreplay     (phy_c4_p1_wrreplay),
    .phy_p1_wrerr        (phy_c4_p1_wrerr),
    .phy_p1_wrerr_ptr    (phy_c4_p1_wrerr_ptr),
    .phy_p1_rddata_valid (phy_c4_p1_rddata_valid),
    .phy_p1_rddata       (phy_c4_p1_rddata),
    .phy_p1_rdecc        (phy_c4_p1_rdecc),
    .phy_p1_rdsev        (phy_c4_p1_rdsev),
    .ctl_p0_wr_valid     (ctl_c4_p0_wr_valid),
    .ctl_p0_wr_ready     (ctl_c4_p0_wr_ready),
    .ctl_p0_wr_data      (ctl_c4_p0_wr_data),
    .ctl_p0_wr_poison    (ctl_c4_p0_wr_poison),
    .ctl_p0_wr_retry     (ctl_c4_p0_wr_retry),
    .ctl_p0_rd_valid     (ctl_c4_p0_rd_valid),
    .ctl_p0_rd_ready     (ctl_c4_p0_rd_ready),
    .ctl_p0_rd_data      (ctl_c4_p0_rd_data),
    .ctl_p0_rd_status    (ctl_c4_p0_rd_status),
    .ctl_p1_wr_valid     (ctl_c4_p1_wr_valid),
    .ctl_p1_wr_ready     (ctl_c4_p1_wr_ready),
    .ctl_p1_wr_data      (ctl_c4_p1_wr_data),
    .ctl_p1_wr_poison    (ctl_c4_p1_wr_poison),
    .ctl_p1_wr_retry     (ctl_c4_p1_wr_retry),
    .ctl_p1_rd_valid     (ctl_c4_p1_rd_valid),
    .ctl_p1_rd_ready     (ctl_c4_p1_rd_ready),
    .ctl_p1_rd_data      (ctl_c4_p1_rd_data),
    .ctl_p1_rd_status    (ctl_c4_p1_rd_status),
    .cmd_in_valid        (ring_cmd_valid[4]),
    .cmd_in_op           (ring_cmd_op[4]),
    .cmd_in_chan         (ring_cmd_chan[4]),
    .cmd_in_addr         (ring_cmd_addr[4]),
    .cmd_in_data         (ring_cmd_data[4]),
    .cmd_out_valid       (ring_cmd_valid[5]),
    .cmd_out_op          (ring_cmd_op[5]),
    .cmd_out_chan        (ring_cmd_chan[5]),
    .cmd_out_addr        (ring_cmd_addr[5]),
    .cmd_out_data        (ring_cmd_data[5]),
    .rsp_in_valid        (ring_rsp_valid[5]),
    .rsp_in_data         (ring_rsp_data[5]),
    .rsp_in_event        (ring_rsp_event[5]),
    .rsp_out_valid       (ring_rsp_valid[4]),
    .rsp_out_data        (ring_rsp_data[4]),
    .rsp_out_event       (ring_rsp_event[4])
  );

  ecc_channel u_chan5 (
    .core_clk            (group_clock[2]),
    .core_rst_n          (core_rst_n),
    .test_mode           (test_mode),
    .scan_en             (scan_enable_group[2]),
    .scan_in             (scan_in[23:20]),
    .scan_out            (chain_out[23:20]),
    .chan_id             (3'd5),
    .phy_p0_wrdata_en    (phy_c5_p0_wrdata_en),
    .phy_p0_wrdata       (phy_c5_p0_wrdata),
    .phy_p0_wrecc        (phy_c5_p0_wrecc),
    .phy_p0_wrptr        (phy_c5_p0_wrptr),
    .phy_p0_wrreplay     (phy_c5_p0_wrreplay),
    .phy_p0_wrerr        (phy_c5_p0_wrerr),
    .phy_p0_wrerr_ptr    (phy_c5_p0_wrerr_ptr),
    .phy_p0_rddata_valid (phy_c5_p0_rddata_valid),
    .phy_p0_rddata       (phy_c5_p0_rddata),
    .phy_p0_rdecc        (phy_c5_p0_rdecc),
    .phy_p0_rdsev        (phy_c5_p0_rdsev),
    .phy_p1_wrdata_en    (phy_c5_p1_wrdata_en),
    .phy_p1_wrdata       (phy_c5_p1_wrdata),
    .phy_p1_wrecc        (phy_c5_p1_wrecc),
    .phy_p1_wrptr        (phy_c5_p1_wrptr),
    .phy_p1_wrreplay     (phy_c5_p1_wrreplay),
    .phy_p1_wrerr        (phy_c5_p1_wrerr),
    .phy_p1_wrerr_ptr    (phy_c5_p1_wrerr_ptr),
    .phy_p1_rddata_valid (phy_c5_p1_rddata_valid),
    .phy_p1_rddata       (phy_c5_p1_rddata),
    .phy_p1_rdecc        (phy_c5_p1_rdecc),
    .phy_p1_rdsev        (phy_c5_p1_rdsev),
    .ctl_p0_wr_valid     (ctl_c5_p0_wr_valid),
    .ctl_p0_wr_ready     (ctl_c5_p0_wr_ready),
    .ctl_p0_wr_data      (ctl_c5_p0_wr_data),
    .ctl_p0_wr_poison    (ctl_c5_p0_wr_poison),
    .ctl_p0_wr_retry     (ctl_c5_p0_wr_retry),
    .ctl_p0_rd_valid     (ctl_c5_p0_rd_valid),
    .ctl_p0_rd_ready     (ctl_c5_p0_rd_ready),
    .ctl_p0_rd_data      (ctl_c5_p0_rd_data),
    .ctl_p0_rd_status    (ctl_c5_p0_rd_status),
    .ctl_p1_wr_valid     (ctl_c5_p1_wr_valid),
    .ctl_p1_wr_ready     (ctl_c5_p1_wr_ready),
    .ctl_p1_wr_data      (ctl_c5_p1_wr_data),
    .ctl_p1_wr_poison    (ctl_c5_p1_wr_poison),
    .ctl_p1_wr_retry     (ctl_c5_p1_wr_retry),
    .ctl_p1_rd_valid     (ctl_c5_p1_rd_valid),
    .ctl_p1_rd_ready     (ctl_c5_p1_rd_ready),
    .ctl_p1_rd_data      (ctl_c5_p1_rd_data),
    .ctl_p1_rd_status    (ctl_c5_p1_rd_status),
    .cmd_in_valid        (ring_cmd_valid[5]),
    .cmd_in_op           (ring_cmd_op[5]),
    .cmd_in_chan         (ring_cmd_chan[5]),
    .cmd_in_addr         (ring_cmd_addr[5]),
    .cmd_in_data         (ring_cmd_data[5]),
    .cmd_out_valid       (ring_cmd_valid[6]),
    .cmd_out_op          (ring_cmd_op[6]),
    .cmd_out_chan        (ring_cmd_chan[6]),
    .cmd_out_addr        (ring_cmd_addr[6]),
    .cmd_out_data        (ring_cmd_data[6]),
    .rsp_in_valid        (ring_rsp_valid[6]),
    .rsp_in_data         (ring_rsp_data[6]),
    .rsp_in_event        (ring_rsp_event[6]),
    .rsp_out_valid       (ring_rsp_valid[5]),
    .rsp_out_data        (ring_rsp_data[5]),
    .rsp_out_event       (ring_rsp_event[5])
  );

  ecc_channel u_chan6 (
    .core_clk            (group_clock[3]),
    .core_rst_n          (core_rst_n),
    .test_mode           (test_mode),
    .scan_en             (scan_enable_group[3]),
    .scan_in             (scan_in[27:24]),
    .scan_out            (chain_out[27:24]),
    .chan_id             (3'd6),
    .phy_p0_wrdata_en    (phy_c6_p0_wrdata_en),
    .phy_p0_wrdata       (phy_c6_p0_wrdata),
    .phy_p0_wrecc        (phy_c6_p0_wrecc),
    .phy_p0_wrptr        (phy_c6_p0_wrptr),
    .phy_p0_wrreplay     (phy_c6_p0_wrreplay),
    .phy_p0_wrerr        (phy_c6_p0_wrerr),
    .phy_p0_wrerr_ptr    (phy_c6_p0_wrerr_ptr),
    .phy_p0_rddata_valid (phy_c6_p0_rddata_valid),
    .phy_p0_rddata       (phy_c6_p0_rddata),
    .phy_p0_rdecc        (phy_c6_p0_rdecc),
    .phy_p0_rdsev        (phy_c6_p0_rdsev),
    .phy_p1_wrdata_en    (phy_c6_p1_wrdata_en),
    .phy_p1_wrdata       (phy_c6_p1_wrdata),
    .phy_p1_wrecc        (phy_c6_p1_wrecc),
    .phy_p1_wrptr        (phy_c6_p1_wrptr),
    .phy_p1_wrreplay     (phy_c6_p1_wrreplay),
    .phy_p1_wrerr        (phy_c6_p1_wrerr),
    .phy_p1_wrerr_ptr    (phy_c6_p1_wrerr_ptr),
    .phy_p1_rddata_valid (phy_c6_p1_rddata_valid),
    .phy_p1_rddata       (phy_c6_p1_rddata),
    .phy_p1_rdecc        (phy_c6_p1_rdecc),
    .phy_p1_rdsev        (phy_c6_p1_rdsev),
    .ctl_p0_wr_valid     (ctl_c6_p0_wr_valid),
    .ctl_p0_wr_ready     (ctl_c6_p0_wr_ready),
    .ctl_p0_wr_data      (ctl_c6_p0_wr_data),
    .ctl_p0_wr_poison    (ctl_c6_p0_wr_poison),
    .ctl_p0_wr_retry     (ctl_c6_p0_wr_retry),
    .ctl_p0_rd_valid     (ctl_c6_p0_rd_valid),
    .ctl_p0_rd_ready     (ctl_c6_p0_rd_ready),
    .ctl_p0_rd_data      (ctl_c6_p0_rd_data),
    .ctl_p0_rd_status    (ctl_c6_p0_rd_status),
    .ctl_p1_wr_valid     (ctl_c6_p1_wr_valid),
    .ctl_p1_wr_ready     (ctl_c6_p1_wr_ready),
    .ctl_p1_wr_data      (ctl_c6_p1_wr_data),
    .ctl_p1_wr_poison    (ctl_c6_p1_wr_poison),
    .ctl_p1_wr_retry     (ctl_c6_p1_wr_retry),
    .ctl_p1_rd_valid     (ctl_c6_p1_rd_valid),
    .ctl_p1_rd_ready     (ctl_c6_p1_rd_ready),
    .ctl_p1_rd_data      (ctl_c6_p1_rd_data),
    .ctl_p1_rd_status    (ctl_c6_p1_rd_status),
    .cmd_in_valid        (ring_cmd_valid[6]),
    .cmd_in_op           (ring_cmd_op[6]),
    .cmd_in_chan         (ring_cmd_chan[6]),
    .cmd_in_addr         (ring_cmd_addr[6]),
    .cmd_in_data         (ring_cmd_data[6]),
    .cmd_out_valid       (ring_cmd_valid[7]),
    .cmd_out_op          (ring_cmd_op[7]),
    .cmd_out_chan        (ring_cmd_chan[7]),
    .cmd_out_addr        (ring_cmd_addr[7]),
    .cmd_out_data        (ring_cmd_data[7]),
    .rsp_in_valid        (ring_rsp_valid[7]),
    .rsp_in_data         (ring_rsp_data[7]),
    .rsp_in_event        (ring_rsp_event[7]),
    .rsp_out_valid       (ring_rsp_valid[6]),
    .rsp_out_data        (ring_rsp_data[6]),
    .rsp_out_event       (ring_rsp_event[6])
  );

  ecc_channel u_chan7 (
    .core_clk            (group_clock[3]),
    .core_rst_n          (core_rst_n),
    .test_mode           (test_mode),
    .scan_en             (scan_enable_group[3]),
    .scan_in             (scan_in[31:28]),
    .scan_out            (chain_out[31:28]),
    .chan_id             (3'd7),
    .phy_p0_wrdata_en    (phy_c7_p0_wrdata_en),
    .phy_p0_wrdata       (phy_c7_p0_wrdata),
    .phy_p0_wrecc        (phy_c7_p0_wrecc),
    .phy_p0_wrptr        (phy_c7_p0_wrptr),
    .phy_p0_wrreplay     (phy_c7_p0_wrreplay),
    .phy_p0_wrerr        (phy_c7_p0_wrerr),
    .phy_p0_wrerr_ptr    (phy_c7_p0_wrerr_ptr),
    .phy_p0_rddata_valid (phy_c7_p0_rddata_valid),
    .phy_p0_rddata       (phy_c7_p0_rddata),
    .phy_p0_rdecc        (phy_c7_p0_rdecc),
    .phy_p0_rdsev        (phy_c7_p0_rdsev),
    .phy_p1_wrdata_en    (phy_c7_p1_wrdata_en),
    .phy_p1_wrdata       (phy_c7_p1_wrdata),
    .phy_p1_wrecc        (phy_c7_p1_wrecc),
    .phy_p1_wrptr        (phy_c7_p1_wrptr),
    .phy_p1_wrreplay     (phy_c7_p1_wrreplay),
    .phy_p1_wrerr        (phy_c7_p1_wrerr),
    .phy_p1_wrerr_ptr    (phy_c7_p1_wrerr_ptr),
    .phy_p1_rddata_valid (phy_c7_p1_rddata_valid),
    .phy_p1_rddata       (phy_c7_p1_rddata),
    .phy_p1_rdecc        (phy_c7_p1_rdecc),
    .phy_p1_rdsev        (phy_c7_p1_rdsev),
    .ctl_p0_wr_valid     (ctl_c7_p0_wr_valid),
    .ctl_p0_wr_ready     (ctl_c7_p0_wr_ready),
    .ctl_p0_wr_data      (ctl_c7_p0_wr_data),
    .ctl_p0_wr_poison    (ctl_c7_p0_wr_poison),
    .ctl_p0_wr_retry     (ctl_c7_p0_wr_retry),
    .ctl_p0_rd_valid     (ctl_c7_p0_rd_valid),
    .ctl_p0_rd_ready     (ctl_c7_p0_rd_ready),
    .ctl_p0_rd_data      (ctl_c7_p0_rd_data),
    .ctl_p0_rd_status    (ctl_c7_p0_rd_status),
    .ctl_p1_wr_valid     (ctl_c7_p1_wr_valid),
    .ctl_p1_wr_ready     (ctl_c7_p1_wr_ready),
    .ctl_p1_wr_data      (ctl_c7_p1_wr_data),
    .ctl_p1_wr_poison    (ctl_c7_p1_wr_poison),
    .ctl_p1_wr_retry     (ctl_c7_p1_wr_retry),
    .ctl_p1_rd_valid     (ctl_c7_p1_rd_valid),
    .ctl_p1_rd_ready     (ctl_c7_p1_rd_ready),
    .ctl_p1_rd_data      (ctl_c7_p1_rd_data),
    .ctl_p1_rd_status    (ctl_c7_p1_rd_status),
    .cmd_in_valid        (ring_cmd_valid[7]),
    .cmd_in_op           (ring_cmd_op[7]),
    .cmd_in_chan         (ring_cmd_chan[7]),
    .cmd_in_addr         (ring_cmd_addr[7]),
    .cmd_in_data         (ring_cmd_data[7]),
    .cmd_out_valid       (east_cmd_valid_unused),
    .cmd_out_op          (east_cmd_op_unused),
    .cmd_out_chan        (east_cmd_chan_unused),
    .cmd_out_addr        (east_cmd_addr_unused),
    .cmd_out_data        (east_cmd_data_unused),
    .rsp_in_valid        (ring_rsp_valid[8]),
    .rsp_in_data         (ring_rsp_data[8]),
    .rsp_in_event        (ring_rsp_event[8]),
    .rsp_out_valid       (ring_rsp_valid[7]),
    .rsp_out_data        (ring_rsp_data[7]),
    .rsp_out_event       (ring_rsp_event[7])
  );

endmodule
