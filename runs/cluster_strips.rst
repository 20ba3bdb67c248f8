Top strip branches on the routes of 4d672af
===========================================

The top of the clean run of 4d672af was routed without a marker (runs record make signoff from a clean checkout, section Third start, at 4d672af), but its strip branches, which clock the tx clamp enables in the east strip, came out late. Its ECO stage was run at 4 threads in a scratch folder (``LEVEL=cluster openroad flow/lib/eco.tcl``) on that routed top, with the routed views of the same run's port standing in for the final ones, since the port had no final database::

   worst slack max -86.51
   worst slack min -16.02
   [INFO FLW-0059] eco: 193 cells swapped in Vt
   [INFO FLW-0034] eco: port pins -16.3 ps from the registers' mean less the view's insertion of 301.5 ps; 1 delay buffers of 24.5 ps ahead of clkbuf_0_core_clk
   [INFO FLW-0032] eco: strip branch 0 was 83.8 ps from the registers' mean with 11 delay buffers of 24.4 ps; change of -3
   [INFO FLW-0032] eco: strip branch 1 was 34.8 ps from the registers' mean with 2 delay buffers of 25.7 ps; change of -1
   [INFO FLW-0032] eco: strip branch 2 was 99.1 ps from the registers' mean with 5 delay buffers of 26.5 ps; change of -4
   [INFO FLW-0032] eco: strip branch 3 was 232.7 ps from the registers' mean with 17 delay buffers of 24.2 ps; change of -10
   [INFO FLW-0030] eco: 352 cells new, resized or moved, 695 nets to route again
   [INFO FLW-0039] eco: 160 more nets lost their wires in incremental global routing, 855 nets to route

The worst setup paths end at ``port7_tx_data`` (-86.5 ps at SS), launched by the tx enable of port 7, whose strip flop is clocked from branch 3. The ECO's setup repair resized most of the 352 cells for them, so a late strip branch costs far more routing than its own delay buffers. An ECO route of 855 nets has not converged on this top before (692 nets in six rounds, runs record Top, third build).

Cause
-----

The tree stage taps each branch and adds delay buffers until its strip flop reads within 12 ps of the registers' mean (``flow/cluster/clock.tcl``), and it reported each branch within 11 ps. Read afresh, on the very database that it saved right after the branches (``4_1_cts.odb``, placement estimates with the tree stage's M5 clock wires), the spine buffers of branches 0 to 3 already take their input at 591, 639, 684 and 736 ps, and the strip flops stand 7 to 153 ps behind the registers' mean; the stage's own report after its repair agrees::

   [INFO FLW-0028] clock: strip flops at 362.3 um at 749.2 ps
   [INFO FLW-0028] clock: strip flops at 259.7 um at 791.3 ps
   [INFO FLW-0028] clock: strip flops at 157.1 um at 840.9 ps
   [INFO FLW-0028] clock: strip flops at 54.5 um at 895.3 ps

Why the branch loop reads its sink so much earlier in the same session was not found. The crossing from the spine to the strip is about 219 um on the trunk's wide wires. The extraction reads the four crossings at 6.2 to 7.0 kohm and 24.2 to 27.6 fF, 28.4 to 31.9 ohm/um and 0.110 to 0.125 fF/um, between the tree stage's M5 estimate (19.3 ohm/um) and the platform's clock estimate (51.4 ohm/um).

Balance at the routing stage, tried
-----------------------------------

The ECO's strip balance was moved into ``flow/cluster/trunk.tcl`` as ``balance_strips``, beside ``balance_trunk``, so that the routing stage can call it as well; the ECO on the same database gave the same figures after the move. Called from the routing stage ahead of global routing, on the tree stage's database of the fourth clean run (dfb6602) and the routed views of 4d672af, it read each branch as follows:

.. list-table::
   :header-rows: 1

   * - branch
     - routing stage, platform clock estimate
     - routing stage, clock wires at 29.0 ohm/um and 0.115 fF/um
     - ECO on the extraction of 4d672af
   * - 0
     - 185.4 ps late, -8
     - 72.5 ps late, -3
     - 83.8 ps late, -3
   * - 1
     - 122.6 ps late, -4 (2 buffers to take)
     - 49.7 ps late, -2
     - 34.8 ps late, -1
   * - 2
     - 193.8 ps late, -7 (5 buffers to take)
     - 105.1 ps late, -4
     - 99.1 ps late, -4
   * - 3
     - 335.2 ps late, -14
     - 217.9 ps late, -9
     - 232.7 ps late, -10

