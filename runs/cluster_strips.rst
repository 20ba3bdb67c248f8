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

Open: a routing stage that balances the strips with the calibrated clock wires and repairs around the FIRM clamp enables, and the reason for the tree stage's early reading.
