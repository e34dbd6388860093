Crosstalk canceller interface
=============================

This note gives what is seen at the ports and registers of ``itc_top`` and of
the group partition ``itc_group``. The function behind them is in the
specification. Bit ``b`` of track ``t`` on a sample bus is bit ``10 t + b``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - frequency
     - use
   * - ``clk``
     - 155 MHz (6.45 ns), or 170 MHz (5.88 ns) in the faster grade
     - core: datapath, timebase, lanes, MBIST, core side of the register port
   * - ``reg_clk``
     - 50 MHz (20 ns), asynchronous to ``clk``
     - register port handshake
   * - ``scan_clk``
     - 25 MHz (40 ns)
     - scan shift, selected into both clock roots when ``test_mode`` is 1
   * - ``rst_n``
     - asynchronous at the pin, active low
     - core reset, taken through a synchronizer on ``clk`` (see *Resets*)
   * - ``reg_rst_n``
     - asynchronous assertion, active low
     - register port reset, released through a synchronizer on ``reg_clk``

Speed grades
~~~~~~~~~~~~

From release 1.4 one layout of each level is signed off at two grades: the
specification's 155 MHz, by the configurations ``itc_group`` and
``itc_top``, and 170 MHz (5.88 ns at the slow corner), by ``itc_group_170``
and ``itc_top_170``. Each mode's constraints exist for both grades, as
``constraints/LEVEL_MODE.sdc`` and ``constraints/LEVEL_170_MODE.sdc``, and
differ in the core period alone. Ports, registers, modes and cycle counts
are the same at both grades, and the port budgets below are the same
percentages of either period. ``reg_clk`` and ``scan_clk`` keep their
frequencies.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - side
     - timing
     - description
   * - ``eq_sample``
     - in
     - 320
     - north
     - ``clk``, 45% input delay
     - equalized samples, 10-bit two's complement per track
   * - ``eq_decision``
     - in
     - 32
     - north
     - ``clk``, 45%
     - tentative decisions, one bit per track (1 means +1)
   * - ``eq_valid``
     - in
     - 1
     - north
     - ``clk``, 45%
     - the samples and decisions of this cycle are a symbol
   * - ``det_sample``
     - out
     - 320
     - south
     - ``clk``, 65% output delay
     - cleaned samples
   * - ``det_sample_valid``
     - out
     - 1
     - south
     - ``clk``, 65%
     - ``det_sample`` carries a symbol
   * - ``det_decision``
     - in
     - 32
     - south
     - ``clk``, 65%
     - detector decisions, for the sample launched two cycles earlier
   * - ``det_decision_valid``
     - in
     - 1
     - south
     - ``clk``, 65%
     - ``det_decision`` carries the decision of a symbol
   * - ``reg_req``, ``reg_write``, ``reg_addr[9:0]``, ``reg_wdata[31:0]``
     - in
     - 44
     - west
     - ``reg_clk``, 50%
     - four-phase request
   * - ``reg_ack``, ``reg_rdata[31:0]``
     - out
     - 33
     - west
     - ``reg_clk``, 50%
     - four-phase acknowledge and read data
   * - ``scan_en``, ``test_mode``
     - in
     - 2
     - west
     - ``scan_clk``, 40%
     - shift enable (opens every clock gate) and test clock and reset select
   * - ``scan_in[31:0]``, ``scan_out[31:0]``
     - in, out
     - 64
     - west
     - ``scan_clk``, 40%
     - chain ``7g + c`` is chain ``c`` of group ``g``; 28 to 31 are the top's

Detector loop
~~~~~~~~~~~~~

The detector registers ``det_sample`` at the edge after its launch and
returns its decision within the next cycle, so the decision for a sample
launched at edge ``L`` is captured at ``L + 2`` together with
``det_decision_valid``. A ``det_decision_valid`` in a cycle with no symbol
in flight is ignored.

Group partition ports
---------------------