With the clock wires read at the extraction's figures, the routing stage finds within 15 ps, and one buffer, what the ECO finds on the extraction. Both runs of that stage then stopped in the repair on the global routes. In the first, the repair upsized an AND2 of port 3's tx enable, which stands FIRM beside its neighbour, and legalization failed (DPL-0033). With the FIRM cells held from resizing, the repair then failed to buffer a net of port 2's tx enable (RSZ-3006). Neither is in the flow: the routing stage balances only the trunk, as before, and the strips remain for the ECO.

Cause of the early reading
--------------------------

The tree stage was run again at 4 threads in a scratch folder (``LEVEL=cluster openroad flow/cluster/clock.tcl``) on the placement of the fourth clean run (dfb6602) and its port's clock-tree views, with probes that read every branch after each one was built. The first probe, right after branch 0, read its strip flops at 751.0 ps against a registers' mean of 723.7 ps, while the stage had just reported the branch 0.2 ps from the mean. A second probe printed the target beside the mean::

   [INFO FLW-0902] target root core_clk clocks core_clk target 750.8 n 1686 ...

The branch loop read its target once, right after it had hung the new branch's spine buffer on the root net ``core_clk``. That buffer and its wire loaded the root, which drives the register tree, so the whole register tree read 27.1 ps late, and the target with it. The tap search then moved the branch onto a trunk node, the registers came back to 723.7 ps, and the loop went on adding delay buffers up to the stale target. Branches tapped on the register tree's own nets moved the mean by 4 ps (``clknet_1_1_0_core_clk``) and 20 ps (``clknet_0_core_clk``) as well, which the target did not follow either. The arrival reads themselves were sound: read again with ``sta::delays_invalid`` and with fresh pin handles they gave the same figures.

From ebf915a the tree stage reads the registers' mean again at each step of the tap search and of the delay loop, leaves the strip flops out of the mean, and estimates the clock wires during the strip section at 29.0 ohm/um and 0.115 fF/um, the extraction's figures for the crossings. The same scratch run on the same placement, with these changes except that the strip flops still counted in the mean (their names were compared in two spellings; ebf915a compares them as the database spells them, a difference of about 1 ps), then gave:

.. list-table::
   :header-rows: 1

   * - branch
     - before (dfb6602): tap, delay buffers, reported
     - before: after all branches, after repair (M5 estimate)
     - from ebf915a: tap, delay buffers, after all branches
     - from ebf915a: after repair (M5 estimate)
   * - 0
     - ``clkbuf_trunk_0_1_net``, 11, +0.2 ps
     - +7.2 ps
     - ``clkbuf_trunk_0_1_net``, 10, -8.7 ps
     - +4.3 ps
   * - 1
     - ``clknet_1_1_0_core_clk``, 2, -1.9 ps
     - +49.5 ps
     - ``clkbuf_trunk_0_1_net``, 10, -5.9 ps
     - +6.8 ps
   * - 2
     - ``clknet_0_core_clk``, 5, +10.7 ps
     - +98.9 ps
     - ``clkbuf_trunk_0_0_net``, 10, -8.7 ps
     - +4.4 ps
   * - 3
     - ``clkbuf_trunk_0_0_net``, 17, -2.4 ps
     - +153.3 ps
     - ``clkbuf_trunk_0_0_net``, 10, -6.3 ps
     - +6.3 ps

The registers' mean after the repair was 742.0 ps before and 722.5 ps from ebf915a, since no branch loads the register tree any more. The routing stage on that tree (same scratch folder, routed port views of dfb6602) read setup -190.9 ps and hold -180.3 ps before its repair and -95.2 ps and +12.3 ps after it, against -191.8/-180.3 and -102.0/+11.6 ps in the fourth clean run. Its worst setup paths still end at ``port7_tx_data``, launched by the tx enable of port 7 at 938.9 ps against 813.9 ps at the reference register; that stage estimates clock wires at the platform's figure (51.4 ohm/um), under which the four strips read 934.0 to 939.9 ps against a registers' mean of 784.2 ps. Whether the branches hold on the extraction is read by the ECO stage of the clean run of ebf915a.

