// Acknowledgment pipeline: window check, mark mask, acked bitmap and free of the acked run.
module port_ack (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,
  input  logic         ack_valid,
  input  logic [2:0]   ack_group,
  input  logic [15:0]  ack_cumulative,
  input  logic [31:0]  ack_selective,
  input  logic [127:0] base_seq,
  input  logic [47:0]  occupancy,
  input  logic         issue_new,
  input  logic [7:0]   issue_slot,
  output logic         mark_valid,
  output logic [2:0]   mark_group,
  output logic [31:0]  mark_mask,
  output logic [255:0] acked,
  output logic         free_valid,
  output logic [2:0]   free_group,
  output logic [15:0]  free_base,
  output logic [5:0]   free_count,
  output logic [31:0]  free_mask,
  output logic [15:0]  drop_count
);

  function automatic logic [31:0] rotate_left(input logic [31:0] value, input logic [4:0] amount);
    return (value << amount) | (value >> (6'd32 - {1'b0, amount}));
  endfunction

  function automatic logic [31:0] rotate_right(input logic [31:0] value, input logic [4:0] amount);
    return (value >> amount) | (value << (6'd32 - {1'b0, amount}));
  endfunction

  // bits below a count of 0 to 32
  function automatic logic [31:0] below(input logic [5:0] count);
    logic [31:0] bits;
    for (int i = 0; i < 32; i++) begin
      bits[i] = count[5] || 5'(i) < count[4:0];
    end
    return bits;
  endfunction

  // first set bit, as a tree of depth five
  function automatic logic [5:0] first_set(input logic [31:0] value);
    logic [31:0] any;
    logic [4:0]  position [32];
    for (int i = 0; i < 32; i++) begin
      any[i] = value[i];
      position[i] = 5'd0;
    end
    for (int level = 0; level < 5; level++) begin
      for (int i = 0; i < (16 >> level); i++) begin
        position[i] = any[2*i] ? position[2*i] : (position[2*i+1] | 5'(1 << level));
        any[i] = any[2*i] | any[2*i+1];
      end
    end
    return {any[0], position[0]};
  endfunction

  // A0 PIN REGISTER
  logic        a0_valid;
  logic        a0_disabled;
  logic [2:0]  a0_group;
  logic [15:0] a0_cumulative;
  logic [31:0] a0_selective;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a0_valid <= 1'b0;
      a0_disabled <= 1'b0;
    end else begin
      a0_valid <= ack_valid & enable;
      a0_disabled <= ack_valid & ~enable;
    end
  end

  // The fields of each stage steer the window lookups and the bitmap, so they
  // are reset with the valid bits and are never unknown after a reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a0_group <= '0;
      a0_cumulative <= '0;
      a0_selective <= '0;
    end else if (ack_valid) begin
      a0_group <= ack_group;
      a0_cumulative <= ack_cumulative;
      a0_selective <= ack_selective;
    end
  end

  // A1 WINDOW CHECK
  // Base and occupancy are this cycle's. The mark lands two edges later, and a
  // slot freed after this cycle is reused at that edge at the earliest, where
  // the send clears the mark. Each distance is formed ahead of the group
  // select to keep the subtraction off the mux.
  logic [7:0]  in_window_of;
  logic [5:0]  distance_of [8];
  logic [5:0]  limit_of [8];
  logic [15:0] base_now;
  logic [5:0]  count_now;
  logic [5:0]  distance;
  logic        in_window;
  logic [5:0]  limit;                            // usable selective bits, negative for none

  // C is in the window when its low six bits are at most the occupancy past
  // the base's and its upper ten bits equal the base's, or the base's plus one
  // after a wrap. This keeps a 16-bit carry chain off the path.
  for (genvar g = 0; g < 8; g++) begin : g_distance
    logic [15:0] base_of;
    logic [6:0]  low_difference;
    logic        high_same;
    logic        high_next;
    logic [5:0]  next_low;

    assign base_of = base_seq[g*16 +: 16];
    assign next_low = base_of[5:0] + occupancy[g*6 +: 6];
    assign limit_of[g] = next_low - a0_cumulative[5:0] - 6'd1;
    assign low_difference = {1'b0, a0_cumulative[5:0]} - {1'b0, base_of[5:0]};
    assign high_same = a0_cumulative[15:6] == base_of[15:6];
    assign high_next = a0_cumulative[15:6] == base_of[15:6] + 10'd1;
    assign distance_of[g] = low_difference[5:0];
    assign in_window_of[g] = (low_difference[6] ? high_next : high_same) && low_difference[5:0] <= occupancy[g*6 +: 6];
  end

  assign base_now = base_seq[a0_group*16 +: 16];
  assign count_now = occupancy[a0_group*6 +: 6];
  assign distance = distance_of[a0_group];
  assign in_window = in_window_of[a0_group];
  assign limit = limit_of[a0_group];

  logic        a1_valid;
  logic        a1_dropped;
  logic [2:0]  a1_group;
  logic [15:0] a1_base;
  logic [5:0]  a1_distance;
  logic [5:0]  a1_limit;
  logic [5:0]  a1_count;
  logic [4:0]  a1_cumulative;
  logic [4:0]  a1_after_cumulative;              // slot of C + 1
  logic [31:0] a1_selective;
  logic [31:0] a1_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a1_valid <= 1'b0;
      a1_dropped <= 1'b0;
    end else begin
      a1_valid <= a0_valid & in_window;
      a1_dropped <= a0_valid & ~in_window;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a1_group <= '0;
      a1_base <= '0;
      a1_distance <= '0;
      a1_limit <= '0;
      a1_count <= '0;
      a1_cumulative <= '0;
      a1_after_cumulative <= '0;
      a1_selective <= '0;
      a1_bank <= '0;
    end else if (a0_valid) begin
      a1_group <= a0_group;
      a1_base <= base_now;
      a1_distance <= distance;
      a1_limit <= limit;
      a1_count <= count_now;
      a1_cumulative <= a0_cumulative[4:0];
      a1_after_cumulative <= a0_cumulative[4:0] + 5'd1;
      a1_selective <= a0_selective;
      a1_bank <= acked[a0_group*32 +: 32];
    end
  end

  // A2 MARK MASK
  // Slots from base up to C, then the selective bits below next, placed at
  // C + 1. A copy relative to the base, with the acked bits already held, feeds
  // the free stage. The bank was read a cycle ago, so the mark that reached the
  // bitmap at the last edge is added here. Later sends lie outside the window.
  logic [4:0]  base_low;
  logic [31:0] from_base;
  logic [31:0] before_cumulative;
  logic [31:0] cumulative_mask;
  logic [31:0] selective_usable;
  logic [31:0] selective_mask;
  logic [31:0] relative_cumulative;
  logic [31:0] relative_selective;
  logic [31:0] relative_held;
  logic [31:0] relative_acked;

  assign base_low = a1_base[4:0];

  assign from_base = 32'hffff_ffff << base_low;
  assign before_cumulative = ~(32'hffff_ffff << a1_cumulative);

  always_comb begin
    if (a1_distance[5]) begin
      cumulative_mask = '1;
    end else if (a1_cumulative >= base_low) begin
      cumulative_mask = from_base & before_cumulative;
    end else begin
      cumulative_mask = from_base | before_cumulative;
    end
  end

  // Bit 31 never passes the limit, because C + 32 is never below next.
  assign selective_usable = a1_limit[5] ? 32'd0 : a1_selective & below({1'b0, a1_limit[4:0]});
  assign selective_mask = rotate_left(selective_usable, a1_after_cumulative);

  assign mark_valid = a1_valid;
  assign mark_group = a1_group;
  assign mark_mask = cumulative_mask | selective_mask;

  assign relative_cumulative = below(a1_distance);
  assign relative_selective = 32'({31'd0, selective_usable, 1'b0} << a1_distance);
  logic        last_same;                        // last mark was for this group
  logic [31:0] last_mask;
  logic [31:0] bank_now;

  assign bank_now = last_same ? a1_bank | last_mask : a1_bank;
  assign relative_held = rotate_right(bank_now, base_low) & below(a1_count);
  assign relative_acked = relative_held | relative_cumulative | relative_selective;

  // ACKED BITMAP
  // A new send clears its slot's bit and wins over a mark at the same edge.
  logic [255:0] mark_slots;
  logic [255:0] send_slots;

  assign mark_slots = mark_valid ? {224'd0, mark_mask} << {mark_group, 5'd0} : 256'd0;
  assign send_slots = issue_new ? 256'd1 << issue_slot : 256'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acked <= 256'd0;
    end else begin
      acked <= (acked | mark_slots) & ~send_slots;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_same <= 1'b0;
    end else begin
      last_same <= mark_valid && mark_group == a0_group;
    end
  end

  always_ff @(posedge clk) begin
    last_mask <= mark_mask;
  end

  logic        a2_valid;
  logic [2:0]  a2_group;
  logic [15:0] a2_base;

  logic [31:0] a2_acked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a2_valid <= 1'b0;
    end else begin
      a2_valid <= a1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a2_group <= '0;
      a2_base <= '0;
      a2_acked <= '0;
    end else if (a1_valid) begin
      a2_group <= a1_group;
      a2_base <= a1_base;
      a2_acked <= relative_acked;
    end
  end

  // A3 FREE
  // The run of acked slots from the base read in A1 moves the base to
  // free_base + free_count. The run never passes next, because the bits
  // above the occupancy were cleared in A2.
  logic [31:0] run_mask;
  logic [5:0]  first_open;
  logic [5:0]  run;

  for (genvar i = 0; i < 32; i++) begin : g_run
    assign run_mask[i] = &a2_acked[i:0];
  end

  assign first_open = first_set(~a2_acked);
  assign run = first_open[5] ? {1'b0, first_open[4:0]} : 6'd32;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
    end else begin
      free_valid <= a2_valid & a2_acked[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_group <= '0;
      free_base <= '0;
      free_count <= '0;
      free_mask <= '0;
    end else if (a2_valid) begin
      free_group <= a2_group;
      free_base <= a2_base;
      free_count <= run;
      free_mask <= rotate_left(run_mask, a2_base[4:0]);
    end
  end

  // DROP COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= 16'd0;
    end else begin
      drop_count <= drop_count + {15'd0, a0_disabled} + {15'd0, a1_dropped};
    end
  end

`ifndef SYNTHESIS
  // ASSERTIONS
  // Checked only after four edges of reset. From a random start a synchronizer
  // can give one edge of reset before the logic that drives the port is reset.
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

  mark_within_occupancy: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    a1_valid |-> (relative_cumulative | relative_selective) == ((relative_cumulative | relative_selective) & below(a1_count)));

  mask_matches_relative: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    a1_valid |-> mark_mask == rotate_left(relative_cumulative | relative_selective, base_low));
`endif

endmodule
