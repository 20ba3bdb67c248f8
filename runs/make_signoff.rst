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

From b7e108a ``make signoff`` builds both levels in one make with two jobs, and each stage takes ``THREADS_LEVEL_STAGE`` threads where that is set: the port's stages 7, its detailed routing 11 (the top's lane then waits for the routed views), the top's stages 7 and the port's sign-off run 6. The top's sign-off run takes 11 cores with the light checks beside it at 4 threads; flat timing, the IR pictures and totals and the hand-off follow it. Every stage adds its start, end, threads and peak memory to ``build/timeline.txt`` (``scripts/timed``). The times below are those of the stage-by-stage runs of this round (``build/timeline.txt`` of the sessions that made them), scaled to the planned threads where a run used fewer; the plan has not been run from a clean checkout yet.

.. list-table::
   :header-rows: 1

   * - step
     - lane
     - starts after
     - threads
     - time
     - peak memory
   * - port synthesis to clock tree, views_cts
     - port
     - start
     - 7
     - about 25 min
     - under 3 GB
   * - top synthesis, floor plan, placement, tree
     - top
     - views_cts
     - 7
     - about 15 min (tree 9 to 10 min)
     - 2.3 GB
   * - port global routing and its two repair rounds
     - port
     - port tree
     - 7
     - about 13 min
     - 2.5 GB
   * - port detailed routing, views_route
     - port
     - port global routing
     - 11
     - about 110 min (7,173 s at 10 threads)
     - 20 GB
   * - top global routing with trunk balance and one repair round
     - top
     - views_route
     - 7
     - 18 to 30 min
     - 2.3 GB
   * - top detailed routing
     - top
     - top global routing
     - 7
     - about 50 min (2,884 s at 8 threads)
     - 18.6 GB
   * - port ECO and ECO route
     - port
     - views_route
     - 7
     - about 50 min (ECO 4 min, 4 blockage rounds 2,727 s)
     - 8.2 GB
   * - port finish, reports, final views
     - port
     - port ECO
     - 7
     - about 8 min
     - 1 GB
   * - port sign-off
     - port
     - final views
     - 6
     - about 27 min (1,584 s)
     - 8.3 GB
   * - top ECO and ECO route
     - top
     - top routing and final port views
     - 7
     - 40 to 80 min (2,245 s with 177 nets; 4 rounds with 367 nets; 6,460 s and no convergence with 692 nets)
     - 12 to 17 GB
   * - top finish and reports
     - top
     - top ECO
     - 7
     - about 3 min
     - 1 GB
   * - top sign-off, with the light checks beside it
     - after both
     - port sign-off
     - 11 and 4
     - about 60 min (its mutants took 67 min at 8 cores)
     - not recorded
   * - flat timing, IR pictures and totals, hand-off and its checks
     - after both
     - top sign-off
     - 2 to 4
     - about 45 min (flat timing about 25 min, hand-off about 15 min)
     - 5.7 GB

The critical path runs through the port's routing and the top's chain: 25 + 13 + 110 (port to its routed views) + 25 + 50 (top routing) + 60 (top ECO) + 3 + 60 (top sign-off) + 45 minutes, about 6 h 30 min, against the five to six hours asked for. The port's lane after its routed views (about 85 minutes) runs beside the top's routing and so stays off the critical path. Three stages decide it:

- The top's ECO route. With the trunk balanced by the routing stage (fd3dc85) the ECO should touch about as many nets as in the run of aa1c62c (177 nets, 37 minutes), which takes the path to about 6 h.
- The port's detailed routing, about 110 minutes, which nothing shortens without a lower density.
- The top's sign-off, bound by its draw of mutants.

Peak memory of the overlapping steps stays under 44 GB: the top's detailed routing (18.6 GB) beside the port's ECO route (8.2 GB) or sign-off run (8.3 GB).

Memory met its limit once in an earlier round. A pin-access probe on the routed port (an openroad session of 31.7 GB, started by hand beside the runs) ran with the port's ECO (19 GB) and the top's detailed route (18 GB), and the kernel killed the top's route 48 minutes into its second pass (exit 137), then the probe. A step that is not in the plan must not run beside the two routing lanes. A second stop came from an edit: ``scripts/timed`` was changed while it wrapped the top's tree stage, bash read the changed file at its old offset and stopped, and make deleted the stage's database. Scripts that a running stage executes are not edited.
