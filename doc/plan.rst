Crosstalk canceller specification
=================================

The canceller removes inter-track crosstalk from the 32 tracks of a tape-drive
read channel. Each cycle it takes 32 equalized samples and tentative decisions
from the equalizer array (north), subtracts an estimate of the crosstalk of
each track's two neighbors, and sends 32 cleaned samples to the sequence
detectors (south). The detectors' decisions come back and are correlated with
the remaining error, and once per 4,096-symbol block the coefficients are
stepped. The clock is 155 MHz (6.45 ns) in IHP SG13G2. From release 1.4
the same layouts are also signed off at a faster grade of 170 MHz (5.88 ns).

The 32 tracks are split into four groups of eight. Each group is one hardened
partition, ``itc_group``, placed four times in ``itc_top`` as ``u_group0`` to
``u_group3``. The top holds the timebase, the four update lanes with their
context store, the edge-track exchange, the register port, the MBIST
controller and the test clock and reset muxes.

Every unit advances on valid symbols. A gap in ``eq_valid`` stalls the whole
datapath, and no symbol is lost.

Notation
--------

We number tracks ``t = 0 .. 31`` from west to east. Track ``t`` lies in group
``g = t / 8`` as local track ``k = t mod 8``. Pair ``p`` is the pair of tracks
``p`` and ``p + 1`` (``p = 0 .. 30``).

Symbols are numbered ``n = 0, 1, 2 ...`` in the order of the valid cycles of
``eq_valid`` since the end of the core reset. The symbol index is
``i(n) = n mod 4096``, the block is ``B(n) = n / 4096``, the frame is
``(n mod 4096) / 256`` and the slot is ``n mod 256``.

For symbol ``n`` of track ``t``:

* ``x[t][n]`` is the 10-bit two's complement sample on ``eq_sample``.
* ``u[t][n]`` is the tentative decision on ``eq_decision``, and
  ``a[t][n] = 2 u[t][n] - 1`` is its sign (+1 or -1).
* ``y[t][n]`` is the cleaned sample on ``det_sample``.
* ``v[t][n]`` is the detector's decision for ``y[t][n]`` on ``det_decision``.

``sat_w(z)`` clamps ``z`` to the range of a ``w``-bit two's complement number.
``>>>`` is an arithmetic right shift (rounding toward minus infinity).

Sizing parameter
----------------

``TAPS`` is the number of taps per neighbor, between 4 and 14. It is a
localparam of the package ``itc_pkg``, so that no instance overrides a
parameter. The plan started at 12 and set it after the first synthesis to
the value whose group cell count comes nearest 28,000. That value is 4 (see
Sizing below).
``W = 8 TAPS`` is the number of accumulator words per bank. The function
below is given for the whole range, but from release 1.4 the RTL builds only
at 4 to 8 taps, because the accumulator's write word is formed a cycle
early (see Accumulator schedule).

Function
--------

Alignment and delay
~~~~~~~~~~~~~~~~~~~

The cleaned sample ``y[t][n]`` leaves the canceller when input symbol
``n + 128`` is taken. The sample path therefore delays by exactly 128 valid
symbols, and symbol ``n`` of the canceller is symbol ``n`` of the input.

The neighbors' tentative decisions are read at a programmed skew ``s[p]``
per pair, a signed value from -80 to +80 symbols. With ``h = TAPS / 2``:

* right-neighbor lag ``j`` of track ``t``: ``R[t][j][n] = a[t+1][n + s[t] + h - j]``
* left-neighbor lag ``j`` of track ``t``: ``L[t][j][n] = a[t-1][n - s[t-1] + h - 1 - j]``

for ``j = 0 .. TAPS-1``. Right lag ``j`` of track ``t`` and left lag
``TAPS-1-j`` of track ``t+1`` see the same symbol distance with opposite
sign, so they form a reciprocal pair. The newest decision read is
``n + 80 + h`` (at skew +80), which has been on the input for
``128 - 80 - h`` symbols when symbol ``n`` is cancelled: 41 symbols at 14
taps.

Windows
~~~~~~~

Each track has a left and a right window. A window is *filled* for symbol
``n`` when at least 128 canceller symbols have passed since its start, and
it starts at the end of the core reset and again at each block boundary at
which the skew of its pair takes a new value. So, with ``n0`` the first
symbol of that block (or 0), the window is filled for ``n >= n0 + 128``. A
window that is not filled contributes nothing to the canceller and nothing
to the correlator. The right window of track 31 and the left window of
track 0 have no neighbor; their coefficients are held at zero.

A window whose decision word was not fetched in time sets the sticky status
bit ``WINDOW_MISS`` of its group. With the schedule below this never
happens, and the testbench checks that it stays clear.

Canceller
~~~~~~~~~

With the active coefficients ``cR[t][j]`` and ``cL[t][j]`` (12-bit two's
complement) and the window flags ``fR`` and ``fL`` (1 when filled)::

    X[t][n] = sum over j of ( fR * cR[t][j] * R[t][j][n] + fL * cL[t][j] * L[t][j][n] )
    y[t][n] = sat10( x[t][n] - ((X[t][n] + 32) >>> 6) )

The coefficients therefore carry six fractional bits in units of the sample
LSB (one step of ``cR`` is 1/64 of a sample LSB, and the largest coefficient
is just under 32 LSB).

Error and correlator
~~~~~~~~~~~~~~~~~~~~

