Port sign-off, first whole run
==============================

``signoff run signoff/port.toml -j 4`` on the routed port (the database of runs record Port clock tree and routing, finished at 47e4b69), signoff 1.6d. It took 53 minutes beside the top's build. The verdict::

   SIGNOFF FAIL port (not signed off): 22 passed; failed: gatesim, structure, crossings, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 60 s
   PASS  size         2 of 2 items passed, 67 s
   FAIL  structure    5 of 6 items passed, 74 s
   PASS  equiv        6 of 6 items passed, 152 s
   PASS  lvs          7 of 7 items passed, 258 s
   FAIL  crossings    1 of 2 items passed, 455 s
   PASS  grid         7 of 7 items passed, 605 s
   PASS  parasitics   3 of 3 items passed, 1321 s
   FAIL  electrical   1 of 13 items passed, 1321 s
   FAIL  slack        35 of 42 items passed, 1324 s
   PASS  corners      11 of 11 items passed, 1324 s
   PASS  power        4 of 4 items passed, 1730 s
   PASS  routing      6 of 6 items passed, 2007 s
   PASS  exceptions   3 of 3 items passed, 2074 s
   PASS  constrained  19 of 19 items passed, 2074 s
   FAIL  clocks       11 of 16 items passed, 2074 s
   PASS  sdc          21 of 21 items passed, 2075 s
   PASS  bench        15 of 15 items passed, 2088 s
   PASS  coverage     4 of 4 items passed, 2111 s
   PASS  macros       15 of 15 items passed, 2338 s
   PASS  ir           2 of 2 items passed, 2565 s
   FAIL  gatesim      0 of 22 items passed, 2709 s
   PASS  drc          3 of 3 items passed, 2762 s
   PASS  rtl          6 of 6 items passed, 2774 s
   PASS  mutants      2 of 2 items passed, 3198 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s

Main figures of the run:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die, core
     - 211.68 x 98.28 um, 209.52 x 96.12 um
   * - utilization
     - 58.4% (51,751 placed cells, 6,966 um2 of cells, 4,716 um2 of macros)
   * - setup slack, func, SS / TT / FF
     - -61.9 ps / +121.7 ps / +197.5 ps
   * - hold slack, func, SS / TT / FF
     - -36.6 ps / -38.8 ps / -39.1 ps
   * - setup slack, scan_shift, SS / FF
     - +327.6 ps / +570.8 ps
   * - clock latency, SS; skew at port registers
     - 340 ps mean arrival; 59.7 ps
   * - clock-pin slew, TT
     - 137.5 ps
   * - power on the workload
     - 40.5 mW (28.7 mW in the SRAMs)
   * - static IR drop, VDD
     - 2.18 mV, 0.31% (limit 0.4%)
   * - wire length, vias
     - 353,106 um, 526,217

Of the seven failed checks, two were faults of the configuration and were mended after the run: ``structure`` wanted the 17 input bits that the interface note leaves unused listed, and ``crossings`` wanted the handshake's crossings listed. Both pass in ``signoff run signoff/port.toml --only structure,crossings`` at 0f01dee. ``gatesim`` failed in every run at 100.4 ns, on the bench's check that ``tx_data`` holds between sends: from a random start the netlist's output register clears at a later edge of the reset than the RTL's. The bench now judges that hold from the reset's release (4837249) and judges nothing before the first core reset (ceccf22), and with it ``signoff run signoff/port.toml --only gatesim`` passes all 22 runs on the synthesized and the final netlists. The others (``slack``, ``clocks``, ``electrical``, ``record``) stand in signoff/pending with their figures.

The drop pictures of the two rails, drawn from the run's voltage files by ``scripts/ir_map.py`` (blue none, red the worst on the rail):

.. image:: ir_port_VDD.png

.. image:: ir_port_VSS.png

Second build
------------

The port of run 3 (runs record Port clock tree and routing; built at f620db0, final made from the routed database because the ECO stopped) had a whole run with the figures recorded::

   signoff run signoff/port.toml -j 4 --record --out build/signoff/port
   SIGNOFF FAIL port (not signed off): 25 passed; failed: record; open: slack, clocks, electrical

``record`` failed only because its pending row was still listed (the run wrote runs/signoff.csv, and the row goes). ``structure``, ``crossings`` and ``gatesim`` now pass in a whole run, and ``mutants`` passes with 26 of 30 (86.7%) and 16 of 20 (80%).

