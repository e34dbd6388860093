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
155 MHz and holds 24 SRAM macros. From release 1.4 the same block is also
signed off at a faster grade of 170 MHz (see Speed grades).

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
     - 155 MHz (6.45 ns), or 170 MHz (5.88 ns) in the faster grade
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
period (6.45 ns, or 5.88 ns in the faster grade) with hold left out. Both
``clk`` and ``reg_clk`` must run for every register access, because every
access is performed in the core. ``reg_clk`` may stop between accesses, once
``reg_ack`` has fallen.

Every port budget counts from the mean clock arrival at the block's
registers. The chip's clock tree must therefore balance ``clk`` at the
equalizer and detector flops against the block's insertion delay, which the
timing view of ``itc_top`` carries as its clock tree delay (see Hand-off
views). The same holds for ``reg_clk`` at the register master and for
``scan_clk`` at the tester's flops. Timing is to close at the slow corner
(1.08 V, 125 C) with 5% OCV, and hold at the fast corner as well, with
0.2 ns setup and 50 ps hold uncertainty.

Speed grades
~~~~~~~~~~~~

Release 1.4 signs off one layout of each level at two grades. The chip may
run the block at either:

.. list-table::
   :header-rows: 1

   * - grade
     - core period at the slow corner
     - sign-off configurations
     - constraints of each mode
   * - 155 MHz, the specification's
     - 6.45 ns
     - ``itc_group``, ``itc_top``
     - ``constraints/LEVEL_MODE.sdc``
   * - 170 MHz
     - 5.88 ns
     - ``itc_group_170``, ``itc_top_170``
     - ``constraints/LEVEL_170_MODE.sdc``

The grade's constraints read the specification's and change the core period
alone, so the port budgets are the same percentages of either period, apart
from the scan shares, which stay in nanoseconds (see Hand-off budgets of the
group partition). ``reg_clk``, ``scan_clk``, the corners, the OCV and the
uncertainty are the same at both grades. Power at the workload is held to
its goals at 155 MHz, and reported at 170 MHz without a goal. The ports,
registers, modes and every cycle count are the same at both grades.

Clock balance inside the block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core clock enters at the north centre and is muxed with ``scan_clk`` in
the middle of the band, where the top's tree starts. The groups' clock pins
are taken off the core clock net before the top's tree is built, and each is
then fed from the core clock mux by its own chain of strong buffers along
the band, at most 400 um apart.

The top balances each group's clock pin so that the group's registers arrive
with the top's registers. The group's views measure the mean insertion delay
from its ``clk`` pin to its registers, and the flow writes it beside the
Liberty views as ``itc_group_CORNER.latency``, one file a corner. Each group
pin is brought to the mean arrival at the top's registers less that latency,
at the fast corner, where hold is timed. Buffers make up the difference. If a
group pin cannot be reached that early, the top's own tree is delayed at its
root until it can. The ECO round repeats the balance on sign-off's
extraction and adds strong buffers in front of any group pin that has come
out early.

The top's tree scales more between the corners than the group's own tree
and the feed chains do, so one balance cannot serve both corners. At the
slow corner the groups' registers run 0.08 to 0.21 ns ahead of the top's
(run 48), and the fast corner is within 0.04 ns. This costs setup only on
paths from the top into a group, and the top keeps +0.100 ns of setup. For
the 170 MHz grade the residual is budgeted: the top's paths from its core
registers into the groups' band pins are held to half the cycle less
0.21 ns, 2.73 ns at 5.88 ns, and flat timing checks them.

The macros' clock pins hang on branches of their own ahead of the registers
that take their read data: in each group the sample delay macros by 1.1 ns
and the history and accumulator macros by 0.6 ns, and in the top the
context memories by 0.8 ns. These branches are inside the block and change
no port budget.

Seen flat, the chip's timing counts from a register among all, nine in ten
of which are the groups'. The ECO round keeps 0.1 ns of extra hold on the
outputs that the top's registers launch (``det_sample_valid``,
``scan_out[31:28]``), which lose their reconvergence credit in flat timing,
and 0.03 ns on the groups' outputs.

In shift ``scan_clk`` reaches the register tree from the west pins but the
core tree only from the middle of the die. Delay cells on the scan input of
the register clock mux bring the register tree to the core tree's mean, and
the functional and MBIST modes never select this branch.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - assertion
     - release
     - resets
   * - ``rst_n``
     - asynchronous at the pin, active low; the core reset asserts at the
       eighth core edge after the fall
     - at the ninth core edge after the rise
     - core: timebase, groups, lanes, register file, MBIST controller and the
       core side of the register port
   * - ``reg_rst_n``
     - asynchronous, active low
     - two-flop synchronizer on the register clock
     - ``reg_clk`` side of the register port

