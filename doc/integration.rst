Integration notes
=================

``itc_top`` is the crosstalk canceller of the 32-track read channel, placed in
the chip as one hard block. It contains four copies of the eight-track group
partition ``itc_group`` side by side (tracks 0 to 7 in ``u_group0`` at the
west end), below a band along the north edge that holds the timebase, the
four update lanes with their context memories, the register port and the
MBIST controller. The equalizer array feeds the north edge, the sequence
detectors sit on the south edge, and the register master and the test
controller connect on the west edge. The block runs on one core clock at
155 MHz and holds 24 SRAM macros.

The ports and registers are defined in *Crosstalk canceller interface*, and
the function in *Crosstalk canceller specification*. These notes give what
the chip has to provide around the block.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - relation
     - used in mode
   * - ``clk``
     - 155 MHz (6.45 ns)
     - reference of the north and south ports
     - ``func``, ``mbist``
   * - ``reg_clk``
     - 50 MHz (20 ns)
     - asynchronous to ``clk``
     - ``func``, ``mbist``
   * - ``scan_clk``
     - 25 MHz (40 ns)
     - replaces both of the above when ``test_mode`` is 1
     - ``shift``

No clock is divided or generated inside the block, and ``clk`` and
``reg_clk`` need no phase relation. The register port crosses into the core
through synchronizers, and the crossing paths are constrained to one core
period (6.45 ns) with hold left out.

The port delays below refer to the clock at our port flops. The chip's clock
tree must therefore balance ``clk`` at the equalizer and detector flops
against the block's own insertion delay. The timing view of ``itc_top``,
which is to carry it, is not built yet (see Hand-off views).
Timing is to close at the slow corner (1.08 V, 125 C) with 5% OCV, and hold
at the fast corner as well, with 0.2 ns setup and 50 ps hold uncertainty.

Both ``clk`` and ``reg_clk`` must run for every register access, because
every access is performed in the core.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - ports
     - side
     - clock
     - external delay
   * - ``eq_sample[319:0]``, ``eq_decision[31:0]``, ``eq_valid``
     - north
     - ``clk``
     - input 45% (2.9 ns)
   * - ``det_sample[319:0]``, ``det_sample_valid``
     - south
     - ``clk``
     - output 65% (4.2 ns)
   * - ``det_decision[31:0]``, ``det_decision_valid``
     - south
     - ``clk``
     - input 65% (4.2 ns)
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - west
     - ``reg_clk``
     - 50% (10 ns)
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - west
     - ``scan_clk``
     - 40% (16 ns)

In ``shift`` every port is timed against ``scan_clk`` at 40%.

The south delays are large because the detector's add-compare-select uses
the sample and returns its decision within its own cycle. Our side of each
south path has about 2 ns, so the port flops sit at the groups' south edges
and the two valid flops next to their pins.

Detector loop
~~~~~~~~~~~~~

The detector loop is two cycles long. The detector registers ``det_sample``
at the edge after its launch and returns the decision within the next cycle,
so the decision for a sample launched at edge ``L`` is captured at ``L + 2``,
together with ``det_decision_valid``. The decision must reach our pins at
most 4.2 ns after edge ``L + 1``.

With ``ERROR_SOURCE`` at 0, a symbol whose ``det_decision_valid`` is low is
not used for adaptation and sets ``DECISION_MISSING`` for its group. A
``det_decision_valid`` in a cycle without a symbol in flight is ignored.

Latency and valid
~~~~~~~~~~~~~~~~~

Under continuous valid a cleaned sample leaves 134 cycles after its sample
entered, against the limit of 136. A gap in ``eq_valid`` stalls the whole
datapath and no symbol is lost. ``det_sample_valid`` follows ``eq_valid`` six
cycles later, and ``det_sample`` then carries the symbol that entered 128
symbols earlier. ``det_sample_valid`` stays low until 128 symbols have entered
after a core reset.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - assertion
     - release
     - resets
   * - ``rst_n``
     - asynchronous, active low
     - two-flop synchronizer on ``clk``
     - core: timebase, groups, lanes, register file, MBIST controller and the
       core side of the register port
   * - ``reg_rst_n``
     - asynchronous, active low
     - synchronizer on ``reg_clk``
     - ``reg_clk`` side of the register port

Each reset may be used alone, and the clock of its domain must run for the
release.