Branches on the extraction of ebf915a
-------------------------------------

The scratch tree of ebf915a (same figures as the tree stage of the fifth clean run) was routed in the same scratch folder (detailed routing 55 minutes at 4 threads) and put through the ECO stage at 4 threads on the port's final views of the fourth clean run. The ECO read::

   [INFO FLW-0034] eco: port pins -12.9 ps from the registers' mean less the view's insertion of 305.9 ps; 1 delay buffers of 24.4 ps ahead of clkbuf_0_core_clk
   [INFO FLW-0032] eco: strip branch 0 was 58.2 ps from the registers' mean with 10 delay buffers of 24.4 ps; change of -2
   [INFO FLW-0032] eco: strip branch 1 was 96.0 ps from the registers' mean with 10 delay buffers of 24.6 ps; change of -4
   [INFO FLW-0032] eco: strip branch 2 was 34.7 ps from the registers' mean with 10 delay buffers of 24.3 ps; change of -1
   [INFO FLW-0032] eco: strip branch 3 was 33.3 ps from the registers' mean with 10 delay buffers of 24.7 ps; change of -1
   [INFO RSZ-0032] Inserted 135 hold buffers.
   [INFO FLW-0030] eco: 189 cells new, resized or moved, 352 nets to route again
   [INFO FLW-0039] eco: 132 more nets lost their wires in incremental global routing, 484 nets to route

Each branch was read in parts on the tree stage's database (with the strip section's clock wires) and on the extraction:

.. list-table::
   :header-rows: 1

   * - part
     - tree stage
     - extraction
   * - registers' mean
     - 690.3 ps
     - 669.4 ps
   * - tap on the trunk
     - 283.2 to 284.9 ps
     - 325.6 to 341.3 ps, behind the routing stage's 2 delay buffers of 25.3 ps at the trunk's root
   * - chain of 10 delay buffers
     - 242.3 to 243.2 ps
     - 243.1 to 246.9 ps
   * - crossing, spine buffer output to strip buffer input
     - 68.0 to 68.5 ps
     - 84.5, 109.0, 75.2 and 63.9 ps
   * - strip buffer to flops
     - 55.3 ps
     - 54.2 to 64.7 ps

Three causes, in order of size:

- The routing stage's 2 delay buffers ahead of the trunk's root delay every branch tapped below it by about 50 ps, and nothing took them back before routing.
- The crossings were estimated at 219 um straight across the port column, but the ports block M1 to M6 and M7 runs vertically, so the router took each crossing about 51 um down to the channel below its flops and back (their routing guides run at 311.2, 209.8, 107.2 and 4.0 um against flops at 362.3, 259.7, 157.1 and 54.5 um): about 321 um. The extraction's 6.2 to 7.0 kohm and 24.2 to 27.6 fF are 19.3 to 21.8 ohm/um and 0.075 to 0.086 fF/um over that length, so the figures of 28.4 to 31.9 ohm/um used for the strip section of ebf915a were the detour divided by the straight length.
- The registers read 20.9 ps earlier on the extraction than on that estimate. On the M5 estimate (0.172 fF/um) they read 723.7 ps and at 0.115 fF/um 690.3 ps, which puts the extraction near 0.08 fF/um, the crossings' own figure.

The trunk's 1 delay buffer for a gap of 12.9 ps, about half a stage, brought the ECO's hold repair with 15 ps of margin and its 135 hold buffers.

From 4eaf8ba:

- each spine buffer stands at the height of the channel between two ports nearest its flops, so that the crossing's estimate is its route, and the strip section estimates clock wires at 20.6 ohm/um and 0.081 fF/um (``clock_wire_rc`` of the top's setup);
- a branch that finds no tap on the trunk within 100 um stops the stage (FLW-0066); with the end channel below port 7 allowed, the branch at 54.5 um found none and was hung on the root net, which delayed the registers by about 60 ps, so only channels between two ports are used;
- the routing stage gives each strip chain below the trunk's new delay buffers as many buffers back (FLW-0032 with the trunk's own shift), and measures the trunk on the platform's estimate as before, since on the strip section's clock wires the trunk read 73.9 ps and would have taken 3 buffers;
- the ECO puts a delay buffer at the trunk only when it takes at least a third of a stage off the gap.

