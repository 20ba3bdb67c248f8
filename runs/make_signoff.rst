make signoff from a clean checkout
==================================

``make signoff`` was started twice in a fresh clone of the repository, with an empty HOME and ``THREADS=8``. Neither run reached the end, so no figure in the README comes from it.

.. list-table::
   :header-rows: 1

   * - commit
     - stopped at
     - after
     - cause
   * - 3efd141
     - the port's global routing (``flow/lib/route.tcl``)
     - 945 s
     - the incremental router stopped during repair on the global routes
   * - 7ff95ed
     - the port's detailed routing, iteration 1
     - 88 minutes
     - stopped by hand, because the whole run would not have ended within the working session; the ECO stage of that commit would also have stopped it (see below)

The first run found a fault that the stage-by-stage runs had not shown::

   0* | 0 | 0 | 0 | 0 | 0 | +0.0% | -114.221 | -14721.6 | -13015.4 | 371 | _68521__copy12/ENA
   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (110, 39) usage=65535 limit=2600

The usage of 65535 is a count taken below zero, and it followed the removal of buffers by the resizer while the router tracked the changes. From 7ff95ed, repair on the global and extracted routes keeps the buffers it finds. The second run passed that point: on the global routes it reached setup -19.8 ps and hold -4.1 ps after the incremental reroute, against -79.6 ps and -40.3 ps in the stage-by-stage run, whose placement had been made with the earlier flow SDC.

The ECO stage of 7ff95ed stops with RSZ-0074 on the routed port (runs record Port clock tree and routing), so the run would have failed there. From 47e4b69 onward the stage only measures the extracted routes. A whole run takes longer than one working session on this machine: the port's detailed routing alone took 105 minutes beside a second build, and the whole sign-off of both levels follows it.

Plan of the hierarchical run
----------------------------

From 388be43 ``make signoff`` builds both levels in one make with two jobs: the port's stages at 8 threads, the top's at 4 and the port's sign-off run at 3. The top starts on the port's frozen LEF and clock-tree views, routes on the routed views, runs its ECO beside the port's and finishes on the final views. Every stage adds its start, end, threads and peak memory to ``build/timeline.txt`` (``scripts/timed``). The plan below takes each stage's time from the runs of this round, 6 to 8 threads, and the memory from the same runs. It has not been run from a clean checkout yet.

.. list-table::
   :header-rows: 1

   * - step
     - lane
     - starts after
     - time
     - peak memory
   * - port synthesis to clock tree, views_cts
     - port
     - start
     - about 25 min (synthesis 1.6, placement 9.4, tree 4.6, views 1.5)
     - under 3 GB
   * - top floor plan, placement, tree
     - top
     - views_cts
     - about 17 min (5, 2, 10)
     - 2.3 GB
   * - port global and detailed routing, views_route
     - port
     - port tree
     - 30 min and 105 to 140 min
     - 20 GB
   * - top global and detailed routing
     - top
     - views_route
     - 14 min and about 60 min
     - 10 GB (estimate)
   * - port ECO
     - port
     - port routing
     - about 130 min (see below)
     - 20 GB
   * - top ECO
     - top
     - top routing
     - about as long as its detailed routing
     - 10 GB (estimate)
   * - port finish, GDS, reports, final views
     - port
     - port ECO
     - about 30 min
     - under 8 GB
   * - port sign-off
     - port
     - final views
     - about 55 min at 4 threads
     - not recorded
   * - top finish, GDS, reports
     - top
     - top ECO and final views
     - about 40 min
     - not recorded
   * - top sign-off
     - after both
     - port sign-off
     - about 67 min, bound by its mutants
     - not recorded
   * - own checks and hand-off
     - after both
     - top sign-off
     - about 40 min (flat timing 30 min, 5.7 GB)
     - 5.7 GB

The critical path is the port's chain and then the top's sign-off: about 25 + 170 + 130 + 30 + 55 + 67 + 40 minutes, or 8.5 hours, against the five hours asked for. Two stages make most of it, and both are the next work:

- The ECO stage's detailed route passes over the whole block however few nets change. On the port, 94 changed cells and 187 rerouted nets took the router's first pass 27 minutes and its second over 30, as long as the first full route (30 and 45 minutes). Routing only the touched nets, with the other nets' wires held, or closing the port at global routing so that its ECO changes only Vt, would take it to minutes.
- The port's detailed route itself, 105 minutes alone.

Peak memory of the overlapping steps stays under 44 GB in this plan: the port's routing or ECO (20 GB) beside the top's routing or ECO and a sign-off run.

Memory met its limit once in this round. A pin-access probe on the routed port (an openroad session of 31.7 GB, started by hand beside the runs) ran with the port's ECO (19 GB) and the top's detailed route (18 GB), and the kernel killed the top's route 48 minutes into its second pass (exit 137), then the probe. The top's detailed route was started again on its saved global routes. A step that is not in the plan must not run beside the two routing lanes. A second stop came from an edit: ``scripts/timed`` was changed while it wrapped the top's tree stage, bash read the changed file at its old offset and stopped, and make deleted the stage's database. Scripts that a running stage executes are not edited.

