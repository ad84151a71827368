First detailed route
====================

The flow on the frozen RTL, from a clean worktree with 8 threads. Run 09a is
commit 8aed3ca, which routed to no router violation and then stopped in the
antenna repair; run 09b is commit 30d1081, with the clock-tree margin, the
route stage split at the global routes, and diodes allowed on the SRAM read
nets.

Run 09a
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - synthesis
     - 43,500 cells, FIR_TAPS = 5
   * - placement
     - setup -1.280 ns at ss (TNS -16.75 ns), hold +0.088 ns at ff; 94,642
       instances (run 08, before the freeze: -2.690 ns, TNS -130.3 ns)
   * - clock tree
     - setup +0.187 ns, hold +0.075 ns; clk_core 2.254 / 2.746 / 3.071 ns
       min / mean / max; ECO leaves passing
   * - global route
     - 4 tiles one over, 38 at SRAM edges, 7 minutes; setup -7.068 ns at ss
       (TNS -110.5 ns), hold -0.042 ns at ff
   * - detailed route
     - 0 violations after 20 passes, 32 minutes

Violations per pass::

    29810 15790 14589 4219 1478 948 808 534 507 318 91 57 48 20 20 20 1 1 1 0

The first pass of run 06, at density 0.60, met1 held back by a fifth and the
LEF's wire values, had left 44,886 violations at 8 to 10 minutes a pass;
here a pass took 3 minutes at first and under a minute from the eighth on.

On the routed wires ``check_antennas`` found 783 nets and 943 pins over the
ratio (run 06, on the global routes of the older placement: 971 and 1,204).
The repair then stopped at its first diode::

    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net u_dl3.u_sram.dout\[22\]

The SRAM read nets are kept from every repair since run 05 (DR-9), and the
repair refuses to add a diode to such a net. A diode adds no stage to the
read path, so the route stage now releases those nets before the repair.
The stage wrote no database after its 32 minutes of routing, so the route
stage was split: the global route is a stage of its own with its guides,
and the routed database is kept before the antenna repair.

The worst paths at global route are the AHB-Lite read data outputs
(-7.07 ns, one read multiplexer cell in the south band driving a long net)
and the FIR products (-1.38 ns). The electrical report at global route has
slews up to 8.7 ns, on input port nets whose buffers sit far from their pins
and on shadow-bank nets; none is repaired before detailed routing, since
that repair ran out of time in run 08.

The congestion picture counts the nets whose guides cross each tile edge
against the adjusted tracks. It overstates the load against the global
router's own count, since guides overlap and cover more than the route, and
it is kept only to show where the load lies.

Run 09b
-------

Commit 30d1081 from the clock stage on: the clock tree with the margin
changes, then global route and detailed route as stages of their own. The
antenna repair stopped again, now in its legaliser (``DPL-0036`` on 63
diodes): the diodes for the idle SRAM port-1 tie nets were placed on those
pins, on the outer edges of SRAMs flush with the core's edge (one at x 22 um
inside DL2, another beyond the die's east edge), where no row is within
reach. Opening the unit fences (commit 0f500b2) did not change
that. The antenna stage now inserts jumpers only and reports the rest
(commit c610853); it was run by hand from the
``detail_route.odb`` of the route stage, followed by the final stage and the
GDS stream, with the committed scripts and the Makefile's commands, so that
``make gds`` repeats it (the route stage then runs again).

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - clock tree
     - setup +0.137 ns, hold +0.075 ns; clk_core 2.289 / 2.662 / 2.880 ns
       (estimated wires)
   * - global route
     - 5 tiles one over, 37 at SRAM edges; setup -5.393 ns at ss
       (TNS -118.6 ns), hold -0.066 ns
   * - detailed route
     - 0 violations after 18 passes, 29 minutes::

           30217 15522 14906 4224 1609 888 648 462 371 188 51 48 48 3 2 1 1 0

   * - antenna stage
     - the jumper-only repair changed nothing; 754 nets and 885 pins over
       the ratio remain; 0 router violations after its routing pass
   * - final, the flow's own extraction (one corner of rules)
     - setup -6.310 ns at ss (TNS -161.1 ns), hold -0.043 ns at ff;
       clk_core 1.589 / 1.879 / 2.001 ns; clk_fabric 2.331 / 2.556 /
       3.378 ns; ECO leaves passing; 506,080 instances with filler

The worst setup paths after routing are the AHB-Lite read data outputs
(-6.31 ns, from ``u_regs.data_index_q`` through the read multiplexer to
``ahb_hrdata``) and the FIR products (-1.94 ns). The flow's extraction uses
the platform's single rule set, so these figures are estimates until
sign-off's extraction at each corner has judged them.

Sign-off on run 09b
-------------------

There was no time left in the session for a whole sign-off run, so the
layout and timing groups ran alone on the final database (``--only``, 10
cores, 3 minutes; excerpt in ``09-first-detailed-route/signoff_partial.txt``,
figures in ``runs/signoff.csv``). Every failing item stands in
``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - placement, grid, macros, corners, sdc, constrained, exceptions
     - pass
   * - routing
     - pass: no router marker, open or short
   * - antenna
     - 754 nets over the ratio
   * - parasitics
     - 254 loaded nets without parasitics, the ECO leaf nets among them; the
       tree's drivers and their nets shared names, which the final netlist
       declares twice (Icarus refuses it), fixed in commit c8b90f8
   * - slack
     - func setup -2.98 ns at ss (ahb_hwrite to the commit request), output
       setup -7.25 ns (ahb_hrdata); hold -0.05 ns at tt and ff; shift hold
       -1.64 ns from scan_in[7]
   * - electrical
     - 2,035 slew and 206 capacitance violations at ss
   * - clocks
     - clk_fabric port-register skew 0.85 ns at ss (at most 0.6), clock slew
       265 ps at tt on the clk_fabric tree from the stock builder

Not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
structure, crossings, frozen, power, ir, drc, lvs, rebuilt, levels, goals,
faults; record had nothing to compare.

The project's scripts on the final database: pin edges pass; SRAM read nets
fail, five dout nets routing 293 to 935 um to their capture registers
(limit 100 um); the scan flush fails, Icarus refusing the doubly declared
names; the clock and ECO-leaf scripts fail because their own extraction
leaves 439 drivers unannotated, and sign-off's parasitics carry the same
name clash. None of these stands as a pass.
