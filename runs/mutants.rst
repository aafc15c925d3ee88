mutants: the first mutant runs
==============================

The first run of ``signoff run --only mutants`` on the RTL bench missed the bar:

::

   FAIL  mutants      1 of 2 items passed, 642 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)

The survivors were a boundary of the sample numbering at slot 512, the status crossing's take strobe, the
mixer's negative saturation on one carrier, a one-stage reset synchronizer, one bit of one carrier's
frequency word and the room flag of carrier 7. The bench was strengthened for each (longer delay run,
exact counter reads, saturation of every mixer both ways, exact prediction of the clock in which in_ready
rises after each release, distinct random frequency words, overrun on every carrier).

.. list-table::
   :header-rows: 1

   * - Run
     - All
     - Control
   * - before
     - 25 of 30
     - 19 of 20
   * - after
     - 29 of 30
     - 20 of 20

The one survivor left changes only how early the APB copy of a counter shows a correct value after a core
reset, within the lag that the interface allows (see the verification plan, Known gaps).
