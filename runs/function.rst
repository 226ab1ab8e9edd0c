Bench, coverage and mutants
===========================

``signoff run signoff/organetto_gsp.toml --only lock,design,bench,coverage,mutants`` on a clean checkout of commit 151e815 (the CI run):

::

   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        14 of 14 items passed, 51 s
   PASS  coverage     3 of 3 items passed, 60 s
   PASS  mutants      2 of 2 items passed, 289 s
   note: survivor 98 (control): rtl/gsp_l2_read.sv:130: 'reads_outstanding < 6'(LIMIT - 1)' stuck at 0, in the logic of u_l2_read.limit_room
   note: survivor 102 (control): rtl/gsp_fill.sv:240: u_fill.data_match stuck at 0 in '!data_match', in the logic of u_fill.want_low
   note: survivor 103 (control): rtl/gsp_fill.sv:246: u_fill.record_macro stuck at 1 in '!record_macro', in the logic of u_fill.read_record
   figures: bench_group_cycles=7.75

The eleven runs take about 3 s together. ``FIGURE group_cycles`` is 7.75 against the goal of 8, and the last-beat-to-fence bound measured 7 edges against the limit of 8 (seven to the first tile write, one for the fence).

An earlier draw left six survivors. Survivor 22 (waiter macro 1 read from a wrong row) turned out to be caught by the case with more than six records on lines of different sets. Survivors 92 (a read-modify-write that forgets its held row when the shader takes the bank) and 100 (a write address taken while the configuration reset asserts) got new cases in ``+test=shader`` and ``+test=lite_reset``.

Three survivors remain, and each changes only timing that the interface leaves free. Every output pin was logged in every cycle over all eleven runs, and the first difference from the design was always on ``l2_ar`` or ``l2_rready``:

* 98: the second of two back-to-back misses waits one cycle, so reads go out on ``l2_ar`` at most every other cycle. Each read returns two beats, so L2 still sets the rate and ``group_cycles`` does not move. The interface gives no issue rate.
* 102: extra low-half reads of line-buffer macro 0 for a job whose line is already in the job register, and the ``l2_rready`` drops that follow. Data is unchanged.
* 103: a queued waiter record in macro 0 no longer counts as blocked in a last-beat cycle, so ``l2_rready`` drops less often. Data is unchanged.

These are listed weaknesses of the bench, not of the design.

Other weaknesses of the bench: error counter saturation, unaligned ``cfg_`` addresses, stray beats under heavy traffic and L2 errors in the random run are not tested. Fill accesses to the tile banks cannot be seen at the pins, so the workload run does not show that every bank is active in every cycle. The lanes of a group landing exactly once cannot be seen when a lane is written twice with the same value. Gate-level simulation has not run, since there is no final netlist yet.

The four merge-table model counterexamples (Organetto-GSP merge table model) are bench cases: the stalled line after the eviction of its own line and the append in the fill's completion cycle in ``+test=interleave``, the stray beat at the edge that takes the AR in ``+test=errors``, and old beats after a core reset in ``+test=core_reset``. Each was seen to fail on a copy of the RTL with the fault. The stray-beat case found that the fill counted a read from its allocation rather than from its AR handshake; the fill now follows the model.
