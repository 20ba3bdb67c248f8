Datolite-RTX verification
=========================

The top-level testbench ``rtx_cluster_tb`` drives ``rtx_cluster`` at its pins only and checks every transfer against a reference model written from the interface note. It never looks inside the design. We run it under Verilator (``--binary --timing``) once per run listed below, from the repository root, with ``+period_ns`` giving the ``core_clk`` period. ``ring_clk`` runs at 10 ns with a phase offset drawn from ``+seed``, so the two clocks never keep a fixed relation. A run passes when its last line is ``BENCH PASS``.

Bench structure
---------------

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``tb/bench_pkg.sv``
     - Register addresses and bits, check margins, error reporting.
   * - ``tb/rtx_cluster_tb.sv``
     - Clocks, resets, the design, the west source, the ring register mirror, the helper tasks and the runs.
   * - ``tb/rtx_ref_model.sv``
     - Reference model and scoreboard, fed from the pins.
   * - ``tb/link_partner.sv``
     - One link partner and MAC per port: receives flits, loses chosen ones, returns acknowledgments and MAC credits.
   * - ``tb/ring_master.sv``
     - Ring frames, one at a time, with their return checks.

All bench inputs change on a clock edge through non-blocking assignments, except those of the ring master, which change 1 ns after a ``ring_clk`` edge. Verilator lets a task's assignment at an edge reach the design at that same edge, and the offset keeps the ring frames clear of that.

Reference model
---------------

The model keeps the core side of the design as the ring writes of the bench leave it: the group table, ``PORT_ENABLE``, and per port ``CONTROL.enable``, ``MAC_CREDITS``, ``TICK_CYCLES`` and ``RTO_TICKS``. Every flit taken at west (``west_valid`` and ``west_ready`` high at an edge) is looked up in that table. Its destination mask is ``group_mask[group] & port_enable``. An empty mask counts toward ``DROPPED``, and otherwise the flit joins the queue of every destination port, so each port must send the flits in west order.

For each port and group the model keeps the window ``[base, next)``, the slot of every sequence number in flight with the west flit that it holds, the time of its last send and the time of the acknowledgment that marked it. Each flit on ``port<k>_tx`` is checked as follows.

* A flit whose sequence number equals ``next`` of its group is new. It must be the head of the port's queue with the same group, tag and payload, the group must have fewer than 32 flits in flight, and the sequence number starts at 0 after each reset of the port. No retransmit of the port may have been due for more than the margin below.
* Any other flit is a retransmit. It must carry the header and payload of the flit that its slot holds, leave at least ``RTO_TICKS * TICK_CYCLES`` cycles after its previous send, and leave no later than 6 cycles after the first acknowledgment that marked it. No earlier sequence number of the same group may have been due at the time it was picked. Two retransmits of one group in a row are allowed only if no other group had a retransmit due at the first of them. Over a longer turn in which no acknowledgment arrives, a group may be served again only after every group that had a retransmit due at its previous retransmit.
* A send needs a MAC credit: the flits sent since the port was enabled, less the ``port<k>_credit`` pulses, never exceed ``MAC_CREDITS``.
* Between sends ``tx_data`` holds the last flit, and it reads 0 after a reset and behind a closed clamp.

A retransmit is due ``(RTO_TICKS + 1) * TICK_CYCLES + 8`` cycles after the previous send of its flit. A port that holds a due retransmit and has MAC credit in hand must not send a new flit, and must not stay idle for more than 4 cycles. This is the check that finds a lost timer (R1), because the lost flit then stays due while the port sends other flits or none.

Each acknowledgment is judged against the window as the design may see it. The design's base moves within 4 cycles of an acknowledgment, and flits are stamped up to 3 cycles before they are seen on ``tx``, so the model knows the design's base and next only within a few values. An acknowledgment that is in the window for every possible base and next marks its sequence numbers for sure. One that is outside for every one counts toward ``ACKS_DROPPED``. One in between may or may not be taken, and then only widens the range that ``ACKS_DROPPED`` may read and marks its sequence numbers as perhaps acked, which the design may then either resend or not. Acknowledgments that arrive while the port is disabled are counted as dropped.