On the same placement the tree stage of 4eaf8ba (scratch run, 6 threads) gave each branch 11 or 12 delay buffers, all on trunk nodes, and read them -6.2 to +6.7 ps from the registers' mean with every branch built; its routing stage took 2 buffers from each chain for the trunk's 2 and read setup -121.1 ps and hold +12.9 ps after its repair, on the global routes. Whether that holds on the extraction is read by the ECO of the scratch run and of the clean run of 4eaf8ba.

Branches on the extraction of 4eaf8ba
-------------------------------------

The scratch tree and routing stage of 4eaf8ba above were routed in their scratch folder (detailed routing at 8 threads beside other runs; it held 3 markers from about the 30th iteration and ended with 0 at the 60th) and put through the ECO stage at 4 threads on the port's final views of the fourth clean run. Each crossing now runs in a port channel. The ECO read::

   worst slack max -59.77
   worst slack min -17.45
   [INFO FLW-0068] eco: 19 drivers swapped in Vt for slew
   [INFO FLW-0034] eco: port pins -18.6 ps from the registers' mean less the view's insertion of 305.9 ps; 1 delay buffers of 24.4 ps ahead of clkbuf_0_core_clk
   [INFO FLW-0032] eco: strip branch 0 was 34.6 ps from the registers' mean with 10 delay buffers of 24.3 ps; change of -1
   [INFO FLW-0032] eco: strip branch 1 was 2.0 ps from the registers' mean with 9 delay buffers of 25.0 ps; change of 0
   [INFO FLW-0032] eco: strip branch 2 was 11.4 ps from the registers' mean with 10 delay buffers of 24.5 ps; change of 0
   [INFO FLW-0032] eco: strip branch 3 was 4.7 ps from the registers' mean with 10 delay buffers of 24.5 ps; change of 0
   [INFO RSZ-0032] Inserted 133 hold buffers.
   [INFO FLW-0030] eco: 146 cells new, resized or moved, 287 nets to route again
   [INFO FLW-0039] eco: 68 more nets lost their wires in incremental global routing, 355 nets to route

The branches now read within 35 ps of the registers' mean, against 33 to 96 ps at ebf915a, and take one buffer off between them. Most of the ECO's cells came from the trunk: the port pins read 18.6 ps late, which the ECO's rule rounds to one delay buffer ahead of the register tree, and the hold repair with 15 ps of margin that follows any trunk buffer put in 133 hold buffers. The same ECO with no trunk buffer below a whole stage (scratch only, not in the flow) read the branches 29.2 to 59.0 ps late against the unmoved registers, took 5 buffers off them, and changed 17 cells with 40 nets to route (7 hold buffers, 8 slew buffers, 2 resized cells), but left port-to-top setup paths such as ``u_ingress.spare_flit[159]_reg/D`` at -10.6 ps. From e79cde1 the routing stage counts the trunk's gap 15 ps smaller, since the extraction read the port pins 11.8 and 17.4 ps later than that stage had left them at ebf915a and 4eaf8ba; it would then have put 1 buffer at the trunk's root instead of 2, and the ECO would read about +6.7 ps, under a third of a stage.

Two setup misses of the top remain that the strips do not explain, both left by the ECO's repair:

- ``scan_out[3]`` at -59.8 ps: launched in port 7 at 980.9 ps through the view's 593.9 ps arc, the path then takes 262.6 ps through the clamp and three buffers to the top's pin, against the top's 40% budget. In the port the last flop of chain 3 stands 240 um from the port's ``scan_out[3]`` pin and meets the port's own 40% with +163.3 ps, so the two budgets left the top's part of the path unprovided. From f5d2228 the port's scan_out budget leaves that part 265 ps.
- ``u_port0/core_rst_n`` at -33.9 ps against the 403.3 ps bound from ``ring_clk`` into the ports' core resets (constraints of the top, PORT RESETS), port 0 being the farthest from the ring root; ports 1 to 7 meet it. Not yet worked on.