The register-port synchronizer releases its domain on the second
``reg_clk`` edge after the pin rises. The core reset is taken through the
clock in both directions. Only the first flop of its three-flop synchronizer
sees the pin, and the core reset leaves the synchronizer five edges later,
so it asserts at the eighth core edge after ``rst_n`` falls and is released
at the ninth edge after it rises (one edge later where the pin changes
within a flop's setup time). Every flop that the core reset clears
therefore changes just after a clock edge. The core keeps running, and
performs register accesses, until the core reset asserts. A low pulse that
the first flop catches gives a whole core reset, however short, and
``clk`` must run while ``rst_n`` is low. Each clock must run for its
domain's release. Behind each synchronizer a reset mux selects the
synchronized reset when ``test_mode`` is 0 and the pin itself when it is 1.

Each reset may be used alone:

* A core reset clears every register to zero, except ``CTX_ADDR`` in release
  1.2, and keeps the context store. In
  the first canceller block after it the lanes reload the active direction's
  set into the groups. A register access that arrives during a core reset
  waits and is performed once the reset ends. An access already acknowledged
  keeps ``reg_ack`` high until ``reg_req`` falls, and is never performed
  twice.
* A register-port reset drops ``reg_ack`` and abandons an access that the
  core has not yet performed, except a ``CTX_DATA`` access that a lane has
  already issued to its context memory, which is performed and not
  acknowledged. The port takes ``reg_req`` as a level once it leaves reset,
  so a request that is still high then is performed as a new one, also when
  it was performed before the reset. The register master must therefore drop
  ``reg_req`` while ``reg_rst_n`` is low. Its next request may be raised in
  the first ``reg_clk`` cycle after the release, and it never returns the
  abandoned access's data. The core, its registers and traffic are not
  disturbed.

The context store also survives a core reset asserted while a lane writes
it (*Design review*, findings C4 and Q2). The context memories' pins are
driven from flops without reset, the core reset asserts just after a clock
edge, and a flop beside the synchronizer holds the memories' enables low at
the next edge. A write in progress is therefore complete, and no other write
follows it. ``CTX_ADDR`` and the register file's read data have no reset. A
context
access that a core reset catches before its acknowledge is performed again
after the reset on the word that it was issued for, and a read caught after
the core has performed it returns its data. No other context word changes,
so software needs no workaround. ``CTX_ADDR`` is unknown after power-up, so
software writes it before the first ``CTX_DATA`` access. The store needs to
be rewritten only after MBIST or a scan test.

Release 1.1 differs here from releases 1.2 and 1.3, which behave alike:

.. list-table::
   :header-rows: 1

   * - case
     - release 1.1 (``itc_top`` of b6fc24a)
     - releases 1.2 (ECO 1) and 1.3 (RTL)
   * - ``CTX_DATA`` write caught by a core reset before its acknowledge
     - may land in word 0 of lane 0 as well as, or instead of, the intended
       word (finding C5)
     - lands in the intended word only
   * - read caught by a core reset before its acknowledge
     - may return zero (finding C6)
     - returns the register or context word
   * - ``CTX_ADDR`` after a core reset
     - zero
     - the value last written
   * - ``CTX_ADDR`` after power-up
     - zero once ``rst_n`` has been asserted
     - unknown until written
   * - software after a core reset during context writes
     - writes the intended word and word 0 of lane 0 again
     - nothing

From release 1.6 the design differs from release 1.5 and earlier at a
register-port reset, by ECO 2 at the top in release 1.6 and in the RTL from
release 1.7 on (design review, findings K2 and K3):

.. list-table::
   :header-rows: 1

   * - case
     - release 1.5 and earlier
     - release 1.6 on
   * - ``CTX_DATA`` access that the lane still holds pending (waiting for a
       free context slot, not yet issued to the context memory) when the
       synchronized ``reg_rst_n`` reaches the core
     - performed once the lane has a free slot, after the reset, and not
       acknowledged
     - abandoned
   * - ``CTX_DATA`` access that the lane has already issued by then
     - performed and not acknowledged
     - performed and not acknowledged
   * - access that the core copies while ``reg_rst_n`` falls
     - can be torn, with some bits of address, data or direction cleared
       (a write to ``SKEW[5]`` can become ``MBIST_CTRL.START``)
     - always the whole access that the master issued, or none

A request held high across a register-port reset is performed again in
every release. The interface up to release 1.5 said otherwise (design
review, finding K1), and release 1.6 corrects it. A ``CTX_DATA`` write that
was not acknowledged before a register-port reset is written again.

The reset behaviour at the register port is given in full in *Crosstalk
canceller interface*, section *Resets*.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - ports
     - side
     - clock
     - external delay
     - at 5.88 ns
   * - ``eq_sample[319:0]``, ``eq_decision[31:0]``, ``eq_valid``
     - north
     - ``clk``
     - input 45% (2.9 ns)
     - 2.65 ns
   * - ``det_sample[319:0]``, ``det_sample_valid``
     - south
     - ``clk``
     - output 65% (4.2 ns)
     - 3.82 ns
   * - ``det_decision[31:0]``, ``det_decision_valid``
     - south
     - ``clk``
     - input 65% (4.2 ns)
     - 3.82 ns
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - west
     - ``reg_clk``
     - 50% (10 ns)
     - 10 ns
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - west
     - ``clk`` in ``func`` and ``mbist``, ``scan_clk`` in ``shift``
     - 40% (2.58 ns at ``clk``, 16 ns at ``scan_clk``)
     - 2.35 ns at ``clk``, 16 ns at ``scan_clk``

In ``shift`` every port is timed against ``scan_clk`` at 40%. The minimum
external delay is 0 at every port. In ``func`` and ``mbist`` the test ports
are static or idle, and ``scan_out`` is timed against ``clk`` rather than an
idle ``scan_clk``.

The south delays are large because the detector's add-compare-select uses
the sample and returns its decision within its own cycle. Our side of each
south path has about 2 ns, so the port flops sit at the groups' south edges
and the two valid flops next to their pins in the south strip.

Detector loop
~~~~~~~~~~~~~

The detector loop is two cycles long. The detector registers ``det_sample``
at the edge after its launch and returns the decision within the next cycle,
so the decision for a sample launched at edge ``L`` is captured at ``L + 2``,
together with ``det_decision_valid``. The decision must reach our pins at
most 4.2 ns after edge ``L + 1``, or 3.82 ns in the 170 MHz grade.

With ``ERROR_SOURCE`` at 0, a symbol whose ``det_decision_valid`` is low is
not used for adaptation and sets ``DECISION_MISSING`` for its group. A
``det_decision_valid`` in a cycle without a symbol in flight is ignored.

Latency and valid
~~~~~~~~~~~~~~~~~

Under continuous valid a cleaned sample leaves 134 cycles after its sample
entered (128 symbols of delay and six pipeline cycles), against the limit of
136, at both grades. Release 1.4 adds no cycle on the sample path. A gap in
``eq_valid`` stalls the whole datapath and no symbol is lost.
``det_sample_valid`` follows ``eq_valid`` six cycles later, and
``det_sample`` then carries the symbol that entered 128 symbols earlier.
``det_sample_valid`` stays low until 128 symbols have entered after a core
reset.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks running
     - domain resets from
     - timed as
   * - functional
     - 0
     - 0
     - ``clk``, ``reg_clk``
     - synchronizers
     - ``func``
   * - MBIST
     - 0
     - 0
     - ``clk``, ``reg_clk``
     - synchronizers
     - ``mbist``
   * - scan shift
     - 1
     - 1
     - ``scan_clk``
     - reset pins, held high
     - ``shift``
   * - scan capture
     - 1
     - 0
     - ``scan_clk``
     - reset pins, held high
     - no mode of its own

The functional mode is entered from reset, and MBIST from the functional
mode by a register write. A core reset is the only way out of MBIST. The
scan modes are selected by the two test pins. The register map that the
steps below use is in *Crosstalk canceller interface*, section *Registers*.

Bring-up
~~~~~~~~

Normal start after power-up:

#. Hold ``test_mode`` and ``scan_en`` at 0. Start ``clk`` and ``reg_clk``,
   assert ``rst_n`` and ``reg_rst_n``, and release them, with ``eq_valid``
   held low.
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
next block boundary (4,096 symbols at continuous valid, about 26 us at
155 MHz and 24 us at 170 MHz). Fields written in one burst can take effect
one block apart when the burst straddles a boundary.

At a change of tape direction, ``CTRL.DIRECTION`` is written. The next
canceller block reloads the new direction's set, the block after it is
skipped, and stepping resumes in the block after that. Coefficients stepped
from one block are in use from symbol 3,072 of the next.

``STATUS`` holds the sticky ``WINDOW_MISS`` (bits 3:0, one per group) and
``DECISION_MISSING`` (bits 7:4). ``WINDOW_MISS`` is never expected to be
set. A write of 1 to bit 31 clears both.

MBIST
~~~~~

MBIST runs March C- on all 24 macros at once through their BIST ports, on
``clk``, with ``test_mode`` and ``scan_en`` at 0:

#. Write 1 to ``MBIST_CTRL.START``. The controller stops traffic (the
   internal valid and ``det_sample_valid`` stay low until a core reset) and
   sets ``MBIST_CTRL.RUNNING``. With ``ERROR_SOURCE`` 0 the symbols then in
   the pipeline, whose samples are not launched, can set
   ``DECISION_MISSING``.
