Port scan chains by clock leaf
==============================

The port's chains are stitched at placement, in bands across the core, before any clock tree exists. After the tree, more than half of the shift paths join flops on different leaves, and each such path carries the skew between the two leaves and the 5% derate of both branches into its hold check at FF. Most of them took a hold buffer.

From the commit after 4d672af the port's clock stage orders each chain again once the tree is built (``restitch_scan_chains`` in ``flow/lib/scan.tcl``, called from ``flow/port/clock.tcl``). A chain is traced from its ``scan_in`` buffer to its ``scan_out`` buffer, its leaves keep the order of their first flop in the chain, and its flops keep their order within a leaf. Every chain keeps its flops, its length and its ends, and a synchronizer's first stage still never ends a chain. The buffers that placement's repair had put on the old shift nets and that are left without a load are removed (189). The new order goes to ``scan_chains_leaf.txt`` beside the stage's database.

Run
---

The clock stage of the commit after 4d672af was run at 3 threads (``LEVEL=port openroad flow/port/clock.tcl`` in a scratch folder) on ``3_place.odb`` of the clean-checkout run of 4d672af, and compared with that run's own clock stage at 7 threads::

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

Not done: the build with the new order has not reached routing or sign-off, so its final area and slack are not known. The top's chains are ordered as before.
