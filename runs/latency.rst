Completion latency
==================

Run function-1: ``test=latency`` of the testbench, sign-off folder ``function``, commit b42ece4.
Bound: 12 cycles from acceptance at the west edge to a valid completion at the east edge.

Each bank row is the worst of the four PFs' reads and writes in the run's bank sweep. The last row is
the run's ``latency_cycles`` figure, the worst over all of its completions.

.. list-table::
   :header-rows: 1

   * - bank
     - RTL (cycles)
   * - 0
     - 11
   * - 1
     - 11
   * - 2
     - 11
   * - 3
     - 11
   * - 4
     - 11
   * - 5
     - 11
   * - 6
     - 11
   * - 7
     - 11
   * - 8
     - 11
   * - 9
     - 11
   * - 10
     - 11
   * - 11
     - 11
   * - 12
     - 11
   * - 13
     - 11
   * - 14
     - 11
   * - 15
     - 11
   * - whole run
     - 11