The decision sign for the error is ``d[t][n] = 2 v[t][n] - 1`` when
``ERROR_SOURCE`` is 0 (detector decisions), and ``a[t][n]`` when it is 1
(own tentative decision, for adaptation before the detectors lock). With the
three target taps ``T0``, ``T1``, ``T2`` (10-bit two's complement)::

    e[t][n] = sat8( y[t][n] - (T0 d[t][n] + T1 d[t][n-1] + T2 d[t][n-2]) )

``d[t][n-1]`` and ``d[t][n-2]`` are those of the previous two canceller
symbols. Before the first symbol after reset they read as -1. A symbol whose
``det_decision_valid`` is low, with ``ERROR_SOURCE`` 0, is not accumulated,
enters the decision history as -1, and sets the sticky status bit
``DECISION_MISSING`` of its group.

For every accumulated symbol and every filled window the correlator adds the
error, signed by the window's decision, into a partial sum::

    PR[t][j] += R[t][j][n] * e[t][n]      (when the right window is filled)
    PL[t][j] += L[t][j][n] * e[t][n]      (when the left window is filled)

Partial sums are 17 bits wide. They never overflow, because each one is
emptied at least once every 256 symbols.

Accumulators and rotation
~~~~~~~~~~~~~~~~~~~~~~~~~

Each group holds its accumulators in one single-port 256x48 macro. Word
``w = k TAPS + j`` (``k = 0 .. 7``, ``j = 0 .. TAPS-1``) holds two 24-bit
two's complement accumulators:

* bits 23:0, ``lo``: right lag ``j`` of local track ``k``;
* bits 47:24, ``hi``: left lag ``TAPS-1-j`` of local track ``k+1``, where
  local track 8 means the group's own track 0.

For ``k < 7`` the two halves are a reciprocal pair. For ``k = 7`` the
partner of ``lo`` is the ``hi`` half of word ``(7, j)`` in the group to the
east, and the partner of ``hi`` is the ``lo`` half of word ``(7, j)`` in the
group to the west. The macro address is ``{bank, w}`` with ``bank = B mod 2``
in bit 7.

The rotation is a fixed schedule of macro operations over the 256 slots of a
frame. It is the same in every frame and in every group. With
``P = ceil(16 / (16 - TAPS))``:

1. Slot ``s`` is a periodic free slot when ``s mod P = P - 1``.
2. The other slots are numbered ``u = 0, 1, 2 ...`` in order. Slot ``u`` is
   an operation slot when ``u < 2 W``, and a free slot otherwise.
3. Operation slot ``u`` with ``q = u mod 4`` and ``m = u / 4`` reads word
   ``2m`` (q = 0), reads word ``2m+1`` (q = 1), writes word ``2m`` (q = 2)
   or writes word ``2m+1`` (q = 3).

At 12 taps ``P = 4``, the rotation takes 192 slots and slots 3, 7, 11 ...
are free. At 14 taps ``P = 8``, it takes 224 slots and slots 7, 15, 23 ... are
free.

The operation of slot ``n mod 256`` belongs to symbol ``n``. Its effect on
the two accumulators of a word, defined at symbol level:

* The read of word ``w`` at symbol ``n`` takes the partial sums of that word,
  including the contribution of symbol ``n``, into a holding register, and
  clears them. The contribution of symbol ``n + 1`` goes into the cleared
  sums.
* The write of word ``w`` at a later symbol of the same frame stores
  ``sat24(base + held)`` for each half, where ``base`` is the word read at
  the read operation, or 0 in frame 0. The first visit of each word in a
  block thus clears the bank left from two blocks before, and the random
  contents after power-up.

Each accumulator of block ``B`` therefore covers exactly 4,096 symbols, from
the symbol after its slot in frame 15 of block ``B-1`` to its slot in frame
15 of block ``B``.

Readout
~~~~~~~

During block ``B+1`` the closed bank ``B mod 2`` is read out to the top,
word ``w = 0, 1 ... W-1`` in order. A free slot carries a readout read when
words remain and no readout read of this block took place in the ``2P - 1``
slots before it. Words therefore reach a lane at least ``2P`` symbols (and
cycles) apart at every tap count, also where the free slots at the end of a
frame are consecutive (9, 10, 11 and 13 taps). At 12 and 14 taps, where the
free slots lie exactly ``P`` apart, this is every second free slot. At 12 taps it takes 32 words a frame and ends in
frame 2. At 14 taps it takes 16 a frame and ends in frame 6, about 1,800
symbols into the block.

Each word goes to the top on ``upd_acc_*`` with its pair ``k``, its lag
``j`` and both halves.

Coefficients
~~~~~~~~~~~~

Each group holds an active and a shadow set of ``2 x 8 x TAPS`` coefficients.
The update port ``upd_coef_*`` writes one shadow word at a time: pair ``k``,
lag ``j``, a 24-bit word laid out as the accumulator word (``lo`` in bits
11:0, ``hi`` in bits 23:12) and two half enables. At symbol 3,072 of every
block the whole shadow becomes active: symbols with ``i(n) >= 3072`` of block
``B`` use the shadow as it stood after the last update of block ``B``. After
reset both sets are zero.

Update engine
~~~~~~~~~~~~~

Lane ``g`` sits above group ``g`` and takes its readout words. The lanes run
in lockstep, since every group reads out the same word in the same cycle.
Each lane has a single-port 256x32 context memory addressed
``{direction, k, j}`` (``j`` in bits 3:0, ``k`` in bits 6:4, direction in
bit 7). Context word ``(dir, k, j)`` of lane ``g`` holds the reciprocal
pair that lane ``g`` computes: bits 11:0 ``cR``, right lag ``j`` of track
``8g+k``, and bits 23:12 ``cL``, left lag ``TAPS-1-j`` of track ``8g+k+1``.
Bits 31:24 are written as zero.

At the start of each canceller block the lanes choose one of three actions
for that block's readout:

* **reload** after a core reset, and when the active direction differs from
  the last one loaded: the lane reads the context pair of the new direction
  and writes it to the shadows unchanged. The readout words are discarded.
* **skip** in the block after a reload: the readout words are discarded,
  because their bank was accumulated partly with the old set. Stepping
  resumes with the first bank accumulated entirely with the loaded set.
* **step** otherwise, when ``ADAPT`` is 1 (with ``ADAPT`` 0 nothing is
  written).

A reload takes precedence over a skip.

A step of pair ``(k, j)`` in lane ``g`` takes ``gR``, the ``lo`` half of its
own word, and ``gL``, the ``hi`` half of the same word for ``k < 7`` or the
``hi`` half of word ``(7, j)`` of lane ``g+1`` for ``k = 7``. With the
register fields ``COUPLE`` (0 to 7) and ``STEP`` (0 to 31)::

    if COUPLE = 0:  hR = gR ;  hL = gL
    else:           hR = gR + ((gL - gR) >>> COUPLE) ;  hL = gL + ((gR - gL) >>> COUPLE)
    cR' = sat12( cR + (hR >>> STEP) )
    cL' = sat12( cL + (hL >>> STEP) )

The lane writes ``{cL', cR'}`` back to its context word and to the shadows.
For ``k < 7`` both halves go to group ``g`` word ``(k, j)``. For ``k = 7``
the ``lo`` half goes to group ``g`` and the ``hi`` half to group ``g+1``; the
top merges lane ``g``'s ``lo`` and lane ``g-1``'s ``hi`` into one write of
word ``(7, j)`` with both half enables. The pair of lane 3 at ``k = 7``
(tracks 31 and 32) and the ``hi`` half of group 0's word ``(7, j)`` (track 0
left) are written as zero, in steps and reloads alike.

Update latency
~~~~~~~~~~~~~~

The coefficients stepped from the bank of block ``B`` are in use from symbol
3,072 of block ``B+1``, 3,073 symbols after block ``B`` ends, within the
4,096 that the requirements allow, and after the last readout word at 14
taps.

Configuration timing
~~~~~~~~~~~~~~~~~~~~

The register fields ``SKEW``, ``TARGET``, ``ERROR_SOURCE``, ``STEP``,
``COUPLE``, ``ADAPT`` and ``DIRECTION`` are written into staging registers.
The staged values become active when the input reaches the next block
boundary (symbol index 0), and are used by the canceller, correlator and
lanes. A staged write counts from canceller block ``B+1``, where ``B`` is
the input's block in the core cycle that performs the write. That cycle lies
between the rise of ``reg_req`` and the rise of ``reg_ack``, so a write whose
access spans the capture of symbol index 0 can take effect in either block.

