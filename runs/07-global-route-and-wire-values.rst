Global route and wire values
============================

Two runs of the flow with 8 threads on the placement changes of commit
41c3f96, before that commit: run 07a at target density 0.45, long nets
buffered at 500 um and met1 held back by half at global route; run 07b the
same with the clock tree of commit a67b1fc and the platform's fitted wire
values in place of the LEF's. Neither reached detailed routing from the
committed flow.

Run 07a: timing at global route
-------------------------------

Global route ended with no overflowing tile and 26 SRAM edge tiles one over
(run 03: 6). met1 demand fell from 167,902 to 152,931 tracks. Timing read
from the global routes was far worse than the placement estimate that the
repairs had used::

    timing at global route: setup -1.457 ns at ss, hold 0.068 ns at ff

The placement, tree and repair stages estimated wires with the LEF's layer
values, which give about half the capacitance of the platform's values
fitted to extracted designs (met1 0.172 fF/um in the fitted set). Every
repair before global route had therefore sized for loads that the routed
wires did not have; one shadow-bank flop drove 264 fF at 3.9 ns of slew. The
flow now estimates with the fitted values at every stage.

The repair at global route then ran inside an incremental route, which
refused the edge tiles' overflow of one at its end, with and without
``-allow_congestion``::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

A miss at global route is now repaired on the global-route parasitics and
the design routed again in full.

Run 07b: the fitted values
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07a
     - Run 07b
   * - placed setup WNS at ss, ideal clocks
     - +0.134 ns
     - -2.690 ns (TNS -130.3 ns)
   * - buffers from the placement repair
     - 2,141
     - 2,938
   * - setup WNS at ss after the tree and repair
     - +0.095 ns
     - -0.026 ns (TNS -0.153 ns)
   * - hold WNS at ff after the tree and repair
     - +0.087 ns
     - +0.057 ns
   * - clk_core insertion at ss, min, mean, max
     - 2.541, 3.092, 3.724 ns
     - 2.216, 2.818, 3.030 ns
   * - ECO leaves, arrival and load
     - 2.54 to 2.55 ns, 42 to 50 fF
     - 2.42 to 2.43 ns, 62 to 74 fF
   * - global route, overflowing tiles and SRAM edge tiles
     - 0 and 26
     - 15 and 29

The placed figure of run 07b is the first honest one: the worst path starts
at a pipeline tag register in ``u_ctrl`` and spends 5 ns in buffers before
it reaches the FIR multipliers it selects for. Placement is now timing
driven. The ECO leaves are over their 60 fF bound at the fitted wire
capacitance, so the rank is spread over six leaves.

The 15 overflowing tiles of run 07b lie in the tile row at the south SRAM
row's lower edge, across the mouths of the corridor and of the DL2/DL3 gap,
one track over the vertical capacity of 17 to 23. Their nets are the shadow
bank's on their way north, with the register file's own wires, scan and
AHB-Lite nets, because the register file's cells sat in the mouths. Soft
blockages 30 um deep now keep cells out of the three mouths.

Run 07c: timing-driven placement
--------------------------------

With ``global_placement -timing_driven`` the placer kept the repair's work
from its iteration 241, at an overflow of 0.63::

    [INFO GPL-0101]    Iter: 241, overflow: 0.632, keep resizer changes at: 1, HPWL: 2560215106
    [INFO RSZ-0038] Inserted 1646 buffers in 1149 nets.
    [INFO GPL-0107] Timing-driven: repair_design delta area: 61195.172 um^2 (+31.16%)

and went on spreading the cells around those buffers. The placed design read
-19.2 ns setup at ss (TNS -685 ns), the electrical repair after it found
almost nothing left to do (9 s), and the run was stopped. Placement is plain
again from commit 4139ba5.

Run 07d: blockages at the mouths
--------------------------------

With the soft blockages at the three south mouths, the placed design read
-5.10 ns (run 07b: -2.69 ns) and global route took 12.5 minutes and left
175 tiles over (run 07b: 15), now inside the corridor's and the gaps' lower
ends, where the register file's cells and the repair's buffers had moved.
The blockages were removed. The same run's clock stage first failed to
legalise a leaf buffer that the tree had put inside DL2, which is flush with
the core's west edge (``DPL-0036`` on ``clk_core_leaf_177``); the tree now
moves a driver out of an SRAM only across its inner sides.

A scratch copy of run 07b's route stage, with the overflow allowed, reached
the setup repair on the global routes. The repair's electrical part brought
the worst slack from -7.03 ns, on the AHB-Lite read data, where one read
multiplexer cell drove 0.52 pF at 5.5 ns of slew, to -3.55 ns. Its setup
part then ran over 25 minutes on its first pass over 205 endpoints without
a second line and was stopped; the route stage now repairs hold in full and
gives setup three passes.