#. Poll ``MBIST_CTRL.DONE`` (also ``MBIST_STATUS`` bit 31). The test takes
   2,570 cycles (17 us at 155 MHz, 15 us at 170 MHz), against the limit of
   8,000, and ``MBIST_CYCLES`` gives the count of the last run.
#. Read the fail bits in ``MBIST_STATUS`` (bits 23:0, one per macro, 1 for a
   fail) and ``MBIST_CYCLES`` before the next core reset, which clears them.
#. Assert and release ``rst_n``, then rewrite the context store with
   ``eq_valid`` low, as in bring-up, because the test overwrites every macro.

``rst_n`` may also fall while the test runs. The controller then leaves
MBIST as the test's end does, before the core reset asserts: operations stop
at the first core edge after the synchronizer sees the pin low, ``BIST_EN``
falls two cycles later, and the functional enables return when the core
reset asserts, two cycles after that. No macro sees an access next to a
change of ``BIST_EN``.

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

A macro passes when its bit reads 0 with ``DONE`` set. From release 1.4 a
group macro's fail bit is set one cycle later than before, because each
macro's compare is registered beside it. The bits are still final two
cycles before ``DONE`` rises, so software sees no change. From ``START``
until the next core reset, a ``CTX_DATA`` write is ignored and a read
returns zero. Both are acknowledged. A second ``START`` while the test
runs, or after it is done and before a core reset, is ignored.

