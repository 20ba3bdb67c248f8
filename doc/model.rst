Replay protocol models
======================

Selective-repeat replay is the main function of ``rtx_port``. It was checked in Murphi before ``port_window``, ``port_ack``, ``port_wheel`` and ``port_picker`` were written. Two models under ``model/`` are run by ``make model`` with rumur on 4 threads. One covers the messages between the port and its link partner, and the other covers the port pipeline cycle by cycle. The make target fails when a model reports an error or runs past 300 s, and also when either of the two deliberately broken configurations is not caught.

Messages model
--------------

``model/replay_messages.m`` holds one group of 4 slots (window 4) with sequence numbers modulo 8. The port sends new flits while the window has room and no flit is pending, and retransmits the first pending flit from the base ahead of any new one. Any armed flit can time out at any time. The link partner keeps a receive window of 4, buffers flits out of order, delivers in order and sends an acknowledgment of its current state at any time. The link holds at most 2 messages each way, and it can lose any message or deliver either one first.

Acknowledgments follow the interface note. C means that all numbers before C are received, and selective bit i means that C + 1 + i is received. The port applies the in-window rule ``(C - base) mod 8 <= (next - base) mod 8`` and drops other acknowledgments whole. It marks ``[base, C)`` and the selective bits within ``[base, next)``, then moves the base over acked slots and frees them.

The payload of a flit is a ghost value, its sequence number extended modulo 16, which gives a flit of an earlier pass through the sequence space different data. Each state is stored relative to the port base, which removes states that differ only by a shift of all numbers.

