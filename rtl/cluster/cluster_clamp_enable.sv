// Local enable of the flit and credit clamps of one switched port.
module cluster_clamp_enable (
  input  logic clk,
  input  logic arst_n,       // core reset as it enters the top
  input  logic test_mode,
  input  logic open,         // CLAMP_OPEN bit after its close rule, from the ring root
  output logic data_open
);

  // LOCAL RESET
  // A local reset synchronizer in the east strip closes the clamps at once on
  // a core reset, without a timed net from the spine root to 290 gates.
  logic rst_n;

  reset_sync u_reset (
    .clk    (clk),
    .arst_n (arst_n),
    .rst_n  (rst_n)
  );

  // ENABLE
  logic open_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q <= 1'b0;
    end else begin
      open_q <= open;
    end
  end

  assign data_open = test_mode || (open_q && rst_n);

endmodule