The margins follow from the interface note:

.. list-table::
   :header-rows: 1

   * - margin
     - cycles
     - reason
   * - acknowledgment to the last retransmit it may still let out
     - 6
     - the base moves within 4 cycles, and a pick at P2 reaches ``tx`` 2 cycles later
   * - a due retransmit seen by the picker
     - 4
     - added to the due time before a new flit or an idle cycle counts against the port
   * - idle cycles with a due retransmit and MAC credit
     - 4
     - the pick and the credit return each take a cycle or two
   * - settings change
     - until settled
     - after a write of ``TICK_CYCLES`` or ``RTO_TICKS`` a send may be armed with the old or the new value, so both bounds use the looser of the two until the bench has waited 500 ns

At the end of each phase the bench stops the west source, lets every partner acknowledge at once, and waits until every window is empty. Each partner must then have received every sequence number of every group exactly once in order, counting retransmits of flits that it had already received as duplicates. The bench then reads ``RETRANSMITS`` and ``ACKS_DROPPED`` of every enabled port, ``DROPPED`` at the root and each port's ``STATUS``, after waiting 400 ns for the status copies.

Link partner
------------

Each port's partner records the flits it receives per group as a receive base and a 32-bit map above it, and returns a MAC credit for every flit, lost or not, after a set delay and with a set chance per cycle. Its acknowledgments carry the receive base as ``C`` and the map above it as the selective bits, or no selective bits when a run asks for cumulative ones only. A run sets, per port, the chance of losing a flit, a loss of every n-th new flit, losses of chosen sequence numbers, the chance per cycle of an acknowledgment, its delay, whether ready acknowledgments leave in random order, and the chance that an acknowledgment is sent twice. While the acknowledgment pins are idle they carry random values, and so do ``west_header`` and ``west_data`` while ``west_valid`` is low.

Ring master
-----------

The ring master sends one frame at a time and waits for it to leave ``ring_out``. It checks that the frame returns as two words in consecutive cycles, with every header field but ``done`` and ``error`` unchanged and the data word unchanged on a write. ``done`` must be set exactly when the node exists, is not bypassed and is not held in reset, and ``error`` when the node has no register at the address. The bench counts the ring latency from the cycle in which the header is on ``ring_in`` to the cycle in which it is on ``ring_out``, and expects 3 plus one for each port that is neither bypassed nor held by ``PORT_RESET``. Every read of a writable register is compared with a mirror of the ring side, and ``ID`` and ``PORT_ID`` with their fixed values.

Resets
------

The bench asserts each reset between clock edges at a random phase. The logic behind a reset leaves it at the third rising edge after the release, so the first access after a reset is the one taken at the fourth edge. Every run starts with 100 ns of random values on all inputs, with both resets released, and then asserts both resets together at their minimum lengths of 4 cycles of their clock.

Runs
----

The sign-off configuration runs the eleven entries below. Together they take about 35 s of Verilator time on this machine, close to the 40 s that all runs may share, so each run is kept to a few thousand flits.

