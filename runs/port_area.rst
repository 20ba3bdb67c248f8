Port area by class and clock-pin slew
=====================================

Both studies read the port of the second build (built at f620db0, final made from its routed database), with the scripts of ab7d407.

Cell area by class
------------------

``scripts/area_classes.sh port --slack`` reads each stage's database (synthesis from ``synth.v`` with the slow Liberty) and sorts every cell into a class by master and by the name prefix that the flow's steps give (``hold``, ``place``, ``wire``, ``load_slew``, ``rebuffer``, ``clone``, ``input`` and ``output``, ``clkbuf``, ``__copy``). Count and area in um2:

.. list-table::
   :header-rows: 1

   * - class
     - synthesis
     - floor plan
     - placement
     - clock tree
     - routing and final
   * - sequential
     - 7,775 / 2,267.5
     - 7,775 / 2,834.0
     - 7,775 / 2,834.0
     - 7,775 / 2,834.0
     - 7,775 / 2,834.0
   * - logic
     - 31,490 / 2,965.8
     - 31,490 / 2,965.8
     - 29,502 / 2,819.5
     - 29,502 / 2,820.1
     - 29,502 / 2,820.2
   * - clock gates and their copies
     - 28 / 7.3
     - 28 / 7.3
     - 28 / 7.3
     - 537 / 140.9
     - 537 / 140.9
   * - clock tree buffers and loads
     - 0
     - 0
     - 0
     - 2,087 / 441.3
     - 2,087 / 441.3
   * - hold buffers
     - 0
     - 0
     - 0
     - 7,762 / 565.8
     - 10,431 / 760.4
   * - repair buffers (port, placement, design, timing)
     - 0
     - 0
     - 2,347 / 206.2
     - 2,413 / 221.3
     - 2,547 / 243.1
   * - ties and scan
     - 2 / 0.1
     - 488 / 21.3
     - 17 / 1.2
     - 17 / 1.2
     - 17 / 1.2
   * - standard cells
     - 39,295 / 5,240.7
     - 39,781 / 5,828.4
     - 39,669 / 5,868.2
     - 50,093 / 7,024.6
     - 52,896 / 7,241.1
   * - utilization
     -
     - 52.8%
     - 53.0%
     - 58.7%
     - 59.8%

Taps (2,920 cells, 85.1 um2) and the four macros (4,716.2 um2) are the same from the floor plan on. The floor plan's scan flops take the sequential area from 2,267.5 to 2,834.0 um2.

The plan expected about 6,100 um2 of standard cells after routing, and at 54% of the 20,139 um2 core the cells may take 6,074 um2 beside the macros and taps. The routed port is about 1,170 um2 over. Against synthesis (5,241 um2, 241 over the plan's figure), the growth is:

- scan flops, +567 um2;
- the clock tree, +575 um2, of which 134 um2 are the clock gate copies and 411 um2 the buffers;
- hold buffers, +760 um2: 320 um2 on SI pins alone, 64 um2 ahead of the macros, 377 um2 on other data inputs;
- repair buffers, +244 um2;
- logic, -146 um2 after placement's restructuring.

The plan allowed about 1,100 um2 for scan, tree and repair together, and these took 2,000 um2. Hold buffers and the gate copies with their tree make the difference.

Waste found on the final database with its extraction, at SS and FF with the flow's SDC (a cell counts as spare with at least 100 ps of setup slack and 10 ps of hold slack):

- 4,391 hold buffers (320 um2) feed only SI pins, on 3,182 chains. Of them 1,105 (81 um2) are not needed even with the present chain order. The rest follow from the chain order: each SI hangs on a neighbour on another clock leaf. Stitching each chain within a leaf would remove most of them; that is an estimate, not a run.
- Hold is repaired on estimates and kept through routing. The input ``in_data[168]`` carries 7 hold buffers and has +59.6 ps of hold slack at FF and +209 ps at SS on the routed port, where 3 would meet it (runs record Port views by stage).
- Repair buffers with slack: at most 155 um2, of which 135 um2 are buffers that placement's timing-driven repair kept (218 of them on ``scan_en``'s own tree). Each removal needs a new check of slew and capacitance.
- Cells above their smallest size on paths with slack: 42 um2, which overlaps the figure above.

Together that is 240 to 475 um2, which would bring the port to between 57.4% and 58.6%. It does not reach 54% alone. Scan stitching by clock leaf, with hold repaired once on the routed views, is the next attempt; it has not been run.

Clock-pin slew
--------------

Sign-off read the port's clock pins at up to 107.2 ps at TT (22 of 7,775 pins over 60 ps), while the project's check read 65.1 ps. The check extracted the routed port with OpenRCX, but ``extract_parasitics`` leaves its result in the database, where the timer never looks, so every net was timed on its pin loads alone: ``report_parasitic_annotation`` listed 53,816 drivers without parasitics both before and after the extraction. Once the extraction is written out and read back (``scripts/layout_session.tcl`` at ab7d407), ``u_wheel_control.deadline[0][517]_reg/CLK`` reads 107.2 ps at TT, exactly sign-off's figure. The other suspects were ruled out: the flow's ``final.spef`` and sign-off's TT extraction differ only in their date line, both read the TT Liberty, and the net carries 57.6 fF of pins and 10.8 fF of wire in both.

.. list-table::
   :header-rows: 1

   * - worst register clock pin, func
     - the check before
     - the check after
     - sign-off
   * - TT
     - 65.1 ps, 20 pins over
     - 107.2 ps, 24 pins over
     - 107.2 ps, 22 of 7,775 pins
   * - SS, FF
     - not kept
     - 141.7, 90.5 ps
     - not held

The 24 pins are sign-off's 22 and the clock pins of both payload SRAMs, which sign-off does not hold. The cause is one leaf: the tree stage joined both payload macros' clock pins (25 fF each) to ``clkbuf_leaf_14_core_clk_regs``, a BUFx8 that also drives 20 flops over 75 um of wire. Leaf 26, which carries the wheel macro, gives sign-off's other 2 pins at 60.6 ps. In the timer, the macro pins taken off leaf 14 with their wire kept bring its flops from 107.2 to 32.9 ps at TT, while a larger leaf buffer does little (BUFx12, BUFx16f and BUFx24 give 89.3, 81.0 and 76.5 ps). The worst leaf would then be 42.5 ps at TT.

The port's ECO stage now gives each SRAM a BUFx8 of its own, driven from the net that fed its leaf (``flow/port/eco.tcl``, a75d187). That ECO has not routed yet (runs record Port views by stage, and signoff/pending, port_eco). The same fault hid the top's clock slew: on the second build's top the check now reads 14 pins over 60 ps at TT, worst 371.2 ps at ``u_port0/ring_clk``, with sign-off's 6 register pins among them.
