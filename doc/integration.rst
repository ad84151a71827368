funicular-tfb integration notes
===============================

funicular-tfb is delivered as a hard macro for chip integration, one copy per
beam. The block holds no global names and shares no state between copies, so
two instances sit side by side with their own clocks, resets and register
windows. It is delivered in two revisions with the same die, logic, clock
tree, SRAM placements and power grid. The base revision is for the first
stepping, and the ECO revision, with the kicker bus moved to the north edge
and tighter port budgets, is for the next. Both are signed off in release
1.4 (run 31), and the figures below are that run's. Release 1.1 adds the
compact derivative: the same logic, with the ECO revision's pins and port
budgets, in a die of 4.47 mm2 in place of 6.30 mm2, with a floorplan, clock
trees and power grid of its own. Release 1.2 adds the compact's 80 MHz
speed grade, for a ring with 25 ns bunch spacing, in the same die with the
same pins (section 80 MHz speed grade). The compact's and the grade's
layouts of the RTL frozen in release 1.4 are signed off in the same run,
and their figures below are that run's.

Revisions
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Base revision
     - ECO revision
     - Compact derivative
   * - die
     - 3,066.82 x 2,053.60 um
     - the same
     - 2,583.36 x 1,729.92 um
   * - ``pu_pos*``, ``pu_plane``, ``turn_mark``
     - west edge
     - west edge
     - west edge, y = 452 to 651 um
   * - ``kick_word0`` .. ``kick_word3``, ``kick_plane``, ``kick_valid``,
       ``ilk_ret``
     - east edge
     - north edge, x = 900 to 1,530 um (west half)
     - north edge, x = 702 to 964 um (west half), in the ECO revision's
       order
   * - AHB-Lite, clocks, resets, scan
     - south edge
     - south edge
     - south edge, x = 703 to 963 um
   * - supplies
     - met5 strap ends on the west and east edges
     - the same
     - the same, 42 straps of each net
   * - port budgets
     - base
     - final
     - final, the ECO revision's constraints
   * - state
     - signed off, release 1.4 (run 31)
     - signed off, release 1.4 (run 31)
     - signed off, release 1.4 (run 31)

The ECO revision moves the 70 ports of the kicker bus and the interlock
return, with their port registers and port buffers, and repairs timing on the
nets that this changes. Everything else stays as in the base revision, as
*funicular-tfb specification*, section Engineering change (ECO revision),
lays down. Pin positions of each revision are in its pin order file.

Port budgets
------------

Budgets count from the clock edge at the block's clock pin, with a
``sky130_fd_sc_hd__buf_4`` driver on each input and 20 fF on each port
(*funicular-tfb interface*, section Port timing). The top's share is the
external delay.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Base revision
     - ECO revision
   * - ``pu_pos*``, ``pu_plane`` (input delay)
     - clk_core, 13.333 ns
     - 45%, 6.000 ns
     - 55%, 7.333 ns
   * - ``turn_mark`` (input delay)
     - clk_core
     - 45%, 6.000 ns
     - 45%, 6.000 ns
   * - ``ilk_ret`` (input delay)
     - clk_core
     - 55%, 7.333 ns
     - 65%, 8.666 ns
   * - ``kick_*`` (output delay)
     - clk_core
     - 55%, 7.333 ns
     - 65%, 8.666 ns
   * - ``ahb_*`` (input and output delay)
     - clk_fabric, 20 ns
     - 40%, 8.000 ns
     - 40%, 8.000 ns
   * - every port in scan shift
     - both clocks, 40 ns
     - 50%, 20 ns
     - 50%, 20 ns

Minimum input and output delays are 0 in both revisions. Asynchronous inputs
(``rst_core_n``, ``rst_fabric_n``) and the clock-domain crossings are bounded
to 12 ns.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Requirement at the block's pin
   * - ``clk_core``
     - 75 MHz in functional mode, 25 MHz in scan shift
   * - ``clk_fabric``
     - 50 MHz, asynchronous to clk_core; 25 MHz in scan shift
   * - ``rst_core_n``
     - at least 4 clk_core cycles, clock running; asynchronous assertion
   * - ``rst_fabric_n``
     - at least 24 clk_fabric cycles, clock running; asynchronous assertion

The two resets may be asserted and released in any order. The block's own
synchronizers and handshakes keep the domains in step. Software commits the
register bank after every core reset before the block runs again.

