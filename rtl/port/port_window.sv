// Send window of the eight groups: base, next and occupancy.
module port_window (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   head_group,
  output logic [15:0]  head_seq,
  output logic [7:0]   room,
  input  logic         issue_new,
  input  logic [2:0]   issue_group,
  input  logic         free_valid,
  input  logic [2:0]   free_group,
  input  logic [15:0]  free_base,
  input  logic [5:0]   free_count,
  output logic [127:0] base_seq,
  output logic [47:0]  occupancy,
  output logic         empty
);

  logic [15:0] base [8];
  logic [15:0] next [8];
  logic [5:0]  count [8];                        // 0 to 32 in flight
  logic [7:0]  apply;
  logic [7:0]  issue;

  // FREE
  // A free names the base that its run was counted from, so the new base is
  // absolute. Each free sees every earlier mark of its group, so the base never
  // moves back, and a free counted from an older base cannot move it twice.
  // The count is kept as next minus base.
  logic [6:0]  free_low;
  logic [9:0]  free_high_next;
  logic [15:0] free_target;

  assign free_low = {1'b0, free_base[5:0]} + {1'b0, free_count};
  assign free_high_next = free_base[15:6] + 10'd1;
  assign free_target = {free_low[6] ? free_high_next : free_base[15:6], free_low[5:0]};

  for (genvar g = 0; g < 8; g++) begin : g_group
    logic [15:0] base_next;
    logic [5:0]  count_hold;
    logic [5:0]  count_issue;

    // The issue decision arrives late, so it only selects between counts
    // formed from the registers.
    assign apply[g] = free_valid && free_group == 3'(g);
    assign issue[g] = issue_new && issue_group == 3'(g);
    assign base_next = apply[g] ? free_target : base[g];
    assign count_hold = next[g][5:0] - base_next[5:0];
    assign count_issue = next[g][5:0] + 6'd1 - base_next[5:0];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        base[g] <= 16'd0;
        next[g] <= 16'd0;
        count[g] <= 6'd0;
      end else begin
        base[g] <= base_next;
        if (issue[g]) begin
          next[g] <= next[g] + 16'd1;
          count[g] <= count_issue;
        end else begin
          count[g] <= count_hold;
        end
      end
    end

    assign room[g] = !count[g][5];
    assign base_seq[g*16 +: 16] = base[g];
    assign occupancy[g*6 +: 6] = count[g];

`ifndef SYNTHESIS
    // ASSERTIONS
    // Checked only after four edges of reset. From a random start a
    // synchronizer can give one edge of reset before the logic that drives the
    // port is reset.
    logic [3:0] reset_history;
    logic       reset_seen;

    initial reset_history = 4'hf;
    initial reset_seen = 1'b0;

    always @(posedge clk) begin
      reset_history <= {reset_history[2:0], rst_n};
      if (reset_history == 4'h0) begin
        reset_seen <= 1'b1;
      end
    end

    occupancy_limit: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      count[g] <= 6'd32);

    occupancy_matches: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      {10'd0, count[g]} == 16'(next[g] - base[g]));

    no_send_into_occupied_slot: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      issue[g] |-> count[g] < 6'd32);

    // Frees of one group never move back and never pass next.
    free_within_window: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      apply[g] |-> 16'(free_target - base[g]) <= {10'd0, count[g]});
`endif
  end

  // HEAD SEQUENCE NUMBER
  assign head_seq = next[head_group];

  assign empty = occupancy == 48'd0;

endmodule
