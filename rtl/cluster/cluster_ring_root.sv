// Root of the register ring with the cluster registers, the port bypasses and the core copies.
module cluster_ring_root (
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             ring_in_valid,
  input  logic [15:0]      ring_in_data,
  output logic             ring_out_valid,
  output logic [15:0]      ring_out_data,
  output logic [7:0]       port_ring_in_valid,
  output logic [7:0][15:0] port_ring_in_data,
  input  logic [7:0]       port_ring_out_valid,  // ports 4 to 7 after their clamps
  input  logic [7:0][15:0] port_ring_out_data,
  output logic [3:0]       ring_include,         // ports 4 to 7, low while the ring side is in reset
  output logic [7:0]       port_reset,
  input  logic [3:0]       credit_full,          // ingress credits of ports 4 to 7 all returned
  output logic             configured,
  output logic [7:0]       port_enable,
  output logic [3:0]       clamp_open,           // ports 4 to 7, cleared by the core reset
  output logic [7:0][7:0]  group_mask,
  input  logic [15:0]      dropped
);

  // REGISTER MAP
  localparam logic [7:0] ADDR_ID           = 8'h00;
  localparam logic [7:0] ADDR_STATUS       = 8'h01;
  localparam logic [7:0] ADDR_PORT_ENABLE  = 8'h02;
  localparam logic [7:0] ADDR_CLAMP_OPEN   = 8'h03;
  localparam logic [7:0] ADDR_RING_INCLUDE = 8'h04;
  localparam logic [7:0] ADDR_PORT_RESET   = 8'h05;
  localparam logic [7:0] ADDR_DROPPED      = 8'h06;
  localparam logic [4:0] ADDR_GROUP_MASK   = 5'b00001;  // 0x08 to 0x0f
  localparam logic [15:0] CLUSTER_ID       = 16'hd7c0;

  // Transfer indices, in the order of a full resend
  localparam int INDEX_PORT_ENABLE = 0;
  localparam int INDEX_CLAMP_OPEN  = 1;
  localparam int INDEX_GROUP_MASK  = 2;
  localparam int COUNT             = 10;

  // RING ENTRY
  logic        entry_valid;
  logic [15:0] entry_data;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      entry_valid <= 1'b0;
      entry_data <= '0;
    end else begin
      entry_valid <= ring_in_valid;
      if (ring_in_valid) begin
        entry_data <= ring_in_data;
      end
    end
  end

  // PORT CHAIN
  // A port is passed over while its bit of PORT_RESET is set, because its ring
  // stage then holds 0 and would swallow the frame. Ports 4 to 7 are also
  // passed over while RING_INCLUDE leaves them out.
  logic [3:0]      ring_include_register;
  logic [7:0]      port_reset_register;
  logic [7:0]      port_selected;
  logic [8:0]      chain_valid;
  logic [8:0][15:0] chain_data;

  // Both follow the ring reset at once, so that they are known from power-on
  // before the first ring_clk edge.
  assign ring_include = ring_include_register & {4{ring_rst_n}};
  assign port_reset = port_reset_register & {8{ring_rst_n}};
  assign port_selected = {ring_include, 4'hf} & ~port_reset;

  assign chain_valid[0] = entry_valid;
  assign chain_data[0] = entry_data;

  for (genvar k = 0; k < 8; k++) begin : g_chain
    assign port_ring_in_valid[k] = chain_valid[k] && port_selected[k];
    assign port_ring_in_data[k] = chain_data[k];
    assign chain_valid[k + 1] = port_selected[k] ? port_ring_out_valid[k] : chain_valid[k];
    assign chain_data[k + 1] = port_selected[k] ? port_ring_out_data[k] : chain_data[k];
  end

  // ROOT NODE
  // The root decodes after the last port, so that a write of RING_INCLUDE or
  // PORT_RESET changes the chain only once the writing frame has left it.
  logic        node_valid;
  logic [15:0] node_data;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [15:0] reg_wdata;
  logic [15:0] reg_rdata;
  logic        reg_hit;

  port_ring_node u_node (
    .clk            (ring_clk),
    .rst_n          (ring_rst_n),
    .node_id        (4'd0),
    .ring_in_valid  (chain_valid[8]),
    .ring_in_data   (chain_data[8]),
    .ring_out_valid (node_valid),
    .ring_out_data  (node_data),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_hit        (reg_hit)
  );

  // RING EXIT
  // The ring reset gates the exit flops so that the ring pins are known from
  // power-on, while ring_clk may still be stopped.
  logic        exit_valid;
  logic [15:0] exit_data;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      exit_valid <= 1'b0;
      exit_data <= '0;
    end else begin
      exit_valid <= node_valid;
      if (node_valid) begin
        exit_data <= node_data;
      end
    end
  end

  assign ring_out_valid = exit_valid && ring_rst_n;
  assign ring_out_data = exit_data & {16{ring_rst_n}};

  // RING REGISTERS
  logic                  ring_configured;
  logic [15:0]           ring_dropped;
  logic [7:0]            port_enable_register;
  logic [3:0]            clamp_open_register;
  logic [7:0][7:0]       group_mask_register;
  logic                  write_port_enable;
  logic [7:0]            write_group_mask;
  logic [COUNT-1:0]      ring_write;
  logic [COUNT-1:0][7:0] ring_value;

  assign write_port_enable = reg_write && (reg_addr == ADDR_PORT_ENABLE);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      port_enable_register <= '0;
      clamp_open_register <= '0;
      ring_include_register <= '0;
      port_reset_register <= '0;
    end else begin
      if (!ring_configured) begin
        port_enable_register <= '0;
      end else if (write_port_enable) begin
        port_enable_register <= reg_wdata[7:0];
      end
      if (reg_write && (reg_addr == ADDR_CLAMP_OPEN)) begin
        clamp_open_register <= reg_wdata[3:0];
      end
      if (reg_write && (reg_addr == ADDR_RING_INCLUDE)) begin
        ring_include_register <= reg_wdata[3:0];
      end
      if (reg_write && (reg_addr == ADDR_PORT_RESET)) begin
        port_reset_register <= reg_wdata[7:0];
      end
    end
  end

  for (genvar g = 0; g < 8; g++) begin : g_group_mask
    assign write_group_mask[g] = reg_write && (reg_addr == {ADDR_GROUP_MASK, 3'(g)});

    always_ff @(posedge ring_clk) begin
      if (!ring_rst_n) begin
        group_mask_register[g] <= '0;
      end else if (write_group_mask[g]) begin
        group_mask_register[g] <= reg_wdata[7:0];
      end
    end

    assign ring_write[INDEX_GROUP_MASK + g] = write_group_mask[g];
    assign ring_value[INDEX_GROUP_MASK + g] = group_mask_register[g];
  end

  // A forced clear of PORT_ENABLE is sent like a write, so the core copy follows it.
  assign ring_write[INDEX_PORT_ENABLE] = write_port_enable || ((port_enable_register != '0) && !ring_configured);
  assign ring_write[INDEX_CLAMP_OPEN] = reg_write && (reg_addr == ADDR_CLAMP_OPEN);
  assign ring_value[INDEX_PORT_ENABLE] = port_enable_register;
  assign ring_value[INDEX_CLAMP_OPEN] = {4'd0, clamp_open_register};

  // REGISTER READ
  always_comb begin
    reg_hit = 1'b1;
    reg_rdata = '0;
    if (reg_addr[7:3] == ADDR_GROUP_MASK) begin
      reg_rdata = {8'd0, group_mask_register[reg_addr[2:0]]};
    end else begin
      case (reg_addr)
        ADDR_ID:           reg_rdata = CLUSTER_ID;
        ADDR_STATUS:       reg_rdata = {15'd0, ring_configured};
        ADDR_PORT_ENABLE:  reg_rdata = {8'd0, port_enable_register};
        ADDR_CLAMP_OPEN:   reg_rdata = {12'd0, clamp_open_register};
        ADDR_RING_INCLUDE: reg_rdata = {12'd0, ring_include_register};
        ADDR_PORT_RESET:   reg_rdata = {8'd0, port_reset_register};
        ADDR_DROPPED:      reg_rdata = ring_dropped;
        default:           reg_hit = 1'b0;
      endcase
    end
  end

  // TRANSFER
  logic             core_write;
  logic [3:0]       core_index;
  logic [7:0]       core_value;
  logic [COUNT-1:0] unused_ring_load;
  logic [7:0]       unused_wdata;

  assign unused_wdata = reg_wdata[15:8];

  config_handshake #(
    .COUNT        (COUNT),
    .WIDTH        (8),
    .INDEX_WIDTH  (4),
    .STATUS_WIDTH (16)
  ) u_handshake (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_write      (ring_write),
    .ring_value      (ring_value),
    .ring_load       (unused_ring_load),
    .ring_configured (ring_configured),
    .ring_status     (ring_dropped),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .core_write      (core_write),
    .core_index      (core_index),
    .core_value      (core_value),
    .core_configured (configured),
    .core_status     (dropped)
  );

  // CORE COPIES
  logic [3:0] clamp_copy;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      port_enable <= '0;
      clamp_copy <= '0;
    end else if (core_write) begin
      if (core_index == 4'(INDEX_PORT_ENABLE)) begin
        port_enable <= core_value;
      end
      if (core_index == 4'(INDEX_CLAMP_OPEN)) begin
        clamp_copy <= core_value[3:0];
      end
    end
  end

  for (genvar g = 0; g < 8; g++) begin : g_group_copy
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        group_mask[g] <= '0;
      end else if (core_write && (core_index == 4'(INDEX_GROUP_MASK + g))) begin
        group_mask[g] <= core_value;
      end
    end
  end

  // CLAMP STATE
  // A clamp opens as soon as its copy is set, but closes only once the port is
  // out of the destination masks and every ingress credit is back, so no flit
  // or credit is cut off. The state leaves straight from its flop, because the
  // net crosses the whole column and each enable closes on its own reset.
  logic [3:0] clamp_state;
  logic [3:0] clamp_may_close;

  assign clamp_may_close = ~port_enable[7:4] & credit_full;
  assign clamp_open = clamp_state;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      clamp_state <= '0;
    end else begin
      clamp_state <= clamp_copy | (clamp_state & ~clamp_may_close);
    end
  end

endmodule
