// Retransmit picker: pending vector, first pending slot of each group from its base, round robin offer.
module port_picker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] expired,
  input  logic         mark_valid,
  input  logic [2:0]   mark_group,
  input  logic [31:0]  mark_mask,
  input  logic         free_valid,
  input  logic [2:0]   free_group,
  input  logic [31:0]  free_mask,
  input  logic [39:0]  base_low,
  input  logic         retx_take,
  output logic         retx_valid,
  output logic [7:0]   retx_slot
);

  // first set bit of the upper half, else of the lower half, as a tree
  function automatic logic [5:0] first_set(input logic [63:0] value);
    logic [63:0] any;
    logic [5:0]  position [64];
    for (int i = 0; i < 64; i++) begin
      any[i] = value[i];
      position[i] = 6'd0;
    end
    for (int level = 0; level < 6; level++) begin
      for (int i = 0; i < (32 >> level); i++) begin
        position[i] = any[2*i] ? position[2*i] : (position[2*i+1] | 6'(1 << level));
        any[i] = any[2*i] | any[2*i+1];
      end
    end
    return {any[0], position[0][4:0]};
  endfunction

  // first set bit in sequence order from the base: at or above it, then from 0
  function automatic logic [5:0] first_from(input logic [31:0] bits, input logic [4:0] base);
    return first_set({bits, bits & (32'hffff_ffff << base)});
  endfunction

  logic [255:0] pending;
  logic [7:0]   candidate_valid;
  logic [4:0]   candidate [8];
  logic         offer_valid;
  logic [7:0]   offer_slot;
  logic [7:0]   offer_group_hot;                 // decoded offer, zero when none
  logic [31:0]  offer_index_hot;
  logic [2:0]   turn;
  logic [7:0]   marked_group_hot;                // zero when no mark
  logic [31:0]  marked_mask;

  // OFFER
  // A mark reaches the pending bits two edges before a candidate chosen
  // without it can be on offer, so an offer hit by the marks of the last two
  // edges is withdrawn. retx_valid is a flop, to keep the mark check off the
  // send decision, and is cleared for an offer hit by the mark registered at
  // this edge. An offer hit by this cycle's own mark may still be taken, as a
  // mark and a retransmit of one slot can meet in one cycle.
  logic        offer_marked;
  logic        replace;
  logic [15:0] turn_order;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0]  turn_pick;                        // position below 16
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]  winner;
  logic        found;
  logic [7:0]  select;
  logic [7:0]  earlier_group_hot;
  logic [31:0] earlier_mask;
  logic        offer_valid_next;
  logic [7:0]  offer_group_next;
  logic [31:0] offer_index_next;
  logic        offer_hit_next;
  logic [7:0]  winner_hot;
  logic [7:0]  candidate_hit;                    // candidate hit by the mark registered at this edge
  logic [31:0] candidate_hot [8];
  logic [31:0] chosen_hot;

  assign offer_marked = ((offer_group_hot & marked_group_hot) != 8'd0 && (offer_index_hot & marked_mask) != 32'd0)
                     || ((offer_group_hot & earlier_group_hot) != 8'd0 && (offer_index_hot & earlier_mask) != 32'd0);
  assign retx_slot = offer_slot;
  assign replace = !offer_valid || retx_take || offer_marked;

  // Groups round robin from the one after the last offer.
  assign turn_order = {candidate_valid, candidate_valid & (8'hff << turn)};
  assign turn_pick = first_set({48'd0, turn_order});
  assign found = turn_pick[5];
  assign winner = turn_pick[2:0];
  assign select = (replace && found) ? 8'd1 << winner : 8'd0;

  // The decoded candidates and their mark hits are formed beside the round
  // robin, which then only selects among them.
  assign winner_hot = found ? 8'd1 << winner : 8'd0;

  always_comb begin
    chosen_hot = 32'd0;
    for (int g = 0; g < 8; g++) begin
      candidate_hot[g] = 32'd1 << candidate[g];
      candidate_hit[g] = marked_group_hot[g] && marked_mask[candidate[g]];
      if (winner_hot[g]) begin
        chosen_hot = chosen_hot | candidate_hot[g];
      end
    end
  end

  assign offer_valid_next = replace ? found : offer_valid;
  assign offer_group_next = replace ? winner_hot : offer_group_hot;
  assign offer_index_next = (replace && found) ? chosen_hot : offer_index_hot;
  assign offer_hit_next = replace ? (winner_hot & candidate_hit) != 8'd0
                                  : (offer_group_hot & marked_group_hot) != 8'd0 && (offer_index_hot & marked_mask) != 32'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid <= 1'b0;
      offer_slot <= 8'd0;
      offer_group_hot <= 8'd0;
      offer_index_hot <= 32'd0;
      retx_valid <= 1'b0;
      turn <= 3'd0;
    end else begin
      offer_valid <= offer_valid_next;
      offer_group_hot <= offer_group_next;
      offer_index_hot <= offer_index_next;
      retx_valid <= offer_valid_next && !offer_hit_next;
      if (replace && found) begin
        offer_slot <= {winner, candidate[winner]};
        turn <= winner + 3'd1;
      end
    end
  end

  // CANDIDATES
  // Each group keeps its first pending slot from the base, leaving out the
  // slot on offer. When a group's candidate moves to the offer at this edge,
  // the group takes the next one, so one group can be served every cycle.
  for (genvar g = 0; g < 8; g++) begin : g_group
    logic [31:0] reserved;
    logic [31:0] visible;
    logic [31:0] after_candidate;
    logic [5:0]  first;
    logic [5:0]  second;

    assign reserved = offer_group_hot[g] ? offer_index_hot : 32'd0;
    assign visible = pending[g*32 +: 32] & ~reserved;
    assign after_candidate = candidate_valid[g] ? visible & ~(32'd1 << candidate[g]) : visible;
    assign first = first_from(visible, base_low[g*5 +: 5]);
    assign second = first_from(after_candidate, base_low[g*5 +: 5]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        candidate_valid[g] <= 1'b0;
      end else begin
        candidate_valid[g] <= select[g] ? second[5] : first[5];
      end
    end

    always_ff @(posedge clk) begin
      candidate[g] <= select[g] ? second[4:0] : first[4:0];
    end
  end

  // PENDING VECTOR
  // A mark, the taken slot and a free each clear a bit, and each wins over a
  // bit that expires at the same edge.
  logic [255:0] mark_slots;
  logic [255:0] take_slots;
  logic [255:0] free_slots;

  assign mark_slots = mark_valid ? {224'd0, mark_mask} << {mark_group, 5'd0} : 256'd0;
  for (genvar g = 0; g < 8; g++) begin : g_take
    assign take_slots[g*32 +: 32] = (retx_take && offer_group_hot[g]) ? offer_index_hot : 32'd0;
  end
  assign free_slots = free_valid ? {224'd0, free_mask} << {free_group, 5'd0} : 256'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 256'd0;
    end else begin
      pending <= (pending | expired) & ~mark_slots & ~take_slots & ~free_slots;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marked_group_hot <= 8'd0;
      earlier_group_hot <= 8'd0;
    end else begin
      marked_group_hot <= mark_valid ? 8'd1 << mark_group : 8'd0;
      earlier_group_hot <= marked_group_hot;
    end
  end

  always_ff @(posedge clk) begin
    marked_mask <= mark_mask;
    earlier_mask <= marked_mask;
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

  offer_is_pending: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    retx_valid && !offer_marked |-> pending[offer_slot]);

  take_only_offer: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    retx_take |-> retx_valid);

  withdrawn_when_marked_earlier: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    retx_valid |-> offer_valid && !((offer_group_hot & earlier_group_hot) != 8'd0 && (offer_index_hot & earlier_mask) != 32'd0));

  decoded_offer_matches: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    offer_valid |-> offer_group_hot == 8'd1 << offer_slot[7:5] && offer_index_hot == 32'd1 << offer_slot[4:0]);
`endif

endmodule