MBIST
~~~~~

A write of 1 to ``MBIST_CTRL.START`` runs March C- on all 24 macros at once,
through their BIST ports. The controller:

1. forces the internal symbol valid, ``det_sample_valid`` and every
   functional ``MEN`` low, and raises ``bist_mode`` to the groups;
2. waits two cycles, raises every ``BIST_EN``, and waits one more cycle;
3. runs the six March C- elements (``up w0``; ``up r0 w1``; ``up r1 w0``;
   ``down r0 w1``; ``down r1 w0``; ``up r0``), one operation a cycle, all
   bits of a word equal to the element's data bit. Two-port macros write
   through port A and read through port B. Single-port macros use port A;
4. compares each read in the functional read-data flops, one cycle after
   the macro's read, against the expected word, and sets the macro's sticky
   fail bit on a mismatch. In the groups each macro's compare is registered
   beside the macro first, so a group macro's fail bit is set three cycles
   after its read, and a context memory's two;
5. drops every ``BIST_EN`` five cycles after issuing the last operation,
   waits two cycles and raises ``MBIST_STATUS.DONE``. The groups' fail bits
   take their last compare in the cycle in which the controller drops
   ``BIST_EN``, two cycles before ``DONE``.

The test takes ``10 x 256`` operations plus 10 cycles of sequencing,
2,570 cycles against the limit of 8,000. It overwrites every macro, so
a core reset and a rewrite of the context store are required before traffic
resumes.

Macro numbering for the fail bits: bit ``5g + m`` for group ``g``, with
``m`` = 0, 1, 2 for sample delay 0 to 2, 3 for the decision history and 4
for the accumulators; bits 20 to 23 for the context memories of lanes 0 to 3.

Implementation
--------------

Pipeline of the group
~~~~~~~~~~~~~~~~~~~~~

Edge ``E`` is the clock edge at which the port flops capture a symbol.

.. list-table::
   :header-rows: 1

   * - edge
     - step
   * - E
     - ``eq_sample`` and ``eq_decision`` captured in the north port flops, every cycle
   * - E+1
     - ``sym_valid`` and ``sym_index`` registered in the group; sample delay
       write at the pointer plus the previous symbol's valid; read of the word
       written 128 valid symbols earlier
   * - E+2
     - read data registered (all 32 bits of each macro)
   * - E+3
     - canceller stage 1: the tree's inputs registered (the delayed sample, the
       window bits and the fill flags, 20 bits a track)
   * - E+4
     - canceller stage 2: the coefficient terms, the whole carry-save tree, the
       carry-propagate add, rounding and subtraction, registered unsaturated
       in 12 bits a track (bits 17:6 of the sum)
   * - E+5
     - the difference saturated to 10 bits into the south output flop
       (``det_sample`` launched)
   * - E+7
     - detector decision captured in the group's port flop (the detector
       registers the sample at E+6 and returns its decision within the next
       cycle)
   * - E+8
     - decision delayed one cycle to meet ``det_decision_valid`` from the top;
       error formed and added into the partial sums
   * - E+9 on
     - rotation operations and readout (see Accumulator schedule)

The tree sums ``64 x + 31 - X`` directly, so that bits 17:6 of the sum
plus its carry give ``x - ((X + 32) >>> 6)`` before saturation. The +1 of
each subtracted term goes into a free low bit of a carry vector. From release
1.4 the clamp to 10 bits sits between stage 2's register and the south output
flop, where there was only a wire before. No cycle is added, and
``det_sample`` carries the same value in every cycle as in release 1.3.

The swap of the coefficient sets is issued in the cycle in which symbol 3,071
sits in the read-data flops. The coefficient block makes the new set active
one cycle later, as symbol 3,071 moves from the canceller's first stage to
its second, so symbol 3,072 is the first to use the new set. Shadow writes reach the
shadow one cycle later too, so writes and the swap keep their order exactly
as before release 1.3.
Skews, target and error source are taken into the group's own registers with
the canceller symbol of index 4,095 (and in every cycle before the first
canceller symbol after reset).

Here ``E`` is the capture edge of input symbol ``n + 128``, the symbol whose
arrival pushes symbol ``n`` out of the delay. Under continuous valid the
cleaned sample of symbol ``n`` is on ``det_sample`` after the clock edge
``E+5`` of symbol ``n+128``, which is 128 + 6 = 134 cycles after symbol
``n`` was on ``eq_sample`` (it is driven in the cycle before its capture edge).
The limit is 136. Release 1.4 keeps the launch at E+5, so the latency stays
134 cycles at both grades, and the workload run of the testbench measures it.

Sample delay
~~~~~~~~~~~~

Three two-port 256x32 macros hold the 88 bits of each symbol. The word is
``{eq_decision[7:0], eq_sample[79:0]}``: bits 31:0 in macro 0, 63:32 in macro 1
and 87:64 in macro 2 bits 23:0, with macro 2 bits 31:24 written as zero.
Port A writes every cycle. Port B reads the word 128 valid symbols older in
the same cycle. A write and a read of one address in one cycle never occur.

Decision history
~~~~~~~~~~~~~~~~

One two-port 256x32 macro holds 32-symbol packed words of ten tracks: the
group's eight and the two edge tracks of the neighbor groups (index 8 for
the west edge track ``8g-1``, 9 for the east edge track ``8g+8``). Track
``r``'s words are at addresses ``{r[3:0], q[3:0]}``, 16 words (512 symbols)
per track, more than the 232 symbols that the oldest window bit needs. The
packing phase of track ``r`` is staggered by ``3r`` symbols, so at most one
word completes per cycle.

Track ``r`` writes its decision of input symbol ``m`` at packed position
``(m + 3r) mod 512``: word ``position[8:5]``, bit ``position[4:0]``, oldest
symbol in bit 0. The own tracks are packed at E+2 and the edge tracks, which
come through one retiming flop in the top and one in the group, at E+3. A
word is complete when its track packs position 31 of it. Its write enable,
address and word are then registered beside the macro, and the macro writes
it one edge later: at E+3 for the own tracks and at E+4 for the edge tracks
(E+2 and E+3 up to release 1.3). Every write moves by exactly one edge, so
there is still at most one write a cycle. A word that completes in the cycle
before the group's registered ``bist_mode`` rises is dropped. MBIST
overwrites the whole macro, and a core reset follows it.
``edge_west_out`` and ``edge_east_out`` have their own flops, which capture
``eq_decision[0]`` and ``eq_decision[7]`` at E.

Sixteen windows (left and right of each local track) of ``32 + TAPS + 4``
bits shift on each canceller symbol: tap 0, the 31 bits behind it in its
word, ``TAPS - 1`` more taps and 5 positions for the correlator. The packed
position of tap 0 (the window head) is ``n + s + TAPS/2 + 3r`` for a right
window and ``n - s + TAPS/2 - 1 + 3r`` for a left window, where ``r`` is the
neighbor's track. A block start is a multiple of 512 symbols, so the head
restarts there from the skew alone. A window loads its staged word when its
head crosses a word boundary.