.. list-table::
   :header-rows: 1

   * - check
     - how
   * - ownership
     - A new flit goes only to a free slot. Each slot in ``[base, next)`` holds its own flit and no other, and the remaining slots are free. A mark hits only the flit of its slot, and only a flit that the partner has received.
   * - data
     - The partner delivers each number once, in order, with the data sent for it. A duplicate carries the same data as the copy it repeats.
   * - order
     - A retransmit leaves only when no flit between the base and it is pending.
   * - no deadlock
     - Some rule is enabled in each state (rumur's stuck check). A flit that the partner has not received stays armed or pending. The liveness property says that from any reachable state the window can still drain to empty.

Link lifetime
^^^^^^^^^^^^^

With numbers modulo 8 and a window of 4, a message that stays on the link while the sequence space moves on is read as a message about a later number. The model therefore assumes that the link delivers a flit only while the partner has moved at most 4 numbers past it, and an acknowledgment only while the port base has moved fewer than 4 numbers past its C. An older message can only be lost. Both bounds equal the modulus less the window. With 16-bit numbers and a window of 32 they become about 65,504 numbers, far longer than any message can stay on the link, and the assumption costs the design nothing. The make target also runs the model with this bound removed (``replay_messages_unbounded``) and expects an error.

Pipeline model
--------------

``model/replay_pipeline.m`` advances the port by one core cycle in each rule firing, with groups of 4 slots, sequence numbers modulo 8 and 4 wheel buckets. It holds the acked bitmap, the pending vector, per-slot deadline and armed bit, the wheel buckets, the accumulator and its copy, the base and next of each group, the ingress FIFO, the acknowledgment register, the picker's offer register and the tick. A tick is 4 cycles and ``rto_ticks`` is 1 to 3.

Only these stalls and bypasses are modelled:

- The arbiter sends the picker's offer if there is one. Otherwise it sends the FIFO head when the head's group has room, judged from the base as it is in that cycle. One flit is sent per cycle.
- Each send sets the accumulator bit of its slot and clears the armed and pending bits. A new send also clears the acked bit and stamps the sequence number. The send wins over a mark, an arm or a fire of the same slot at the same edge.
- An acknowledgment is registered first. In the next cycle its mark mask is computed against that cycle's base and next, restricted to ``[next - 4, next)``, ORed into the acked bits and cleared from the pending bits. The mark wins over a fire at the same edge.
- In each cycle the free stage moves the base over consecutive acked slots up to next and frees them. The base therefore moves one cycle after the mark.
- The picker loads its offer register from the pending bits before the edge, minus the slot taken in that cycle, starting at each group's base and taking the groups round robin. A fire at the same edge is seen one cycle later.

The wheel memory has one access per cycle. The tick edge and the phases that follow it are:

.. list-table::
   :header-rows: 1

   * - cycle after the tick edge
     - wheel access
     - other work
   * - tick edge
     - none
     - Tick and ``rto_ticks`` are sampled, target = (tick + rto) mod 4. The accumulator is copied and cleared. Each slot in the copy gets deadline = target and armed = 1.
   * - 0
     - read bucket target
     -
   * - 1
     - write bucket target with the read data ORed with the copy
     -
   * - 2
     - read bucket tick
     -
   * - 3
     - write 0 to bucket tick
     - A read bit fires (sets pending, clears armed) when the slot is armed and unacked and its deadline equals tick. This edge is also the next tick edge.

Because ``rto_ticks`` is at least 1 and there are 4 buckets, the target bucket cannot be the one drained in the same tick. In any cycle the environment can offer a flit to the FIFO, write ``rto_ticks`` and send an acknowledgment. An acknowledgment names any C in the window such that all flits before C have been received, with a selective bit for each flit received beyond C. A ghost bit per slot records whether the partner holds the slot's flit. Each send reaches the partner or is lost.

.. list-table::
   :header-rows: 1

   * - check
     - how
   * - ownership
     - A new send never goes to a slot that holds a flit, and a slot holds a sequence number if and only if that number is in ``[base, next)``. A mark and a free hit only the flit of their slot, and a mark only a flit that the partner has received.
   * - data
     - A retransmit goes only to a slot in flight and carries the sequence number stamped there.
   * - lost flit (R1)
     - Each unacked flit in flight is pending, in the accumulator, in the copy on its way to the bucket of its deadline, or armed with its bit in the bucket of its deadline. A pending slot is not armed.
   * - order
     - A retransmit leaves only when no slot between the base and it is pending, except a slot that became pending at the last edge.
   * - no deadlock
     - The clock rule is always enabled. With the invariant above, a lost flit always comes back. The liveness property says that from any reachable state the FIFO and both windows can drain to empty.

The make target also builds the model with the wheel address taken from the live ``rto_ticks`` in the read and write cycles (``replay_pipeline_r1``), while the deadline keeps the value sampled at the tick, and expects the lost-flit invariant to fail.

What the models leave out
-------------------------

- Payload and header memories are not modelled beyond the stamped sequence number. The memory timing does not matter here because a retransmit's read and a new flit's write of the same slot follow the order of their sends.
- MAC credits, the port enable, BIST and resets are not modelled. An acknowledgment always arrives while the port is enabled.
- The partner sends only acknowledgments whose C is in the window when they arrive. An acknowledgment is therefore dropped only when its C falls behind a base that moved before the mark.
- In the pipeline model the selective bits of an acknowledgment name every received flit beyond its C. Other subsets, which a partner sends when a later flit arrives after the acknowledgment left, are explored only in the messages model.
- The selective bit for C + 4 is left out of both models. Its number is C + W, which cannot be below next for a C in the window, and the port therefore cannot use it. The same holds for bit 31 of ``ack_selective`` in the design.

To keep the state space small, both models store bits that cannot change behaviour in a fixed form. The pipeline model clears all bits of a free slot and each wheel bit whose slot is not armed with that bucket as its deadline. It stores each group with its base at 0 and the wheel with its tick at 0. Because ``rto_ticks`` is read only in the tick cycle, the model lets it change only just before that cycle, except in the R1 configuration, where it can change in any cycle.

Sizes that were cut
^^^^^^^^^^^^^^^^^^^

The full pipeline configuration, 2 groups with 4 flits in flight each, did not finish in 5 minutes. One group alone with 4 in flight passed 1.2 million states without finishing, and two groups multiply the state count. We therefore run two configurations that fit:

- ``replay_pipeline``, 2 groups with 1 flit in flight each, for the round robin, the shared arbiter and tick, and the interaction of acknowledgments, fires and sends of two groups. It includes the liveness check.
- ``replay_pipeline_window``, 1 group with 3 flits in flight, for marks with selective bits, the base moving over several slots, slot reuse and retransmit order within a group. It runs without the liveness check, which would triple its time.

Neither covers 4 flits in flight in a group or a full window on both groups at once. The FIFO holds one entry in both. The environment can refill it between any two cycles, and the arbiter therefore sees the same sequences of head flits as with two entries.

Results
-------

A run of ``make model`` on 4 threads took 5 minutes 24 seconds in all:

.. list-table::
   :header-rows: 1

   * - configuration
     - states
     - rules fired
     - time
     - result
   * - ``replay_messages``
     - 1,021,737
     - 9,260,892
     - 56 s
     - no error
   * - ``replay_pipeline``
     - 74,004
     - 450,984
     - 67 s
     - no error
   * - ``replay_pipeline_window``
     - 454,386
     - 2,557,488
     - 75 s
     - no error
   * - ``replay_messages_unbounded``
     - 3,075,851
     - 22,319,927
     - 86 s
     - stale flit found, as expected
   * - ``replay_pipeline_r1``
     - 3,844
     - 12,978
     - 1 s
     - lost flit found, as expected

The state counts of the two passing pipeline runs are exact. Those of the runs that stop at an error vary from run to run, because the threads reach the error in a different order. The times depend on the load of the machine. The window configuration took 281 s while it still included its liveness check, which is too close to the limit. That check was therefore moved to the two-group run only.

Counterexamples
---------------

Each of these becomes a directed testbench test. Sequence numbers are those of the model, and the test uses the same steps at full size.

1. Stale acknowledgment (link lifetime removed). Flit 0 is lost and 1, 2, 3 arrive. The partner sends A (C = 0, selective 1 to 3). The retransmit of 0 arrives and the partner sends B (C = 4). B arrives first and the base moves to 4. The port sends 4 to 7 and the partner receives only 4 and 5. Then A arrives. With ``next`` = 8, C = 0 is read as 8 and passes the in-window rule. Flits 4 to 7 are then marked and freed, although 6 and 7 were never received. At full size the test holds an acknowledgment back while 65,504 or more numbers pass, and then expects the flits that it appears to acknowledge to be sent again. It shows the lifetime bound that the link must meet rather than a fault to fix.
2. Stale flit (link lifetime removed). The first copy of flit 0 stays on the link while its retransmit is delivered and the partner moves on by 5 or more. The old copy is then taken as a flit of the next pass through the sequence space. This is a fact about the link and needs a partner model test only.
3. R1, ``rto_ticks`` changed between the tick and the bucket write (R1 configuration). A flit of group 0 is sent in the cycle before a tick with ``rto_ticks`` = 1. At the tick it is armed with deadline tick + 1. In the next cycle ``rto_ticks`` is written to 2, and the bucket read and the bucket write use tick + 2. The bit of the flit lands in a bucket that its deadline never matches. If the flit was lost it is never sent again. The test drops a flit sent just before a tick, writes ``RTO_TICKS`` in each of the 4 cycles after the tick in turn, and expects the retransmit.
4. Retransmit of a flit acked one cycle earlier (found with a probe assertion, allowed by the design). Flit 0 of group 0 is lost and flit 0 of group 1 is received. Both fire at the same drain. In the next cycle the picker offers the slot of group 0, and an acknowledgment of group 1 (C = 1) arrives. In the cycle after, the retransmit of group 0 is taken and the mark of group 1 lands at the same edge. The picker loads the slot of group 1 from the pending bits before that edge. The flit of group 1 is therefore sent again in the cycle after its mark, and its slot is freed at the same edge. The test expects that retransmit on ``tx_data`` with its original header, exactly once, and no further retransmit of it.

Decisions
---------

The plan and the interface note do not settle these points, and the models use the choices given here.

- The link must not keep a flit or an acknowledgment for as long as it takes the sequence space to move by 65,504 numbers. The interface note should state it as an assumption on the link partner.
- The in-window rule is applied when the mark mask is computed, one cycle after the acknowledgment is registered, against the base and next of that cycle. An acknowledgment whose C has fallen behind a base that moved in the meantime is dropped whole and counted in ``ACKS_DROPPED``, including its selective bits. Later acknowledgments repeat that information.
- The port does not use bit 31 of ``ack_selective``, because C + 32 cannot be below next for an acknowledgment in the window.
- The mark clears a pending bit at the same edge at which a fire would set it, and an acked flit therefore cannot become pending.
- A send at the tick edge wins over the arm from the copy of an earlier send of that slot. The slot stays unarmed and is armed from the next copy. Its new deadline therefore counts from the new send.
- The picker's offer is registered and does not see marks or fires of the same edge. An acked flit can therefore leave once more in the cycle after its mark, as in counterexample 4. The flit is then freed and not armed again. We read the case "an acknowledgment marks a slot in the cycle that the slot is sent again" in the interface note, section Requests that meet, as covering this cycle too.
- Retransmit order within a group holds relative to the pending bits that the picker saw. A flit that became pending at the last edge can be passed by one retransmit of a later flit of its group that was already offered.
- The wheel memory is accessed in four cycles, which read the target bucket, write it, read the current bucket, and clear it and fire. The tick edge is at the end of the last cycle. The accumulator bits of sends in any of these cycles go to the next tick.