* A core reset clears every register to zero and keeps the context store. In
  the first canceller block after it the lanes reload the active direction's
  set into the groups. A register access that arrives during a core reset
  waits and is performed once the reset ends. An access already acknowledged
  keeps ``reg_ack`` high until ``reg_req`` falls, and is never performed
  twice.
* A register-port reset drops ``reg_ack`` and abandons an access that the
  core has not yet performed. The first access after the release may follow
  in the next ``reg_clk`` cycle and never returns the abandoned access's data.

The context store also survives a core reset asserted while a lane writes
it, because the context memories' pins are driven from flops without reset
(*Design review*, finding C4). A write caught by the reset at most repeats
with the same address and data. The store needs to be rewritten only after
MBIST.

Test pins
---------

``test_mode`` and ``scan_en`` are held at 0 in functional operation and
during MBIST. With ``test_mode`` at 1, clock-mux wrappers select
``scan_clk`` into the core and register clock roots, and reset-mux wrappers
let ``rst_n`` and ``reg_rst_n`` drive the domain resets directly, bypassing
the synchronizers. Both reset pins must therefore be held high during shift
and capture.

``scan_en`` selects the shift path of every scan flop and opens every clock
gate. Shift runs at 25 MHz on 32 chains. Chain ``7g + c`` (``scan_in[7g+c]``
to ``scan_out[7g+c]``) is chain ``c`` of ``u_group<g>``, and chains 28 to 31
belong to the top. Each group chain holds 1,034 or 1,035 flops, the same in
every instance. Chains 28 to 31 hold 821 or 822 flops, and chain 28 has one
lockup latch.

Bring-up
--------

Normal start after power-up:

#. Start ``clk`` and ``reg_clk``, assert ``rst_n`` and ``reg_rst_n``, and
   release them, with ``eq_valid`` held low.
#. Write the context store for both tape directions, still with
   ``eq_valid`` low. Each word is written as ``CTX_ADDR`` (lane in bits 9:8,
   word ``{direction, k, j}`` in bits 7:0) followed by ``CTX_DATA`` (``cR``
   in bits 11:0, ``cL`` in bits 23:12). A lane uses ``2 x 8 x TAPS`` words,
   which is 64 words a lane and 256 in all at ``TAPS`` 4.
#. Write ``SKEW[0]`` to ``SKEW[30]``, ``TARGET``, ``STEP`` (``STEP`` and
   ``COUPLE``) and ``CTRL`` with the tape direction and ``ERROR_SOURCE`` at 1
   (own tentative decisions, until the detectors lock).
#. Start traffic on ``eq_valid``. The first canceller block reloads the
   active direction's set, which is in use from its symbol 3,072, and the
   block after it is skipped.
#. Write ``CTRL.ADAPT`` to 1, and ``ERROR_SOURCE`` to 0 once the detectors
   have locked.

The store must be complete before step 4 because the lanes read it in the
first canceller block. If symbols already flow, a change of ``DIRECTION``
forces a reload of the new direction's set.

``CTRL``, ``STEP``, ``TARGET`` and ``SKEW`` are staged and take effect at the
next block boundary (4,096 symbols, about 26 us at continuous valid). Fields
written in one burst can take effect one block apart when the burst straddles
a boundary.

At a change of tape direction, ``CTRL.DIRECTION`` is written. The next
canceller block reloads the new direction's set, the block after it is
skipped, and stepping resumes in the block after that. Coefficients stepped
from one block are in use from symbol 3,072 of the next.

``STATUS`` holds the sticky ``WINDOW_MISS`` (bits 3:0, one per group) and
``DECISION_MISSING`` (bits 7:4). ``WINDOW_MISS`` is never expected to be
set. A write of 1 to bit 31 clears both.

MBIST
-----

MBIST runs March C- on all 24 macros at once through their BIST ports, on
``clk``:

#. Write 1 to ``MBIST_CTRL.START``. The controller stops traffic (the
   internal valid and ``det_sample_valid`` stay low until a core reset) and
   sets ``RUNNING``.
#. Poll ``MBIST_CTRL.DONE``. The test takes about 2,570 cycles (17 us),
   against the limit of 8,000.
#. Read ``MBIST_STATUS`` (fail bits 23:0) and ``MBIST_CYCLES`` before the
   next core reset, which clears them.