Scan
~~~~

With ``test_mode`` at 1, the clock muxes select ``scan_clk`` into the core
and register clock roots, and the reset muxes let ``rst_n`` and
``reg_rst_n`` drive the domain resets directly, bypassing the synchronizers.
Both reset pins must therefore be held high during shift and capture.
``scan_en`` selects the shift path of every scan flop and opens every clock
gate.

To enter scan test, stop ``clk`` and ``reg_clk``, set ``test_mode`` to 1 and
start ``scan_clk``. Shift with ``scan_en`` at 1 and capture with it at 0.
To leave, stop ``scan_clk``, set ``test_mode`` to 0, and start the
functional clocks with both resets asserted. The clock and reset muxes are
plain mux cells, so ``test_mode`` must change only while the clocks it
selects between are stopped. The macros' enables are not blocked in test
mode, so the context store is rewritten after a scan test, as after MBIST.

Shift runs at 25 MHz on 32 chains. Chain ``7g + c`` (``scan_in[7g+c]`` to
``scan_out[7g+c]``) is chain ``c`` of ``u_group<g>``, and chains 28 to 31
belong to the top. The seven chains of a group are within 2% of each other
and the same in every instance, and no top chain is longer than a group
chain. Chain 28 passes from one clock tree to the other through a lockup
latch (run record *Run 17 and 18: first whole sign-off of both levels*).

Floorplan and keep-outs
-----------------------

The outline follows from the four groups, the channels between them, the
band and the south strip:

.. list-table::
   :header-rows: 1

   * - item
     - size (um)
     - made of
   * - group
     - 1,085.28 x 1,731.24
     - 2,261 sites by 458 rows
   * - channel between groups
     - 29.76
     - 62 sites
   * - side margin, east and west
     - 10.08
     - 21 sites
   * - south strip
     - 18.90
     - 5 rows
   * - band along the north edge
     - 283.50
     - 75 rows
   * - die width
     - 4,450.56
     - 2 x 10.08 + 4 x 1,085.28 + 3 x 29.76
   * - die height
     - 2,033.64
     - 18.90 + 1,731.24 + 283.50

The die is 4,450.56 x 2,033.64 um (2.19:1, 9.05 mm2). The groups stand in
one orientation (R0) with their south edges on the strip at y = 18.90 um.
Their pitch is 1,115.04 um (group width plus one channel), so their lower
left corners lie at x = 10.08, 1,125.12, 2,240.16 and 3,355.20 um. The band
starts at y = 1,750.14 um. Its height is set by routing, because the groups
are closed to the signal layers and the band carries every route along the
die. A band of 170 um overflowed in global routing (run record *Run 05: top
level on a stand-in group abstract*), so the band is at least 280 um, which
rounds up to 75 rows.

Inside the block:

* The channels and the east and west margins beside the groups take no
  cells, from the strip up to the band. They carry only the routes between
  the band and the south strip.
* Each group holds its five macros in a stack at its west edge. Its north
  pins lie east of the stack, except the two west edge-track pins, which
  keep the group's north-west corner.
* Each context memory sits flush with the north edge above its group's macro
  stack, west of the group's north pins (20 um clear of the first sample
  pin), with its pins facing south. A 5 um halo around it takes no cells.
  The sample and decision buses thus run straight down from the north ports
  to the group.
* The register port with its clock mux and reset synchronizer is held in a
  region 240 um wide at the west end of the band. The core clock mux and
  reset synchronizer are held in a region 120 um wide at the middle of the
  band (x = 2,225.28 um, the centre of the middle channel), under ``clk``
  and ``rst_n``.
* The south strip holds the port buffers and the two valid flops.

Signals route on Metal1 to Metal5 and the supply grid takes TopMetal1 and
TopMetal2, so the block leaves no layer free and no chip wiring can cross
it.

Power
-----

The block has one supply and one ground for the cells and the SRAM macros,
at 1.2 V nominal. The block's supply pins are the top's TopMetal2 straps,
8 um wide at a 50 um pitch, which run east to west across the whole die and
reach both side edges. A narrower pair of TopMetal2 straps (4 um) runs over
the south strip. Below them the top has TopMetal1 straps 4 um wide at a
60 um pitch outside the groups, joined to the Metal1 rails. Over the
context memories Metal5 straps at a 12 um pitch pick up the memories' Metal4
supply pins.

