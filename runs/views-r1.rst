Views run 1: hand-off views of the ECO database
===============================================

The first ``make views`` and ``make views-check``, on the working tree after 2757beb, with three threads. The source was a copy of the finished ``eco`` variant of eco-r1 (``6_final.odb``, ``.gds``, ``.v``, ``.sdc`` and ``.spef``), taken into a folder of its own so that the flow could run on ``base`` meanwhile:

::

   make views VIEWS_SOURCE=<copy of results/asap7/organetto_gsp/eco> VIEWS_DIR=<views> VIEWS_WORK=<scratch>
   make views-check VIEWS_DIR=<views>
   make views-check-selftest

``make views`` took 8 minutes 2 seconds, and 6 minutes 43 seconds when it was run again after a change of comments. The LEF and supply netlist session took 20 s and 1.1 GB, and each timing model session about 3.5 minutes and 2.3 GB, most of it reading the SPEF. The checks took 23 s and the self-test 1 s.

What was built
--------------

Every view of the integration notes (Hand-off views) was written. The LEF has the 2,944 signal pins of the netlist and ``VDD`` and ``VSS`` as 42 M9 straps each, and blocks M1 to M9 over the outline. Both timing models have 4,829 timing groups. The mean register clock arrival that the port budgets count from was:

.. list-table::
   :header-rows: 1

   * - corner
     - ``core_clk`` (ps)
     - ``lite_clk`` (ps)
     - model clock tree path, rise (ps)
   * - SS
     - 330.2
     - 286.6
     - 264.0 to 436.8
   * - FF
     - 208.9
     - 180.4
     - 173.1 to 302.8

Three things in the timing model needed a fix before it was usable:

* ``write_timing_model`` makes arcs only for clocks that enter at a port. With the generated ``lite_clk`` of the functional SDC, the first model had no arc on any ``cfg_`` port or on ``lite_rst_n``. The model session now removes ``lite_clk`` after reading the SDC, so the configuration registers are timed by the ``core_clk`` edges that pass the gate, and chip timing gives the ``cfg_`` paths two core cycles.
* The model had ``VDD`` and ``VSS`` as signal inputs, which a chip-level comparison of the block's Liberty with its LEF rejects. The session rewrites them as ``pg_pin`` groups with a ``voltage_map``.
* Timed in a wrapper with an ideal clock, OpenSTA took the model's clock tree path out of every arc ("macro clock tree delay -264.03" in the path report). The wrapper now propagates the block's clock.

.. list-table::
   :header-rows: 1

   * - at SS
     - first model
     - as built
   * - ``cfg_`` ports with an arc
     - 0
     - 72, all but the unread inputs and constant outputs
   * - ``VDD``, ``VSS``
     - signal inputs
     - ``pg_pin``
   * - ``ld_`` input setup slack in the wrapper
     - -106.5 ps (ideal clock)
     - +157.6 ps (propagated clock)

Checks
------

The LEF check passed all 20 of its items, among them the pins against both netlists and both models, each pin's edge, layer and range against the pin plan, and the 112 bump points of each net on its M9 pin. The GDS check passed: the top cell spans 341.28 x 172.80 um, and each of the four SRAM macros is an empty cell, with no shapes and no subcells, placed 14 times at the planned places and orientations. OpenROAD read the LEF with the kit's technology LEF and found 2,946 terminals and 13 obstruction layers.

The timing check passed at FF and failed at SS on one item:

::

   FAIL views_timing ss: l2_ inputs setup slack -199.4 ps at a budget of 680 ps, allowance 480.6 ps

That is the setup miss that eco-r1 left, ``l2_rdata[55]`` through three hold buffers and its port buffer to ``u_fill.beat_data[55]``, which sign-off timed at -284.25 ps on the same database. Every other interface met its budget at both corners.

Each check failed on its broken input:

