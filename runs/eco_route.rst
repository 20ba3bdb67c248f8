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
