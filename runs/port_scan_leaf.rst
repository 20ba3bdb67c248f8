Port hold buffers: scan chains by clock leaf and delay cells
============================================================

The port's chains are stitched at placement, in bands across the core, before any clock tree exists. After the tree, more than half of the shift paths join flops on different leaves, and each such path carries the skew between the two leaves and the 5% derate of both branches into its hold check at FF. Most of them took a hold buffer.

From 8e54d05 the port's clock stage orders each chain again once the tree is built (``restitch_scan_chains`` in ``flow/lib/scan.tcl``, called from ``flow/port/clock.tcl``). A chain is traced from its ``scan_in`` buffer to its ``scan_out`` buffer, its leaves keep the order of their first flop in the chain, and its flops keep their order within a leaf. Every chain keeps its flops, its length and its ends, and a synchronizer's first stage still never ends a chain. The buffers that placement's repair had put on the old shift nets and that are left without a load are removed (189). The new order goes to ``scan_chains_leaf.txt`` beside the stage's database.

Run
---

The clock stage of 8e54d05 was run at 3 threads (``LEVEL=port openroad flow/port/clock.tcl`` in a scratch folder) on ``3_place.odb`` of the clean-checkout run of 4d672af, and compared with that run's own clock stage at 7 threads::

   [INFO FLW-0005] scan: chain 0, 1091 flops, leaf changes 666 before and 231 after
   ...
   [INFO FLW-0005] scan: chain 7, 134 flops, leaf changes 77 before and 11 after
   [INFO FLW-0006] scan: 189 buffers left without a load removed
   [INFO RSZ-0046] Found 1924 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5787 hold buffers.

.. list-table::
   :header-rows: 1

   * - clock stage (``4_cts.odb``)
     - 4d672af
     - chains by leaf
   * - leaf changes along the chains
     - 4,918
     - 1,484
   * - hold endpoints before repair
     - 3,826
     - 1,924
   * - hold buffers
     - 8,189 (597.0 um2)
     - 5,787 (421.9 um2)
   * - standard cells and their area (taps and SRAMs aside)
     - 50,549, 7,055.6 um2
     - 47,961, 6,858.6 um2
   * - setup and hold after repair (placement estimates, SS and FF)
     - +18.2 ps, +3.8 ps
     - +17.2 ps, +7.6 ps

The 197 um2 saved are about 1.6 points of the port's utilization. ``scripts/scan_shift.sh`` passes on the stage's netlist (``write_verilog`` of the scratch ``4_cts.odb``): 8 chains, 0 mismatches, 0 unknown.

A probe on the same database sorted the remaining hold buffers by the pin that they end at: about 1,470 at scan inputs (one at each leaf change left), 2,770 at data inputs, 2,700 ahead of logic and 1,150 at the SRAMs' inputs. The functional hold buffers are now the larger part, and they follow the skew between leaves at FF.

Delay cells for hold
--------------------

Every hold buffer was a BUFx2, because the platform's list of cells that are not used (``*xp*``) also bars the kit's delay cells HB1xp67 to HB4xp67. A delay cell gives several times a BUFx2's delay for a little more area. The clock stage frees them for its hold repair and bars them again after it (``flow/port/clock.tcl``). A first version (49d408a) freed them for the routing stage's rounds as well. There its table showed no buffer inserted, and hold stayed at -13.3 ps after both rounds (``u_ingress.p0_flit[15]_reg/D``, RSZ-0064), so the routing stage keeps BUFx2. The same clock stage on the same placement, with the chains by leaf in both columns:

.. list-table::
   :header-rows: 1

   * - clock stage (``4_cts.odb``)
     - BUFx2 only
     - delay cells for hold
   * - hold buffers
     - 5,787 BUFx2 (421.9 um2)
     - 2,276 HB4xp67 and 1 BUFx2 (232.4 um2)
   * - standard cells and their area (taps and SRAMs aside)
     - 47,961, 6,858.6 um2
     - 44,451, 6,669.1 um2
   * - setup and hold after repair (placement estimates, SS and FF)
     - +17.2 ps, +7.6 ps
     - +17.4 ps, +8.0 ps

Both changes together take the cell area at the tree stage from 7,055.6 to 6,669.1 um2 (386.5 um2, about 3.2 points of utilization). The routing stage of the same commit then ran at 2 threads on that tree stage (``LEVEL=port openroad flow/lib/route.tcl`` in a scratch folder), against the clean run's own routing stage:

.. list-table::
   :header-rows: 1

   * - routing stage (``5_global_route.odb``), global-route estimates
     - clean run of 4d672af
     - chains by leaf and delay cells at the tree
   * - setup and hold after the second round (SS, FF)
     - -30.9 ps, +14.4 ps
     - +7.4 ps, +14.0 ps
   * - hold buffers (all stages)
     - 11,219 (817.9 um2)
     - 3,679 (334.6 um2)
   * - standard cells and their area
     - 53,834, 7,331.2 um2
     - 46,115, 6,824.8 um2