Each window has a 32-bit staging register, loaded from port B at any time
between the word's write and the cycle in which the window needs it. A word
counts as available when the distance from the word being packed to it,
modulo 16, is between 1 and 11. One port B read fills every staging register
that wants the word. Reads are issued earliest deadline first: the request
whose head lies nearest the end of its word wins, and ties go to the lower
window (right windows 0 to 7, then left windows 8 to 15). The choice takes
two rounds: four groups of four into a registered offer, then one of four
into the address flop. The macro read and the read-data flop follow, and a
request is masked while its read is in flight.

A word's counter advances at the edge ``w`` at which the word completes, and
the macro writes it at ``w + 1``. The availability test reads the counters,
so a request for the word can first be made in the cycle after ``w``. It
passes the offer flop at ``w + 1`` and the address flop at ``w + 2``, the
macro reads the word at ``w + 3`` and the staging register takes it at
``w + 5`` at the earliest. A read thus comes two edges after the write at
the earliest (three up to release 1.3), and a word is never read in the
cycle in which it is written. Reads are issued in the same cycles as before
release 1.4, so the staging times and the model's margins below are
unchanged. The word that the address held before, 16 words earlier, stopped
counting as available at least 128 symbols before ``w``, so no read of it is
in flight at the write.

The schedule is checked by a cycle model (``model/history_schedule_model.sv``)
at 14 taps with skews of -80, 0, +16 and +80 on neighboring pairs in four
rotations, all skews 0, +16 on pairs (2,3) and (3,4), and patterns that change
every block, at continuous and at 50% random valid. Its tightest case stages
a word 4 cycles before the window needs it. It reports misses when the read
latency grows by 4 cycles or the read rate halves.

``WINDOW_MISS`` counts a late word only if the window would use it while
filled, so the refill after a skew change does not set it.

Correlator alignment
~~~~~~~~~~~~~~~~~~~~

The canceller uses the window bits of symbol ``n`` at E+3. The decision for
symbol ``n`` is used at E+8. Between the two the windows shift once for
symbol ``n`` itself and once for each canceller symbol that follows, and that
count (1 to 5) travels with symbol ``n``. The correlator reads lag ``j`` of
symbol ``n`` at window position ``head - j - count``, so a gap in the valid
never slips the lag.

::

    edge     E+3      E+4      E+5      E+6      E+7      E+8
    sym n    inputs   tree     launch   det reg  det cap  error, correlate
    window   bits[j]  shift?   shift?   shift?   shift?   bits[j + count]

Accumulator schedule
~~~~~~~~~~~~~~~~~~~~

A symbol reaches the correlator at E+8. The operation of its slot is
registered in the accumulator's address, write and enable flops at E+9, and
the macro performs it at E+10. For a read, the partial sums taken with it are
held at E+11, as the word read reaches the read-data flops. At E+12 the sum
register of the word's parity (even or odd word) adds the low 17 bits of
each held sum to the word read, 25 bits a half. The high bits and the 24-bit
saturation follow that register.

The write word is registered beside the macro at E+9 of the write's own
symbol, with the address, and the macro writes it at E+10. In a block's first
frame the word is the held sums alone, sign-extended. The macro takes the
same words at the same addresses and edges as in release 1.3, and its write
data now come from flops.

The write word reads the sum register in the cycle before its own E+9, so a
word must be written at least four symbols after its read. An operation slot
``u`` that reads a word is followed by its write at slot ``u + 2``. With
``P = 2`` every operation slot is followed by a free one, so the write comes
exactly four symbols after the read, and a gap in the valid only adds
margin. ``P`` is 2 at 4 to 8 taps. At 9 taps and more the write would come
too early, so elaboration of the accumulator stops with an error there.
Synthesis and the team's simulator were seen to stop on it at 9 taps, but
Verilator only warns, so a Verilator build at another tap count must be
checked for that warning.

Top level
~~~~~~~~~

* **Timebase.** ``eq_valid`` is registered at the north center. The symbol
  counter gives ``sym_valid`` and ``sym_index`` to the groups and lanes, each
  registered at its destination, and ``det_sample_valid``, which is
  ``eq_valid`` delayed to the cycle of the groups' ``det_sample`` launch and
  held low until 128 symbols have entered after reset.
* **South valids.** ``det_sample_valid`` and ``det_decision_valid`` have
  their flops next to their pins. The decision valid is distributed to the
  groups one cycle later.
* **Edge-track exchange.** One retiming flop per direction in the band above
  each channel. The outer edges of ``u_group0`` and ``u_group3`` are tied to
  zero.
* **Register port and reset.** See the interface notes.
* **Core reset.** Only the first flop of the core reset's synchronizer sees
  ``rst_n``. Two flops without reset synchronize it, and five more lead it
  to the flop that drives the core reset, which therefore asserts at the
  eighth core edge after ``rst_n`` falls and is released at the ninth after
  it rises. Every flop that the core reset clears changes just after a
  clock edge. In the lead the MBIST controller leaves MBIST as its end does:
  operations stop, ``BIST_EN`` falls two cycles later, and the core reset
  asserts two cycles after that, so no macro sees an access next to a change
  of ``BIST_EN``.
* **Context memory inputs.** The flops that drive the context memories'
  address, data, enable and write pins have no reset. The lane logic that
  feeds them is cleared just after a clock edge, and a flop beside the core
  reset's synchronizer holds their enables low at the next edge, while the
  cleared terms settle. A write in progress when the core reset asserts is
  therefore complete, and no other write follows it. The context sets thus
  survive a plain core reset.
* **Test.** ``test_mode`` selects ``scan_clk`` into the core and register
  clock roots through clock-mux wrappers, and lets ``rst_n`` and
  ``reg_rst_n`` drive the domain resets directly through reset-mux wrappers,
  so that a synchronizer flop in a chain never resets the logic during
  shift.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - count
   * - sample delay
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 3 per group
   * - decision history
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 1 per group
   * - accumulators
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 1 per group
   * - coefficient contexts
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 4 in the top

Each macro stands behind a wrapper with ``A_DLY`` and ``B_DLY`` tied to 1 and
its BIST clock on the functional clock net.

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

Every flop is a scan flop, stitched by placement after a first global
placement: seven chains in each group, within 2% of each other and identical
in every instance, and four chains in the top, none longer than a group
chain. Top scan chain ``7g + c`` is chain ``c`` of ``u_group<g>``, and chains
28 to 31 are the top's. Clock gates are ``sg13g2_slgcp_1`` behind a wrapper,
with the test enable on ``scan_en``. The coefficient sets, partial sums and
windows are gated by their enables. From release 1.3 the accumulator's
read-data, base, held and readout registers, the correlator's taps in use,
the history's skews in use and the coefficient block's delayed update fields
are gated too. Each is gated by exactly the load condition that it had, which
comes from a few registered signals beside the gate, so it loads in the same
cycles as in release 1.2, the first cycle after a core reset and after MBIST
exit included. The accumulator's read-data flops load after every read of the
macro, by the rotation, the readout or the BIST compare, and the context
memories' read-data flops after every read by the lane, the register port or
the BIST compare.

