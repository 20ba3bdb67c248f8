// One node of the register ring, decoding frames addressed to its own node number.
module port_ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  node_id,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [15:0] reg_wdata,
  input  logic [15:0] reg_rdata,
  input  logic        reg_hit
);

  // HEADER FIELDS
  logic       header_phase;                     // next valid word is a header
  logic       header_done;
  logic       header_write;
  logic [3:0] header_node;
  logic       header_selected;

  assign header_done = ring_in_data[15];
  assign header_write = ring_in_data[14];
  assign header_node = ring_in_data[13:10];
  assign header_selected = header_phase && !header_done && (header_node == node_id);

  // FRAME STATE
  logic       frame_selected;                   // current frame is ours and has a register
  logic       frame_write;
  logic [7:0] frame_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_phase <= 1'b1;
      frame_selected <= 1'b0;
    end else if (ring_in_valid) begin
      header_phase <= !header_phase;
      frame_selected <= header_selected && reg_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_write <= 1'b0;
      frame_addr <= '0;
    end else if (ring_in_valid && header_phase) begin
      frame_write <= header_write;
      frame_addr <= ring_in_data[7:0];
    end
  end

  // REGISTER ACCESS
  // The address comes straight from the header word so that reg_hit can set
  // the error bit in the same stage, and from the held header on the data word.
  logic data_selected;

  assign data_selected = ring_in_valid && !header_phase && frame_selected;
  assign reg_addr = header_phase ? ring_in_data[7:0] : frame_addr;
  assign reg_wdata = ring_in_data;
  assign reg_write = data_selected && frame_write;

  // OUTPUT STAGE
  logic [15:0] out_word;

  always_comb begin
    out_word = ring_in_data;
    if (header_selected) begin
      out_word[15] = 1'b1;
      out_word[9] = !reg_hit;
    end
    if (data_selected && !frame_write) begin
      out_word = reg_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= ring_in_valid;
      if (ring_in_valid) begin
        ring_out_data <= out_word;
      end
    end
  end

endmodule
