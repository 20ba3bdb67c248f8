ECO route against held wires
============================

Up to a75d187 the ECO stage ran ``detailed_route`` on the whole database after its repair. The router then treated every wire as its own: its first pass covered the whole port (27 minutes for 187 touched nets, 3,694 markers after it, 844 of them M1 spacing), it ripped up untouched nets around each change, and it stopped twice with DRT-1231 on SI pins of untouched flops (runs record Port views by stage), 160 minutes in all. From this record on, the stage routes only the nets that it touched, in a scratch session in which every other net is fixed metal, and copies their wires back (``flow/lib/eco.tcl``, section DETAILED ROUTE, and ``flow/lib/eco_route.py``):

- The ECO stage legalizes as before (unchanged cells locked), takes the wires of every net on a new, resized or moved cell away, runs incremental global routing, and writes the layout as DEF, the names of the touched nets, and every net's guides (``write_guides``).
- The scratch session (``openroad -python``) reads the kit's LEFs and the DEF. Every routed net becomes special, its wires special wires of the same shapes, read through ``dbWirePathItr``; the touched nets keep the guides of the stage's incremental global routing, in which every other net's routes counted as usage; ``detailed_route`` then routes only them.
- The first two rounds stop after ten router passes. A marker that is left releases the held nets that it names: their special wires go, they are guided by the gcells of their own wires and vias, and they are routed beside the touched nets in the next round. The third round runs the router to its end; a marker after it fails the stage.
- Each routed net's wire is decoded into paths of points, vias, patches and terminals, as DEF writes them, and encoded into the ECO stage's database with ``dbWireEncoder``. The stage fails on a net whose encoded length differs from the routed one, on an unread line, or on mask colours (the kit's layers have one mask each; a layer with more stops the scratch session).

Runs that shaped it
-------------------

.. list-table::
   :header-rows: 1

   * - run
     - what it showed
     - change
   * - trial on the routed port of f620db0, the wires of 66 nets taken away (one in 800), fresh global routing in the scratch session, 4 threads
     - 53,470 nets held (969,953 shapes); 60 markers after the first pass, 0 after the second; 15 min 43 s, 10.0 GB; the wire copy then stopped on a via-colour test that Python cannot read (``getViaColor`` returns an unconverted pointer)
     - via colours not read; the scratch session checks that no layer has more than one mask
   * - ``make eco-port eco-cluster``, fresh global routing in the scratch session
     - port: 966 markers after the first pass, then 114, 48, 18 and 9 to 15 for 12 more passes; top: 4,813, then 2,754 halfway through the second pass on one thread. The scratch global routing reduced the resources by no more than the layer adjustments (M3 25.7% at the top), so it did not count the held wires as usage and guided the touched nets through full gcells
     - guides from the ECO stage's incremental global routing
   * - the same with those guides
     - port: 445 markers, then 38, 20, 11, 11 and 9 for five passes; top: 445, 52, 39, 18, 14, 11, 11 and 6. Held nets named by the markers were released (6 on the port, among them the clock net ``clknet_1_1__leaf__37014__copy36``) and then stopped the router with DRT-0218: the guides that the full route's router saved no longer reach every pin. That error did not reach Python (``evalTclString`` returns without raising), so the next round read the old marker report
     - released nets guided by the gcells of their own wires; every Tcl command of the scratch session runs under ``catch`` and an error fails the stage
   * - the same, released nets guided by the gcells of their own wires
     - the same rounds to 9 (port) and 6 (top) markers; the released nets stopped the second round again with DRT-0218. A second ``detailed_route`` in one session keeps the router's first view of the nets, in which the released nets were fixed
     - each round a session of its own, started again by the stage (exit status 3 asks for the next round); the repair and legalization became a stage of their own (``5_eco_open.odb``), so that a change to the route starts from the repaired layout
   * - wire copy tried on 215 nets of the final port (one net in 250, decoded and encoded back into the same database)
     - OpenROAD's Tcl reads ``dbWire::getLength`` as a pointer, so a length test in Tcl never matches, and its ``addPoint`` with an extension and a property is refused; in Python all 215 nets matched in length and shape count
     - the wires are encoded in a Python session (``flow/lib/eco_wires.py``); its two bad cases (a wrong length, an unread line) are rejected in ``scripts/layout_cases.sh``

Result on the third build
-------------------------

``make -j2 eco-port eco-cluster THREADS_port=8 THREADS_cluster=6`` at 1f8ef7b, on the port routed at f620db0 and the top routed at 5f8e089 (read on the port's routed views). Times from ``build/timeline.txt``.

.. list-table::
   :header-rows: 1

   * - 
     - port
     - top
   * - repair and legalization (``eco``)
     - 190 s, 2.5 GB; 24 slew buffers, 16 setup buffers, 12 cells resized (8 by Vt), 45 hold buffers, 4 SRAM clock buffers
     - 199 s, 2.5 GB; trunk: 2 delay buffers ahead of ``clkbuf_trunk_2_0``; strip branches 2 and 3 lose 7 and 9 of their 15 and 17 delay buffers, branches 0 and 1 are 40.3 and 25.1 ps late with none left; 176 slew buffers, 4 Vt swaps, 66 hold buffers
   * - flow estimate over the extraction, before and after
     - setup -26.6 to +6.7 ps, hold -8.0 to +10.1 ps
     - setup -55.2 ps before the clock changes, -55.3 ps after repair at one endpoint (``scan_out[3]``, RSZ-0062); hold -85.4 to +10.3 ps
   * - cells and nets touched
     - 94 cells, 187 nets
     - 245 cells, 487 nets
   * - held as fixed metal
     - 53,428 nets, 961,891 shapes
     - 20,393 nets, 312,046 shapes
   * - router markers by pass, round 1
     - 445, 38, 20, 11, 11, 9, 9, 9, 9
     - 445, 52, 39, 18, 14, 11, 11, 6, 6, 6, 6
   * - released for round 2
     - 6 nets (``_19847_ _24566_ clknet_1_1__leaf__37014__copy36 net12956 net7898 net8998``)
     - 6 nets (``_00703_ _06920_ net10409 net8985 net9007 port6_ack_selective[28]``)
   * - router markers by pass, round 2
     - 426, 29, 11, 2, 2, 0
     - 471, 39, 27, 11, 8, 5, 5, 0
   * - wires read back, antenna check
     - 193 nets, 0 block vias added; 0 net and 0 pin violations
     - 493 nets, 0 block vias added; 0 and 0
   * - route stage (``eco_route``)
     - 2,379 s at 8 threads, 16.5 GB peak
     - 2,326 s at 6 threads, 13.2 GB peak

Most of each round is the router's first pass, which visits the whole die (about six minutes on the port at 8 threads) however few nets it routes. The stage took 43 minutes on the port against 160 minutes of the failed stage of a75d187.

Eleven open nets
----------------

The port finished from this ECO (``make final-port abstract-port THREADS_port=12`` at 1f8ef7b) read setup -5.2 ps at SS (8 endpoints, TNS -16.6 ps, clock gate enables such as ``_68534__copy35/ENA``) and hold +9.2 ps at FF in the flow's final report, and clock-pin slew 42.5 ps at TT in ``make clock-slew-port`` (107.2 ps before the SRAM clock buffers). Its sign-off run (``signoff run signoff/port.toml -j 6``, stopped after 17 minutes) failed ``lvs`` on 11 open nets (``net4762``: ``_64600_/A2 on M1 at 69.147 34.947 um does not reach _66076_/A1``, ``net4057``, ``_11218_`` and 8 more) and ``parasitics`` on the same 11. None of them was touched or routed by the stage: they were the nets of cells that the repair swapped in Vt (``place4761``, ``place3586``, ``place4759`` from LVT to SLVT) or whose loads it moved, and ``global_route -end_incremental`` takes the wires off every net that the repair made dirty, so that the router routes it again. The top's ECO left 7 such nets (``net10604``, ``scan_out[3]``, three in ``u_clamp4``).

From this record on, every net with pins to join and no wire after incremental global routing is routed with the touched ones (FLW-0039: 11 more on the port, 198 in all; 7 more on the top, 494), and ``flow/lib/eco_wires.py`` fails the stage on a net with pins and no wire (FLW-0051). A case that takes one net's wire away is rejected (``scripts/layout_cases.sh``, ``eco_open_net``). A Vt swap therefore costs a reroute of its nets here, unlike the plan's assumption that it keeps its wires.

Second run on the port
----------------------

``make -j2 eco-port eco-cluster THREADS_port=8 THREADS_cluster=6`` at the stage of d761dc6 (the top's half was stopped, since its ECO now reads the final views). The repair is the same as above (198 s). Incremental global routing took the wires off 11 more nets (FLW-0039), so 198 nets were routed. Round 1: 522, 57, 27, 13, 13, 9, 9, 9 and 9 markers; 6 nets released (``_19837_ _24566_ clknet_1_1__leaf__37014__copy36 net12956 net7898 net8998``); round 2: 503, 51, 18, 4, 4 and 0. 204 wires read back, no net left without a wire, 0 antenna violations. The route stage took 2,020 s at 8 threads (19 minutes of it beside a CI run) and 15.6 GB.

Sign-off of the port
--------------------

``make final-port abstract-port THREADS_port=12`` and then ``make signoff-port SIGNOFF_CORES=6`` (``signoff run signoff/port.toml -j 6``) at d761dc6, on the port of the second run above.

.. list-table::
   :header-rows: 1

   * - check
     - second build, without ECO (f620db0)
     - after the held-wire ECO (d761dc6)
   * - slack
     - setup -26.6 ps at SS (67 endpoints), hold -8.0 ps at FF (11)
     - setup -5.6 ps at SS (8 endpoints, TNS -20.7 ps, clock gate enables), hold +9.1 ps at FF
   * - electrical
     - 63 pins over 320 ps at SS, 56 at FF
     - 1 pin at SS (333.2 ps at ``_53851_/B``)
   * - clocks
     - clock-pin slew 107.2 ps at TT at 22 pins
     - every item passes (42.5 ps at TT in ``make clock-slew-port``)
   * - lvs, parasitics
     - pass
     - pass (the first final of this record failed both on 11 open nets)
   * - routing
     - pass
     - 86 markers (75 corner spacing on M2 to M4, 9 end-of-line keep-out, 2 end-of-line spacing) and 7 nets on M7
   * - drc
     - pass
     - 20 markers (M2.S.6 7, M3.S.6 11, M4.S.2 2) on 44 of 220 windows
   * - IR
     - VDD 0.25%, VSS 0.29%
     - VDD 0.24%, VSS 0.29%

Every routing marker pairs a net that the scratch session routed with one that it held. The scratch router checks spacing against the special wires that stand for held nets, but not corner spacing or end-of-line rules, so it reported none of them; and the scratch session did not set the routing layers, so 7 nets went up to M7. Both are faults of this stage and open (port:routing, port:drc). A check of the copied wires with the router's checker over the whole port (``drt::check_drc`` on 5_eco.odb, 4 threads) ran out of memory at 28 GB and was killed; it has to run on boxes around the rerouted nets.

The top's ECO on the final views
--------------------------------

``make final-cluster THREADS_cluster=8`` at d761dc6, on the port's final views. The repair stage (202 s) put 3 delay buffers of 24.4 ps ahead of ``clkbuf_trunk_2_0`` (the port pins 63.4 ps from the registers' mean less the views' insertion of 294.0 ps), took 8 and 10 delay buffers off strip branches 2 and 3 (201.1 and 248.7 ps late), left branches 0 and 1 late by 40.2 and 25.0 ps with none left, and touched 368 cells; 734 nets were to be routed (7 of them left without wires by incremental global routing). Round 1: 455, 33, 26, 12, 10, 10, 8, 8, 8, 8 markers; 8 nets released (among them ``clkbuf_strip_2_delay_0_net``); round 2: 479, 26, 20, 6, 3, 3, 0; 742 wires read back, 0 antenna violations. The stage then stopped at line 29 of ``flow/lib/eco_route.tcl``, which had been edited while it ran: openroad reads a script as it goes, not whole at the start, so the running session read the new file's text at its old offset. make deleted its database. The run took 2,118 s at 8 threads and 14.2 GB; it has to run again.

The top finished from the ECO on the routed views (the first run above) read setup +16.5 ps at SS and hold -7.8 ps at FF (TNS -80.4 ps) in the flow's final report, the hold miss on SI inputs of the tx clamp-enable flops, where strip branch 2 reaches its flops 64 ps after branch 1 (406.6 against 470.7 ps at FF); that top also carried 7 open nets of the kind described above, and it was not signed off.

Checked rounds on the port
--------------------------

``make eco-port THREADS_port=8`` at 0234a58, on the repaired port of d761dc6 (only the route stage ran again). Round 1 and round 2 of the scratch route went as in the second run (9 markers, 6 nets released, then 0; 204 wires). The router's checker then found 98 markers on rerouted nets over 17 tiles (the same 75 corner-spacing markers that sign-off reported among them) and released 67 held nets, so round 3 routes 198 touched and 73 released nets.

Round 3 routed its 271 nets to 0 router markers (40, 5, 5, 0 after the first pass), and the checker again found 98 markers on rerouted nets and released 68 more held nets; round 4 routes 198 touched and 141 released nets. Round 4 (the last, with the router run to its end) routed its 339 nets to 0 router markers; the checker then found 77 markers on rerouted nets, and the stage failed as it must (FLW-0052; 5,009 s at 8 threads and 17.9 GB for the four rounds and three checks). The count barely falls (98, 98, 77): each released net, routed against fixed metal again, makes corner-spacing and end-of-line markers with the held nets beside its new wires, which the scratch router does not see. Releasing neighbours therefore moves the markers rather than clearing them. The scratch router has to see those rules against held wires (the held nets kept as regular nets that it may not move), or the released nets have to be routed in a session where their neighbours are regular nets too.

Where the markers come from
---------------------------

Three trials on the DEF of the round-4 database of the checked run above (``5_eco_check.odb``), outside the flow, 4 threads each:

- ``drt::check_drc`` over 8 um boxes around five of the checker's markers found the same markers (3, 3, 1, 2 and 12) with every held net regular and with every held net turned into special wires as the scratch session does. The checker therefore sees corner spacing and end-of-line rules against special wires.
- Four rerouted nets (``net4268``, ``net3645``, ``net5043``, ``_19837_``) had their wires taken away and were routed again in a scratch session against special wires (2 passes, 12 then 0 markers). ``drt::check_drc`` over each net's whole bounding box then found no marker on them. The wires were decoded and encoded back as the stage does, and their 229, 203, 234 and 57 shapes came back unchanged.
- The same four nets routed with the 3,435 held nets around their guides kept as regular nets without guides: the router read those nets' wires, reported 825 markers after its first pass (163 M1 spacing, 162 end-of-line keep-out on M3) and cleared none in three more passes. That trial was stopped.

So the copy is exact, and a scratch route of a few nets ends clean against special wires. Why the stage's rounds of 198 to 339 nets leave markers that the router does not report was not found. The closure moved instead to a routed port that needs no new cell after routing (runs record Port clock tree and routing, run 4).

Checker markers as blockages
----------------------------

From cb487c9 a checker marker no longer releases held nets. Its box, 20 nm wider on every side, becomes a routing blockage on its layer in the next round's scratch session, so that the touched nets must keep away from that corner or line end (``flow/lib/eco_check.tcl``, ``flow/lib/eco_route.py``). It ran on the port of run 4 (runs record Port clock tree and routing), whose ECO added 5 slew buffers and routed 13 nets (``make signoff-port-built THREADS_port=7`` at cb487c9 with the release-list fix of 9d91d63, 7 threads):

- Round 1: the router ended with 0 markers, and the checker found 11 on rerouted nets (8 corner spacing, 3 end-of-line keep-out), 7 of them between ``net14987`` (a new buffer's net in the west strip) and held nets.
- Round 2, with 11 blockages: 143, 12, 12, 10, 10 and then 4 router markers. The one held net that they named (``_07133_``) was released.
- Round 3: 3 router markers, each metal spacing between ``net14987`` and a blockage at (7.42, 32.80), (5.91, 24.70) and (5.42, 27.68) um on M2. The net cannot reach its pins around them, and the rounds that follow would start from the same inputs, so the stage was stopped.

The port was then finished with an ECO of Vt swaps only (9d91d63, ``flow/port/eco.tcl`` sets no slew repair), which routes nothing; its two slew nets stay open.

The top with blockages
----------------------

The top routed at cb487c9 (one repair round on its global routes, ``flow/cluster/route.tcl``; 0 router markers) went through the ECO of aa1c62c, on the routed port's views (``make build/flow/cluster/5_eco.odb THREADS_cluster=8``):

- Extraction before the ECO: setup -53.0 ps, hold -56.7 ps (the worse of SS and FF). 162 Vt swaps chosen in the resizer's session and applied with ``swapMaster`` took setup to -23.1 ps. The trunk got 2 delay buffers (port pins 59.5 ps from their place against the views' insertion of 304.9 ps), strip branches 2 and 3 lost 6 and 7 of their 15 and 17 buffers (146.0 and 193.2 ps late, 24.1 and 24.2 ps a stage), and the repair added 75 slew buffers, 11 hold buffers and one more Vt swap: 88 cells new, resized or moved, and 177 nets to route.
- Round 1: 2 router markers, 2 held nets released. Round 2: clean for the router, 20 checker markers on rerouted nets, each a blockage. Round 3, with the 20 blockages: clean for the router, and 0 checker markers. The route stage took 2,245 s at 8 threads and 12.2 GB.

The earlier run of the blockage rounds on this top (cb487c9, before the fallback) ended with one router marker between ``net8296`` and a blockage on M2 in its sixth round. From ddd5032 such a blockage is dropped and the held nets of its marker are released; that path did not have to run here.

The top finished from that ECO (``make final-cluster THREADS_cluster=8 THREADS_port=6`` at aa1c62c) read, in the flow's final report on the port's final views: func setup +13.2 ps at SS and +185.6 ps at FF, hold +27.5 ps at SS and -1.6 ps at FF at one endpoint (input ``port5_ack_cumulative[4]``, TNS -1.6 ps); func_vdds_off the same; scan_shift setup +166.3 and +447.9 ps, hold -1.6 ps at FF. It has not been signed off whole.

Slew repair on the port with blockages
--------------------------------------

The port routed at c443f37 went through the ECO again with its slew repair on (``flow/port/eco.tcl`` at 5029ba3, ``make signoff-port-built THREADS_port=7 SIGNOFF_CORES=6``). The first attempt stopped in round 2 with a Python error in the scratch router's script: the round number had been named ``round``, which hid the built-in function on the path that drops a blockage (fixed at 5029ba3). Run again:

- ECO: 2 Vt swaps for setup and the clock leaf's swap as before, then repair_design found 6 slew violations and put 5 buffers on them; 5 cells new and 10 nets to route.
- ECO route: round 1 clean for the router, 10 checker markers, each a blockage; round 2 left 4 router markers against blockages, whose held nets were released (``_07133_``, ``_23172_``, ``_23789_``, ``_37014__copy1``); round 3 clean for the router with 5 checker markers; round 4 clean for both. 2,727 s at 7 threads, 8.2 GB.
- Flow's final report: func setup +7.5 ps at SS and +200.8 ps at FF, hold +18.7 ps at SS and +5.1 ps at FF.
- Sign-off (``signoff run signoff/port.toml -j 6 --record``): SIGNOFF FAIL with 27 checks passed; record failed only because its pending row was still listed; electrical open with 22 pins over 320 ps at FF, worst 330.2 ps at ``_52939_/A``, all on ``net4142``. The repair had fixed the other net (from ``place4635``) and left ``net4142`` as it was. The flow's own session reads the same 330.2 ps on that pin, and no other net over 300 ps.
- ``make check-views``: the buffers moved the ``ack_valid`` and ``tx_credit`` arcs by up to 19.9 ps at SS against the routed views, so from c615694 the top's ECO reads the final views.

The net is short and heavily loaded: ``place4142`` (BUFx24) drives 148 AND2 inputs within 8 x 23 um, and the resizer, which rebuffers long wires, leaves it alone. From this run the port's ECO hook splits such a net (section below).