All group inputs and outputs are registered inside the group, except
``clk``, ``rst_n``, ``scan_en`` and the scan chain ends. From release 1.4
``cfg_skew``, ``cfg_target`` and ``upd_coef_data`` also feed comparators
against their port flops, which enable those flops' clock gates, so these
pins reach a gate's enable pin as well as their flops within the same
budget.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - side
     - description
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - north
     - core clock and the top's core reset, which asserts and releases
       just after a core clock edge and only after the top has left MBIST
   * - ``eq_sample``, ``eq_decision``
     - in
     - 80, 8
     - north
     - the group's tracks, captured every cycle in port flops
   * - ``sym_valid``, ``sym_index``
     - in
     - 1, 12
     - north
     - timebase of the symbol on ``eq_*`` one cycle earlier
   * - ``cfg_skew``
     - in
     - 72
     - north
     - nine 8-bit skews; field ``p`` (bits ``8p+7:8p``) is the pair of local
       tracks ``p-1`` and ``p``, where -1 is the west edge track and 8 the east one
   * - ``cfg_target``
     - in
     - 30
     - north
     - ``T0`` in bits 9:0, ``T1`` in 19:10, ``T2`` in 29:20
   * - ``cfg_error_source``
     - in
     - 1
     - north
     - 0 detector decisions, 1 own tentative decisions
   * - ``upd_acc_valid``, ``upd_acc_pair``, ``upd_acc_lag``, ``upd_acc_data``
     - out
     - 1, 3, 4, 48
     - north
     - readout word of the closed bank
   * - ``upd_coef_valid``, ``upd_coef_pair``, ``upd_coef_lag``, ``upd_coef_enable``, ``upd_coef_data``
     - in
     - 1, 3, 4, 2, 24
     - north
     - shadow coefficient write; enable bit 0 for bits 11:0, bit 1 for 23:12
   * - ``upd_status``
     - out
     - 2
     - north
     - sticky ``WINDOW_MISS`` (bit 0) and ``DECISION_MISSING`` (bit 1)
   * - ``upd_status_clear``
     - in
     - 1
     - north
     - clears both sticky bits
   * - ``edge_west_out``, ``edge_east_out``
     - out
     - 1, 1
     - north corners
     - registered tentative decision of local track 0 and of local track 7
   * - ``edge_west_in``, ``edge_east_in``
     - in
     - 1, 1
     - north corners
     - tentative decision of track ``8g-1`` and of track ``8g+8``, through one
       retiming flop in the top
   * - ``bist_mode``
     - in
     - 1
     - north
     - MBIST in progress: functional macro enables held low
   * - ``bist_enable``, ``bist_clear``, ``bist_write``, ``bist_read``, ``bist_addr``, ``bist_data``
     - in
     - 1, 1, 1, 1, 8, 1
     - north
     - broadcast March command: BIST_EN level, clear of the fail bits, one
       operation, its address and the data bit of every column
   * - ``bist_fail``
     - out
     - 5
     - north
     - sticky fail per macro: sample delay 0 to 2, history, accumulators. A
       failing read whose command the pins carry into edge ``c`` sets its
       bit at ``c + 4`` (``c + 3`` up to release 1.3)
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 7, 7
     - north
     - shift enable and the seven chains
   * - ``det_sample``
     - out
     - 80
     - south
     - cleaned samples, from flops at the south edge
   * - ``det_decision``
     - in
     - 8
     - south
     - detector decisions, captured in port flops at the south edge
   * - ``det_decision_valid``
     - in
     - 1
     - north
     - the top's registered ``det_decision_valid``, one cycle behind the decisions

Registers
---------