Release 1.4 adds five gates a group, for registers whose values matter only
in some cycles:

* The port flops of the skews (72), the target (30) and the coefficient
  update word (24) load only in a cycle in which their band port differs
  from them. Each gate's enable is a comparator of the port against the
  flops. The flops hold the same value in every cycle as before.
* The history's write address and word load only with a completed word.
  Their enable is the complete flag, which also loads the write enable flop.
* The accumulator's write word loads only in the cycle before a rotation
  write, on the write slot of the symbol at the correlator.

The last two registers hold stale values between writes, which the macros
never take, because their write enables follow the same conditions. Each
enable comes from a port, from registered signals beside the gate or from
the packing logic, and is timed by sign-off like any other path: the
comparators' inputs within the band ports' 50% of the cycle, and the
complete flag at the gate's enable pin in the group's own cycle.

Sizing
~~~~~~

The first synthesis of the full group at the slow corner gave these counts.
The cell counts include buffers and tie cells; the logic count leaves them
out.

.. list-table::
   :header-rows: 1

   * - TAPS
     - cells
     - logic cells
     - registers
   * - 4
     - 27,918
     - 27,150
     - 7,227
   * - 5
     - 33,086
     - 32,176
     - 8,235
   * - 6
     - 36,926
     - 35,793
     - 8,939
   * - 8
     - 44,910
     - 43,507
     - 10,347
   * - 12
     - 62,439
     - 60,321
     - 13,467

We therefore set ``TAPS`` to 4, the bottom of its range. The group is far
above its estimate at the planned 12 taps. Most of the excess is the
correlator, whose 2 x 8 x TAPS partial sums of 17 bits, their adders and the
select of the word taken by the rotation alone came to 28,000 cells at 12
taps. The top, with the group as a black box, came to 9,999 cells and 2,376
registers in its first synthesis, against its estimate of 18,000. It hardly
depends on ``TAPS``, and it carries no logic beyond its function.

From release 1.4 ``TAPS`` ranges from 4 to 8 in the RTL, not 4 to 14. The
accumulator's write word is registered a cycle ahead of its write, which
needs a free slot after every operation slot (``P = 2``), and
``itc_accumulator`` stops elaboration with an error at other tap counts
(see Accumulator schedule). The first synthesis above was made with the
accumulator of that time, so its row at 12 taps no longer builds. A release
at more than 8 taps would need the write word formed another way.

Floorplan
~~~~~~~~~

The floorplan follows the data flow: samples enter at the north edge, the
delay and history macros sit at the north of each group, the track slices
fill the south under their own output pins, and the update lanes sit in a
band above their groups. The outline is the one fixed at RTL freeze (see
below).

Group partition (1,085.28 x 1,731.24 um):

* The core is 1,078.56 x 1,723.68 um (2,247 sites by 456 rows).
* The five macros form a stack flush with the west core edge, under an
  18.90 um strip. From the top: sample delay 0 facing south, a 90.72 um pin
  channel, sample delay 1 facing north, an 18.90 um gap, sample delay 2
  facing south, a 90.72 um pin channel, the history facing north, an
  18.90 um gap and the accumulators facing south. The read-data flops sit in
  the pin channels, next to their macro pins.
* The strip above the stack and the two gaps take no cells. The pin channels
  take only the read-data flops: other logic there added wires through the
  channels' east mouths, where global routing overflowed.
* The column east of the stack is about 370 um wide and holds the write-side
  logic. Below the stack the track slices fill the full width.
* The two west edge pins sit at the north-west corner. Every other north
  pin lies east of the stack, in the order of the north ports on Metal2 and
  Metal4 at about 0.94 um pitch: pins over the stack sent their wires east
  along the strip. South pins are grouped by track, each track's 11 pins at
  6.72 um pitch centred in its 134.8 um slice.
* Cells and macros cover 65.9% of the core after placement.

Top level (4,450.56 x 2,033.64 um, 2.19:1):

* The four groups stand side by side in one orientation, 29.76 um apart,
  10.08 um from the die sides, above a south strip of 18.90 um (5 rows) that
  holds the port buffers and the two valid flops.
* The band above them is 283.5 um high. A band of 170 um overflowed in
  global routing, because 1,091 nets cross the middle of the die against
  678 tracks.
* Each context memory sits flush with the north edge above its group's
  macro stack, west of the group's north pins, with its pins facing south.
  The timebase, register file, MBIST controller, core clock mux and core
  reset synchronizer sit at the centre under ``clk`` and ``rst_n``. The
  register port with its clock mux and reset synchronizer sits at the west
  end next to the west pins.
* North and south ports lie directly over the group pins that they feed, in
  track order. The west ports alternate Metal3 and Metal5, 0.84 um apart.

Spare cells
~~~~~~~~~~~

Both levels carry spare modules for metal-only ECOs from release 1.5 on. A
module is one row of 19 abutted cells, 78.72 um long (298 um2):

.. list-table::
   :header-rows: 1

   * - cells
     - count
   * - ``sg13g2_inv_2``, ``sg13g2_buf_4``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_mux2_1``, ``sg13g2_xor2_1``
     - 1 each
   * - ``sg13g2_sdfrbp_1`` (scan flop with reset)
     - 2
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 4 and 1

The module's 31 gate and flop inputs are held low by its four low ties (8,
8, 8 and 7 pins) and the flops' two reset pins high by its high tie, so that
no tie drives more than the fanout limit of 8. Every output is open. An ECO
then cuts a tie net and adds wires, and touches no base layer. The flops'
clock pins are tied low, so that they draw only leakage, and they are on no
scan chain: the chains keep 944 to 945 flops in the group and 821 to 822 in
the top. Every spare instance is named ``spare_NN_CELL`` (``spare_07_nand1``),
and every spare cell and tie net is dont_touch, so that repair, buffer
removal and tie fanout repair leave the modules as placed.

The modules are placed as fixed cells after the power grid and before global
placement. A grid of 180 um over the core gives the first sites: each grid
point with rows beneath it takes a module at the nearest free site. Every
point of the free rows (10 um apart) that is then farther than 180 um from a
module, measured along x plus y to the module's outline, takes another
module, at the site that brings the most such points within reach. The pitch
follows from the target: with 180 um in both directions, the farthest point
of an open area lies 180 - 78.72 / 2 = 140.6 um from a module, which leaves
40 um for the grid points that move to a free site. No module goes where
rows are cut (a macro and its 5 um keep-out), under a hard placement
blockage (the strip above the group's stack, the gaps between its macros
and the top's channels between groups), or within 23.9 um of an SRAM (the
keep-out and five rows), whose rows hold the read-data cells.

