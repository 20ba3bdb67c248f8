module rtx_port (core_clk,
    ring_clk,
    core_rst_n,
    ring_rst_n,
    port_id,
    in_valid,
    in_header,
    in_data,
    in_credit,
    tx_valid,
    tx_data,
    tx_credit,
    ack_valid,
    ack_group,
    ack_cumulative,
    ack_selective,
    ring_in_valid,
    ring_in_data,
    ring_out_valid,
    ring_out_data,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input core_clk;
 input ring_clk;
 input core_rst_n;
 input ring_rst_n;
 input [2:0] port_id;
 input in_valid;
 input [31:0] in_header;
 input [255:0] in_data;
 output in_credit;
 output tx_valid;
 output [287:0] tx_data;
 input tx_credit;
 input ack_valid;
 input [2:0] ack_group;
 input [15:0] ack_cumulative;
 input [31:0] ack_selective;
 input ring_in_valid;
 input [15:0] ring_in_data;
 output ring_out_valid;
 output [15:0] ring_out_data;
 input scan_en;
 input test_mode;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire tie_high;
 wire core_reset_buffered;
 wire held_qn;
 wire ring_stage_qn;

 TIEHIx1_ASAP7_75t_L tie (.H(tie_high));
 BUFx2_ASAP7_75t_R core_reset_buffer (.A(core_rst_n),
    .Y(core_reset_buffered));
 DFFHQNx1_ASAP7_75t_L held_reg (.CLK(core_clk),
    .D(core_reset_buffered),
    .QN(held_qn));
 DFFASRHQNx1_ASAP7_75t_L ring_stage_reg (.CLK(ring_clk),
    .D(tie_high),
    .QN(ring_stage_qn),
    .RESETN(ring_rst_n),
    .SETN(tie_high));
endmodule