Addresses are word addresses on ``reg_addr``. Fields marked *staged* take
effect at the next block boundary (see the specification). A read of a
staged field returns the value last written. Reserved bits
read as zero, and an unmapped address reads as zero and ignores writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x000
     - ``ID``
     - RO
     - bits 31:8 0x1C7C01, bits 7:0 ``TAPS``
   * - 0x001
     - ``CTRL``
     - RW, staged
     - bit 0 ``DIRECTION``, bit 1 ``ERROR_SOURCE``, bit 2 ``ADAPT``
   * - 0x002
     - ``STEP``
     - RW, staged
     - bits 4:0 ``STEP``, bits 10:8 ``COUPLE``
   * - 0x003
     - ``TARGET``
     - RW, staged
     - bits 9:0 ``T0``, 19:10 ``T1``, 29:20 ``T2``
   * - 0x004
     - ``STATUS``
     - RO, write 1 to bit 31 clears
     - bits 3:0 ``WINDOW_MISS`` of groups 0 to 3, bits 7:4 ``DECISION_MISSING``.
       A missing decision sets ``DECISION_MISSING`` at the second core edge
       after the edge that captures it (``L + 4`` for a sample launched at
       edge ``L``)
   * - 0x005
     - ``MBIST_CTRL``
     - RW
     - bit 0 ``START`` (write 1; reads 0), bit 1 ``RUNNING`` (1 from
       ``START`` until ``DONE`` is set), bit 2 ``DONE`` (RO)
   * - 0x006
     - ``MBIST_STATUS``
     - RO
     - bits 23:0 fail per macro, final once ``DONE`` is set; bit 31 ``DONE``
   * - 0x007
     - ``MBIST_CYCLES``
     - RO
     - core cycles from the start to ``DONE`` of the last run, 2,570 after a
       complete run
   * - 0x008
     - ``CTX_ADDR``
     - RW, no reset
     - bits 7:0 context word ``{direction, k, j}``, bits 9:8 lane
   * - 0x009
     - ``CTX_DATA``
     - RW
     - a write stores bits 23:0 into the addressed context word (bits 31:24 as
       zero); a read returns it
   * - 0x010 + p
     - ``SKEW[p]``
     - RW, staged
     - bits 7:0 skew of pair ``p`` (``p = 0 .. 30``), two's complement; a value
       beyond -80 or +80 is stored clamped

Register port
-------------

The port is a four-phase handshake on ``reg_clk``:

1. The master drives ``reg_addr``, ``reg_write`` and ``reg_wdata`` and
   raises ``reg_req``. They may change in the ``reg_clk`` cycle in which
   ``reg_req`` rises or falls, and stay stable while it is high.
2. The port performs the access in the core and raises ``reg_ack``. For a
   read, ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The master drops ``reg_req``, and the port then drops ``reg_ack``.
4. The master may raise ``reg_req`` again only after ``reg_ack`` is low.

``reg_req`` is registered in the ``reg_clk`` domain and crosses into the core
through a synchronizer. The core captures address, data and direction from
the ``reg_clk`` domain's holding flops when the synchronized request rises,
performs the access, and raises a done flag, which returns through a second
synchronizer. The ``reg_clk`` side withdraws its request to the core when it
raises ``reg_ack``, holds ``reg_ack`` until ``reg_req`` falls, and takes a
new request only after it has seen done low. An access thus takes about
three ``reg_clk`` cycles and a few core cycles each way, and longer when it
waits for a context-store slot.

Context store accesses
~~~~~~~~~~~~~~~~~~~~~~

A ``CTX_DATA`` access waits for a cycle in which the addressed lane has no
word in flight, that is, between the lane's write-back of one word and its
read of the next. The lanes do not wait for symbols, so the wait never
depends on traffic. A lane's read and write-back of a context word are
therefore atomic with respect to the register port: a register write either
lands before the lane's read, and is the value that the lane steps or
reloads, or after its write-back, and is kept.

From ``MBIST_CTRL.START`` until the next core reset, a ``CTX_DATA`` write
is ignored and a read returns zero. Both are acknowledged.

Requests that meet
~~~~~~~~~~~~~~~~~~

* A staged field written twice before a block boundary: the last write
  counts.
* A staged write after a core reset and before the first symbol: it
  applies from canceller block 0.
* A staged write near an input block boundary: it counts from canceller
  block ``B+1``, where ``B`` is the input's block in the core cycle that
  performs the write. That cycle lies between the rise of ``reg_req`` and
  the rise of ``reg_ack``, so a write whose access spans the capture of
  symbol index 0 can take effect in either block.
* A direction change: the next canceller block reloads the new direction's
  set instead of stepping, the block after that skips, and stepping resumes
  in the block after that.
* A readout word against the swap at symbol 3,072: never at once, because the
  readout ends before symbol 2,048 at every tap count.
* ``MBIST_CTRL.START`` while MBIST runs, or after it is done and before a
  core reset, is ignored. MBIST started during
  traffic stops the traffic: the internal valid and ``det_sample_valid``
  stay low until a core reset. With ``ERROR_SOURCE`` 0 the symbols then in
  the pipeline, whose samples are not launched, can set ``DECISION_MISSING``.