.. list-table::
   :header-rows: 1

   * - level
     - modules
     - cells
     - where
   * - group
     - 48
     - 912 (3.3% of 27,502)
     - the track slices, the column east of the stack and both pin channels
   * - top
     - 51
     - 969 (5.3% of 18,000)
     - the band (25 on the grid) and the south strip

In the group every module sits on the grid, at x = 54 to 954 um in steps
of 180 um, in the track slices and the column, and four in the middle rows of
each pin channel, so the read-data flops at the west end of a channel are
about 80 um from one. The farthest cell is 146.5 um from a module. In the
top the grid gives one row of 25 modules through the middle of the band.
Eight more go to the band's upper and lower rows, and 18 along the south
strip, whose port buffers lie 1,700 um from the band, at 250 um on average.
The farthest cell is 177.0 um from a module.

Clocking
~~~~~~~~

There are three clocks and no divided clock. ``clk`` and ``reg_clk`` are
asynchronous. The register-port crossings are bounded by a maximum delay of
one core period (6.45 ns, 5.88 ns at the faster grade) with the hold check
removed, and carry their data
through qualified crossings behind two-flop synchronizers. In shift,
``scan_clk`` drives both clock roots through the clock muxes. The core clock
tree is built from the mux at the centre of the band. In the group, the tree
is bounded by skew. The macros' clock pins are clocked ahead of their
read-data flops, because the macro's clock-to-output of up to 5.6 ns at the
slow corner leaves under 1 ns for wire and setup. Up to release 1.3 the lead
was 0.2 to 0.5 ns. Release 1.4 lays both levels out against the 170 MHz
constraints with the leads of the next section.

The four group clock pins are fed from the core clock mux by chains of
strong buffers at most 400 um apart, and each is brought to the top
registers' mean arrival less the group's own mean insertion delay, so that
the groups' registers and the top's share one reference for the port
budgets. The group's view run measures that delay (1.422 ns slow,
0.637 ns fast, run 44). The balance is made at the fast corner, where hold is
timed, and the ECO round checks it again on sign-off's extraction. The top's
tree scales by 2.43 between the corners and the group's by 2.23, while the
kit's buffers and delay cells scale by 2.0 to 2.4, so the feed chains cannot
meet both corners. At the slow corner the groups' registers run 0.08 to
0.21 ns ahead of the top's (run 48).

Timing at the 170 MHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 closed 155 MHz with little to spare (group setup +0.044 ns, top
+0.135 ns, runs 66 and 68). Release 1.4 adds a grade of 170 MHz, 5.88 ns at
the slow corner, from one layout per level. Each layout is signed off at both
grades, by the configurations ``itc_group`` and ``itc_top`` at 6.45 ns and
``itc_group_170`` and ``itc_top_170`` at 5.88 ns. The grade's constraints
(``constraints/LEVEL_170_MODE.sdc``) read the specification's and change the
core period alone. ``reg_clk`` stays at 50 MHz, ``scan_clk`` at 25 MHz, and
the uncertainty, OCV and corners stay as they are. The 155 MHz sign-off and
its power goals must pass in every case.

The layouts use these measures:

* **Macro clock leads in the group.** Each macro's clock pins hang on a
  branch of their own, clocked ahead of the registers' mean arrival. The
  three sample delay macros lead by 1.1 ns, which the tree's taps near the
  macros could not give (0.6 ns at most). Their branches are fed from a trunk
  of three strong buffers out of the group's clock pin, and the registers'
  tree is delayed at its root to match. The history and accumulator macros
  lead by 0.6 ns. Their write enable, address and word now come from flops
  beside them (see Decision history and Accumulator schedule), so the write
  side no longer holds their lead back. Hold into the macros is repaired with
  0.1 ns of margin, and the fast corner is timed as before.
* **Context macro branches in the top.** The four context macros hang on
  branches of the core tree 0.8 ns ahead of the core registers, because
  their read data into the lanes' context registers need about 5.9 ns with
  no wire at the slow corner. Their functional and BIST inputs are timed
  against the earlier clock.
* **Band outputs of the top.** The group clock pins stay balanced at the
  fast corner, and the slow-corner residual is budgeted instead: the groups'
  registers run up to 0.21 ns ahead of the top's. The top's paths from its
  core registers into the groups' band pins are held to half the cycle less
  that residual, 0.5 x 5.88 - 0.21 = 2.73 ns, in the clock, route and ECO
  stages. Flat timing in ``func`` and ``mbist`` at the grade checks it.
* **Scan shares in nanoseconds.** The top's share between a scan port and
  its group pin is a wire delay across the band, so it stays 1.806 ns in and
  1.935 ns out at both grades. With the tester's 40% at the top's port, the
  group's scan pins take 2.352 + 1.806 = 4.158 ns in (70.7% of 5.88 ns) and
  2.352 + 1.935 = 4.287 ns out (72.9%), against 68% and 70% of 6.45 ns.
  Every other budget keeps its percentage, so the top's share on the north
  and south paths is 0.588 ns at the grade.
* **Pipeline.** The history's and accumulator's write registers and the
  canceller's retimed saturation add no cycle on the sample path, so the
  latency stays 134 cycles and the correlator's windows keep five positions
  (shift counts 1 to 5). Each group's BIST compare is registered beside its
  macro, which delays the group's fail bits by one cycle (see MBIST).
* **Group ECO round.** Like the top, the group ends on a repair round on
  sign-off's extraction of its finished layout, and is signed off, viewed and
  merged from that round.

If three well-founded attempts miss 5.88 ns at a level, the miss is listed
with the shortest period that the level meets and what limits it, and the
release goes on.

Path report of release 1.3 at 5.88 ns
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Run 70 timed the layouts of release 1.3 (tag ``v1.3``, rebuilt from it: the
group from its finish stage, the top from its ECO round) at 5.88 ns: sign-off
``--only slack`` with the grade's configurations, on sign-off's own
extraction, and our flat timing across both levels at the grade. The top is
timed through the group's Liberty views. Slacks are in ns at the slow corner,
``func`` and ``mbist`` together (they agree on every group below).

Group: worst -0.526 ns, 111 of 13,634 endpoints miss. By unit and cause:

