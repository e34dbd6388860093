Run 13 to 16: top level on the hardened group
=============================================

The top was laid out with the four groups as hardened blocks, read through
the group's abstract and its slow and fast timing views. The die
is 4,609.92 x 2,158.38 um. Synthesis gave 10,976 cells (10,519 without
buffers and tie cells), and the layout holds 19,760 placed cells
with 383,040 um2 of cell area. Over the whole die the flat utilization is
about 55.7%.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - setup WNS, slow (ns)
     - hold WNS, fast (ns)
   * - 13
     - placement
     - +0.069
     -
   * - 14
     - clock tree
     - -0.280
     - +0.050 (shift -0.074)
   * - 15
     - finish, the flow's timing
     - +0.007
     - +0.053
   * - 15
     - finish, sign-off slack
     - -0.078
     - +0.053
   * - 16
     - ECO layout, sign-off slack
     - +0.065
     - +0.066

Sign-off first read -2.34 ns of hold in shift. In shift ``scan_clk`` drives
both clock trees, and the flow had never timed that mode, so no hold was
repaired between the register-port and core trees. The shift constraints now
load as a second mode from the clock-tree stage on, which repairs hold in
both modes and also meets output hold and reset removal in shift.

The flow's extraction and sign-off's differ by up to 0.13 ns. The finished
layout met setup by 0.007 ns in the flow and missed it by 0.078 ns in
sign-off, on ``scan_in[20]`` into ``u_group2``. The top therefore ends on an
ECO round on sign-off's own extraction of the finished layout. The round
moves only new and resized cells and routes their nets anew. On the ECO layout
sign-off reads +0.065 ns setup and +0.066 ns hold, and the GDS and picture
are taken from it.

The routed top has no router violations and no antenna violations, with
155,388 vias. Equivalence proved the routed netlists of both levels equal to
the RTL.

Not checked or not yet run:

- The top's equivalence ran with its control rule off, so glitches and clock
  crossings are unchecked at the top.
- Timing across both levels (``make flat-timing``) has not yet run on
  sign-off's parasitics. A one-off run on the router's extraction, before the
  shift-mode fix, showed -0.293 ns setup in ``func`` at the slow corner from
  ``u_group0`` to ``det_sample[12]``, and -2.00 ns hold in shift at the slow
  corner between the register-port and core trees.
- This record gives only sign-off's slack for the top.