The block's clock insertion is inside every port budget and inside every arc
of its Liberty views, so the top does not add it again. The top's own tree
must deliver each clock to the block's pin with the skew that the top's
budgets to the pickups and kickers allow. The insertion from the pin to the
register and SRAM clock pins was measured on run 31 for the two revisions
and the compact, with sign-off's parasitics, as the latest
rising arrival with the SDC's derates.

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Base revision (min / mean / max)
     - ECO revision (min / mean / max)
     - Compact derivative (min / mean / max)
   * - clk_core, ss_100C_1v60
     - 2.128 / 2.496 / 2.679 ns
     - 2.125 / 2.488 / 2.686 ns
     - 1.974 / 2.443 / 2.701 ns
   * - clk_core, tt_025C_1v80
     - 1.229 / 1.430 / 1.530 ns
     - 1.227 / 1.425 / 1.535 ns
     - 1.153 / 1.399 / 1.572 ns
   * - clk_core, ff_n40C_1v95
     - 0.848 / 0.980 / 1.045 ns
     - 0.847 / 0.977 / 1.047 ns
     - 0.801 / 0.956 / 1.076 ns
   * - clk_fabric, ss_100C_1v60
     - 1.826 / 2.143 / 2.325 ns
     - 1.827 / 2.140 / 2.323 ns
     - 1.937 / 2.052 / 2.143 ns
   * - clk_fabric, tt_025C_1v80
     - 1.024 / 1.211 / 1.326 ns
     - 1.024 / 1.209 / 1.326 ns
     - 1.075 / 1.150 / 1.202 ns
   * - clk_fabric, ff_n40C_1v95
     - 0.700 / 0.829 / 0.919 ns
     - 0.701 / 0.828 / 0.919 ns
     - 0.726 / 0.780 / 0.813 ns