#. Assert and release ``rst_n``, then rewrite the context store with
   ``eq_valid`` low, as in bring-up, because the test overwrites every macro.

.. list-table::
   :header-rows: 1

   * - fail bit
     - macro
   * - ``5g``, ``5g + 1``, ``5g + 2``
     - sample delay 0 to 2 of ``u_group<g>``
   * - ``5g + 3``
     - decision history of ``u_group<g>``
   * - ``5g + 4``
     - accumulators of ``u_group<g>``
   * - 20 to 23
     - context memories of lanes 0 to 3

During MBIST a ``CTX_DATA`` write is ignored and a read returns zero. A second
``START`` while the test runs is ignored.

Power
-----

The block has one supply and one ground for the cells and the SRAM macros,
at 1.2 V nominal. Each group's grid runs on Metal5 and TopMetal1 with its
supply pins on TopMetal1, and the top's grid on TopMetal1 and TopMetal2, with
the block's supply pins on TopMetal2. Signals route on Metal1 to Metal5 at
both levels, so every layer is taken and no chip wiring can cross the block.

Static IR drop is limited to 2.5% per rail in ``func`` and in ``mbist``.
Because the drops of the two levels add, the limit is shared as 1.5% in each
group and 1.0% in the top. The budget covers the block from its supply pins
inward, and the drop of the chip's own grid comes on top of it. The
activity for the functional figure comes from the sustained workload run of
the testbench, and MBIST runs every macro at once. The group's sign-off
found a static drop of 0.09% and 100.6 mW.

Hand-off views
--------------

The Makefile builds the views from a clean checkout into the build folder.
Only the constraints are committed. The corners are slow (1.08 V, 125 C),
typical (1.20 V, 25 C) and fast (1.32 V, -40 C).

.. list-table::
   :header-rows: 1

   * - view
     - content
     - make target
     - status
   * - GDS
     - ``itc_top`` from its ECO layout, merged with the four groups and the
       SRAM macros, and ``itc_group`` alone
     - ``gds-itc_top``, ``gds-itc_group``
     - built
   * - LEF
     - abstract with outline, pins and routing blockages
     - ``views-itc_group``
     - built for ``itc_group``, planned for ``itc_top``
   * - Liberty
     - timing model, one per corner
     - ``views-itc_group``
     - built for ``itc_group``, planned for ``itc_top``
   * - netlist
     - gate-level Verilog of ``itc_top`` (ECO stage) and ``itc_group``
       (finish stage) with the scan chains stitched
     - ``eco-itc_top``, ``final-itc_group``
     - built
   * - SPEF
     - parasitics of both levels per corner, from sign-off's extraction
     - ``signoff``
     - built
   * - SDC
     - one per mode: ``func``, ``mbist`` and ``shift``
     - in ``constraints/``
     - committed

The ``mbist`` SDC holds the MBIST state by case analysis, and the ``shift``
SDC holds ``test_mode`` and ``scan_en`` at 1. The port budgets and the pin
order go with the views.

Both levels' routed netlists are proved equal to the RTL, the top's with
glitches and clock crossings left unchecked. Timing across both levels
(``make flat-timing``) has not yet run on sign-off's parasitics. Until it
has, the top's sign-off on the group's timing views is the only timing of
the paths across the group boundary.

Pin order
---------

The outline is 4,609.92 x 2,158.38 um (2.14:1), fixed at RTL freeze.

* North: ``eq_sample`` and ``eq_decision`` in track order from west to east,
  each track's bits together (``eq_sample[10t+9:10t]`` and
  ``eq_decision[t]``), so that each group's 88 sample and decision bits lie
  above it. ``eq_valid``, ``clk`` and ``rst_n`` are at the north center.
* South: ``det_sample[10t+9:10t]`` and ``det_decision[t]`` in track order from
  west to east, each track's bits together below its own track slice.
  ``det_sample_valid`` and ``det_decision_valid`` are at the south center.
* West: the register port and the test pins, centred on the band and
  0.84 um apart, alternately on Metal3 and Metal5. From north to south they
  are ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_write``, ``reg_ack``,
  ``reg_addr[9:0]``, ``reg_wdata[31:0]``, ``reg_rdata[31:0]``,
  ``test_mode``, ``scan_clk`` and ``scan_en``, and then the pairs
  ``scan_in[c]``, ``scan_out[c]`` from chain 31 down to chain 0. Each bus
  runs from its top bit down.