The 506.4 um2 are about 4.2 points of utilization. At the ratio of the signed-off port (7,188.4 um2 read as 59.5% by `make metrics-port`), the port would read about 56.5% at global routing, against 60.7% in the clean run.

Not done: no build with either change has reached detailed routing or sign-off, so the final area and slack are not known. The top's chains are ordered as before.

Sizes on paths with slack
-------------------------

A third probe read the same routing stage (``5_global_route.odb`` of the run above) in a scratch session at 2 threads and ran ``repair_timing -recover_power 100 -setup_margin 10`` on placement estimates, which resizes cells on paths with slack. It resized 2,219 instances, mostly in Vt, and stopped after 500 tries that each left negative slack (RSZ-0142). The design area fell from 11,626 to 11,607 um2, 19 um2, so sizes on paths with slack hold no area worth recovering, and the flow does not run it.

Routed and finished
-------------------

The fourth clean run built a port with both changes (routed at dfb6602, finished at 22a1419, runs record Port sign-off, section Port with chains by clock leaf and delay cells). ``scripts/area_classes.sh port`` on its databases, count / um2:

::

   class                          synthesis           floorplan           placement          clock tree             routing               final
   sequential                 7775 / 2267.5       7775 / 2834.0       7775 / 2834.0       7775 / 2834.0       7775 / 2834.0       7775 / 2834.0
   logic                     31490 / 2965.8      31490 / 2965.8      29502 / 2819.5      29502 / 2820.1      29502 / 2820.5      29502 / 2820.5
   clock gates                     28 / 7.3            28 / 7.3            28 / 7.3            28 / 7.3            28 / 7.3            28 / 7.3
   clock gate copies                0 / 0.0             0 / 0.0             0 / 0.0         509 / 133.6         509 / 133.6         509 / 133.6
   clock tree                       0 / 0.0             0 / 0.0             0 / 0.0        1812 / 408.6        1816 / 409.3        1816 / 409.3
   clock tree loads                 0 / 0.0             0 / 0.0             0 / 0.0            77 / 8.5            77 / 8.5            77 / 8.5
   hold                             0 / 0.0             0 / 0.0             0 / 0.0        2277 / 232.4        3719 / 337.5        3719 / 337.5
   repair port                      0 / 0.0             0 / 0.0          656 / 48.0          656 / 48.0          656 / 48.0          656 / 48.0
   repair placement                 0 / 0.0             0 / 0.0        1727 / 158.9        1725 / 159.2        1725 / 159.4        1725 / 159.4
   repair design                    0 / 0.0             0 / 0.0             5 / 1.3           58 / 14.7          274 / 63.2          275 / 63.3
   repair timing                    0 / 0.0             0 / 0.0             0 / 0.0            15 / 1.3            64 / 6.1            64 / 6.1
   scan                             0 / 0.0             0 / 0.0            16 / 1.2            16 / 1.2            16 / 1.2            16 / 1.2
   ties                             2 / 0.1          488 / 21.3             1 / 0.0             1 / 0.0             1 / 0.0             1 / 0.0
   taps                             0 / 0.0         2920 / 85.1         2920 / 85.1         2920 / 85.1         2920 / 85.1         2920 / 85.1
   macros                        4 / 4716.2          4 / 4716.2          4 / 4716.2          4 / 4716.2          4 / 4716.2          4 / 4716.2
   fill and decap                   0 / 0.0             0 / 0.0             0 / 0.0             0 / 0.0             0 / 0.0      64218 / 7185.1
   standard cells            39295 / 5240.7      39781 / 5828.4      39710 / 5870.2      44451 / 6668.9      46162 / 6828.6      46163 / 6828.7
   utilization                            -               52.8%               53.0%               57.0%               57.7%               57.7%
   hold, SI only                    0 / 0.0             0 / 0.0             0 / 0.0          664 / 67.8         1098 / 99.4         1098 / 99.4
   hold, to macros                  0 / 0.0             0 / 0.0             0 / 0.0          264 / 26.9          265 / 27.0          265 / 27.0
   hold, other data                 0 / 0.0             0 / 0.0             0 / 0.0        1349 / 137.6        2356 / 211.0        2356 / 211.0

The port ends at 6,828.7 um2 of standard cells and 57.7% (``make metrics-port`` reads 57.8%), against 7,188.4 um2 and 59.5% for the signed-off port of e6836f3. Its hold cells take 337.5 um2 (3,719 cells, 1,098 of them on scan inputs) against 760.4 um2 (10,431) on the second build. The routing stage added 1,442 hold buffers of BUFx2 to the tree stage's 2,277 delay cells.
