Top, third build
================

The third build of the top starts from the same synthesis as the second (its netlist is unchanged) and takes the port's frozen LEF and its clock-tree views (runs record Port views by stage). It was built stage by stage with ``make cts-cluster`` and ``make route-cluster`` at 6 threads, first at 72306b8 and then, after the findings below, again from the floor plan at 1320959.

Clock tree
----------

The trunk now has repeaters on its two 205 um branches and runs on a non-default rule (double width and spacing in this build), and every arrival is that of the rising edge (plan, section Clock trees). The scripts of the second build read the worst edge, the falling one, so its records count 426.7 ps too much. On the same basis, with placement estimates at SS:

.. list-table::
   :header-rows: 1

   * - tree stage
     - port pins
     - registers
     - setup after repair
     - hold after repair
     - hold buffers
   * - second build (its logged figures less half a period)
     - 382.7 ps, 469.0 after repair
     - 723.4 ps, 926.2 after repair
     - -71.8 ps (TNS -0.16 ns)
     - +9.6 ps
     - 1,887
   * - third, at 72306b8
     - 364.4 ps, 363.6 after repair
     - 723.9 ps, 751.6 after repair
     - -68.5 ps (TNS -0.21 ns)
     - +8.7 ps
     - 2,836
   * - third, at 1320959 (no hold repair at this stage)
     - 376.1 ps, 376.2 after repair
     - 737.0 ps, 745.8 after repair
     - -104.9 ps (TNS -0.20 ns)
     - not repaired
     - 0

The trunk keeps the pins where the tree put them through repair, where the second build's moved 86 ps. The pins sit at about 370 ps, against the aim of about 350 ps, at placement estimates on M5.

The first attempt at 72306b8 stopped after its tree for three findings:

- Two strip branches had been tapped on the root net ``core_clk`` and stretched it from the pin at mid-height to 54 and 362 um, so the pin's driver saw 67.6 fF. The branches now tap the trunk's nodes beside them, and never a port's leaf net.
- The tree stage had repaired hold against the clock-tree views of the port and inserted 2,836 hold buffers, 1,250 of them on the acknowledgment paths into the ports, where those views ask up to 135 ps more hold than the routed ones. Hold now waits for routing, which reads the routed views.
- Flat timing of the second build had shown 1,654 of the top's nets into the ports' pins over 320 ps of slew (worst 1,313.7 ps), since the port's views carry no limit. The top's SDC now holds them to the kit's 320 ps.

Global routing
--------------

At 1320959, global routing had no overflow (9.0% of the resources in use, M3 the busiest at 17.4%). Setup on the global routes read -123.7 ps (TNS -14.4 ns) before repair. Repair added 61 buffers for slew on 51 nets, resized 504 cells (346 of them Vt swaps), added 7 buffers for setup and 1,896 hold buffers, and read::

   worst slack max -103.27
   worst slack min 3.26
   tns max -2859.44