.. list-table::
   :header-rows: 1

   * - figure
     - first whole run
     - second build
   * - setup slack, func, SS
     - -61.9 ps (302 endpoints, TNS -5.4 ns)
     - -26.6 ps (67 endpoints, TNS -0.52 ns)
   * - hold slack, func, FF
     - -39.1 ps (194 endpoints)
     - -8.0 ps (11 endpoints)
   * - skew at port registers
     - 59.7 ps at SS (124 of 629 over)
     - passes at SS, TT and FF
   * - clock-pin slew, TT
     - 137.5 ps at 48 pins
     - 107.2 ps at 22 pins
   * - slew, SS
     - 78 pins, worst 590 ps
     - 63 pins, worst 411 ps
   * - power on the workload
     - 40.5 mW
     - 41.7 mW
   * - static IR drop, VDD and VSS
     - 0.31%
     - 0.25% and 0.29% (limit 0.4%)
   * - cell area, wire length
     - 6,966 um2, 353,106 um
     - 7,241 um2, 356,360 um

The misses that remain are the ones that the ECO stage would repair (port_eco). The drop pictures are drawn again from this run's voltage files (``make ir-maps``).


Port sign-off passes
--------------------

``make signoff-port-built THREADS_port=7 SIGNOFF_CORES=6`` at e6836f3 (``signoff run signoff/port.toml -j 6``, signoff 1.6d) on the port routed at c443f37 and finished with the ECO of e6836f3 (split of ``net4142``, 5 slew buffers, 3 Vt swaps, 13 nets routed in 4 blockage rounds, runs record ECO route against held wires). The run took 1,584 s and 8.3 GB. Its figures are compared with ``runs/signoff.csv`` as recorded with ``--record`` on the run of 5029ba3 before it, which differed only in the slew of ``net4142``. The verdict::

   SIGNOFF PASS port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 37 s
   PASS  size         2 of 2 items passed, 42 s
   PASS  structure    7 of 7 items passed, 49 s
   PASS  equiv        6 of 6 items passed, 105 s
   PASS  lvs          7 of 7 items passed, 162 s
   PASS  crossings    6 of 6 items passed, 207 s
   PASS  grid         7 of 7 items passed, 278 s
   PASS  electrical   13 of 13 items passed, 389 s
   PASS  parasitics   3 of 3 items passed, 391 s
   PASS  slack        42 of 42 items passed, 394 s
   PASS  corners      11 of 11 items passed, 394 s
   PASS  bench        15 of 15 items passed, 848 s
   PASS  power        4 of 4 items passed, 865 s
   PASS  exceptions   3 of 3 items passed, 906 s
   PASS  clocks       16 of 16 items passed, 906 s
   PASS  constrained  19 of 19 items passed, 906 s
   PASS  sdc          21 of 21 items passed, 908 s
   PASS  macros       15 of 15 items passed, 917 s
   PASS  ir           2 of 2 items passed, 993 s
   PASS  coverage     4 of 4 items passed, 1108 s
   PASS  routing      6 of 6 items passed, 1129 s
   PASS  gatesim      22 of 22 items passed, 1291 s
   PASS  drc          3 of 3 items passed, 1304 s
   PASS  rtl          6 of 6 items passed, 1390 s
   PASS  mutants      2 of 2 items passed, 1552 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s

- Slack: func setup +7.5 ps at SS, +141.4 ps at TT, +200.8 ps at FF; hold +18.7 ps at SS, +8.8 ps at TT, +5.1 ps at FF; scan_shift setup +343.8 ps at SS and +592.3 ps at FF, hold as in func.
- Electrical: worst slew 284.1 ps at SS (``_53842_/B``), 271.4 ps at FF (``_43524_/A``) against 320 ps; before the split 330.2 ps at FF at 22 pins of ``net4142``.
- Clocks: clock-pin slew 58.0 ps at TT against 60 ps (``u_wheel_control.due[94]_reg/CLK``); port-register skew 33.6 ps at SS, 30.3 ps at TT, 28.1 ps at FF against 42.7 ps.
- IR: VDD 0.27%, VSS 0.28% against 0.4%. DRC, LVS, routing and parasitics pass; mutants 86.7% of 30 and 80% of 20.
- Utilization 59.5% with 52,218 cells (``placed_cells``), cell area 7,188.4 um2.

Port with chains by clock leaf and delay cells
----------------------------------------------