Resets
------

* ``rst_n`` alone resets the core: timebase, groups, lanes, register file,
  MBIST controller and the core side of the register port. The core reset
  asserts at the eighth core edge after ``rst_n`` falls and is released at
  the ninth edge after it rises, one edge later where the pin changes within
  a flop's setup time. Until it asserts the core runs on: symbols are taken,
  outputs carry on, and register accesses are performed. A low pulse of any
  length that the synchronizer's first flop catches gives a whole core
  reset, and ``clk`` must run while ``rst_n`` is low. If MBIST runs, its
  operations stop at the third edge after the fall, ``BIST_EN`` falls two
  cycles later, and the functional enables return when the core reset
  asserts. The context store keeps its contents, and the lanes reload the active direction's set
  into the shadows in the first canceller block after reset. Registers return
  to their reset values (all zero), except ``CTX_ADDR``, which has no reset
  and keeps the value last written. A request that the ``reg_clk`` side has
  passed to the core and that the core has not acknowledged waits, and is
  performed after the reset ends. An acknowledged access keeps ``reg_ack``
  high until ``reg_req`` falls, and is never performed twice. No register
  access is performed while the core is in reset.
* ``reg_rst_n`` alone resets the ``reg_clk`` side: ``reg_ack`` falls and
  stays low during reset, and the request to the core is withdrawn. Its
  synchronized copy in the core abandons an access that has not yet been
  performed and clears done. A ``CTX_DATA`` access that a lane has already
  issued is the exception (see *Context accesses and register-port
  resets*).
* After a register-port reset the port takes a request once it has seen
  done low, and it takes ``reg_req`` as a level. A request that is high when
  the port leaves reset is a new request and is performed, also one that was
  performed before the reset. The master therefore drops ``reg_req`` while
  ``reg_rst_n`` is low. The first access after the reset never returns the
  data of an abandoned one.
* ``test_mode`` makes ``rst_n`` and ``reg_rst_n`` drive the domain resets
  directly, bypassing the synchronizers.

Context accesses and core resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``CTX_ADDR`` is not changed by either reset. After power-up it is unknown
until software writes it, so software writes it before the first
``CTX_DATA`` access.

A context access that a core reset catches before its acknowledge has
exactly one outcome. A ``CTX_DATA`` write lands in the word that
``CTX_ADDR`` named when the write was issued, with the data written, and
no other word of any lane changes. The reset may stop the write before or
after the lane has stored it. Either way, unless the register port has
already seen it done, the core performs it again once the reset has ended,
on the same word with the same data. ``reg_ack`` rises exactly once. It can
rise during the reset for an access that the core finished before the
reset. A ``CTX_DATA`` read caught in the same way returns that word, and a
``CTX_ADDR`` read returns the address last written, also when the reset
falls between the core's read and the acknowledge.

A core reset during a step block's readout leaves stepped the words that the
lane wrote back before the core reset asserted, and the others unchanged.
After a core reset at any moment, every context word is either as it was or
as the complete write in progress left it.

A context access issued in the first core cycle after a core reset ends is
performed like any other. The request reaches the core through its
synchronizer, and the access takes the first cycle in which the addressed
lane has no word in flight.

Context accesses and register-port resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ``CTX_DATA`` access that the synchronized ``reg_rst_n`` reaches while the
core waits for the lane has one of two outcomes, set by how far the
addressed lane has taken it:

.. list-table::
   :header-rows: 1

   * - the lane's access when the synchronized reset reaches the core
     - outcome
   * - pending (waiting for a free context slot, not yet issued to the
       context memory)
     - abandoned, and the context word is unchanged
   * - issued to the context memory
     - performed and not acknowledged

``reg_ack`` does not rise for either outcome. A ``CTX_DATA`` write that was
not acknowledged before a register-port reset is therefore written again
once the port is out of reset.

A register-port reset can fall while the core copies an access from the
``reg_clk`` domain's holding flops, in the two core cycles before the
synchronized reset reaches the core. The holding flops have no reset, so
the access that the core copies is always the whole access that the master
issued, or none.
