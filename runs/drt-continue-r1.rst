Router continuation trial: does the detailed router continue from its wires?
============================================================================

A route at this size takes hours, so we checked on the flow's own ``gcd`` design for ASAP7 whether ``detailed_route``, run again on a routed database in a new session, keeps the wires in place, so that a route can be finished in steps with a database saved between them. The design was taken to global route by the flow on two threads, once as shipped and once at 70 % utilization and a density of 0.7 (``dense``), so that the first iteration leaves violations. Each step loaded a database, ran ``detailed_route`` with the flow's arguments and ``-droute_end_iter N``, and wrote a database.

Result
------

The router keeps the wires. Run again on a routed database, iteration 0 changed 2 of 428 nets, and only by dropping the ``TAPER`` flag on the pin vias of the two clock nets, whose non-default rule is not kept in the database; 5,934 of 5,946 wire segments were identical and wire length and vias did not change. The guides are kept in the database (``DRT-0157 Number of guides: 3029`` after every reload), so ``read_guides`` is not needed, and ``-no_pin_access`` reuses the stored access points, which gave the same result 11 to 14 s sooner.

The router has no option to resume at an iteration. Each call counts from iteration 0 again, does not carry the violation list over, and re-checks. On ``dense`` the first three iterations of a resumed call repaired nothing, and the repair came at the fourth:

::

   fresh:                           0th 62 -> 1st 12 -> 2nd 6 -> 3rd 1 -> 4th 1 -> 5th 0
   resumed after 1 iteration (62):  0th 49 -> 1st 49 -> 2nd 49 -> 3rd 0
   resumed after 2 iterations (12): 0th 30 -> 1st 30 -> 2nd 30 -> 3rd 0

.. list-table::
   :header-rows: 1

   * - run
     - iterations
     - violations
     - wire length (um)
     - vias
     - router time (s)
   * - dense, one call
     - 6
     - 0
     - 785
     - 3,053
     - 118
   * - dense, 1 iteration, then a resumed call
     - 5
     - 0
     - 777
     - 3,083
     - 28 + 33
   * - dense, 2 iterations, then a resumed call
     - 6
     - 0
     - 783
     - 3,092
     - 40 + 33
   * - as shipped, one call
     - 4
     - 0
     - 758
     - 2,982
     - 61
   * - as shipped, 2 iterations, then a resumed call
     - 6
     - 0
     - 763
     - 3,008
     - 28 + 37

A long route can therefore be finished in steps, each a new call on the last database with ``-no_pin_access`` and at least four iterations. Each step repeats the first three iterations as checks, which at full size cost about as long as a full check pass each. The flow's antenna rounds are such resumed calls already.

Weaknesses
----------

* The violation count after a reload is inflated by the clock nets' non-default spacing (3 to 11 M1 and M2 spacing markers on every clean database of this trial); KLayout DRC was not run on them.
* ``gcd`` has 428 nets and converges in four to six iterations, so the cost of the repeated check passes at full size is inferred, not measured.
* The step scripts loaded only the fast corner's Liberty and the platform's RC, not the flow's whole ``load_design``, and left out the antenna loop.