The specification's limit on clk_core insertion is 3.0 ns at ss. The ECO
revision keeps every clock buffer and gate. Its 70 moved port registers join
the six ECO leaves of the kick stage's last rank, which arrive at 2.202 to
2.240 ns at ss with them, against a mean of 2.488 ns. The compact's tree is
its own: its 66 kick port registers and the 66 registers of the last rank
hang on nine such leaves from the clock stage on, 1.972 to 2.200 ns at ss
against a 2.441 ns mean (the flow's final report), and its latest clk_core
register is clocked 2.701 ns after the pin.

Power
-----

The block's supplies are ``vccd1`` and ``vssd1``. Met5 straps, 3.2 um wide,
run east to west across the whole die, the two nets alternating 20.4 um apart
(49 ``vccd1`` and 50 ``vssd1`` straps in the released die, 41 and 42 in the
compact's). The compact keeps one met4 strap in four (161.92 um pitch), for
the routing tracks of its narrower channels, and holds its own drop within
1% of the 3%, leaving 2% to the top (specification, Power grid of the
compact). Met4 straps take the supply down to
the cells' met1 rails, and the met5 straps drop onto each SRAM's met4 ring.
The met5 straps are the supply pins and reach the west and east edges. The top
connects every strap at both ends. The abstract blocks every layer that the
block uses over its whole area, so the top routes round the block and reaches
it only at its pins. Signals use met1 to met4, and met5 carries only the
straps.

Static IR drop was analysed with the supply fed at those strap ends only and
8 mW for each SRAM. Because the block's drop and the top's drop add, the top
must hold its own drop to the strap ends within what is left of the 3% per
rail.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base revision
     - ECO revision
     - Compact derivative
   * - power (sign-off's power group)
     - 161.0 mW
     - 159.7 mW
     - 156.4 mW
   * - worst static drop, ``vccd1``
     - 9.9 mV, 0.55%
     - 8.9 mV, 0.49%
     - 11.4 mV, 0.63%
   * - worst static drop, ``vssd1``
     - 15.8 mV, 0.88%
     - 10.2 mV, 0.56%
     - 10.8 mV, 0.60%
   * - left for the top within 3%
     - 2.45% on ``vccd1``, 2.12% on ``vssd1``
     - 2.51% on ``vccd1``, 2.44% on ``vssd1``
     - 2.37% on ``vccd1``, 2.40% on ``vssd1``

The compact's worst ``vccd1`` node lies at the east end of the south spine
(2,483.08, 655.52 um), beside NOTCH's cells. Its
feed points are the met5 strap ends listed in its
sign-off configuration (82 for ``vccd1`` and 84 for ``vssd1``), printed from
the floorplan by ``scripts/power_sources.py``.

The power figure is the sum of sign-off's per-instance power table plus the
specification's 8 mW of analysis power for each of the nine SRAMs. The table
is computed at tt in functional mode on the final netlist and its
parasitics, with the activity of the testbench's workload run. It includes
the SRAMs' own Liberty power, and the analysis power is added on top. The
figure is an estimate, because the SRAMs' power is only what their Liberty
and the 8 mW give, and the activity comes from a simulation without cell
delays, which leaves out glitch power. The figures below are from run 31's
sign-off power group of each, summed by ``scripts/power_breakdown.py``. The
compact's standard cells draw 4.6 mW less than the base's, almost all of it
in the combinational and buffer class, since its wires are 2.04 m long
against 2.43 m.

.. list-table::
   :header-rows: 1

   * - Share, at tt on the workload
     - Base revision
     - ECO revision
     - Compact derivative
   * - combinational logic and other buffers
     - 31.55 mW
     - 30.28 mW
     - 26.98 mW
   * - flops
     - 11.43 mW
     - 11.35 mW
     - 11.56 mW
   * - clock buffers and inverters
     - 7.68 mW
     - 7.67 mW
     - 7.45 mW
   * - clock gates
     - 0.87 mW
     - 0.87 mW
     - 0.90 mW
   * - standard cells
     - 51.53 mW
     - 50.17 mW
     - 46.90 mW
   * - SRAMs, from their Liberty
     - 37.51 mW
     - 37.51 mW
     - 37.51 mW
   * - sum of the table
     - 89.04 mW
     - 87.69 mW
     - 84.41 mW
   * - SRAM analysis power, 9 x 8 mW
     - 72.00 mW
     - 72.00 mW
     - 72.00 mW
   * - power (sign-off's power group)
     - 161.04 mW
     - 159.69 mW
     - 156.41 mW

The classes go by cell master, so the clock class also holds the ``clkbuf``
and ``clkinv`` cells that synthesis and repair placed on data nets. The
ECO revision draws 1.4 mW less than the base, 1.3 mW of it in the
combinational and buffer class.

Hand-off views
--------------

``make handoff`` builds the views of both revisions and the compact, under
``build/handoff/base`` from ``build/flow``, under ``build/handoff/eco`` from
``build/eco`` with the ECO's constraints, and under
``build/handoff/compact`` from ``build/compact`` with the same constraints,
each from its own final database, GDS and netlist, with a SHA-256 manifest
over them. The compact's files keep the block's name, ``funicular_tfb``, as
its top cell and module do.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - layout
     - ``funicular_tfb.gds``
     - the final GDS, with the kit's cell and SRAM layouts
   * - abstract
     - ``funicular_tfb.lef``
     - pins and obstructions, every used layer blocked over the whole block
   * - netlist
     - ``funicular_tfb.v``
     - the final netlist without supplies
   * - netlist with supplies
     - ``funicular_tfb.power.v``
     - the same with supply pins and nets, for the top's LVS
   * - parasitics
     - ``funicular_tfb.<corner>.spef``
     - one for each corner, extracted with the kit's maximum, nominal and
       minimum rules at ss, tt and ff
   * - timing model
     - ``funicular_tfb_<corner>.lib``
     - one for each of ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, written
       in a session with only that corner loaded, from its SPEF and the
       functional SDC without the port environment (driving cells and loads
       belong to the top)
   * - constraints
     - ``funicular_tfb_func.sdc``, ``funicular_tfb_shift.sdc``
     - the revision's SDC for each mode
   * - pin order
     - ``funicular_tfb_pin_order.txt``
     - every signal pin with its edge, layer and position, west and east
       edges by y, north and south edges by x
   * - manifest
     - ``manifest.sha256``
     - SHA-256 of every file above

The SRAM has only a typical timing view, so every timing figure through an
SRAM, in the Liberty views as elsewhere, is an estimate. The views of
release 1.4 were built from run 31's final databases of the two revisions,
in 81 and 82 seconds. Each Liberty view was written with its own corner
alone loaded: the kick outputs' clock-to-output at the tables' smallest
load and input slew is 3.09 ns at ss and 1.17 ns at ff in the base views,
and 2.79 ns at ss in the ECO views, whose port registers sit beside the
pins (kick_word0[0]). The compact's views were built by the same rules from
run 31's final database (``make compact-handoff``, 62 seconds).

80 MHz speed grade
------------------

The grade (``funicular_tfb_grade80``) runs the compact derivative's logic at
a 12.5 ns clk_core period, 40 M slots/s at two cycles a slot. Its layout of
the frozen RTL is signed off in release 1.4 (run 31), and the figures in
this section are that run's. Its die,
pins, pin order, supplies and abstract outline are the compact's, so the
top places either in the same slot. It serves a bunch clock of at most
40.000 MHz, with clk_core at most 80.000 MHz at the block's pin, over the
ring's whole RF range: a ring whose nominal 25 ns spacing comes from an RF
that gives a faster bunch clock (40.08 MHz from 400.8 MHz, for example) is
outside the grade, and would need the grade signed off at that period.
clk_fabric stays at 50 MHz and scan shift at 25 MHz.

The port budgets are the compact's percentages of the shorter period:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External delay
   * - ``pu_pos*``, ``pu_plane`` (input delay)
     - clk_core, 12.5 ns
     - 55%, 6.875 ns
   * - ``turn_mark`` (input delay)
     - clk_core
     - 45%, 5.625 ns
   * - ``ilk_ret`` (input delay)
     - clk_core
     - 65%, 8.125 ns
   * - ``kick_*`` (output delay)
     - clk_core
     - 65%, 8.125 ns
   * - ``ahb_*`` (input and output delay)
     - clk_fabric, 20 ns
     - 40%, 8.000 ns
   * - every port in scan shift
     - both clocks, 40 ns
     - 50%, 20 ns

Clock insertion from the pin to the register and SRAM clock pins, with
sign-off's parasitics (run 31, ``scripts/clock_report.py``):

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - min / mean / max
   * - clk_core, ss_100C_1v60
     - 2.031 / 2.449 / 2.751 ns
   * - clk_core, tt_025C_1v80
     - 1.186 / 1.398 / 1.582 ns
   * - clk_core, ff_n40C_1v95
     - 0.815 / 0.953 / 1.076 ns
   * - clk_fabric, ss_100C_1v60
     - 1.929 / 2.074 / 2.164 ns
   * - clk_fabric, tt_025C_1v80
     - 1.076 / 1.164 / 1.244 ns
   * - clk_fabric, ff_n40C_1v95
     - 0.729 / 0.789 / 0.851 ns

The kick port registers hang on the eco leaves, the earliest clocked
1.934 ns after the pin at ss against a 2.333 ns mean of the port registers
(sign-off's clocks group), and the kick outputs keep +0.418 ns at ss.

Power and drop (run 31, sign-off's power and ir groups, at tt on the
12.5 ns workload, 8 mW for each SRAM at the drop analysis; estimates, since
the SRAMs' power is only what their Liberty and the 8 mW give): 161.6 mW;
``vccd1`` 11.9 mV (0.663%) and ``vssd1`` 10.8 mV (0.598%), both within the
block's 1%, so the top keeps at least 2.33% of each rail's 3%. The same
groups with the power corner at ss_100C_1v60 (``make grade80-power-ss``)
gave 152.5 mW and 11.1 mV (0.696% of 1.60 V) on ``vccd1``, 10.1 mV
(0.631%) on ``vssd1``. The worst node lies in the north spine
under ``u_fir.g_hist[3]`` (1,223, 1,297 um), among the kick stage's cells. The grade's grid
is the compact's with one met4 stub for each rail at the outer end of each
halo band of an SRAM flush with a core edge, so its feed points are the
same met5 strap ends.

``make grade80-handoff`` builds its views under ``build/handoff/grade80``
by the same rules as the compact's, from the grade's final database with
its 12.5 ns functional constraints (run 31: 66 seconds).

Test
----

Scan shift runs at 25 MHz with ``scan_en`` and ``test_mode`` high and both
resets inactive. Chains 0 to 6 are clocked by clk_core and chain 7 by
clk_fabric, and ``scan_out`` is 0 whenever ``scan_en`` is low. The ECO
revision keeps every chain and its order.
