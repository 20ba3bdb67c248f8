// Half-spine repeaters towards the ports and the ingress credit return registers.
module cluster_spine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   issue_valid,
  input  logic [31:0]  issue_header,
  input  logic [255:0] issue_data,
  input  logic [1:0]   issue_half,       // the waiting flit goes south, north
  output logic [7:0]   port_in_valid,
  output logic [31:0]  north_header,     // ports 0 to 3
  output logic [255:0] north_data,
  output logic [31:0]  south_header,     // ports 4 to 7
  output logic [255:0] south_data,
  input  logic [7:0]   port_in_credit,   // ports 4 to 7 after their clamps
  output logic [7:0]   credit_return
);

  // REPEATERS (T2)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_in_valid <= '0;
    end else begin
      port_in_valid <= issue_valid;
    end
  end

  // Each half loads the waiting flit in every cycle in which the flit's group
  // has a port in that half, whether the flit issues or not. The issue register
  // holds the flit until it issues, and the ports read the words only under
  // port_in_valid. An enable from the issue decision fanned out to 576 flops
  // and was the top's worst setup path.
  always_ff @(posedge clk) begin
    if (issue_half[0]) begin
      north_header <= issue_header;
      north_data <= issue_data;
    end
    if (issue_half[1]) begin
      south_header <= issue_header;
      south_data <= issue_data;
    end
  end

  // CREDIT RETURN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= port_in_credit;
    end
  end

endmodule