::

   FAIL views_lef: pins off their planned edge: pt_out_valid (left, planned right)
   FAIL views_timing ss: ld_ inputs setup slack -130.3 ps at a budget of 500 ps, allowance 369.7 ps
   FAIL views_gds: top cell organetto_gsp spans (0, 0) to (300, 172.8) um, the die is 341.28 x 172.8 um

The model against flat timing
-----------------------------

To see how far the models can be trusted, the same database was timed flat in one OpenROAD session a corner, with the kit's libraries, its SPEF and the functional SDC as sign-off reads it, driving cells included. The worst slack of each interface, in ps:

.. list-table::
   :header-rows: 1

   * - interface
     - SS setup, model
     - SS setup, flat
     - SS hold, model
     - SS hold, flat
     - FF setup, model
     - FF setup, flat
     - FF hold, model
     - FF hold, flat
   * - ``ld_`` in
     - 157.6
     - 99.1
     - 74.8
     - 18.2
     - 409.0
     - 377.2
     - 30.0
     - -6.2
   * - ``tp_`` in
     - 309.0
     - 246.4
     - 88.5
     - 31.4
     - 497.8
     - 465.7
     - 40.5
     - 1.8
   * - ``lite_en`` in
     - 422.6
     - 359.8
     - 167.6
     - 101.1
     - 551.8
     - 518.4
     - 80.1
     - 41.1
   * - ``l2_`` in
     - -199.4
     - -284.2
     - 57.7
     - -1.4
     - 145.5
     - 99.6
     - 12.3
     - -22.0
   * - ``pt_`` in
     - 223.4
     - 168.6
     - 155.2
     - 93.0
     - 426.7
     - 396.3
     - 64.4
     - 28.6
   * - ``cfg_`` in
     - 747.3
     - 725.9
     - 42.5
     - 35.0
     - 966.2
     - 955.2
     - 16.3
     - 12.1
   * - ``ld_`` out
     - 238.3
     - 237.2
     -
     - 146.0
     - 416.8
     - 415.4
     -
     - 76.4
   * - ``tp_`` out
     - 182.3
     - 177.0
     -
     - 67.1
     - 374.7
     - 370.8
     -
     - 34.0
   * - ``fence_`` out
     - 174.4
     - 170.6
     -
     - 120.4
     - 389.9
     - 387.3
     -
     - 66.0
   * - ``l2_`` out
     - 253.7
     - 258.3
     -
     - 88.7
     - 402.4
     - 406.3
     -
     - 40.3
   * - ``pt_`` out
     - 464.9
     - 477.3
     -
     - 81.8
     - 559.1
     - 566.3
     -
     - 38.9
   * - ``cfg_`` out
     - 967.4
     - 974.0
     -
     - 90.7
     - 1,084.5
     - 1,088.0
     -
     - 43.8

The outputs agree within 12.4 ps. The core-clock inputs are optimistic in the model by 55 to 85 ps at SS and 30 to 46 ps at FF, for setup and hold alike, and the ``cfg_`` inputs by up to 21 ps. Part of it is the clock port's driving cell, whose delay differs between the launch and capture paths in flat timing by 11 ps at SS and which the model leaves out by design, and part is the reference register of the SDC, whose late or early arrival the flat timing takes instead of the mean. The model's arcs also see an ideal edge at each input, because the model SDC has no driving cells. We did not separate these further. The integration notes give the margin as a known limit, and the 10 ps tolerance of the timing check does not cover it.

The flat session also shows input hold misses at FF that the model does not: -22.0 ps on ``l2_`` and -6.2 ps on ``ld_``.

Not made or not checked
-----------------------

* No TT timing model and no model of the shift mode were written.
* The SPEF is one extraction for all corners, because the kit has one set of OpenRCX rules.
* The GDS has no SRAM layout, because the kit's macros have none. It was not run through DRC or LVS here.
* The model against flat comparison above was a session run once for this record. ``make views-check`` does not repeat it.