Each group's grid has Metal1 rails and TopMetal1 straps 4 um wide at a
120 um pitch, which are its supply pins, with Metal5 straps at a 12 um pitch
over its SRAMs only. The top's TopMetal2 straps land on the groups'
TopMetal1 pins through vias where they cross. The group's TopMetal1 pitch is
twice the 60 um of the first floorplan, because the via stacks under each
strap close Metal2 to Metal5 and took vertical tracks that global routing
lacked beside the macro stack.

Static IR drop is limited to 2.5% per rail in ``func`` and in ``mbist``.
Because the drops of the two levels add, the limit is shared as 1.5% in each
group and 1.0% in the top, and each level's sign-off holds its own share.
The budget covers the block from its supply pins inward, and the drop of the
chip's grid comes on top of it. The activity for the functional figure comes
from the sustained workload run of the testbench, and MBIST runs every macro
at once.

Pin order
---------

* North: ``eq_sample`` and ``eq_decision`` in track order from west to east,
  each track's bits together (``eq_sample[10t+9:10t]`` and
  ``eq_decision[t]``). Every pin lies straight above its pin on the group,
  on the same layer (Metal2 and Metal4 alternately), so each group's 88
  sample and decision bits lie above the part of the group east of its macro
  stack. ``rst_n``, ``clk`` and ``eq_valid`` are at the north centre, over
  the middle channel.
* South: ``det_sample[10t+9:10t]`` and ``det_decision[t]`` in track order from
  west to east, each track's 11 pins straight below its pins on the group,
  6.72 um apart and centred in its track slice. ``det_sample_valid`` and
  ``det_decision_valid`` are at the south centre.
* West: the register port and the test pins, centred on the band and
  0.84 um apart, alternately on Metal3 and Metal5. From north to south they
  are ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_write``, ``reg_ack``,
  ``reg_addr[9:0]``, ``reg_wdata[31:0]``, ``reg_rdata[31:0]``,
  ``test_mode``, ``scan_clk`` and ``scan_en``, and then the pairs
  ``scan_in[c]``, ``scan_out[c]`` from chain 31 down to chain 0. Each bus
  runs from its top bit down.

Every pin's side, layer, place in the order and position along its edge are
given in *Pin order of itc_top*, and those of the group in *Pin order of
itc_group*. Both are generated from the routed layouts, and the floorplan
check can hold a layout to them.

Hand-off budgets of the group partition
---------------------------------------

The group partition is signed off alone, with external delays at its own
pins. At a pin that faces a top-level port, the group's external delay is
the specification's budget at the top's port plus the share of the cycle
that the top takes between its port and the group's pin. At a pin that
faces a register in the band, the cycle is split evenly between the levels.
The budgets count from the mean clock arrival at the group's registers, and
the minimum external delay is 0 at every pin.

.. list-table::
   :header-rows: 1

   * - port group
     - direction
     - specification's budget at the top's port (external delay, % of the period)
     - group's external delay at its pin
     - top's share between port and pin
     - at 5.88 ns: group's delay, top's share
   * - ``eq_sample``, ``eq_decision``
     - input
     - 45%
     - 55%
     - 10% (0.645 ns) across the band
     - 3.234 ns, 0.588 ns
   * - ``det_decision``
     - input
     - 65%
     - 75%
     - 10% (0.645 ns) through the south strip
     - 4.410 ns, 0.588 ns
   * - ``det_sample``
     - output
     - 65%
     - 75%
     - 10% (0.645 ns) through the south strip
     - 4.410 ns, 0.588 ns
   * - ``scan_en``, ``scan_in`` in ``func`` and ``mbist``
     - input
     - 40% (tester)
     - 68%
     - 28% (1.806 ns) across the band to the west edge
     - 4.158 ns (70.7%), 1.806 ns (30.7%)
   * - ``scan_out`` in ``func`` and ``mbist``
     - output
     - 40% (tester)
     - 70%
     - 30% (1.935 ns) across the band to the west edge
     - 4.287 ns (72.9%), 1.935 ns (32.9%)
   * - the ports above in ``shift`` (``scan_clk``, 40 ns)
     - both
     - 40%
     - 45%
     - 5% (2.0 ns)
     - as at 155 MHz
   * - other ports in ``shift``
     - both
     - none (inside the block)
     - 40%
     - 60%
     - as at 155 MHz
   * - band inputs and outputs (top registers in the band)
     - both
     - none (inside the block)
     - 50%
     - the other 50% in the top
     - 2.94 ns, 2.94 ns; the top's outputs into the groups held to 2.73 ns
   * - ``rst_n`` (from the top's reset synchronizer)
     - input
     - none
     - 25%
     - 25%
     - 1.47 ns, 1.47 ns

The band inputs are ``sym_valid``, ``sym_index``, ``cfg_*``, ``upd_coef_*``,
``upd_status_clear``, ``edge_west_in``, ``edge_east_in``, the ``bist_*``
commands and ``det_decision_valid``, which the top registers in the south
strip and hands on one cycle later. The band outputs are ``upd_acc_*``,
``upd_status``, ``edge_west_out``, ``edge_east_out`` and ``bist_fail``.

The budgets at the ports are one table, ``constraints/itc_port_budgets.tcl``,
which ``constraints/itc_group_common.sdc`` applies in every mode of the group
and the top's constraints (``constraints/itc_top_func.sdc``,
``constraints/itc_top_mbist.sdc``, ``constraints/itc_top_shift.sdc``) at its
own ports. The grade's constraints (``constraints/LEVEL_170_MODE.sdc``)
read the same table at 5.88 ns. The port limits in the group's sign-off
configurations (``signoff/itc_group.toml`` and
``signoff/itc_group_170.toml``) hold sign-off to the same figures.
``make views`` writes the budgets of both grades, in per cent and in
nanoseconds, as ``build/views/port_budgets.txt``.

