// Zwickau-DPA top level: four aligner partitions, the reference store and crossbar, the slot
// tracker, the coefficient bus and the AXI4-Lite register port.
module dpa_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         s_axi_aclk,
  input  logic         s_axi_aresetn,

  // AXI4-Lite
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [15:0]  s_axi_awaddr,
  input  logic [2:0]   s_axi_awprot,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [15:0]  s_axi_araddr,
  input  logic [2:0]   s_axi_arprot,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  // panel 0
  input  logic [63:0]  pnl0_data,
  input  logic         pnl0_valid,
  input  logic         pnl0_last,
  output logic         pnl0_ready,
  output logic [31:0]  bf0_data,
  output logic [27:0]  bf0_tag,
  output logic         bf0_valid,
  input  logic         bf0_ready,

  // panel 1
  input  logic [63:0]  pnl1_data,
  input  logic         pnl1_valid,
  input  logic         pnl1_last,
  output logic         pnl1_ready,
  output logic [31:0]  bf1_data,
  output logic [27:0]  bf1_tag,
  output logic         bf1_valid,
  input  logic         bf1_ready,

  // panel 2
  input  logic [63:0]  pnl2_data,
  input  logic         pnl2_valid,
  input  logic         pnl2_last,
  output logic         pnl2_ready,
  output logic [31:0]  bf2_data,
  output logic [27:0]  bf2_tag,
  output logic         bf2_valid,
  input  logic         bf2_ready,

  // panel 3
  input  logic [63:0]  pnl3_data,
  input  logic         pnl3_valid,
  input  logic         pnl3_last,
  output logic         pnl3_ready,
  output logic [31:0]  bf3_data,
  output logic [27:0]  bf3_tag,
  output logic         bf3_valid,
  input  logic         bf3_ready,

  // test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // resets
  logic [3:0] panel_rst_n;
  logic       store_rst_n;
  logic       capture_rst_n;
  logic       tracker_rst_n;
  logic       coef_rst_n;
  logic       regs_rst_n;
  logic       axi_core_rst_n;
  logic       axi_rst_n;

  reset_ctrl u_reset_ctrl (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axi_aclk     (s_axi_aclk),
    .s_axi_aresetn  (s_axi_aresetn),
    .test_mode      (test_mode),
    .panel_rst_n    (panel_rst_n),
    .store_rst_n    (store_rst_n),
    .capture_rst_n  (capture_rst_n),
    .tracker_rst_n  (tracker_rst_n),
    .coef_rst_n     (coef_rst_n),
    .regs_rst_n     (regs_rst_n),
    .axi_core_rst_n (axi_core_rst_n),
    .axi_rst_n      (axi_rst_n)
  );

  // chains are inserted by the flow
  assign scan_out = 8'd0;

  // partition ports
  logic [255:0]  in_data;
  logic [3:0]    in_valid;
  logic [3:0]    in_last;
  logic [3:0]    in_ready;
  logic [127:0]  out_data;
  logic [111:0]  out_tag;
  logic [3:0]    out_valid;
  logic [3:0]    out_ready;
  logic [3:0]    ref_req_valid;
  logic [31:0]   ref_req_slot;
  logic [15:0]   ref_req_symbol;
  logic [35:0]   ref_req_prb;
  logic [3:0]    ref_rsp_valid;
  logic [3:0]    ref_rsp_hit;
  logic [1023:0] ref_rsp_data;
  logic [3:0]    slot_valid;
  logic [11:0]   slot_stream;
  logic [3:0]    slot_bank;
  logic [31:0]   slot_number;
  logic [23:0]   slot_groups;
  logic [3:0]    acc_req_valid;
  logic [3:0]    acc_req_ready;
  logic [3:0]    acc_req_bank;
  logic [11:0]   acc_req_stream;
  logic [23:0]   acc_req_group;
  logic [3:0]    acc_rsp_valid;
  logic [255:0]  acc_rsp_data;
  logic [3:0]    cb_valid;
  logic [3:0]    cb_write;
  logic [31:0]   cb_addr;
  logic [127:0]  cb_wdata;
  logic [3:0]    cb_rvalid;
  logic [127:0]  cb_rdata;
  logic [31:0]   panel_scan_out;

  // station to top units
  logic [3:0]    fetch_valid;
  logic [31:0]   fetch_slot;
  logic [15:0]   fetch_symbol;
  logic [35:0]   fetch_prb;
  logic [3:0]    fetch_rsp_valid;
  logic [3:0]    fetch_rsp_hit;
  logic [863:0]  fetch_rsp_data;
  logic [3:0]    event_valid;
  logic [11:0]   event_stream;
  logic [3:0]    event_bank;
  logic [31:0]   event_number;
  logic [23:0]   event_groups;
  logic [3:0]    read_valid;
  logic [3:0]    read_ready;
  logic [3:0]    read_bank;
  logic [11:0]   read_stream;
  logic [23:0]   read_group;
  logic [3:0]    read_rsp_valid;
  logic [255:0]  read_rsp_data;
  logic [3:0]    bus_valid;
  logic [3:0]    bus_write;
  logic [31:0]   bus_addr;
  logic [127:0]  bus_wdata;
  logic [3:0]    bus_rvalid;
  logic [127:0]  bus_rdata;
  logic          scrub_done;

  // external panel ports
  logic [255:0]  pnl_data;
  logic [3:0]    pnl_valid;
  logic [3:0]    pnl_last;
  logic [3:0]    pnl_ready;
  logic [127:0]  bf_data;
  logic [111:0]  bf_tag;
  logic [3:0]    bf_valid;
  logic [3:0]    bf_ready;

  assign pnl_data = {pnl3_data, pnl2_data, pnl1_data, pnl0_data};
  assign pnl_valid = {pnl3_valid, pnl2_valid, pnl1_valid, pnl0_valid};
  assign pnl_last = {pnl3_last, pnl2_last, pnl1_last, pnl0_last};
  assign {pnl3_ready, pnl2_ready, pnl1_ready, pnl0_ready} = pnl_ready;
  assign {bf3_data, bf2_data, bf1_data, bf0_data} = bf_data;
  assign {bf3_tag, bf2_tag, bf1_tag, bf0_tag} = bf_tag;
  assign {bf3_valid, bf2_valid, bf1_valid, bf0_valid} = bf_valid;
  assign bf_ready = {bf3_ready, bf2_ready, bf1_ready, bf0_ready};

  // panel stations
  for (genvar j = 0; j < 4; j++) begin : g_station
    panel_station u_station (
      .clk             (clk),
      .rst_n           (panel_rst_n[j]),
      .scan_en         (scan_en),
      .scrub_done      (scrub_done),
      .pnl_data        (pnl_data[64*j +: 64]),
      .pnl_valid       (pnl_valid[j]),
      .pnl_last        (pnl_last[j]),
      .pnl_ready       (pnl_ready[j]),
      .bf_data         (bf_data[32*j +: 32]),
      .bf_tag          (bf_tag[28*j +: 28]),
      .bf_valid        (bf_valid[j]),
      .bf_ready        (bf_ready[j]),
      .in_data         (in_data[64*j +: 64]),
      .in_valid        (in_valid[j]),
      .in_last         (in_last[j]),
      .in_ready        (in_ready[j]),
      .out_data        (out_data[32*j +: 32]),
      .out_tag         (out_tag[28*j +: 28]),
      .out_valid       (out_valid[j]),
      .out_ready       (out_ready[j]),
      .ref_req_valid   (ref_req_valid[j]),
      .ref_req_slot    (ref_req_slot[8*j +: 8]),
      .ref_req_symbol  (ref_req_symbol[4*j +: 4]),
      .ref_req_prb     (ref_req_prb[9*j +: 9]),
      .ref_rsp_valid   (ref_rsp_valid[j]),
      .ref_rsp_hit     (ref_rsp_hit[j]),
      .ref_rsp_data    (ref_rsp_data[256*j +: 256]),
      .slot_valid      (slot_valid[j]),
      .slot_stream     (slot_stream[3*j +: 3]),
      .slot_bank       (slot_bank[j]),
      .slot_number     (slot_number[8*j +: 8]),
      .slot_groups     (slot_groups[6*j +: 6]),
      .acc_req_valid   (acc_req_valid[j]),
      .acc_req_ready   (acc_req_ready[j]),
      .acc_req_bank    (acc_req_bank[j]),
      .acc_req_stream  (acc_req_stream[3*j +: 3]),
      .acc_req_group   (acc_req_group[6*j +: 6]),
      .acc_rsp_valid   (acc_rsp_valid[j]),
      .acc_rsp_data    (acc_rsp_data[64*j +: 64]),
      .cb_valid        (cb_valid[j]),
      .cb_write        (cb_write[j]),
      .cb_addr         (cb_addr[8*j +: 8]),
      .cb_wdata        (cb_wdata[32*j +: 32]),
      .cb_rvalid       (cb_rvalid[j]),
      .cb_rdata        (cb_rdata[32*j +: 32]),
      .fetch_valid     (fetch_valid[j]),
      .fetch_slot      (fetch_slot[8*j +: 8]),
      .fetch_symbol    (fetch_symbol[4*j +: 4]),
      .fetch_prb       (fetch_prb[9*j +: 9]),
      .fetch_rsp_valid (fetch_rsp_valid[j]),
      .fetch_rsp_hit   (fetch_rsp_hit[j]),
      .fetch_rsp_data  (fetch_rsp_data[216*j +: 216]),
      .event_valid     (event_valid[j]),
      .event_stream    (event_stream[3*j +: 3]),
      .event_bank      (event_bank[j]),
      .event_number    (event_number[8*j +: 8]),
      .event_groups    (event_groups[6*j +: 6]),
      .read_valid      (read_valid[j]),
      .read_ready      (read_ready[j]),
      .read_bank       (read_bank[j]),
      .read_stream     (read_stream[3*j +: 3]),
      .read_group      (read_group[6*j +: 6]),
      .read_rsp_valid  (read_rsp_valid[j]),
      .read_rsp_data   (read_rsp_data[64*j +: 64]),
      .bus_valid       (bus_valid[j]),
      .bus_write       (bus_write[j]),
      .bus_addr        (bus_addr[8*j +: 8]),
      .bus_wdata       (bus_wdata[32*j +: 32]),
      .bus_rvalid      (bus_rvalid[j]),
      .bus_rdata       (bus_rdata[32*j +: 32])
    );
  end

  // partitions
  dpa_panel u_panel0 (
    .clk            (clk),
    .rst_n          (panel_rst_n[0]),
    .in_data        (in_data[63:0]),
    .in_valid       (in_valid[0]),
    .in_last        (in_last[0]),
    .in_ready       (in_ready[0]),
    .out_data       (out_data[31:0]),
    .out_tag        (out_tag[27:0]),
    .out_valid      (out_valid[0]),
    .out_ready      (out_ready[0]),
    .ref_req_valid  (ref_req_valid[0]),
    .ref_req_slot   (ref_req_slot[7:0]),
    .ref_req_symbol (ref_req_symbol[3:0]),
    .ref_req_prb    (ref_req_prb[8:0]),
    .ref_rsp_valid  (ref_rsp_valid[0]),
    .ref_rsp_hit    (ref_rsp_hit[0]),
    .ref_rsp_data   (ref_rsp_data[255:0]),
    .slot_valid     (slot_valid[0]),
    .slot_stream    (slot_stream[2:0]),
    .slot_bank      (slot_bank[0]),
    .slot_number    (slot_number[7:0]),
    .slot_groups    (slot_groups[5:0]),
    .acc_req_valid  (acc_req_valid[0]),
    .acc_req_ready  (acc_req_ready[0]),
    .acc_req_bank   (acc_req_bank[0]),
    .acc_req_stream (acc_req_stream[2:0]),
    .acc_req_group  (acc_req_group[5:0]),
    .acc_rsp_valid  (acc_rsp_valid[0]),
    .acc_rsp_data   (acc_rsp_data[63:0]),
    .cb_valid       (cb_valid[0]),
    .cb_write       (cb_write[0]),
    .cb_addr        (cb_addr[7:0]),
    .cb_wdata       (cb_wdata[31:0]),
    .cb_rvalid      (cb_rvalid[0]),
    .cb_rdata       (cb_rdata[31:0]),
    .scan_en        (scan_en),
    .scan_in        (8'd0),
    .scan_out       (panel_scan_out[7:0])
  );

  dpa_panel u_panel1 (
    .clk            (clk),
    .rst_n          (panel_rst_n[1]),
    .in_data        (in_data[127:64]),
    .in_valid       (in_valid[1]),
    .in_last        (in_last[1]),
    .in_ready       (in_ready[1]),
    .out_data       (out_data[63:32]),
    .out_tag        (out_tag[55:28]),
    .out_valid      (out_valid[1]),
    .out_ready      (out_ready[1]),
    .ref_req_valid  (ref_req_valid[1]),
    .ref_req_slot   (ref_req_slot[15:8]),
    .ref_req_symbol (ref_req_symbol[7:4]),
    .ref_req_prb    (ref_req_prb[17:9]),
    .ref_rsp_valid  (ref_rsp_valid[1]),
    .ref_rsp_hit    (ref_rsp_hit[1]),
    .ref_rsp_data   (ref_rsp_data[511:256]),
    .slot_valid     (slot_valid[1]),
    .slot_stream    (slot_stream[5:3]),
    .slot_bank      (slot_bank[1]),
    .slot_number    (slot_number[15:8]),
    .slot_groups    (slot_groups[11:6]),
    .acc_req_valid  (acc_req_valid[1]),
    .acc_req_ready  (acc_req_ready[1]),
    .acc_req_bank   (acc_req_bank[1]),
    .acc_req_stream (acc_req_stream[5:3]),
    .acc_req_group  (acc_req_group[11:6]),
    .acc_rsp_valid  (acc_rsp_valid[1]),
    .acc_rsp_data   (acc_rsp_data[127:64]),
    .cb_valid       (cb_valid[1]),
    .cb_write       (cb_write[1]),
    .cb_addr        (cb_addr[15:8]),
    .cb_wdata       (cb_wdata[63:32]),
    .cb_rvalid      (cb_rvalid[1]),
    .cb_rdata       (cb_rdata[63:32]),
    .scan_en        (scan_en),
    .scan_in        (8'd0),
    .scan_out       (panel_scan_out[15:8])
  );

  dpa_panel u_panel2 (
    .clk            (clk),
    .rst_n          (panel_rst_n[2]),
    .in_data        (in_data[191:128]),
    .in_valid       (in_valid[2]),
    .in_last        (in_last[2]),
    .in_ready       (in_ready[2]),
    .out_data       (out_data[95:64]),
    .out_tag        (out_tag[83:56]),
    .out_valid      (out_valid[2]),
    .out_ready      (out_ready[2]),
    .ref_req_valid  (ref_req_valid[2]),
    .ref_req_slot   (ref_req_slot[23:16]),
    .ref_req_symbol (ref_req_symbol[11:8]),
    .ref_req_prb    (ref_req_prb[26:18]),
    .ref_rsp_valid  (ref_rsp_valid[2]),
    .ref_rsp_hit    (ref_rsp_hit[2]),
    .ref_rsp_data   (ref_rsp_data[767:512]),
    .slot_valid     (slot_valid[2]),
    .slot_stream    (slot_stream[8:6]),
    .slot_bank      (slot_bank[2]),
    .slot_number    (slot_number[23:16]),
    .slot_groups    (slot_groups[17:12]),
    .acc_req_valid  (acc_req_valid[2]),
    .acc_req_ready  (acc_req_ready[2]),
    .acc_req_bank   (acc_req_bank[2]),
    .acc_req_stream (acc_req_stream[8:6]),
    .acc_req_group  (acc_req_group[17:12]),
    .acc_rsp_valid  (acc_rsp_valid[2]),
    .acc_rsp_data   (acc_rsp_data[191:128]),
    .cb_valid       (cb_valid[2]),
    .cb_write       (cb_write[2]),
    .cb_addr        (cb_addr[23:16]),
    .cb_wdata       (cb_wdata[95:64]),
    .cb_rvalid      (cb_rvalid[2]),
    .cb_rdata       (cb_rdata[95:64]),
    .scan_en        (scan_en),
    .scan_in        (8'd0),
    .scan_out       (panel_scan_out[23:16])
  );

  dpa_panel u_panel3 (
    .clk            (clk),
    .rst_n          (panel_rst_n[3]),
    .in_data        (in_data[255:192]),
    .in_valid       (in_valid[3]),
    .in_last        (in_last[3]),
    .in_ready       (in_ready[3]),
    .out_data       (out_data[127:96]),
    .out_tag        (out_tag[111:84]),
    .out_valid      (out_valid[3]),
    .out_ready      (out_ready[3]),
    .ref_req_valid  (ref_req_valid[3]),
    .ref_req_slot   (ref_req_slot[31:24]),
    .ref_req_symbol (ref_req_symbol[15:12]),
    .ref_req_prb    (ref_req_prb[35:27]),
    .ref_rsp_valid  (ref_rsp_valid[3]),
    .ref_rsp_hit    (ref_rsp_hit[3]),
    .ref_rsp_data   (ref_rsp_data[1023:768]),
    .slot_valid     (slot_valid[3]),
    .slot_stream    (slot_stream[11:9]),
    .slot_bank      (slot_bank[3]),
    .slot_number    (slot_number[31:24]),
    .slot_groups    (slot_groups[23:18]),
    .acc_req_valid  (acc_req_valid[3]),
    .acc_req_ready  (acc_req_ready[3]),
    .acc_req_bank   (acc_req_bank[3]),
    .acc_req_stream (acc_req_stream[11:9]),
    .acc_req_group  (acc_req_group[23:18]),
    .acc_rsp_valid  (acc_rsp_valid[3]),
    .acc_rsp_data   (acc_rsp_data[255:192]),
    .cb_valid       (cb_valid[3]),
    .cb_write       (cb_write[3]),
    .cb_addr        (cb_addr[31:24]),
    .cb_wdata       (cb_wdata[127:96]),
    .cb_rvalid      (cb_rvalid[3]),
    .cb_rdata       (cb_rdata[127:96]),
    .scan_en        (scan_en),
    .scan_in        (8'd0),
    .scan_out       (panel_scan_out[31:24])
  );

  // reference capture, store and crossbar
  logic [1:0]   ref_panel;
  logic [2:0]   ref_stream;
  logic [2:0]   region_valid;
  logic [23:0]  region_slot;
  logic [11:0]  region_symbol;
  logic [1:0]   write_valid;
  logic [1:0]   write_bank;
  logic [15:0]  write_addr;
  logic [511:0] write_data;
  logic [1:0]   active_panel;
  logic [2:0]   active_stream;
  logic         capture_active;
  logic [15:0]  order_errors;

  ref_capture u_ref_capture (
    .clk            (clk),
    .rst_n          (capture_rst_n),
    .scan_en        (scan_en),
    .beat_valid     (in_valid),
    .beat_last      (in_last),
    .beat_data      (in_data),
    .select_panel   (ref_panel),
    .select_stream  (ref_stream),
    .region_valid   (region_valid),
    .region_slot    (region_slot),
    .region_symbol  (region_symbol),
    .write_valid    (write_valid),
    .write_bank     (write_bank),
    .write_addr     (write_addr),
    .write_data     (write_data),
    .active_panel   (active_panel),
    .active_stream  (active_stream),
    .capture_active (capture_active),
    .order_errors   (order_errors)
  );

  logic [1023:0] read_data;
  logic [15:0]   read_select;
  logic [3:0]    read_found;
  logic [83:0]   read_tag;

  ref_store u_ref_store (
    .clk           (clk),
    .rst_n         (store_rst_n),
    .scan_en       (scan_en),
    .write_valid   (write_valid),
    .write_bank    (write_bank),
    .write_addr    (write_addr),
    .write_data    (write_data),
    .region_valid  (region_valid),
    .region_slot   (region_slot),
    .region_symbol (region_symbol),
    .fetch_valid   (fetch_valid),
    .fetch_slot    (fetch_slot),
    .fetch_symbol  (fetch_symbol),
    .fetch_prb     (fetch_prb),
    .read_data     (read_data),
    .read_select   (read_select),
    .read_found    (read_found),
    .read_tag      (read_tag),
    .scrub_done    (scrub_done)
  );

  ref_xbar u_ref_xbar (
    .clk         (clk),
    .rst_n       (store_rst_n),
    .scan_en     (scan_en),
    .read_data   (read_data),
    .read_select (read_select),
    .read_found  (read_found),
    .read_tag    (read_tag),
    .rsp_valid   (fetch_rsp_valid),
    .rsp_hit     (fetch_rsp_hit),
    .rsp_data    (fetch_rsp_data)
  );

  // tracker
  logic         trk_cb_valid;
  logic         trk_cb_ready;
  logic [1:0]   trk_cb_panel;
  logic         trk_cb_write;
  logic [7:0]   trk_cb_addr;
  logic [31:0]  trk_cb_wdata;
  logic         trk_cb_lock;
  logic         trk_cb_rsp_valid;
  logic [31:0]  trk_cb_rsp_data;
  logic         win_valid;
  logic         win_ready;
  logic [1:0]   win_panel;
  logic         win_bank;
  logic [2:0]   win_stream;
  logic [5:0]   win_group;
  logic         win_rsp_valid;
  logic [63:0]  win_rsp_data;
  logic         trk_enable;
  logic [31:0]  trk_gain;
  logic [31:0]  gain_reset_value;
  logic         trk_busy;
  logic [15:0]  trk_overruns;
  logic [15:0]  trk_updates;
  logic [15:0]  trk_skips;

  tracker u_tracker (
    .clk              (clk),
    .rst_n            (tracker_rst_n),
    .scan_en          (scan_en),
    .slot_valid       (event_valid),
    .slot_stream      (event_stream),
    .slot_bank        (event_bank),
    .slot_number      (event_number),
    .slot_groups      (event_groups),
    .acc_req_valid    (read_valid),
    .acc_req_ready    (read_ready),
    .acc_req_bank     (read_bank),
    .acc_req_stream   (read_stream),
    .acc_req_group    (read_group),
    .acc_rsp_valid    (read_rsp_valid),
    .acc_rsp_data     (read_rsp_data),
    .cb_req_valid     (trk_cb_valid),
    .cb_req_ready     (trk_cb_ready),
    .cb_req_panel     (trk_cb_panel),
    .cb_req_write     (trk_cb_write),
    .cb_req_addr      (trk_cb_addr),
    .cb_req_wdata     (trk_cb_wdata),
    .cb_lock          (trk_cb_lock),
    .cb_rsp_valid     (trk_cb_rsp_valid),
    .cb_rsp_data      (trk_cb_rsp_data),
    .win_req_valid    (win_valid),
    .win_req_ready    (win_ready),
    .win_req_panel    (win_panel),
    .win_req_bank     (win_bank),
    .win_req_stream   (win_stream),
    .win_req_group    (win_group),
    .win_rsp_valid    (win_rsp_valid),
    .win_rsp_data     (win_rsp_data),
    .enable           (trk_enable),
    .gain             (trk_gain),
    .gain_reset_value (gain_reset_value),
    .busy             (trk_busy),
    .overruns         (trk_overruns),
    .updates          (trk_updates),
    .skips            (trk_skips)
  );

  // coefficient bus
  logic         axi_cb_valid;
  logic         axi_cb_ready;
  logic [1:0]   axi_cb_panel;
  logic         axi_cb_write;
  logic [7:0]   axi_cb_addr;
  logic [31:0]  axi_cb_wdata;
  logic         axi_cb_rsp_valid;
  logic [31:0]  axi_cb_rsp_data;

  coef_bus u_coef_bus (
    .clk           (clk),
    .rst_n         (coef_rst_n),
    .scan_en       (scan_en),
    .trk_valid     (trk_cb_valid),
    .trk_ready     (trk_cb_ready),
    .trk_panel     (trk_cb_panel),
    .trk_write     (trk_cb_write),
    .trk_addr      (trk_cb_addr),
    .trk_wdata     (trk_cb_wdata),
    .trk_lock      (trk_cb_lock),
    .trk_rsp_valid (trk_cb_rsp_valid),
    .trk_rsp_data  (trk_cb_rsp_data),
    .axi_valid     (axi_cb_valid),
    .axi_ready     (axi_cb_ready),
    .axi_panel     (axi_cb_panel),
    .axi_write     (axi_cb_write),
    .axi_addr      (axi_cb_addr),
    .axi_wdata     (axi_cb_wdata),
    .axi_rsp_valid (axi_cb_rsp_valid),
    .axi_rsp_data  (axi_cb_rsp_data),
    .bus_valid     (bus_valid),
    .bus_write     (bus_write),
    .bus_addr      (bus_addr),
    .bus_wdata     (bus_wdata),
    .bus_rvalid    (bus_rvalid),
    .bus_rdata     (bus_rdata)
  );

  // AXI slave and register file
  axi_regs u_axi_regs (
    .clk              (clk),
    .rst_n            (regs_rst_n),
    .s_axi_aclk       (s_axi_aclk),
    .axi_rst_n        (axi_rst_n),
    .axi_core_rst_n   (axi_core_rst_n),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .trk_enable       (trk_enable),
    .trk_gain         (trk_gain),
    .gain_reset_value (gain_reset_value),
    .ref_panel        (ref_panel),
    .ref_stream       (ref_stream),
    .trk_busy         (trk_busy),
    .scrub_done       (scrub_done),
    .capture_active   (capture_active),
    .active_panel     (active_panel),
    .active_stream    (active_stream),
    .order_errors     (order_errors),
    .trk_overruns     (trk_overruns),
    .trk_updates      (trk_updates),
    .trk_skips        (trk_skips),
    .cb_valid         (axi_cb_valid),
    .cb_ready         (axi_cb_ready),
    .cb_panel         (axi_cb_panel),
    .cb_write         (axi_cb_write),
    .cb_addr          (axi_cb_addr),
    .cb_wdata         (axi_cb_wdata),
    .cb_rsp_valid     (axi_cb_rsp_valid),
    .cb_rsp_data      (axi_cb_rsp_data),
    .win_valid        (win_valid),
    .win_ready        (win_ready),
    .win_panel        (win_panel),
    .win_bank         (win_bank),
    .win_stream       (win_stream),
    .win_group        (win_group),
    .win_rsp_valid    (win_rsp_valid),
    .win_rsp_data     (win_rsp_data)
  );

endmodule
