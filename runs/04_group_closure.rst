Run 06 to 12: closing the group layout
======================================

These runs took the group at 4 taps from placement to a layout that passes
sign-off's slack check. Setup is timed at the slow corner and hold at the
fast corner. Each run fixed what the one before had shown.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - stage
     - WNS (ns)
     - hold, fast (ns)
     - sign-off slack (ns)
   * - 06
     - scan stitch keeps the tie-low driver
     - placement
     - +0.210, ideal clocks
     - not repaired
     - early sign-off: 558 unconstrained endpoints, then a pass
   * - 07
     - SRAM clock pins 0.4 ns ahead of the registers
     - clock tree
     - +0.255
     - +0.100
     -
   * - 08
     - first routed run
     - route / finish
     - +0.236 / +0.189
     - +0.034
     -
   * - 09
     - read-data flops at the SRAM pins
     - finish
     - +0.387
     - +0.038
     - setup +0.192, hold +0.006
   * - 10
     - ``bist_mode`` timed in the flow
     - finish
     - +0.207
     - +0.046
     - failed, see below
   * - 11
     - Metal1 kept 1 um off the SRAMs
     - finish
     - +0.187
     - +0.034
     - setup -0.072
   * - 12
     - history macro clock lead 0.2 ns, the others 0.4 ns
     - finish
     - +0.256
     - +0.069
     - setup +0.028, hold +0.052

Run 06 placed the group with ideal clocks. Its early sign-off found 558
unconstrained endpoints in every mode. The scan stitch had merged the tie-low
net with ``scan_out[0]`` and deleted the tie driver, so the SRAMs' tied pins
and the constant register inputs floated. The stitch now keeps the shared
driver while other pins read it, and the early sign-off passes.

Run 07 hung the SRAM clock pins on an earlier point of the tree, about 0.4 ns
ahead of the registers' mean arrival. The clock-tree slack went from -0.887 ns
(run 04) to +0.255 ns. Run 08 routed with no router DRC, but global routing
reported overflow on 32 edges.

Run 09 placed the read-data flops at the SRAMs' data outputs, which gave the
best flow slack of the series. Sign-off's extraction came out over the
capacitance limit on two pins (301 fF against 300), and ``bist_mode`` had no
port buffer. Capacitance is now repaired after global route with a margin
(20% in run 10, 30% from run 11, as sign-off extracts at 1.12 times
nominal), and ``bist_mode`` keeps its port buffer. Run 10 also timed ``bist_mode`` free in
the flow, as it does ``scan_en``, so that repair sees the MBIST paths and the
port's hold in shift (-0.010 ns at the fast corner before).

Run 10 was the first through the whole sign-off, and failed slack,
equivalence, rtl, structure and capacitance (306 fF). Six DRC markers of rule
M1.e lay beside an SRAM edge, where the router's Metal1 met the macro's wide
edge metal. Run 11 keeps Metal1 1 um clear of the SRAMs. Before it, the
scan stitch was also changed to rename a shared constant net that kept a scan
port's name, which the written netlist had joined to the port again (drivers
that fight, 22 registers unequal in equivalence). Run 11 passed drc, lvs,
routing, antenna, ir (0.09%), power (100.6 mW), equivalence, rtl, structure
and crossings. It failed these:

- slack, -0.072 ns from ``u_input.valid_q`` to the history macro's ``A_MEN``
- gatesim, on an SRAM model assertion at power-up, and on fault names that
  the bench did not match in the flat netlists (the bench's faults were
  fixed since)
- mutants, 24 of 30 killed (80%, 85% needed)
- record, with no row for the run yet

With the full 0.4 ns lead the history macro's write enable arrived late, while
its read data still had 0.46 ns. Run 12 gives the history macro a 0.2 ns lead
and keeps 0.4 ns for the other SRAMs. Its finish summary:

::

    slow setup_wns 0.256 setup_tns 0.000
    slow hold_wns 0.176 hold_tns 0.000
    fast setup_wns 1.482 setup_tns 0.000
    fast hold_wns 0.069 hold_tns 0.000
    utilization 0.601

Run 12 has 36,416 cells, of which 7,244 are flops, 1,605 clock buffers and
1,256 hold buffers, and 1,239,421 um2 with the macros (60.1% flat). Global
routing had 28 edges over capacity at the mouths of the SRAM pin channels
and in the port strip, and detailed routing cleared them with no violations.
Sign-off's slack check passes at +0.028 ns setup and +0.052 ns hold. The
floorplan check passes on the placed group.

Open on the group:

- The global-route overflow. The cure would move the north pins above the
  macro stack, which changes the top's interface.
- The history write enable at +0.03 ns, through 12 gates from
  ``u_input.valid_q`` to ``A_MEN``. Registering it one stage earlier in the
  RTL would give margin.
- Hold into the SRAM data pins, at +0.05 to +0.07 ns.
- Only slack was rerun in sign-off on run 12. The gatesim and mutant results
  of run 11 stand until the whole sign-off runs again.