.. list-table::
   :header-rows: 1

   * - unit and cause
     - from -> to
     - endpoints
     - worst, the time to find
   * - sample delay, macro read
     - macro ``B_DOUT`` -> ``read_data``
     - 8
     - -0.526
   * - BIST collar, compare of the sample delay's read data
     - ``u_sample_delay.read_data`` -> ``bist_fail``
     - 1
     - -0.439
   * - BIST collar, compare of its data pipe
     - ``data_pipe`` -> ``bist_fail``
     - 1
     - -0.242
   * - accumulator, write word (sum and saturation into the macro)
     - ``write_odd_q`` -> macro ``A_DIN``
     - 1
     - -0.234
   * - canceller, stage 2 add and saturation
     - ``right_bits_q`` -> ``saturated_q``
     - 5
     - -0.119
   * - correlator, valid and accumulate selects into the partial sums
     - ``valid_b``, ``accumulate_b``, ``right_fill_b`` -> ``left_q``,
       ``right_q``
     - 17
     - -0.119
   * - history, macro read
     - macro ``B_DOUT`` -> ``read_data``
     - 24
     - -0.105
   * - accumulator, macro read
     - macro ``A_DOUT`` -> ``acc_read_data``
     - 48
     - -0.080
   * - correlator, error
     - ``source_q``, ``target_q``, ``error_b`` -> ``error_b``, ``right_q``
     - 6
     - -0.050

Both sides of each group macro, worst slack at its pins (G1):

.. list-table::
   :header-rows: 1

   * - macro
     - read data out
     - write enable and memory enable
     - address
     - write word
   * - sample delay (3), 0.5 ns lead
     - -0.526
     - +2.366 (A), +2.365 (B enable), from the BIST mode flop
     - +1.076 (A), +1.004 (B), from ``u_input.valid_q``
     - +3.676
   * - history, lead 0.2 ns
     - -0.105
     - +0.200 (``A_WEN``), +0.190 (``A_MEN``), from ``u_input.valid_q``
     - +0.781 (A), +3.873 (B)
     - +0.302
   * - accumulator, lead 0.2 ns
     - -0.080
     - +2.401 (``A_WEN``), +2.568 (``A_MEN``)
     - +4.511
     - -0.234, from ``write_odd_q``

The history's write side has 0.19 ns left, so its lead cannot grow until
its write enable, address and word come from flops beside the macro; the
accumulator's write word misses outright. The sample delay's write side has
1 ns to spare and its read misses by 0.53 ns, so it takes a longer lead.

Top: worst -0.435 ns, 135 of 7,981 endpoints miss, and the groups' views
give a minimum period of 6.443 ns, 0.563 ns over the grade:

.. list-table::
   :header-rows: 1

   * - unit and cause
     - from -> to
     - endpoints
     - worst
   * - register file, read mux
     - ``access_address`` -> ``read_data``
     - 7
     - -0.435
   * - context macro reads into the lanes (G7)
     - macro ``A_DOUT`` -> ``u_laneN.context_data``
     - 128
     - -0.319 (lane 0), -0.161, -0.145, -0.096 (lanes 2, 1, 3)
   * - group clock pins, minimum period of the view
     - ``u_groupN/clk``
     - 4
     - -0.563

The context macros' inputs have 2.8 ns or more to spare (address +4.37,
enables +4.03, write word +4.14, BIST +2.82), so their reads can take a
lead of their own.

Flat timing at 5.88 ns, extracted, both levels: ``func`` and ``mbist``
fail at -0.563 ns in setup, the worst flat path being the sample delay's
macro read in group 2, ``u_group2/u_sample_delay.g_macro[0].u_sram.u_macro``
``B_DOUT[14]`` to ``read_data[14]`` (0.037 ns worse than the group alone).
Across the levels: group to scan output -0.031 ns (``func``) and
-0.017 ns (``mbist``), group to top +0.010, port to group +0.049, top to
group +0.197 (a reset recovery). Hold is met: +0.038 ns at the fast corner.
``shift`` passes (setup +17.755, hold +0.018).

Port budgets between the levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification's port budgets hold at the top's ports. A group pin that
meets a port sits behind the top's port buffer and wire, so the group's own
budget at that pin is the specification's less the top's share of the
cycle. The shares were set from the top's wire and buffer delay between port
and pin, with a margin, and are tabled as the hand-off budgets in the
integration notes. The scan shares come from the delays measured on release
1.0's layout, 1.644 ns in and 1.759 ns out, since the scan wires cross the
band to the west edge. In per cent of the 6.45 ns period:

.. list-table::
   :header-rows: 1

   * - port group
     - specification, at the top's port
     - top's share
     - group, at its pin
   * - ``eq_sample``, ``eq_decision`` (input)
     - 45%
     - 10%
     - 55%
   * - ``det_decision`` (input)
     - 65%
     - 10%
     - 75%
   * - ``det_sample`` (output)
     - 65%
     - 10%
     - 75%
   * - ``scan_en``, ``scan_in`` at the core clock
     - 40%
     - 28%
     - 68%
   * - ``scan_out`` at the core clock
     - 40%
     - 30%
     - 70%
   * - band ports, to and from the top's registers
     - none
     - 50%
     - 50%

The minimum external delay is 0 at both levels. In shift every port keeps the
tester's 40% at the top's ports, and the group pins behind them take 45%,
which leaves the top's wires 2 ns of the 40 ns cycle. The budgets are one
table, ``constraints/itc_port_budgets.tcl``, read by the constraints of both
levels and by the flow, which holds each port path to its share less
0.1 ns. ``make port-delays`` checks the final layout against the table on
sign-off's extraction (run record *Runs 43 to 50: hand-off budgets that the
top meets*), at 6.45 ns by default and at 5.88 ns with ``GRADE=170``. The
scan shares are held in nanoseconds in the table, so the scan rows above
become 30.7% and 32.9% for the top and 70.7% and 72.9% for the group at the
faster grade, and every other row keeps its percentage. ``make views``
writes the budgets of both grades, in per cent and in nanoseconds, among
the hand-off views.

Power
~~~~~

The group's grid uses Metal1 rails and TopMetal1 straps of 4 um at 120 um
pitch, which are its supply pins, with Metal5 straps at 12 um pitch over the
macros, whose supply pins run on Metal4. The top's grid runs on TopMetal1 and
TopMetal2 and joins the groups' TopMetal1 pins from TopMetal2. The static IR
drop limit of 2.5% per rail is shared as 1.5% in each group and 1.0% in the
top, because the drops of the two levels add.

Power at the workload
~~~~~~~~~~~~~~~~~~~~~

Power is sign-off's, at the typical corner, over the traffic of the bench's
workload run. The top's figure is its own cells plus four times the group's
own run. Release 1.2 drew 402.4 mW, each group 98.5 mW and the top's own
cells 8.3 mW. Release 1.3 is held to 10% less: at most 362 mW at the top, and
at most (362 - 8.4) / 4 = 88.4 mW for the group, both as goals of the levels'
sign-off configurations.

.. list-table::
   :header-rows: 1

   * - sign-off figure, release 1.2 (mW)
     - group
     - top's own cells
   * - ``clock_power_mw``
     - 13.68
     - 3.08
   * - ``sequential_power_mw``
     - 49.43
     - 3.46
   * - ``combinational_power_mw``
     - 11.04
     - 1.77
   * - ``macro_power_mw``
     - 24.38
     - 0.01
   * - ``leakage_power_mw``
     - 0.01
     - 0.01
   * - ``power_mw``
     - 98.53
     - 8.32

