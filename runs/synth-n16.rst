First synthesis at N_CONV = 16
==============================

The first synthesis of the full RTL used the plan's 16 converters. Yosys with the flow's settings (slang front end, no ABC before mapping, empty adder map, LVT and SLVT) reported:

::

   126063 2.59E+04 cells
    12401  904.033   BUFx2_ASAP7_75t_L

A synthesis per unit, with generic gates, showed where the cells are: the sorter (34,000), the bank crossbar (26,000), the fan-out with its converters (22,000) and the group table (12,000). The fan-out, converters and crossbar scale with ``N_CONV``.

We set ``N_CONV`` to 8, the value in the accepted range nearest 50,000 placed instances. With the plan's fan-out, which serves lanes 0 to 7 and then 8 to 15, the throughput run then read 9.95 cycles per four-line group, because the run puts lane ``i`` on line ``i mod 4`` and every record spanned both halves. The fan-out now takes the next eight active lanes of a record in each cycle, so a record of up to eight lanes takes one cycle wherever its lanes sit, and the figure is back at 7.75.

.. list-table::
   :header-rows: 1

   * - N_CONV
     - cells after synthesis
     - ``group_cycles``
   * - 16
     - 126,063
     - 7.75
   * - 8, halves
     - not synthesised
     - 9.95
   * - 8, compacting
     - 106,921
     - 7.75

Even at 8 the block is about twice the requirements' estimate of 50,000 instances. The locked plan counts 100,000 cells, and sign-off allows 1.5 times that, so the size check is not at risk. The sorter and the group table, which do not scale with ``N_CONV``, are the largest units. A smaller sorter (all-pairs duplicate removal without the sort network) would depart from the reviewed plan and was not tried.