.. list-table::
   :header-rows: 1
   :widths: 14 62 24

   * - run (plusargs)
     - what it does and checks
     - covers
   * - ``+test=workload``
     - All eight ports, every group mask 0xFF, ``west_valid`` high in every cycle, 64 MAC credits returned after 2 cycles, ``TICK_CYCLES`` 8 and ``RTO_TICKS`` 8. Group 0 first sends 32 flits, which are never acknowledged, so its whole bucket times out and is sent again every 72 to 80 cycles. The other groups are acknowledged at once. Every partner behaves the same, so all ports stay in step. After 1,200 cycles the bench counts each port's flits (new and retransmitted) in 1,000 cycles and prints the slowest port's count as ``FIGURE port_flits_per_kcycle``. Then it drains and checks delivery and counters.
     - R5, peak load for power
   * - ``+test=latency``
     - Twenty bursts of one to four back-to-back flits, each into an empty design, to ports 0, 3, 4 and 7 over group masks that reach one, two or all four. Every new flit must leave ``tx`` of every destination 7 cycles after its west edge. Prints ``FIGURE latency_cycles`` with the worst case.
     - latency limit
   * - ``+test=acks +seed=1``
     - Mixed partners on the eight ports at once: cumulative only, selective with losses, random order with duplicates, many duplicates, rare and late acknowledgments, slow MAC credits, acknowledgments close to the timeout, and the loss of every fifth flit in random order. Then, on all eight ports with the MAC credits withheld, each group in turn fills its window from slot 0 with its acknowledgments held, so that every slot of every port times out and all 32 retransmits wait for the credits. They must then leave in sequence order. The same with every group pending checks the round robin, and an acknowledgment whose ``C`` leaves the last of 31 flits unacknowledged must stop the base at that flit, which is then sent again. Then exact counts on port 0: acknowledgments beyond ``next``, far ahead, behind the base, stale after the base moved, repeated, with a selective bit beyond ``next`` (the flit there is later lost and must be sent again), for an empty group, and one while the port is disabled. Then retransmit order within a group, a lost flit followed by three flits that one selective acknowledgment marks (only the lost flit may be sent again), two frames sent with ``done`` already set (they must pass every node unchanged and write nothing), a full window of 32 that holds the head and stalls the stream, and a MAC credit stall with 3 credits. Last, with the credits still withheld, a lost flit falls due and its retransmit must wait until a credit returns and then leave ahead of every new flit.
     - acknowledgment cases of the interface note
   * - ``+test=timeouts``
     - R1: port 0 sends in every cycle while ``RTO_TICKS`` (1 and 2) or ``TICK_CYCLES`` (8 and 9) is rewritten 12 times. Before each write the partner loses six flits of every group, chosen so that they are sent over several ticks around the time the write reaches the core, so sends fall in every cycle of the bucket read-modify-write. Every lost flit must be sent again in time. R2: one new flit in seven is lost, which gives one timeout per 8-cycle tick, and port 0 must still send 1,000 flits in 1,000 cycles. R3: in every group a flit is lost from a slot that earlier flits used, and the retransmit must carry its own payload. Last, a lost flit of group 5 is sent again at time R and acknowledged, and the next flit that takes its slot is sent at R + d, with d swept from 24 to 56 cycles in steps of 2 over the drain of the deadline that the retransmit armed. That old deadline must not fire on the new flit. The run ends with ``TICK_CYCLES`` at 0x4008 (16,392 cycles), and a flit that is received but not acknowledged must not come back within 300 cycles.
     - R1, R2, R3, model counterexample 3, the third case of Requests that meet
   * - ``+test=reset_core``
     - Core reset alone at its minimum length in mid-traffic on ports 0 to 4. ``west_valid`` is held from the first cycle after the release, an acknowledgment arrives on port 2 and a MAC credit on port 1 in the first cycle after the reset ends. ``west_ready`` must stay low while ``core_rst_n`` is asserted and until 200 ns before the last read of root ``STATUS`` that shows the cluster unconfigured, and the cluster must be configured within 2 us. The held flit is then taken and dropped, because ``PORT_ENABLE`` is clear. The ring registers keep their values except ``PORT_ENABLE`` and ``CONTROL.enable``, port 2 counts the acknowledgment as dropped, and the ports stay disabled until the bench restarts the partners and enables them. Traffic then follows the group table that the ring resent.
     - R7, S1
   * - ``+test=reset_ring``
     - Ring reset alone at its minimum length in mid-traffic with all eight ports on. A frame is sent in the first cycle after the reset ends. Traffic goes on through the reset, every flit leaves each destination exactly once and the credits balance. The ring registers read their reset values while the core keeps its copies, and a later write of ``TICK_CYCLES`` changes only that register.
     - R6
   * - ``+test=resets +seed=3``
     - Traffic with losses, then both resets asserted together at their minimum lengths in mid-traffic, with a west flit held from the first cycle after the release and a frame in the first ring cycle after the reset ends. Everything returns to its reset values.
     - resets together, random start
   * - ``+test=reset_sweep``
     - A write of ``GROUP_MASK[0]`` with a core reset starting 5 to 102 ns after the write is issued, in 6 steps of 17.3 ns with up to 10 ns of random offset, then a ring reset in 12 steps of 9.7 ns over the same span. After a core reset the new mask must be in force. After a ring reset a new write must transfer and take effect.
     - register transfer and reset
   * - ``+test=power``
     - Half-radix product: ports 4 to 7 never enabled, with ``RING_INCLUDE`` and ``CLAMP_OPEN`` clear. Their outputs stay 0, frames to nodes 5, 7, 9, 11, 13 and 15 return with ``done`` clear, the ring latency is 7 and a group mask that names only ports 4 to 7 drops its flits. Port 5 is then powered up, carries traffic and is powered down in the order of the interface note. Last, with the ring through ports 4 to 7, a core reset alone hits a write frame to port 6 in flight: the frame must return whole after 11 cycles and the written ``MAC_CREDITS`` of 5 must reach the core, which limits port 6 to 5 flits without credits.
     - S2, power states
   * - ``+test=bist``
     - Memory test on all eight ports at once, idle and disabled, with ports 4 to 7 powered up for it: busy, then done without fail after 2,561 cycles, and ``reset_needed`` set. Port 2 then ignores ``CONTROL.enable`` until a port reset. Then traffic with losses on ports 0 to 2. A start on enabled port 1 in traffic, and on disabled port 2 with flits in its FIFO, must be refused with traffic unaffected.
     - R4
   * - ``+test=model``
     - Counterexample 4 of the protocol models: on port 0, group 0's flit is lost and group 1's received, so both time out at one drain, and group 1's acknowledgment is swept in 2-cycle steps over the cycles around that drain. The acknowledged flit may leave once more within 6 cycles of its acknowledgment, with its own header and payload, and never after. The run prints how many steps produced that extra send.
     - model counterexample 4

