// Cluster top with the west input, group issue, spine, ring root, clamps and the eight ports.
module rtx_cluster (
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,
  input  logic         west_valid,
  input  logic [31:0]  west_header,
  input  logic [255:0] west_data,
  output logic         west_ready,
  output logic         port0_tx_valid,
  output logic [287:0] port0_tx_data,
  input  logic         port0_credit,
  input  logic         port0_ack_valid,
  input  logic [2:0]   port0_ack_group,
  input  logic [15:0]  port0_ack_cumulative,
  input  logic [31:0]  port0_ack_selective,
  output logic         port1_tx_valid,
  output logic [287:0] port1_tx_data,
  input  logic         port1_credit,
  input  logic         port1_ack_valid,
  input  logic [2:0]   port1_ack_group,
  input  logic [15:0]  port1_ack_cumulative,
  input  logic [31:0]  port1_ack_selective,
  output logic         port2_tx_valid,
  output logic [287:0] port2_tx_data,
  input  logic         port2_credit,
  input  logic         port2_ack_valid,
  input  logic [2:0]   port2_ack_group,
  input  logic [15:0]  port2_ack_cumulative,
  input  logic [31:0]  port2_ack_selective,
  output logic         port3_tx_valid,
  output logic [287:0] port3_tx_data,
  input  logic         port3_credit,
  input  logic         port3_ack_valid,
  input  logic [2:0]   port3_ack_group,
  input  logic [15:0]  port3_ack_cumulative,
  input  logic [31:0]  port3_ack_selective,
  output logic         port4_tx_valid,
  output logic [287:0] port4_tx_data,
  input  logic         port4_credit,
  input  logic         port4_ack_valid,
  input  logic [2:0]   port4_ack_group,
  input  logic [15:0]  port4_ack_cumulative,
  input  logic [31:0]  port4_ack_selective,
  output logic         port5_tx_valid,
  output logic [287:0] port5_tx_data,
  input  logic         port5_credit,
  input  logic         port5_ack_valid,
  input  logic [2:0]   port5_ack_group,
  input  logic [15:0]  port5_ack_cumulative,
  input  logic [31:0]  port5_ack_selective,
  output logic         port6_tx_valid,
  output logic [287:0] port6_tx_data,
  input  logic         port6_credit,
  input  logic         port6_ack_valid,
  input  logic [2:0]   port6_ack_group,
  input  logic [15:0]  port6_ack_cumulative,
  input  logic [31:0]  port6_ack_selective,
  output logic         port7_tx_valid,
  output logic [287:0] port7_tx_data,
  input  logic         port7_credit,
  input  logic         port7_ack_valid,
  input  logic [2:0]   port7_ack_group,
  input  logic [15:0]  port7_ack_cumulative,
  input  logic [31:0]  port7_ack_selective,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  // RESETS
  logic       core_rst_sync;
  logic       ring_rst_sync;
  logic [7:0] port_reset;
  logic [7:0] port_core_rst_n;
  logic [7:0] port_ring_rst_n;
  logic [7:0] port_live;

  reset_sync u_core_reset (
    .clk    (core_clk),
    .arst_n (core_rst_n),
    .rst_n  (core_rst_sync)
  );

  reset_sync u_ring_reset (
    .clk    (ring_clk),
    .arst_n (ring_rst_n),
    .rst_n  (ring_rst_sync)
  );

  assign port_core_rst_n = {8{core_rst_sync}} & ~port_reset;
  assign port_ring_rst_n = {8{ring_rst_sync}} & ~port_reset;

  // The credit counters follow each port's core reset through a synchronizer
  // of their own, so that no flit is issued to a port still in reset.
  for (genvar k = 0; k < 8; k++) begin : g_port_live
    reset_sync u_live_reset (
      .clk    (core_clk),
      .arst_n (port_core_rst_n[k]),
      .rst_n  (port_live[k])
    );
  end

  // WEST INPUT (T0)
  logic         configured;
  logic         ingress_valid;
  logic [31:0]  ingress_header;
  logic [255:0] ingress_data;
  logic         ingress_ready;

  cluster_ingress u_ingress (
    .clk         (core_clk),
    .rst_n       (core_rst_sync),
    .configured  (configured),
    .west_valid  (west_valid),
    .west_header (west_header),
    .west_data   (west_data),
    .west_ready  (west_ready),
    .out_valid   (ingress_valid),
    .out_header  (ingress_header),
    .out_data    (ingress_data),
    .out_ready   (ingress_ready)
  );

  // GROUP ISSUE (T1)
  logic [7:0]      port_enable;
  logic [7:0][7:0] group_mask;
  logic [7:0]      issue_valid;
  logic [31:0]     issue_header;
  logic [255:0]    issue_data;
  logic [1:0]      issue_half;
  logic [7:0]      credit_return;
  logic [7:0]      credit_full;
  logic [3:0]      unused_credit_full;           // only switched ports have a close rule
  logic [15:0]     dropped;

  assign unused_credit_full = credit_full[3:0];

  cluster_issue u_issue (
    .clk           (core_clk),
    .rst_n         (core_rst_sync),
    .port_live     (port_live),
    .port_enable   (port_enable),
    .group_mask    (group_mask),
    .in_valid      (ingress_valid),
    .in_header     (ingress_header),
    .in_data       (ingress_data),
    .in_ready      (ingress_ready),
    .issue_valid   (issue_valid),
    .issue_header  (issue_header),
    .issue_data    (issue_data),
    .issue_half    (issue_half),
    .credit_return (credit_return),
    .credit_full   (credit_full),
    .dropped       (dropped)
  );

  // SPINE (T2)
  logic [7:0]   port_in_valid;
  logic [31:0]  north_header;
  logic [255:0] north_data;
  logic [31:0]  south_header;
  logic [255:0] south_data;
  logic [7:0]   in_credit;

  cluster_spine u_spine (
    .clk            (core_clk),
    .rst_n          (core_rst_sync),
    .issue_valid    (issue_valid),
    .issue_header   (issue_header),
    .issue_data     (issue_data),
    .issue_half     (issue_half),
    .port_in_valid  (port_in_valid),
    .north_header   (north_header),
    .north_data     (north_data),
    .south_header   (south_header),
    .south_data     (south_data),
    .port_in_credit (in_credit),
    .credit_return  (credit_return)
  );

  // RING ROOT
  logic [7:0]       port_ring_in_valid;
  logic [7:0][15:0] port_ring_in_data;
  logic [7:0]       port_ring_out_valid;
  logic [7:0][15:0] port_ring_out_data;
  logic [3:0]       ring_include;
  logic [3:0]       clamp_open;

  cluster_ring_root u_ring_root (
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_rst_sync),
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_sync),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .port_ring_in_valid  (port_ring_in_valid),
    .port_ring_in_data   (port_ring_in_data),
    .port_ring_out_valid (port_ring_out_valid),
    .port_ring_out_data  (port_ring_out_data),
    .ring_include        (ring_include),
    .port_reset          (port_reset),
    .credit_full         (credit_full[7:4]),
    .configured          (configured),
    .port_enable         (port_enable),
    .clamp_open          (clamp_open),
    .group_mask          (group_mask),
    .dropped             (dropped)
  );

  // PORT OUTPUTS
  // Ports 4 to 7 drive only their clamps. Ports 0 to 3 connect straight through.
  logic [7:0]        port_tx_valid;
  logic [7:0][287:0] port_tx_data;
  logic [7:0]        port_in_credit;
  logic [7:0]        port_ring_valid;
  logic [7:0][15:0]  port_ring_data;
  logic [7:0][7:0]   port_scan_out;
  logic [7:0]        tx_valid;
  logic [7:0][287:0] tx_data;
  logic [8:0][7:0]   scan_chain;
  logic [3:0]        tx_open;
  logic [3:0]        credit_open;
  logic [3:0]        ring_open;
  logic [3:0]        unused_scan_in;

  // The tx clamps stand in the east strip and the in_credit clamp west of the
  // port, so each group has its own enable flop beside it.
  for (genvar k = 0; k < 4; k++) begin : g_clamp_enable
    cluster_clamp_enable u_tx_enable (
      .clk       (core_clk),
      .arst_n    (core_rst_n),
      .test_mode (test_mode),
      .open      (clamp_open[k]),
      .data_open (tx_open[k])
    );

    cluster_clamp_enable u_credit_enable (
      .clk       (core_clk),
      .arst_n    (core_rst_n),
      .test_mode (test_mode),
      .open      (clamp_open[k]),
      .data_open (credit_open[k])
    );
  end
  assign ring_open = {4{test_mode}} | ring_include;

  for (genvar k = 0; k < 4; k++) begin : g_direct
    assign tx_valid[k] = port_tx_valid[k];
    assign tx_data[k] = port_tx_data[k];
    assign in_credit[k] = port_in_credit[k];
    assign port_ring_out_valid[k] = port_ring_valid[k];
    assign port_ring_out_data[k] = port_ring_data[k];
    assign scan_chain[k + 1] = port_scan_out[k];
  end

  // SCAN CHAINS
  assign scan_chain[0] = scan_in[7:0];
  assign scan_out[7:0] = scan_chain[8];
  assign scan_out[11:8] = '0;
  assign unused_scan_in = scan_in[11:8];

  // CLAMPS OF PORT 4
  cluster_clamp u_clamp4 (
    .tx_open                (tx_open[0]),
    .credit_open            (credit_open[0]),
    .ring_open              (ring_open[0]),
    .scan_open              (test_mode),
    .tx_valid               (port_tx_valid[4]),
    .tx_data                (port_tx_data[4]),
    .in_credit              (port_in_credit[4]),
    .ring_out_valid         (port_ring_valid[4]),
    .ring_out_data          (port_ring_data[4]),
    .scan_out               (port_scan_out[4]),
    .clamped_tx_valid       (tx_valid[4]),
    .clamped_tx_data        (tx_data[4]),
    .clamped_in_credit      (in_credit[4]),
    .clamped_ring_out_valid (port_ring_out_valid[4]),
    .clamped_ring_out_data  (port_ring_out_data[4]),
    .clamped_scan_out       (scan_chain[5])
  );

  // CLAMPS OF PORT 5
  cluster_clamp u_clamp5 (
    .tx_open                (tx_open[1]),
    .credit_open            (credit_open[1]),
    .ring_open              (ring_open[1]),
    .scan_open              (test_mode),
    .tx_valid               (port_tx_valid[5]),
    .tx_data                (port_tx_data[5]),
    .in_credit              (port_in_credit[5]),
    .ring_out_valid         (port_ring_valid[5]),
    .ring_out_data          (port_ring_data[5]),
    .scan_out               (port_scan_out[5]),
    .clamped_tx_valid       (tx_valid[5]),
    .clamped_tx_data        (tx_data[5]),
    .clamped_in_credit      (in_credit[5]),
    .clamped_ring_out_valid (port_ring_out_valid[5]),
    .clamped_ring_out_data  (port_ring_out_data[5]),
    .clamped_scan_out       (scan_chain[6])
  );

  // CLAMPS OF PORT 6
  cluster_clamp u_clamp6 (
    .tx_open                (tx_open[2]),
    .credit_open            (credit_open[2]),
    .ring_open              (ring_open[2]),
    .scan_open              (test_mode),
    .tx_valid               (port_tx_valid[6]),
    .tx_data                (port_tx_data[6]),
    .in_credit              (port_in_credit[6]),
    .ring_out_valid         (port_ring_valid[6]),
    .ring_out_data          (port_ring_data[6]),
    .scan_out               (port_scan_out[6]),
    .clamped_tx_valid       (tx_valid[6]),
    .clamped_tx_data        (tx_data[6]),
    .clamped_in_credit      (in_credit[6]),
    .clamped_ring_out_valid (port_ring_out_valid[6]),
    .clamped_ring_out_data  (port_ring_out_data[6]),
    .clamped_scan_out       (scan_chain[7])
  );

  // CLAMPS OF PORT 7
  cluster_clamp u_clamp7 (
    .tx_open                (tx_open[3]),
    .credit_open            (credit_open[3]),
    .ring_open              (ring_open[3]),
    .scan_open              (test_mode),
    .tx_valid               (port_tx_valid[7]),
    .tx_data                (port_tx_data[7]),
    .in_credit              (port_in_credit[7]),
    .ring_out_valid         (port_ring_valid[7]),
    .ring_out_data          (port_ring_data[7]),
    .scan_out               (port_scan_out[7]),
    .clamped_tx_valid       (tx_valid[7]),
    .clamped_tx_data        (tx_data[7]),
    .clamped_in_credit      (in_credit[7]),
    .clamped_ring_out_valid (port_ring_out_valid[7]),
    .clamped_ring_out_data  (port_ring_out_data[7]),
    .clamped_scan_out       (scan_chain[8])
  );

  // EAST PINS
  assign port0_tx_valid = tx_valid[0];
  assign port0_tx_data = tx_data[0];
  assign port1_tx_valid = tx_valid[1];
  assign port1_tx_data = tx_data[1];
  assign port2_tx_valid = tx_valid[2];
  assign port2_tx_data = tx_data[2];
  assign port3_tx_valid = tx_valid[3];
  assign port3_tx_data = tx_data[3];
  assign port4_tx_valid = tx_valid[4];
  assign port4_tx_data = tx_data[4];
  assign port5_tx_valid = tx_valid[5];
  assign port5_tx_data = tx_data[5];
  assign port6_tx_valid = tx_valid[6];
  assign port6_tx_data = tx_data[6];
  assign port7_tx_valid = tx_valid[7];
  assign port7_tx_data = tx_data[7];

  // PORT 0
  rtx_port u_port0 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (port_core_rst_n[0]),
    .ring_rst_n     (port_ring_rst_n[0]),
    .port_id        (3'd0),
    .in_valid       (port_in_valid[0]),
    .in_header      (north_header),
    .in_data        (north_data),
    .in_credit      (port_in_credit[0]),
    .tx_valid       (port_tx_valid[0]),
    .tx_data        (port_tx_data[0]),
    .tx_credit      (port0_credit),
    .ack_valid      (port0_ack_valid),
    .ack_group      (port0_ack_group),
    .ack_cumulative (port0_ack_cumulative),
    .ack_selective  (port0_ack_selective),
    .ring_in_valid  (port_ring_in_valid[0]),
    .ring_in_data   (port_ring_in_data[0]),
    .ring_out_valid (port_ring_valid[0]),
    .ring_out_data  (port_ring_data[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_chain[0]),
    .scan_out       (port_scan_out[0])
  );

  // PORT 1
  rtx_port u_port1 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (port_core_rst_n[1]),
    .ring_rst_n     (port_ring_rst_n[1]),
    .port_id        (3'd1),
    .in_valid       (port_in_valid[1]),
    .in_header      (north_header),
    .in_data        (north_data),
    .in_credit      (port_in_credit[1]),
    .tx_valid       (port_tx_valid[1]),
    .tx_data        (port_tx_data[1]),
    .tx_credit      (port1_credit),
    .ack_valid      (port1_ack_valid),
    .ack_group      (port1_ack_group),
    .ack_cumulative (port1_ack_cumulative),
    .ack_selective  (port1_ack_selective),
    .ring_in_valid  (port_ring_in_valid[1]),
    .ring_in_data   (port_ring_in_data[1]),
    .ring_out_valid (port_ring_valid[1]),
    .ring_out_data  (port_ring_data[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_chain[1]),
    .scan_out       (port_scan_out[1])
  );

  // PORT 2
  rtx_port u_port2 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (port_core_rst_n[2]),
    .ring_rst_n     (port_ring_rst_n[2]),
    .port_id        (3'd2),
    .in_valid       (port_in_valid[2]),
    .in_header      (north_header),
    .in_data        (north_data),
    .in_credit      (port_in_credit[2]),
    .tx_valid       (port_tx_valid[2]),
    .tx_data        (port_tx_data[2]),
    .tx_credit      (port2_credit),
    .ack_valid      (port2_ack_valid),
    .ack_group      (port2_ack_group),
    .ack_cumulative (port2_ack_cumulative),
    .ack_selective  (port2_ack_selective),
    .ring_in_valid  (port_ring_in_valid[2]),
    .ring_in_data   (port_ring_in_data[2]),
    .ring_out_valid (port_ring_valid[2]),
    .ring_out_data  (port_ring_data[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_chain[2]),
    .scan_out       (port_scan_out[2])
  );

  // PORT 3
  rtx_port u_port3 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (port_core_rst_n[3]),
    .ring_rst_n     (port_ring_rst_n[3]),
    .port_id        (3'd3),
    .in_valid       (port_in_valid[3]),
    .in_header      (north_header),
    .in_data        (north_data),
    .in_credit      (port_in_credit[3]),
    .tx_valid       (port_tx_valid[3]),
    .tx_data        (port_tx_data[3]),
    .tx_credit      (port3_credit),
    .ack_valid      (port3_ack_valid),
    .ack_group      (port3_ack_group),
    .ack_cumulative (port3_ack_cumulative),
    .ack_selective  (port3_ack_selective),
    .ring_in_valid  (port_ring_in_valid[3]),
    .ring_in_data   (port_ring_in_data[3]),
    .ring_out_valid (port_ring_valid[3]),
    .ring_out_data  (port_ring_data[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_chain[3]),
    .scan_out       (port_scan_out[3])
  );

  // PORT 4
  rtx_port u_port4 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (port_core_rst_n[4]),
    .ring_rst_n     (port_ring_rst_n[4]),
    .port_id        (3'd4),
    .in_valid       (port_in_valid[4]),
    .in_header      (south_header),
    .in_data        (south_data),
    .in_credit      (port_in_credit[4]),
    .tx_valid       (port_tx_valid[4]),
    .tx_data        (port_tx_data[4]),
    .tx_credit      (port4_credit),
    .ack_valid      (port4_ack_valid),
    .ack_group      (port4_ack_group),
    .ack_cumulative (port4_ack_cumulative),
    .ack_selective  (port4_ack_selective),
    .ring_in_valid  (port_ring_in_valid[4]),
    .ring_in_data   (port_ring_in_data[4]),
    .ring_out_valid (port_ring_valid[4]),
    .ring_out_data  (port_ring_data[4]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_chain[4]),
    .scan_out       (port_scan_out[4])
  );

  // PORT 5
  rtx_port u_port5 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (port_core_rst_n[5]),
    .ring_rst_n     (port_ring_rst_n[5]),
    .port_id        (3'd5),
    .in_valid       (port_in_valid[5]),
    .in_header      (south_header),
    .in_data        (south_data),
    .in_credit      (port_in_credit[5]),
    .tx_valid       (port_tx_valid[5]),
    .tx_data        (port_tx_data[5]),
    .tx_credit      (port5_credit),
    .ack_valid      (port5_ack_valid),
    .ack_group      (port5_ack_group),
    .ack_cumulative (port5_ack_cumulative),
    .ack_selective  (port5_ack_selective),
    .ring_in_valid  (port_ring_in_valid[5]),
    .ring_in_data   (port_ring_in_data[5]),
    .ring_out_valid (port_ring_valid[5]),
    .ring_out_data  (port_ring_data[5]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_chain[5]),
    .scan_out       (port_scan_out[5])
  );

  // PORT 6
  rtx_port u_port6 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (port_core_rst_n[6]),
    .ring_rst_n     (port_ring_rst_n[6]),
    .port_id        (3'd6),
    .in_valid       (port_in_valid[6]),
    .in_header      (south_header),
    .in_data        (south_data),
    .in_credit      (port_in_credit[6]),
    .tx_valid       (port_tx_valid[6]),
    .tx_data        (port_tx_data[6]),
    .tx_credit      (port6_credit),
    .ack_valid      (port6_ack_valid),
    .ack_group      (port6_ack_group),
    .ack_cumulative (port6_ack_cumulative),
    .ack_selective  (port6_ack_selective),
    .ring_in_valid  (port_ring_in_valid[6]),
    .ring_in_data   (port_ring_in_data[6]),
    .ring_out_valid (port_ring_valid[6]),
    .ring_out_data  (port_ring_data[6]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_chain[6]),
    .scan_out       (port_scan_out[6])
  );

  // PORT 7
  rtx_port u_port7 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (port_core_rst_n[7]),
    .ring_rst_n     (port_ring_rst_n[7]),
    .port_id        (3'd7),
    .in_valid       (port_in_valid[7]),
    .in_header      (south_header),
    .in_data        (south_data),
    .in_credit      (port_in_credit[7]),
    .tx_valid       (port_tx_valid[7]),
    .tx_data        (port_tx_data[7]),
    .tx_credit      (port7_credit),
    .ack_valid      (port7_ack_valid),
    .ack_group      (port7_ack_group),
    .ack_cumulative (port7_ack_cumulative),
    .ack_selective  (port7_ack_selective),
    .ring_in_valid  (port_ring_in_valid[7]),
    .ring_in_data   (port_ring_in_data[7]),
    .ring_out_valid (port_ring_valid[7]),
    .ring_out_data  (port_ring_data[7]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_chain[7]),
    .scan_out       (port_scan_out[7])
  );

endmodule
