Port views by stage
===================

From 233e6e7 the top no longer waits for the port's final views. The port's LEF is written once from its floor plan (``make lef-port``), with every obstruction on M1 to M6 widened to the die outline, and its Liberty is written three times, one corner a session (``flow/lib/abstract.tcl``):

.. list-table::
   :header-rows: 1

   * - folder
     - written from
     - read by the top's
   * - ``views_cts``
     - ``4_cts.odb``, wires estimated from placement
     - floor plan, placement, tree and routing
   * - ``views_route``
     - ``5_route.odb`` with the extraction that detailed routing writes
     - ECO stage
   * - ``views``
     - ``final.odb`` with its extraction
     - finish, sign-off and hand-off

The frozen LEF is the same file in every folder. Compared with the LEF of the routed port it has the same 693 pins, shape for shape, and its obstructions cover the whole outline (0 0 211.68 98.28) where the routed port's covered 0.085 to 97.571 um in y, so no wire of the top can come nearer the port than the port's own cells.

How far the clock-tree views were
---------------------------------

Both sets below come from the port of the second build (f620db0), so the difference is only that of the stage. ``scripts/compare_views.py build/flow/port/views_cts/rtx_port_CORNER.lib build/flow/port/views_route/rtx_port_CORNER.lib``, largest change in each pin group:

.. list-table::
   :header-rows: 1

   * - pin group
     - SS
     - FF
     - arc with the largest change at SS
   * - west flits
     - 206.4 ps
     - 127.1 ps
     - ``in_data[168]`` hold
   * - west credit
     - 42.9 ps
     - 34.9 ps
     - ``in_credit`` clock to output
   * - east flits
     - 84.2 ps
     - 67.2 ps
     - ``tx_data[145]`` clock to output
   * - east credit and acknowledgments
     - 136.9 ps
     - 109.8 ps
     - ``ack_cumulative[6]`` hold
   * - ring
     - 69.1 ps
     - 45.2 ps
     - ``ring_out_data[7]`` clock to output
   * - scan and test
     - 203.3 ps
     - 156.4 ps
     - ``scan_out[3]`` clock to output
   * - clocks
     - 80.9 ps
     - 76.1 ps
     - ``core_clk`` latest insertion

The ``core_clk`` insertion (min and max, rising) reads 289 and 432 ps at SS in the clock-tree views against 245 and 356 ps in the routed views. At the inputs the views move by the hold buffers that the port's routing stage inserts ahead of its input registers: ``in_data[168]`` needs 258 ps of hold and allows -224 ps of setup at the pin in the clock-tree view, against 59 and -24 ps once routed. On the routed port that input has seven hold buffers, and its hold slack is +59.6 ps at FF and +209 ps at SS (``report_checks -path_delay min`` on ``5_route.odb`` with ``5_route.spef``), where three buffers would meet it.

So the clock-tree views are good for placement and the tree's structure, but not for hold. The top's tree stage of the third build repaired hold against them and inserted 2,836 hold buffers. Traced back to the pin or register that each chain starts from (a script on ``4_cts.odb``), 1,250 sit on the acknowledgment pins, which cross the top unregistered into the ports' ``ack_*`` pins, where the clock-tree views ask up to 135 ps more hold than the routed ones. Another 1,113 sit on ``west_data`` and ``west_header`` ahead of the top's own input registers, 78 on ``ring_in_data`` and 383 between the top's registers. Hold into the ports is better left to the top's ECO stage, which reads the routed views.

The check of the final views
----------------------------

``make check-views`` compared the final views with the routed views that the top's ECO read, arc by arc, and failed beyond 5 ps. It rejects ``tests/cases/views_setup_moved.lib``, whose one setup arc lies 20 ps from ``tests/cases/views_used.lib``. From c615694 the top's ECO reads the final views, and the check fails unless the top's ECO stamp holds theirs, and reports the routed against the final views (runs record ECO route against held wires, section Slew repair on the port with blockages).

The port's ECO on these views
-----------------------------

The ECO stage ran twice on the routed port of the second build, at c83d87e and at a75d187 (``make eco-port``, 8 threads). The second run repaired on the extraction and gave each SRAM a clock buffer of its own::

   [INFO RSZ-0038] Inserted 24 buffers in 26 nets.
   [INFO RSZ-0051] Resized 12 instances: 4 up, 0 up match, 0 down, 8 VT
   [INFO RSZ-0032] Inserted 45 hold buffers.
   [INFO FLW-0030] eco: 94 cells new, resized or moved, 187 nets to route again

Setup went from -26.6 ps (-56.0 ps once the SRAMs' clocks came earlier) to +6.7 ps and hold from -8.0 to +10.1 ps on the flow's estimate over the extraction. Its detailed route then stopped like the first run's::

   [ERROR DRT-1231] Pin u_ingress.entry_flit\[3\]\[13\]_reg/SI does not have access point
   [ERROR DRT-1231] Pin u_ack.a2_acked\[15\]_reg/SI does not have access point
   [WARNING FLW-0031] eco: detailed route stopped (DRT-1231) on 2 pins without access, so 2 more nets are routed again
   [ERROR DRT-1231] Pin u_ingress.entry_flit\[7\]\[9\]_reg/SI does not have access point
   [ERROR FLW-0033] eco: detailed route stopped again (DRT-1231): ...

The stage failed after 160 minutes, as it now must, rather than route every wire again. Every pin named is the SI pin of an ``SDFHx1`` that the ECO did not touch, and ``pin_access`` alone on the routed port finds access for all of them. The router loses them while it rips up and reroutes, and its first pass covers the whole block: 3,589 markers after it in the first route and 5,854 in the second, 27 minutes for 187 changed nets, as long as the port's full route. Routing only the changed nets, with every other net's wires held, is the next attempt; without it the ECO is as long as a rebuild.