Counterexample 3 of the protocol models (``RTO_TICKS`` written right after a tick while a lost flit waits for its bucket) is the R1 case of ``timeouts``. Counterexamples 1 and 2 describe the lifetime that the link must respect. The bench sends no message that old, except in ``+test=wrap``, which runs one group through 66,000 flits with prompt acknowledgments and sends an acknowledgment held back since sequence number 100 once the base has moved 65,400 numbers past it, just inside the link lifetime of the interface note. It must be dropped and counted. That run takes about 10 s, more than the time that sign-off shares among its bench runs, so ``make bench-wrap`` runs it alone in ``make ci`` and rejects an unknown test name.

Coverage
--------

The sign-off coverage check builds the bench with Verilator line and branch coverage, runs every entry of the table above and merges the instances of each module. Both levels must reach 90% of the RTL's lines and of its branches. At the port level the cluster's own RTL is part of the bench and is not counted.

One branch is left out at both levels, in the sign-off configurations under ``COVERAGE``. The memory test sets ``bist_fail`` only when a word reads back other than it was written, which needs a faulty memory, and no pin reaches the memories while the test owns them.

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
   * - ``rtx_cluster``
     - 100% (734 of 734)
     - 100% (390 of 390)
   * - ``rtx_port``
     - 100% (593 of 593)
     - 100% (309 of 309)

The figures come from ``signoff run signoff/cluster.toml -j 4 --only coverage`` and ``signoff run signoff/port.toml -j 4 --only coverage`` at commit 0f6c172, which took 190 s and 160 s. Before that commit the bench reached 99.6% of the lines and 99.0% of the branches of the cluster, and 99.5% and 98.7% of the port. The held retransmit offer of ``port_picker`` was then never reached, because no run let a retransmit fall due while the port had no MAC credit.

Scan shift
----------