The worst endpoints at SS (``report_checks`` on ``5_global_route.odb`` with the routed port's views):

.. list-table::
   :header-rows: 1

   * - endpoint
     - slack
     - path
   * - ``u_port0/scan_in[1]``, ``scan_in[0]``
     - -97.5, -70.9 ps
     - scan input pins at the west edge, mid-height, to port 0 at the north, on 40% of the period
   * - ``u_port4/ack_valid`` to ``u_port0/ack_valid``
     - -56.9 to -39.7 ps
     - acknowledgment valid from the east pins
   * - ``port7_tx_data[230]``
     - -32.0 ps
     - port 7's tx data out of the east strip
   * - ``u_port0/in_data[37]``
     - -16.7 ps
     - spine flit data into port 0

These are left to the ECO stage on the extraction. Detailed routing followed.

Clock slew at the tree stage
----------------------------

``scripts/check_clock_slew.sh cluster build/flow/cluster/4_cts.odb signoff/cluster.limits.toml --placed --views build/flow/port/views_cts --modes func --corners typical`` at 1320959, on placement estimates with the platform's clock wire resistance (51 ohm/um), reads the four strip crossings at 430 to 446 ps at their far buffer (``clkbuf_strip_3/A``), over the 320 ps that the top's SDC now sets on the design, and 12 register clock pins over 60 ps at TT: the six flops of the credit clamp enables of ports 5 and 7 at 114 ps, which stand in the column channel beside their clamps, and six ring flops at 60.1 to 60.2 ps. The far ring sinks that read 167.5 ps on the second build no longer appear. The crossings run 222 um across a port on the double-width rule, which the estimate does not see; the extracted figures decide.

Detailed routing
----------------

The first detailed route at 1320959 was killed by the kernel for memory 48 minutes into its second pass (runs record make signoff from a clean checkout), and was started again on the saved global routes (``flow/lib/detail_route.tcl``, 7 threads). Its passes left 2,777, 378, 82 and 30 markers, then stayed at 27 through the stubborn-tile passes::

   [INFO DRT-0199]   Number of violations = 27.
   Viol/Layer          M4     M5
   Rect Only            9     18

All 27 lie on the trunk's wide wires. The kit's width table (``LEF58_WIDTHTABLE``) allows 0.024, 0.12, 0.216 um and so on for M4 and M5 and 0.032, 0.16 um and so on for M6 and M7, so a rule of double width (0.048 and 0.064 um) is illegal there and the router cannot clear it. From 5f8e089 the rule takes the table's next widths, 0.12 um on M4 and M5 and 0.16 um on M6 and M7, with the wide-metal spacing of 0.072 um. That rule has not been routed yet, so the third build's top must be routed again from its tree stage.

Routing again with the table's widths
-------------------------------------

At 5f8e089 the top was built again from its tree stage (``make route-cluster``, 12 threads), on the same placement. The tree stage gave the same figures as before (pins 376.2 ps and registers 745.8 ps after repair, on estimates that use one clock wire width). Global routing again had no overflow (M3 17.6%), and repair on the global routes read:

.. list-table::
   :header-rows: 1

   * - trunk rule
     - setup before repair
     - setup after repair
     - hold after repair
     - hold buffers
   * - double width (1320959)
     - -123.7 ps (TNS -14.4 ns)
     - -103.3 ps (TNS -2.86 ns)
     - +3.3 ps
     - 1,896
   * - table widths (5f8e089)
     - -171.2 ps (TNS -9.68 ns)
     - -131.8 ps (TNS -1.30 ns)
     - +2.9 ps
     - 2,508

The worst slack is 28 ps worse and the hold buffers 612 more with the wider wires, while the total negative slack halved. The paths behind this have not been read yet.

Its detailed route (61 minutes with global routing, 12 threads) left 2,181, 252 and then 3 markers, all 'Rect Only' on M4 after the second pass, and ended clean in its 42nd pass. The width table's widths route clean where double width did not.

The routed top before its ECO, with the extraction that detailed routing writes and the routed port's views, in func (``report_checks`` in a session a corner, a script run by hand on ``5_route.odb`` and ``5_route.spef``):

.. list-table::
   :header-rows: 1

   * - corner
     - setup
     - hold
     - port pins (rising)
     - top's registers (rising)
     - slew violators
   * - SS
     - -60.9 ps (TNS -15.1 ns)
     - -85.4 ps (TNS -91.6 ps)
     - 313.4 to 369.1 ps
     - mean 692.5 ps (675.1 to 882.3)
     - 65
   * - FF
     - +104.1 ps
     - -76.1 ps (TNS -135.6 ps)
     - 193.0 to 237.3 ps
     - mean 419.6 ps (404.5 to 569.5)
     - 3

The port pins now arrive at 313 to 369 ps at SS on the extraction, against 490 to 519 ps on the second build's (its figures less half a period), and the registers at a mean of 692.5 ps against 874. The worst setup paths are port 7's tx outputs (-60.9 ps, ``port7_tx_data[147]``), and the worst hold is the scan input of the tx clamp enable of port 6 (``g_clamp_enable[2].u_tx_enable/open_q_reg/SI``, -85.4 ps): both come from the strip branches, whose flops the tree stage left 31 to 162 ps late, and which the ECO stage taps again. The ECO stage has not run on this top.


Tree with far-sink leaves and strip headroom
--------------------------------------------

The tree stage of a19dc12 (``make route-cluster THREADS_cluster=8``, on the port's clock-tree views of f620db0 and its routed views of c443f37) changed two things against the run of cb487c9:

- Far sinks. ``clkbuf_leaf_82_core_clk`` at 148.5 um had driven the credit clamp-enable flops of three ports at 45.6, 148.2 and 250.8 um, whose far six read 185.7 ps of clock slew at TT at sign-off. Every core_clk sink more than 40 um from its leaf now gets a BUFx8 from the leaf's feed, one for each group within 30 um. The stage made 2 such leaves for ``clknet_leaf_82_core_clk`` and one for ``clknet_leaf_29_core_clk`` (6 sinks up to 60.5 um away), beside 9 for ring_clk.
- Strip taps. A tap now leaves room for two delay buffers. Branches 0 and 1 moved from ``clknet_1_1_0_core_clk`` with no delay buffer to ``clkbuf_trunk_0_1_net`` with 11 and to ``clknet_0_core_clk`` with 2; branches 2 and 3 kept ``clkbuf_trunk_0_0_net`` with 15 and 17.

The tree stage's own figures for the branches do not hold. Inside the tapping loop the four branches read 5.2, 10.3, 2.1 and -7.2 ps from the registers' mean, and the same stage's database, read again with the tree's wire model (M5), puts their flops 8, 36, 105 and 155 ps behind the mean at SS. The chains themselves are as counted (branch 2: 15 stages from 326.6 to 698.1 ps, 24.8 ps each); the growth lies between the spine buffer and the strip flops, and its cause was not found. The ECO stage taps the branches again on the extraction.

Global routing with one repair round: setup -187.4 ps and hold -172.0 ps before repair, -59.6 ps and +8.2 ps after. Detailed routing ended with 0 markers.

ECO on the routed top
^^^^^^^^^^^^^^^^^^^^^

On the extraction the top read setup -26.7 ps and hold -14.4 ps, and 79 Vt swaps took setup to +3.5 ps. The trunk got 2 delay buffers (port pins 55.8 ps from their place). The branches were 78.1, 68.5, 140.1 and 185.2 ps late with 11, 2, 15 and 17 buffers, read before the trunk's buffers and counted with them (flow/cluster/eco.tcl at a19dc12), and lost 3, 2, 6 and 8.

A first ECO on the port's views of its first slew repair (section Slew repair on the port with blockages of the ECO route record) put in 122 hold buffers and 55 slew buffers, routed 367 nets clean in 4 rounds (21 blockages at the end), and the flow's final report read setup +6.4 ps at SS and +180.1 ps at FF, hold +9.9 ps at SS and -7.4 ps at FF at the ports' acknowledgment inputs (TNS -142.8 ps). Its hold repair had met +5.4 ps on its own estimate: the ports' clock pins moved by 12.8 ps when the trunk's two new delay buffers were routed. That top was not signed off. From e6836f3 the top's ECO hook repairs hold once more with 15 ps after its clock changes.

The ECO on the port's final views (``make final-cluster THREADS_cluster=8`` at e6836f3, with the port's views of e6836f3) repaired hold twice, first with 15 ps in the top's hook and then with 5 ps: 291 hold buffers (181 endpoints), 55 slew buffers, 1 setup buffer, the same trunk and strip changes, and 692 nets to route. Its ECO route did not converge:

.. list-table::
   :header-rows: 1

   * - round
     - blockages
     - released nets
     - router markers
     - checker markers
   * - 1
     - 0
     - 0
     - 13 (10 held nets released)
     - not run
   * - 2
     - 0
     - 10
     - 0
     - 29
   * - 3
     - 29
     - 10
     - 7 (5 held nets released)
     - not run
   * - 4
     - 26
     - 15
     - 0
     - 9
   * - 5
     - 35
     - 15
     - 4 (4 held nets released)
     - not run
   * - 6
     - 31
     - 19
     - 0
     - 7

The stage failed after round 6 (FLW-0052) with 7 corner-spacing markers on M2 and M3 in three places of the spine, at 11.8 to 12.7 um by 448 to 452 um, at 22.7 to 23.5 um by 408 to 409 um and at 21.3 um by 396 um, between new nets and held ones (``net8207`` against ``_05793_``, ``_05797_`` and ``_05803_``, ``net8306`` against ``_01178_`` and ``_06905_``, ``net8477`` against ``_01331_``, ``net10307`` against ``net10390``). It took 6,460 s at 8 threads and 16.6 GB. The top of this build therefore has no final database from the port's final views. The last finished top is the first ECO above, which was made on the port's earlier views.

Against the first ECO, the hold margin of 15 ps more than doubled the hold buffers (291 against 122) and the nets to route (692 against 367), in the crowded spine. The margin stands in for the trunk's new delay buffers, whose routed delay the stage cannot estimate; the cause is the rebalancing itself, which the ECO does because the top is routed on the routed port's views and finished on the final ones.

The top finished from the first ECO (on the port's views of 5029ba3) was read by sign-off on the port's final views of e6836f3 (``signoff run signoff/cluster.toml -j 10 --only clocks,electrical,routing,slack --out build/signoff/cluster-interim`` at 6490765, 551 s):

- clocks: every item passes; clock-pin slew 48.2 ps at TT (185.7 ps on the top of aa1c62c, at the credit clamp-enable flops that now have leaves of their own), port-register skew within 42.7 ps at every corner (45.4 ps at SS and 49.4 ps at TT before, at the flops of strip branch 3). The check failed only on its pending row.
- routing: every item passes; the 4 end-of-line markers of aa1c62c are gone. The check failed only on its pending row.
- electrical: passes.
- slack: setup passes in every mode and corner (+6.4 ps at SS, +120.0 ps at TT, +180.1 ps at FF); hold passes at SS (+9.9 ps) and TT (+7.7 ps) and misses at FF by 7.4 ps at 62 endpoints (TNS -142.8 ps), the ports' acknowledgment inputs (``port0_ack_cumulative[4]`` to ``u_port0/ack_cumulative[4]``).

This top is not a sign-off candidate, since its ECO read earlier port views than its finish. It shows that the tree's far-sink leaves and the strip taps close the clock items, and that the hold left at FF lies behind the ECO's trunk buffers. From fd3dc85 the routing stage balances the trunk before global routing: on the tree of a19dc12 it finds the port pins 52.6 ps from their place and puts in the same 2 delay buffers (the global routing after it has not yet been compared).

Flat timing of that top with the final port (``scripts/flat_timing.sh`` on the final netlists and SPEFs, at 6490765): func at SS setup -57.9 ps (TNS -581.3 ps), hold +9.9 ps. The worst path runs from the top's ``ring_rst_sync_reg`` through its reset gating (``_14063_``, OA21) into ``u_port7/core_rst_sync_n_reg/RESETN`` within the 853.3 ps bound between the clocks, over nets of up to 232 ps of slew. The top, timed on the port's views, sees that bound against the view's setup arc at ``core_rst_n``, which includes the port's clock insertion (flow/lib/abstract.tcl, section RESET VIEWS), so it does not repair these nets. The next setup misses run from ``south_data`` registers into ``u_port7`` ingress flops, up to -25.6 ps, where the top on the views reads at least +6.4 ps. func_vdds_off reads the same; at FF setup is +178.7 ps and hold -17.1 ps (TNS -1,581.9 ps).

``make clock-slew-cluster`` on the same top (at 6490765) passes: the top's mode SDCs limit clock-path slew to 320 ps, which every clock tree pin meets at every corner (worst 296.8 ps at ``clkbuf_strip_1/A`` at TT, on the wire across the port column); the worst clock pin of a register or block reads 108.9 ps at TT, a port's ``ring_clk`` pin.
