Repair at global route
======================

The flow at commit b33824c (RTL before the freeze), run in a clean worktree
with 8 threads: placement without the mouth blockages, the flow-built clock
tree with six ECO leaves, and the route stage's repair on the global routes
limited to hold and three setup passes. It was stopped in that repair.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - placement
     - setup -2.690 ns at ss (TNS -130.3 ns), hold +0.088 ns at ff
   * - clock tree
     - setup -0.039 ns (TNS -0.151 ns), hold +0.057 ns; clk_core
       2.323 / 2.770 / 2.991 ns min / mean / max; clk_fabric 2.252 / 2.445 /
       2.835 ns; ECO leaves 2.323 to 2.344 ns at 43 to 49 fF; port registers
       -0.159 to +0.072 ns from the mean; SRAM read capture 4.872 ns worst
   * - global route
     - 15 tiles one over at the corridor's south mouth, 28 at SRAM edges,
       10 minutes; setup -6.546 ns at ss, hold -0.009 ns at ff

The electrical repair on the global routes ran 25 minutes without printing
the end of its first pass. A stack sample showed where the time goes::

    #0 grt::Graph2D::updateCongestionHistory(int, int, bool, int&)
    #1 grt::FastRouteCore::run()
    #2 grt::GlobalRouter::findRouting(...)
    #3 grt::GlobalRouter::updateDirtyRoutes(bool)
    #4 est::EstimateParasitics::ensureWireParasitic(...)
    #5 rsz::Resizer::resizeToTargetSlew(...)
    #6 rsz::RepairDesign::makeRepeater(...)

Every buffer that the repair inserts sends the router back through its
congestion rounds over the whole grid. The run was stopped, and the route
stage now only reports timing at global route and goes on to detailed
routing (commit 8aed3ca); the misses are repaired on the routed database.

The worst paths at global route are the AHB-Lite read data (one read
multiplexer cell in the south band driving a long detoured net) and the
plane-select paths from ctrl's tag pipeline into the FIR, kick and
vector-sum multipliers. The RTL freeze (commit fc932a2) gives each unit its
own copy of those plane bits; in CI at commit 1a782e1 the placed design then
reads -1.280 ns (TNS -16.8 ns) instead of -2.690 ns (TNS -130.3 ns).