``scripts/scan_shift.sh`` shifts a pattern through every scan chain of a netlist. The chain lengths come from the netlist itself. A script walks each chain back from its ``scan_out`` bit through the SI pin and QN output of every scan flop, through buffers, inverters and the scan clamps, and at the top through the chains of the eight ports. It fails when a scan flop is on no chain or on two, when a chain of a port instance is not passed exactly once, when chain k does not start at ``scan_in[k]``, and when one chain holds flops of two clocks. Every flop inverts, so the polarity at ``scan_out`` follows from the count of QN stages, inverters and inverting gates.

The bench holds ``scan_en`` and ``test_mode`` at 1, runs ``core_clk`` and ``ring_clk`` in phase at the 10 ns shift period, and releases both resets before the pattern goes in. Each chain gets its own pseudo-random pattern, twice the longest chain plus 64 bits long, driven and sampled at the falling edge. Every bit must leave ``scan_out`` exactly the traced number of cycles after it entered, with the traced polarity. An unknown or wrong bit fails the run, and the message gives the delay at which the pattern does arrive, if it arrives whole.

The kit's sequential cells are user-defined primitives, which Verilator cannot read and which race the clock tree in a zero-delay run. We therefore use the kit's combinational models with our own models of the sequential cells (``tests/scan/sequential_cells.v``), which update through nonblocking assignments. The LVT and SLVT libraries are made by renaming the RVT models. The four-state runs on netlists use the same models.

The port runs under Icarus, so an unknown bit is seen as such. The top runs under Verilator, with each port built once as a hierarchical block, because the flattened top took 26 minutes to build. Verilator has two states and starts every flop from a random value, so a bit that the pattern does not set differs from it with even chance.

.. list-table::
   :header-rows: 1

   * - netlist
     - chains (flops)
     - simulator
     - build, run
     - result
   * - port, placed (``3_place.v``)
     - 7 of 1,091 on ``core_clk``, 1 of 134 on ``ring_clk``
     - Icarus
     - 9 s, 165 s
     - pass
   * - top, placed (``3_place.v``), with the placed port
     - 7 of 8,728 and 1 of 1,072 through the ports, 548, 548, 549 and 204 of its own
     - Verilator
     - 315 s, 27 s
     - pass

Each faulty case below edits a copy of the netlist, and ``scripts/scan_shift_fails.sh`` expects its own failure message.

.. list-table::
   :header-rows: 1

   * - case
     - edit
     - failure
   * - ``scan_port_shift_enable_low``
     - SE of the 100th flop of port chain 3 tied low
     - unknown bits on chain 3 (Icarus)
   * - ``scan_port_scan_in_swapped``
     - SI of flops 10 and 11 of port chain 2 swapped
     - a flop on no chain
   * - ``scan_cluster_scan_in_swapped``
     - SI of flops 5 and 6 of the top's chain 9 swapped
     - a flop on no chain
   * - ``scan_cluster_port_test_mode_low``
     - ``test_mode`` of ``u_port6`` tied low
     - wrong bits on chain 0 (Verilator)
   * - ``scan_tiny_*``
     - in the two-level test netlist ``scan_tiny_cluster``, a closed scan clamp, a clock gate without test enable, and swapped SI nets
     - wrong bits, unknown bits (Icarus), a flop on no chain

The four-state runs on netlists use the same cell models. In the power-off run every flop and latch starts from 0 or 1, drawn from a hash of ``FOURSTATE_SEED`` (1 unless set) and its instance path, because a cell on VDD holds a known value at power-on. The outputs of ports 4 to 7 stay forced unknown, so the run still checks only what leaves the switched ports. The reset run keeps every flop unknown, because a synthesized next state such as ``QN | ~(... | QN)`` is 1 in silicon but stays unknown in four states, and that run must show such a flop. On the placed netlists the power-off run passes with seeds 1 and 7, and the reset run fails on ``west_ready`` at 2.7 us behind ``u_issue.credit[0][3]_reg``. The faulty case ``tests/cases/fourstate_clamp4_tx_valid_open.fault`` holds the ``tx_valid`` clamp of port 4 open in a copy of the top netlist, and the power-off run then fails at 1 ps on ``port4_tx_valid``.