The scan shares are wire delays across the band and do not scale with the
period, so they stay 1.806 ns in and 1.935 ns out at both grades. The
group's scan pins therefore take 70.7% and 72.9% of the cycle at 5.88 ns,
against 68% and 70% at 6.45 ns. The band pins keep half the cycle at both
grades, but at 5.88 ns the top's flow holds its paths into the groups' band
pins to 2.73 ns, half the cycle less the 0.21 ns by which the groups'
registers run ahead of the top's at the slow corner.

The scan shares come from the scan wires' measured delays (1.644 ns in and
1.759 ns out on release 1.0's layout) with a margin, since the scan ports are
static in ``func`` and ``mbist``. ``make port-delays`` measures the top's
delay between each port and the group pin behind it on sign-off's extraction
of the final layout, at the slow corner. A group pin that is clocked early
adds its residual against the mean (see Clocks) to its inputs, and one
clocked late to its outputs. The check fails when a port group is over its
share. It runs at each grade (``make port-delays-155`` and
``make port-delays-170``). On the layout of release 1.1 (run 48) it gave,
in ns:

.. list-table::
   :header-rows: 1

   * - port group
     - top's share
     - worst port, with the clock residual
     - its delay
     - of which hold delay cells
   * - ``eq_*``
     - 0.645
     - 0.489
     - 0.280
     - none
   * - ``det_decision``
     - 0.645
     - 0.333
     - 0.220
     - 0.111
   * - ``det_sample``
     - 0.645
     - 0.523
     - 0.523
     - 0.354
   * - ``scan_in``
     - 1.806
     - 1.728
     - 1.647
     - none
   * - ``scan_out``
     - 1.935
     - 1.723
     - 1.723
     - none

In ``shift`` the same delays stand against 2.0 ns. From release 1.7 the
top's resize stage gives every buffer and inverter between a scan port and
its group pin the strongest drive of its kind, on sign-off's extraction. On
release 1.7's layout (run 91) ``scan_in`` reads 1.560 ns with the clock
(``scan_in[24]`` into ``u_group3/scan_in[3]``, 0.166 ns of it the group
clock pin's residual) and ``scan_out`` 1.206 ns, at both grades. To keep the core reset
within its share, the last stage of the top's core reset synchronizer takes
its clock from a net higher up the tree than its leaf, and the removal checks
at the top's core flops lose as much.

Hand-off views
--------------

``make views`` builds every view of the group and of the top from a clean
checkout into ``build/views/itc_group`` and ``build/views/itc_top``. The
views of releases 1.0 to 1.3 come from ``make views`` at their tags.
Nothing in them is committed but the constraints that the SDC views are
written from. The
corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V,
-40 C).

.. list-table::
   :header-rows: 1

   * - view
     - files
     - content
   * - database
     - ``LEVEL.odb``, ``LEVEL.def``
     - the final layout: each level after its repair round on sign-off's
       extraction (``itc_group`` at finish up to release 1.3)
   * - GDS
     - ``LEVEL.gds``
     - ``itc_top`` merged with the four groups and the SRAM macros, and
       ``itc_group`` with its macros
   * - LEF
     - ``LEVEL.lef``
     - abstract with outline, pins and routing blockages
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - timing model of each corner on sign-off's extraction of the final
       layout, written with that corner alone and the clock ports ideally
       driven, and the top's reads the group's model of the same corner
   * - netlist
     - ``LEVEL.v``, ``LEVEL_pg.v``
     - gate-level Verilog of the final layout with the scan chains stitched,
       without and with supply pins, and the top's holds the groups as
       instances
   * - SPEF
     - ``LEVEL_slow_1p08V_125C.spef`` and so on
     - sign-off's extraction of the final layout, one file a corner
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_mbist.sdc``, ``LEVEL_shift.sdc``, and
       ``LEVEL_170_func.sdc`` and so on for the 170 MHz grade
     - each mode's constraints at each grade as read on the final layout with
       sign-off's parasitics, so that the port budgets name their reference
       pins
   * - spare table
     - ``LEVEL_spares.txt``
     - every spare cell of the final layout with its cell, lower-left corner,
       orientation and the net on each input, and whether it is free or used,
       with the net and pins that a used cell drives
   * - port budgets
     - ``port_budgets.txt``
     - the top's and the group's budget of each port group, in per cent and
       in nanoseconds, at 6.45 and 5.88 ns

