Primitive rate at the top for patterns outside the bench's cases
================================================================

``python3 tests/top_rates.py --threads 4`` on the RTL of commit 3c8e004 (the
slice RTL is that of revision 2.0), 2026-12-22. Each pattern runs as the
first phase of a ``peak``-shaped case written by the model, and the bench's
``peak`` test runs on it, its lists checked. The figure counts the words
from the phase's 64th to its 16th last over the cycles between their
acceptances; the drain is always ready.

.. list-table::
   :header-rows: 1

   * - Pattern (13-wide boxes, one row tall, IDs in steps of 1, 2,100 words)
     - Primitives per 1,000 cycles
   * - alternating between x 0..12 and x 16..28 of row 0
     - 998
   * - box ``n`` on row ``2 (n mod 2)``, x offset 0, 1, 2, 3
     - 998, 998, 998, 998
   * - on row ``2 (n mod 3)``
     - 994, 994, 994, 994
   * - on row ``2 (n mod 4)``
     - 988, 988, 988, 988
   * - on row ``2 (n mod 6)``
     - 991, 991, 991, 991
   * - on row ``2 (n mod 8)``
     - 805, 806, 806, 805

The bench's own check of the rate (990) fails the rotations over four and
eight rows; the script reads the figure and fails only on another error, and
none came. The same script with 800 words a pattern, which ends before the
third chunk end of the bins, gave 1000 for two, four and six rows, 994 for
three and 802 to 805 for eight: the chunk ends cost the four-row rotation 12
primitives per 1,000 cycles.

The locked limits judge the peak rate by the bench's ``peak`` run, which
gives 1000, and the slice-level rotation cases (``make check-slice-rate``)
give 991 to 1,000. The rotation over four rows at the top, at 988, is 2 short
of the 990 that the peak target names, and over eight rows at 805 far short;
both are listed among the known weaknesses in the README.
