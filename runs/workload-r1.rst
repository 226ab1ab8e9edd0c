Workload run 1: duty of every SRAM macro in the peak workload
=============================================================

The peak-workload run (``+test=workload``) was run on the RTL with a probe bound into each of the 14 macro models, on the working tree after 0e75449 (RTL of 151e815, the reworked bench not yet committed). Verilator 5.046 on three threads:

::

   make workload-duty DUTY_WORK=<scratch> NUM_CORES=3
   make workload-duty-selftest DUTY_WORK=<scratch>

The build takes 36 s and the run 0.26 s for 6.2 us of simulated time. The run passed its own checks: all 192 fences, every shader read, every tile word in the final read-back, and each group's 16 lanes on 16 different lines.

::

   workload: 968 lanes on new lines, 2008 on lines of earlier groups, 96 on shared lines
   run workload: 192 groups, 192 fences, 987 L2 reads (at most 31 outstanding), 1974 beats, 30832 shader accesses, 4989 pass-through cycles checked
   BENCH PASS
   workload_duty: PASS, 14 duty figures, every macro read and written

Cause and fix
-------------

The power run of signoff-r4 took its activity from the previous workload, in which every lane of 96 groups read a new line, L2 sent a beat in every cycle and the shader took seven banks. The fill reads a resident line only in a cycle without a beat, and that workload had neither resident lines nor free cycles, so line-buffer macro 1 was only written and waiter macro 1 was never enabled.

The workload now mixes five new lines with eleven resident hits per group, spaces the beats after the first 128, leaves two banks to the fill in every cycle and gives one line in 24 groups up to twelve waiting groups. The specification (Peak workload) gives the rules and the bound on each duty. ``tests/workload_duty.sh`` fails unless the run passes, prints all 14 duty figures and shows every macro both read and written between ``workload_start_ns`` and ``workload_end_ns``. Its self-test judges the log of the previous workload (``tests/cases/workload_duty_unread.log``), and that log fails on exactly the two macros above:

::

   workload_duty: FAIL, not both read and written: line_high (0 reads, 1536 writes) waiter1 (0 reads, 0 writes)

The check takes about 40 s, so ``make ci`` now runs ``workload-duty`` and ``workload-duty-selftest``.

Duties
------

The figures before the change come from the previous ``test_workload`` built in a scratch folder with the same probes and duty report. Its duties over the whole run (line-buffer macro 0 at 74.6 %, macro 1 at 37.3 %, tags at 85.4 %, banks at 97.9 %) are those that signoff-r4 read from the netlist's activity, so the probes count on the RTL what sign-off sees on the netlist.

::

   FIGURE workload_start_ns 353.8
   FIGURE workload_end_ns 5913.8
   FIGURE duty_line_low 0.908
   FIGURE duty_line_high 0.674
   FIGURE duty_tag0 0.990
   FIGURE duty_waiter0 0.448
   FIGURE duty_waiter1 0.014
   FIGURE duty_bank0 0.923

.. list-table::
   :header-rows: 1

   * - macro
     - before, between the marks (3,574 cycles)
     - after, between the marks (4,448 cycles)
     - after, whole run (4,991 cycles)
   * - line buffer, macro 0
     - 86.0 %
     - 90.8 % (3,053 reads, 987 writes)
     - 80.9 %
   * - line buffer, macro 1
     - 43.0 %, writes only
     - 67.4 % (2,010 reads, 987 writes)
     - 60.0 %
   * - tag, ways 0 and 1
     - 98.4 %
     - 99.0 %
     - 88.2 %
   * - waiter, macro 0
     - 67.9 %
     - 44.8 %
     - 39.9 %
   * - waiter, macro 1
     - 0
     - 1.4 % (16 reads, 46 writes)
     - 1.2 %
   * - tile banks 0 to 7, each
     - 98.2 to 98.3 %
     - 92.3 %
     - 92.6 %

The figures between the marks are those of the specification's table. The banks lose six points because the shader now leaves two banks free in every cycle for the fill. Waiter macro 0 loses activity because a resident hit goes to the fan-out without a record.

Sign-off's power run
--------------------

The configuration sets ``power.workload = "test=workload"``, which names the third entry of the bench's ``plusargs`` in ``design.json``. Sign-off runs that entry, with ``+period_ns=1.25`` added, on the netlist of the final database (``files.odb``, ``6_final.odb`` of the ``base`` variant) with extracted parasitics, with the macro models of ``[[macro]]`` and no probes. The run then prints a note in place of the duty figures and still passes, as it did in the bench check here. No ``power.from_ns`` or ``power.to_ns`` is set, so the activity is that of the whole run, with reset, the tile memory's initial writes, the drain and the final read-back. Over the whole run the line buffers and tags are about ten points below their duties between the marks. Setting ``from_ns = "workload_start_ns"`` and ``to_ns = "workload_end_ns"`` would take the peak alone, which sign-off allows. Whether the window still gives the activity of 95 % of the pins has not been tried.

The new workload is 21 % longer than the old (4,991 against 4,117 cycles), which lengthens the gate-level and power runs by about as much.

Other runs on the changed bench
-------------------------------

``signoff run signoff/organetto_gsp.toml --only lock,design,bench,coverage,mutants -j 3`` with its own output folder:

::

   PASS  design       14 of 14 items passed, 7 s
   PASS  coverage     3 of 3 items passed, 100 s
   PASS  bench        14 of 14 items passed, 107 s
   PASS  mutants      2 of 2 items passed, 494 s
   figures: bench_group_cycles=7.75 bench_workload_start_ns=353.8 bench_workload_end_ns=5913.8

All eleven runs pass, and lines (100 %), branches (99.5 %), mutants (30 of 30, and 17 of 20 in control) and the survivors 98, 102 and 103 are as in the function record. The four-state reset check, the reference model's vector check and the scan shift self-test also pass.

Not run and open
----------------

* The workload on the final netlist, and power and IR from its activity. No routed database of the current flow exists yet, so the power figure of signoff-r4 still rests on the previous workload.
* The probes on a netlist. Their names are matched on parts that the flat netlist keeps, but a netlist build has not been tried.
* ``ci-early`` and ``ci-floorplan``, which need the flow through placement.
* Waiter macro 1 is used in 1.4 % of cycles. It holds records 6 to 11 only, and each shared line costs line-buffer cycles.
* The tag macros' 99 % is mostly repeated reads while a line waits in M1, not lookups.
* The probes count cycles with an enable high. They do not see data toggles, and a read and a write in one cycle of a register file count once.
* The duty check asks only that every macro is read and written. A fall of a duty below the specification's table would still pass.