Both levels' Liberty views are written on sign-off's own extraction of the
final layout (each level's repair round from release 1.4, the group's finish
stage before), not on the router's. The group's clock latency files
(``itc_group_CORNER.latency``) are
written in the same run as its Liberty views and stay in the group's build
folder, where the top's clock stage reads them. They are not among the
hand-off views.

Release 1.3 replaces release 1.2 in place. These stay as in release 1.2:
the outline of both levels, the macro placement, the pins and the pin order
(``doc/pin_order_*.rst``), the SDC of every mode, the port budgets, and the
group's abstract, whose footprint, pins and blockages ``make lef-compare``
holds against a table of release 1.2's. The Liberty views keep their pins
and arcs. The netlists, the parasitics, the GDS and the Liberty values are
issued again, since the canceller's pipeline, new clock gates and the
layout changed. The scan chains are stitched anew, so scan patterns are
generated again. Integration must run LVS on the new GDS and flat timing on
the new netlists and parasitics again.

Release 1.4 replaces release 1.3 in the same way, and adds the 170 MHz
grade. The outline of both levels, the pins and the pin order stay. A group
pin or macro moves only where a report shows that it must: ``make
lef-compare`` holds the group's abstract and macro placement against a table
of release 1.3's, and a move passes only when it is listed with its reason
in ``doc/abstract_moves_itc_group.txt``, which lists none. The SDC views of
both grades are issued, and those at 155 MHz carry release 1.3's budgets.
The netlists, parasitics, GDS and Liberty values are issued again, since the
group's pipeline, clock gates and clock tree and the top's clock tree
changed, and the scan chains are stitched anew. Integration must run LVS,
scan pattern generation and flat timing again, at the grade that the chip
uses.

Release 1.5 replaces release 1.4 in the same way, and adds spare cells to
both levels. The outline of both levels, the pins, the pin order and the
group's abstract stay as in release 1.4: ``make lef-compare`` now holds them
against a table of release 1.4's. The netlists, parasitics, GDS and Liberty
values are issued again, since the spare modules and a new clock tree
changed every layout, and the netlists carry the spare cells. The scan
chains keep their lengths but are stitched anew, so integration must run
LVS, scan pattern generation and flat timing again.

Each timing view is compared with the netlist it was written from, at every
corner, for the clock-to-output delays and the setup times at the ports
(``build/views/accuracy``). The netlist is timed twice for the comparison,
on sign-off's extraction, from which the views are written, and on the
router's.

The ``mbist`` SDC holds the MBIST state by case analysis, and the ``shift``
SDC holds ``test_mode`` and ``scan_en`` at 1. The port budgets and the pin
order go with the views.

Both levels' routed netlists are proved equal to the RTL, the top's with
glitches and clock crossings left unchecked (run record *Run 13 to 16: top
level on the hardened group*). ``make flat-timing`` times both levels flat,
from the final netlists and sign-off's parasitics of each level, in
``func``, ``mbist`` and ``shift``. Its result is recorded in the run
records.

Spare cells
-----------

Each level holds spare modules for a metal-only ECO (group 48, top 51).
A module is one row of 19 cells, named ``spare_NN_CELL``: two each of
``inv_2``, ``buf_4``, ``nand2_1`` and ``nor2_1``, one each of ``a21oi_1``,
``o21ai_1``, ``mux2_1`` and ``xor2_1``, two ``sdfrbp_1`` scan flops, four
``tielo`` and one ``tiehi``. Each input is held by a tie of its own module
(nets ``spare_NN_low0`` to ``low3`` and ``spare_NN_high``), and each output is
open. The flops' clock, data, scan data and scan enable are tied low and
their resets high, and they are on no scan chain. No cell of the
surrounding logic is more than 180 um from a module, along x plus y.

An ECO that uses a spare:

1. Finds the nearest free spare of the cell it needs in the level's spare
   table (``build/views/LEVEL/LEVEL_spares.txt``), and marks it used in the
   ECO's own list, so that two ECOs do not take the same cell.