By unit, the sample delay drew 25.4 mW (22.7 mW in its macros), the
canceller 21.1 mW, the history and windows 20.7 mW, the correlator and
partial sums 17.9 mW, the shared upper clock tree 5.8 mW, and the
accumulators 3.1 mW.

Half of release 1.2's group power was in its 7,244 flops. A scan flop with
reset draws 4.4 uW at 155 MHz with its data still, and the clock tree about
2 uW more to reach it, so a flop clocked in every cycle costs about 6 uW
whether it changes or not. The three sample delay macros (22.7 mW) are read
and written in every cycle by their function. The group's split by unit and
cell class, and each lever's measurement, are in the run record *Runs 56 to
69: release 1.3, power recovery at the sustained workload*.

.. list-table::
   :header-rows: 1

   * - lever
     - release 1.2 power it acts on
     - expected saving a group
   * - canceller stage 1 on the tree's 20 inputs a track, stage 2 to the
       saturated sample (1,024 flops become 240)
     - 11.2 mW of the canceller's 15.7 mW of flops
     - 10.0 mW
   * - clock gates on the accumulator's read-data, base, held and readout
       registers, the correlator's taps in use and the history's skews in
       use (379 flops)
     - 2.1 mW of flops that load rarely, and their leaf clock
     - 2.6 mW

The workload keeps ``eq_valid`` high, so gating on the valid saves nothing.
The accumulator macro is enabled only in the cycles of its rotation and
readout, and its Liberty gives an enabled cycle without an access no energy.

Release 1.4 keeps these goals at 155 MHz, and reports the grade's power at
170 MHz without a goal. Release 1.3 left 88.4 - 87.14 = 1.26 mW a group
and 8.4 - 8.18 = 0.22 mW in the top's own cells (runs 66 and 68). An added
flop costs about 11 uW at the workload, clock included, so new flops are
budgeted by count, about 110 a group and 20 in the top. Release 1.4 adds 116
flops a group and none in the top:

.. list-table::
   :header-rows: 1

   * - change
     - flops a group
   * - accumulator write word beside the macro, 25-bit sum registers
     - +50
   * - history write enable, address and word beside the macro
     - +41
   * - canceller stage 2 unsaturated (12 bits in place of 10 a track)
     - +16
   * - BIST compare registered beside each macro, with its own expected bit
     - +9

To pay for them, the port flops of the skews, the target and the coefficient
update word (126 a group), which loaded static data in every cycle, are
gated on a change of their port, and the new history and accumulator write
registers are clocked only ahead of a write (see Scan and clock gating). A
cut inside the canceller's carry-save tree would hold a sum and a carry
(288 flops, about 3.2 mW) and cannot be paid for this way. More flops are
allowed only where a saving of at least their cost has been measured first.

The activity checks compare the workload's gate openings and macro enables
with these figures, for a symbol stream without reset or MBIST:

.. list-table::
   :header-rows: 1

   * - enable
     - figure
   * - accumulator macro enable
     - 2 x 8 x TAPS cycles in each frame of 256 symbols from the third of a
       block on, and 16 x 2 x 8 x TAPS in each block (the rotation's reads and
       writes, and 8 x TAPS readout reads)
   * - accumulator macro reads and writes
     - 8 x TAPS reads a frame from the third on, 8 x TAPS writes every frame
   * - accumulator read-data gate
     - 8 x TAPS a frame from the third on, 16 x 8 x TAPS a block
   * - accumulator held-word gates
     - 4 x TAPS each, every frame
   * - accumulator base-word gates (the sum registers from release 1.4)
     - 4 x TAPS each, every frame but a block's first, where they stay shut
   * - accumulator readout gate
     - 8 x TAPS a block
   * - correlator taps-in-use gate, history skew gate
     - once a block, with its last symbol
   * - correlator partial-sum gates
     - only for a symbol that adds to the sums or takes them
   * - coefficient swap gate
     - once a block, at least 4,096 cycles apart

The gates of release 1.4 open as follows on the same stream. From release
1.5 the activity checks hold each of them to its figure, and ``make
activity-test`` shows each check failing with the gate's enable held at 1.

.. list-table::
   :header-rows: 1

   * - enable
     - figure
   * - history write-word gate
     - 10 in every 32 symbols (one word a track), 1,280 a block
   * - accumulator write-word gate
     - 8 x TAPS each frame, in the cycle before each rotation write
   * - skew and target port gates
     - once for each change of the top's active fields, so at most once a
       block, and never while the fields stay unchanged
   * - coefficient update-word port gate
     - once for each change of the update word on the port, so at most once
       a shadow write

RTL freeze and the fixed outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit ``58e3284``. After it, an RTL change needs a
reason from a report, a review or a failing test, and is recorded in the run
records. Release 1.3 changes the canceller's pipeline and adds clock gates for
power, with the reasons in the run record *Release 1.3: power recovery*.
Release 1.4 registers the history's and accumulator's write inputs beside
their macros, moves the canceller's saturation after stage 2's register,
registers the BIST compare beside each macro, and gates the port flops and
the new write registers. The reasons are timing at the 170 MHz grade and the
power left under the 155 MHz goals (design review, findings G1 and G2), and
the run record *Runs 70 to 74: release 1.4, the 170 MHz speed grade* gives
them with their measured effects. Release 1.5 changes no RTL: it adds the
spare modules to the layouts of both levels (see *Spare cells*). The outline
and the macro placement stay as frozen.

The outline follows from the measured areas of the finished layouts of that
RTL and the requirements' 62% flat utilization on a 2.2:1 rectangle:

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - group: cells, clock tree, repair buffers and its five macros
     - 1,239,421
   * - four groups
     - 4,957,684
   * - top cells, clock tree and repair buffers
     - 383,040
   * - four context memories (416.64 x 118.78 um)
     - 197,956
   * - all cells and macros
     - 5,538,680
   * - core at 62%
     - 8,933,355

A 2.2:1 core of that area is 4,433 x 2,015 um. With 10 um margins the die
is about 4,453 x 2,035 um, or 9.06 mm2, which the specification's limits
hold as at most 9,070,000 um2 and an aspect of 2.1 to 2.3. The first-cut die
of 4,609.92 x 2,158.38 um (9.95 mm2, 2.14:1) ran at about 56% flat.

The band keeps its 283.5 um, which global routing needs, and the groups take
the rest on whole sites and rows. Each group is 1,085.28 x 1,731.24 um
(2,261 sites wide, a core of 456 rows), so the die is 10.08 + 4 x 1,085.28 +
3 x 29.76 + 10.08 = 4,450.56 um wide and 18.90 + 1,731.24 + 283.50 =
2,033.64 um high: 9,050,837 um2 at 2.19:1, 61.2% flat on the areas measured
at freeze. The group's cells and macros cover 65.9% of its core.
