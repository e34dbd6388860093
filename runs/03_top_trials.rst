Run 05: top level on a stand-in group abstract
==============================================

Before the group's own views existed, the top's scripts were tried end to end
on a group abstract written from the group's power-grid database, with the
real pin order but no timing view. Paths into and out of the groups were
therefore untimed in this run.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - hold, fast (ns)
     - router violations
   * - placement
     - +0.303
     -
     -
   * - clock tree
     - +0.135
     - +0.057
     -
   * - finish, extracted
     - +0.141
     - +0.046
     - 0

Two things were decided here:

- A band of 170 um overflowed in global routing, because 1,091 nets cross the
  middle of the die against 678 tracks. The band was raised to at least
  280 um, which sets the die height near 2.16 mm.
- With the core clock mux and reset synchronizer at the west end, the core
  tree had 3.8 to 5.0 ns of latency and 1.2 ns of skew. Moved to the centre of
  the band under ``clk`` and ``rst_n``, it had 1.5 to 1.6 ns and about 0.1 ns.