2. Disconnects each input that the change uses from its tie net, and
   connects the inputs and the output to the new nets. A tie net that loses
   its last load stays, with its tie cell. A spare flop that joins a chain is
   connected to ``SCD``, ``SCE`` (``scan_en``'s buffered net) and the clock
   of its neighbours, and its reset to the domain's reset net; the chain
   length in the scan test changes with it.
3. Keeps every other cell, the fill and the base layers unchanged, routes
   only the touched nets, and names the used spares under the ``except`` of
   its ``[frozen]`` table, since their connections change.

Spare cells and tie nets are dont_touch in the flow, so that a repair round
leaves them alone. An ECO that repairs timing must keep that setting on the
unused spares.

The spare table marks every cell ``free`` or ``used``, as read from the
layout's connections. A cell is used when an input has left its module's ties
or an output drives a net, and its last column then names that net and the
pins on it (``NET>PIN,PIN``). A tie cell is used when a pin outside its own
module is on its net, as the tie-highs that take the register port's reset
pins in ECO 2 are, and only those pins are listed. The table of a level that
an ECO made is written only when the layout uses exactly the cells that the
ECO's list names. With that list, the floorplan check fails a used spare that
the list leaves out, a listed cell that is not a spare or is still free, and a
listed flop on a chain. Used cells still count in their modules for the module
count and the distance rule, and every tie cell, a used one included, drives
at most 8 pins.

Known limitations
-----------------

The figures below come from the whole sign-off of both levels of release
1.3 in runs 66 and 68 (run record *Runs 56 to 69: release 1.3, power
recovery at the sustained workload*), which gave SIGNOFF PASS at both levels
and passed our flat timing, scan shift, four-state, floorplan, port delay,
abstract and activity checks. Release 1.4's figures at both grades come from
the layouts of release 1.4 (run 73, run record *Runs 70 to 74: release 1.4,
the 170 MHz speed grade*), which gave SIGNOFF PASS in all four
configurations and passed the same checks at both grades. Release 1.5's
figures come from run 78 (run record *Runs 75 to 79: release 1.5, spare
cells and the bench*).

* Each copy of the group counts in the top's power with the group's own
  sign-off run at the same grade, which each top configuration names. At
  155 MHz the top draws 355.95 mW (each group 86.90 mW), at 170 MHz
  389.78 mW (each group 95.16 mW).

* From release 1.4 the RTL builds only at ``TAPS`` 4 to 8, because the
  accumulator's write word is registered a cycle ahead of its write. The
  block is issued at 4 taps.

* The group's global route leaves 16 gcell edges over the reduced capacity
  beside its macro stack in release 1.5 (6 in release 1.4, 13 in release
  1.3), each with free tracks, beside the history's and the accumulator's
  east corners. Detailed routing ends with no violation. The attempts to
  close it are in runs 21 to 29 of the run record *Runs 21 to 42: the fixed
  outline and release 1.0* and in ``tb/pending``.
* The groups' registers run 0.08 to 0.21 ns ahead of the top's at the slow
  corner (see Clocks; 0.117 to 0.190 ns in release 1.4). Counted against the
  inputs' shares, it leaves ``scan_in`` 0.143 ns inside its 1.806 ns share
  in release 1.4 (0.078 ns in release 1.3), the least margin of any port
  group.
* In release 1.1 only, a ``CTX_DATA`` write caught by a core reset before
  its acknowledge may land in word 0 of lane 0, and a read so caught may
  return zero (design review, findings C5 and C6). ECO 1 fixes both for
  release 1.2, and the RTL from release 1.3 on.
* Up to release 1.5, a ``CTX_DATA`` write pending in a lane when a
  register-port reset reaches the core lands after the reset without an
  acknowledge, and a reset while the core copies an access can tear it
  (design review, findings K2 and K3). ECO 2 fixes both for release 1.6,
  and the RTL from release 1.7 on.
* Up to release 1.6, a core reset during MBIST changes ``BIST_EN`` next to a
  macro access, and a core reset close to a clock edge can write a wrong
  context word (design review, findings Q1 and Q2). Release 1.7 takes the
  core reset through the clock and fixes both in the RTL. Its core reset
  asserts at the eighth core edge after ``rst_n`` falls and is released at
  the ninth after it rises, where release 1.6 asserted it at once and
  released it at the second edge.
* At 5.88 ns the group's setup slack is +0.071 ns at sign-off, flat setup
  +0.058 ns, and the group's timing view gives a minimum period of
  5.822 ns. A change of the group's layout must close the view's period
  again at the grade (run 78). A metal-only ECO that uses spares must be
  timed flat again at the grade.
* The flow's extraction reads the top's long wires with less capacitance
  than sign-off's; the top scales its wire values to sign-off's, measured on
  its 2,000 largest nets, and the route stage then came within 0.02 ns of
  sign-off (run 38). A layout with other wire lengths may need the ratio
  measured again.
* In release 1.4 the group's mutants came to 25 of 30 on the top bench
  alone at 6.45 ns, one short of the release bar of 26, so ``signoff run
  --release`` failed ``itc_group`` on that bar alone (run 74). The bench of
  release 1.5 catches 26 at both grades. Survivors that no port shows are
  listed in the design review (findings L4 and P10) and in ``tb/pending``.
* The top's view has no clock arc to ``scan_out[28]`` or from
  ``reg_wdata[30]``, and neither has its netlist. Its register-port setup
  arcs are up to 0.013 ns tight, since the view leaves out the crossing
  exceptions between ``clk`` and ``reg_clk``, and its equalizer input arcs
  up to 0.009 ns at the slow corner. Every other arc agrees with the netlist
  on sign-off's extraction within 0.004 ns, and the group's within 0.003 ns
  (views of release 1.1, run 50). The ECO'd top's views of release 1.2 read
  the same against its netlist (run 55).
