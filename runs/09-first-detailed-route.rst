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