The port of the fourth clean run (routed at dfb6602, runs record make signoff from a clean checkout) was finished by hand in the same clone at 22a1419, whose ECO repairs slew with a margin of 3%. Its ECO put one slew buffer in and routed its 4 nets clean in the first round, and ``signoff run signoff/port.toml -j 10 --record`` then gave::

   FAIL  clocks       14 of 16 items passed, 449 s
   SIGNOFF FAIL port (not signed off): 26 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - e6836f3 (signed off)
     - 22a1419
   * - setup, func, SS / TT / FF
     - +7.5 / +141.4 / +200.8 ps
     - +8.7 / +122.1 / +175.6 ps
   * - hold, func, SS / TT / FF
     - +18.7 / +8.8 / +5.1 ps
     - +30.9 / +18.1 / +6.2 ps
   * - slew, worst at SS / FF
     - 284.1 / 271.4 ps
     - 304.9 / 301.0 ps
   * - clock-pin slew at TT
     - 58.0 ps
     - 61.9 ps at 10 of 7,775 pins (``u_wheel_control.deadline[0][215]_reg/CLK``), against 60 ps
   * - port register skew at SS / FF
     - 33.6 / 28.1 ps
     - 39.0 / 41.3 ps, against 42.7 ps
   * - IR drop, VDD / VSS
     - 0.27% / 0.28%
     - 0.39% / 0.28%, against 0.4%
   * - standard cells, utilization, SLVT share (``make metrics-port``)
     - 52,218, 59.5%, 7.95%
     - 46,163, 57.8%, 9.15%

``make clock-slew-port`` reads the same 61.9 ps at TT (68.6 ps at SS). The 10 pins hang on ``clkbuf_leaf_6_core_clk_regs``, the leaf that the ECO already takes to SLVT (72.8 ps at SS on the routed extraction before the swap), and whose 20 flops spread over 34 by 14 um here, beyond the 30 um diameter that the tree's clustering asks for. In the signed-off port the same swap took its leaf from 60.3 to 58.0 ps at TT. A lower threshold for the swap (1c0d7dd, reverted) changed nothing, so the leaf needs a lighter load from the tree stage or a stronger buffer, which the ECO would have to route. The IR drop and the register skew now stand close to their limits, which the smaller port with fewer, later-clocked hold cells explains only in part; this was not examined further. The ``--record`` of a failing run is not kept, so ``runs/signoff.csv`` still holds the figures of e6836f3.

The ECO of 36f8157 takes an SLVT clock leaf that still reads over 63 ps at SS to a BUFx12f (``flow/port/eco.tcl``)::

   [INFO FLW-0060] eco: clkbuf_leaf_6_core_clk_regs to BUFx8_ASAP7_75t_SL, 72.8 ps at its clock pins
   [INFO FLW-0064] eco: clkbuf_leaf_6_core_clk_regs to BUFx12f_ASAP7_75t_SL, 68.6 ps at its clock pins
   [INFO FLW-0030] eco: 3 cells new, resized or moved, 6 nets to route again

Its 6 nets routed clean in the second round of the ECO route. The same clone, updated to 2bf558e (the pending row of the clock-pin slew taken out), then ran ``signoff run signoff/port.toml -j 12 --record`` on the port so finished (790 s)::

   PASS  clocks       16 of 16 items passed, 510 s
   SIGNOFF PASS port: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - routed at dfb6602, finished at 36f8157
   * - setup, func, SS / TT / FF
     - +9.0 / +120.7 / +173.5 ps
   * - hold, func, SS / TT / FF
     - +30.4 / +18.1 / +7.8 ps
   * - setup and hold, scan_shift
     - setup +465.1 ps at SS, hold as func
   * - slew, worst at SS / TT / FF
     - 304.9 / 289.1 / 301.0 ps, against 320 ps
   * - clock-pin slew at TT
     - 46.6 ps (``u_wheel_control.deadline[0][215]_reg/CLK``), against 60 ps
   * - port register skew at SS / TT / FF
     - 38.2 / 39.9 / 41.1 ps, against 42.7 ps
   * - IR drop, VDD / VSS
     - 0.386% / 0.284%, against 0.4%

``runs/signoff.csv`` holds this run's figures. The first whole run on this port (``--record`` at 36f8157) passed every check and failed only because the pending row of the clock-pin slew no longer failed. The make signoff of dfb6602 itself did not reach this port: it was finished by hand, in its clone, at 22a1419 and again at 36f8157, which rebuilt only the ECO and later stages.
