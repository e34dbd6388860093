Run 01 and 02: sizing the group by TAPS
=======================================

The first synthesis of the full group at the planned 12 taps gave 62,439
cells against the specification's estimate of about 28,000. We synthesized
the same RTL at 4, 5, 6 and 8 taps (slow corner, technology LEF for wire
loads, registers kept) to find the value nearest the estimate.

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

The correlator alone came to 28,039 cells at 12 taps: 192 partial sums of
17 bits with their adders, and the select of the word that the rotation
takes, which the specification's structure requires. The coefficient sets
came to 5,147 cells and the history to about 2,200 registers, most of which
do not shrink with TAPS.

Placed at 12 taps on the planned outline (run 02), the group filled 93.4% of
its core and missed the clock by 0.898 ns, and our floorplan check failed it
on utilization, as it should.

Decision: ``TAPS = 4``, the bottom of its range, whose count (27,918) is
nearest 28,000. The function keeps every unit, with 4 taps per neighbor.
The top, with the group as a black box, came to 9,999 cells against its
estimate of 18,000; it carries no logic beyond its function and is left as
it is.