Open points
-----------

The bench follows the interface note where the design differs, and ``signoff/pending`` lists each such run. These choices were ours, because the note leaves them open:

* The reset of a domain ends at the third rising edge after the release, so the first access is taken at the fourth.
* The ring latency counts from the cycle in which the header is on ``ring_in`` to the cycle in which it is on ``ring_out``.
* ``PORT_ENABLE`` is one of the enable bits that a core reset clears, so a flit taken before the ring master enables the ports again is dropped.
* The retransmit bounds of the interface note hold for every flit, with the margins given above for the pipeline.

Layout checks
-------------

Four scripts of our own check what sign-off does not measure on the layout. Each takes its database or netlists as arguments, prints its figures as ``FIGURE name value`` lines and exits non-zero on a fault, a missing input or a report that cannot be read. Output goes to ``build/layout_checks``.

.. list-table::
   :header-rows: 1

   * - script
     - checks
     - fails when
   * - ``scripts/check_clamps.sh``
     - Every net driven by an output of ``u_port4`` to ``u_port7`` in the routed top, found by query on the database.
     - A net has other than one load, the load is not an AND gate of a ``cluster_clamp`` instance on VDD, or a buffer stands between the pin and its clamp.
   * - ``scripts/layout_metrics.sh``
     - Utilization (cells, taps and macros over the core), SLVT share of the standard cells, and per clock at SS and FF the insertion delay and skew at the level's registers, from propagated clocks in the functional mode. At the top it adds the latency at the ports' clock pins and through the ports' timing views.
     - SLVT is above 28% of the cells, utilization lies outside the range given, or a bound of the limits file on skew, latency or utilization is missed. The limits files set none of these today, so skew and latency are reported only.
   * - ``scripts/check_clock_slew.sh``
     - The slew at every pin of each clock tree (buffers, gates, register, macro and port clock pins) at SS, FF and TT in every mode.
     - A pin is over a clock-path max transition of the mode's SDC, or a clock-net driver has no parasitics. Our SDCs set no clock-path limit, and the script says so and holds register clock pins to sign-off's 60 ps at TT.
   * - ``scripts/flat_timing.sh``
     - Setup and hold of ``rtx_cluster`` with the port's netlist in all eight instances, the top's SPEF and the port's SPEF read at each instance, in every mode at SS and FF, in OpenSTA.
     - Any slack is negative, nothing is constrained, or a cell or a port instance does not link to a netlist or library.

A routed database is extracted with the kit's rules and the extraction is written out and read back into the timer, which never reads parasitics left in the database. The metrics and slew checks refuse a database without a clock tree, and the flat timing needs SPEF, unless a flag asks for estimated wires or ideal clocks on placed data. ``scripts/layout_cases.sh`` runs each check on its bad input in ``tests/cases`` and passes only when every check fails with the fault that the case holds: a buffer and a second load on switched nets, an all-SLVT copy, a skew bound of 1 ps, a 5 ps clock slew limit, a clock leaf without its wire, a 100 ps core period and a port netlist without ``rtx_port``.

So far the checks have run on the placed databases only, before any clock tree, so their clock figures are of unbuffered nets and are left out here.

.. list-table::
   :header-rows: 1

   * - figure on the placed databases
     - value
   * - switched outputs, each with one unbuffered VDD clamp
     - 1,260
   * - utilization, port and cluster
     - 0.531 and 0.779
   * - SLVT share of standard cells, port and cluster
     - 10.1% (4,063 of 40,180) and 0% (of 11,693)
   * - flat worst setup slack, func at SS, ideal clocks and no wires
     - 79.2 ps
   * - flat worst hold slack, func at FF, ideal clocks and no wires
     - -13.1 ps, at the header macro's data inputs in the port, which has no hold repair yet
