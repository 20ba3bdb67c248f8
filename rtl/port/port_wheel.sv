// Retransmit timers: tick counter, send accumulator, per-slot deadlines and the bucket memory.
module port_wheel (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hold,
  input  logic [15:0]  tick_cycles,
  input  logic [5:0]   rto_ticks,
  input  logic         send_valid,
  input  logic [7:0]   send_slot,
  input  logic [255:0] acked,
  output logic         mem_ce,
  output logic         mem_we,
  output logic [5:0]   mem_addr,
  output logic [255:0] mem_wdata,
  input  logic [255:0] mem_rdata,
  output logic [255:0] expired
);

  // TICK COUNTER
  // Tick length and timeout are sampled once, in the cycle before the tick
  // edge, and the same target bucket is used for the deadlines and for the
  // bucket write.
  logic [15:0] remaining;
  logic        tick_now;                         // remaining is 0, from its own flop
  logic [15:0] period;
  logic [5:0]  timeout;
  logic [5:0]  tick;
  logic [5:0]  tick_next;
  logic [5:0]  target;
  logic [5:0]  target_next;

  assign period = tick_cycles < 16'd8 ? 16'd8 : tick_cycles;
  assign timeout = rto_ticks == 6'd0 ? 6'd1 : rto_ticks;
  assign tick_next = tick + 6'd1;
  assign target_next = tick_next + timeout;

  // A tick is at least 8 cycles, so remaining is never reloaded with 1.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_now <= 1'b0;
    end else begin
      tick_now <= remaining == 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= 16'd7;
      tick <= 6'd0;
      target <= 6'd1;
    end else if (tick_now) begin
      remaining <= period - 16'd1;
      tick <= tick_next;
      target <= target_next;
    end else begin
      remaining <= remaining - 16'd1;
    end
  end

  // BUCKET SCHEDULE
  // After each tick edge: read the target bucket, write it back with the
  // copy added, read the current bucket, then clear it while its bits fire.
  // BIST owns the memory while hold is set, so the schedule stops at once.
  typedef enum logic [2:0] {
    IDLE,
    READ_TARGET,
    WRITE_TARGET,
    READ_CURRENT,
    CLEAR_CURRENT
  } step_t;

  step_t step;
  step_t step_next;

  always_comb begin
    step_next = IDLE;
    if (tick_now) begin
      step_next = READ_TARGET;
    end else begin
      case (step)
        READ_TARGET:  step_next = WRITE_TARGET;
        WRITE_TARGET: step_next = READ_CURRENT;
        READ_CURRENT: step_next = CLEAR_CURRENT;
        default:      step_next = IDLE;
      endcase
    end
    if (hold) begin
      step_next = IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= IDLE;
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
      mem_addr <= 6'd0;
    end else begin
      step <= step_next;
      mem_ce <= step_next != IDLE;
      mem_we <= step_next == WRITE_TARGET || step_next == CLEAR_CURRENT;
      mem_addr <= (step_next == READ_TARGET || step_next == WRITE_TARGET) ? (tick_now ? target_next : target) : tick;
    end
  end

  // ACCUMULATOR AND COPY
  // Sends of the tick edge's own cycle go to the new accumulator, so they
  // count toward the next tick.
  logic [255:0] accumulator;
  logic [255:0] copy;
  logic [255:0] send_bits;

  assign send_bits = send_valid ? 256'd1 << send_slot : 256'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulator <= 256'd0;
    end else if (tick_now) begin
      accumulator <= send_bits;
    end else begin
      accumulator <= accumulator | send_bits;
    end
  end

  always_ff @(posedge clk) begin
    if (tick_now) begin
      copy <= accumulator;
    end
  end

  assign mem_wdata = step == WRITE_TARGET ? mem_rdata | copy : 256'd0;

  // DEADLINES AND ARMED BITS
  // The memory holds garbage after reset. That is harmless, because armed
  // bits reset to 0 and a bucket bit fires only for an armed slot whose
  // deadline is the bucket. The deadlines therefore need no reset.
  logic [5:0]   deadline [256];
  logic [255:0] due;
  logic [255:0] armed;
  logic [255:0] fire;

  // The deadline compare is registered, because the tick fans out to every
  // slot. Deadlines and tick change only at the tick edge, three edges before
  // the bucket bits fire, so the registered result is current by then.
  for (genvar s = 0; s < 256; s++) begin : g_slot
    always_ff @(posedge clk) begin
      if (tick_now && accumulator[s]) begin
        deadline[s] <= target_next;
      end
    end

    always_ff @(posedge clk) begin
      due[s] <= deadline[s] == tick;
    end

    // A new send clears the acked bit one edge before this unit sees the send,
    // so the send itself must block the fire, or the old deadline of a reused
    // slot would fire on the new flit.
    assign fire[s] = step == CLEAR_CURRENT && mem_rdata[s] && armed[s] && !acked[s] && due[s] && !send_bits[s];
  end

  // A send wins over the arm of an earlier send of the same slot, so the
  // slot is armed from the next copy with a deadline counted from this send.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 256'd0;
    end else begin
      armed <= (armed | (tick_now ? accumulator : 256'd0)) & ~fire & ~send_bits;
    end
  end

  assign expired = fire;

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

  tick_flag_matches: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    tick_now == (remaining == 16'd0));

  schedule_done_before_tick: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    tick_now |-> step == IDLE);

  no_access_under_bist: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    hold |=> !mem_ce);

  target_never_current: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    target != tick);
`endif

endmodule
