Clock tree runs 1 to 3: hold repair that did not converge
=========================================================

The first trees were built on the scan-stitched placement of commit a52f435 with eight threads (``do-cts`` of the flow, three minutes for the tree and its legalisation). Timing repair then ran at SS and FF together in the same session, with 10 ps of setup margin and 15 ps (run 1) or 10 ps (runs 2 and 3) of hold margin. Setup repair closed each time in about ten minutes:

::

   final |  2 |  243 |  34 |  1 |  15 | +0.0% |  10.057 | -64511.1 |  0.0 |  0 | u_csr.inval_lite$_SDFF_PN0_/SE

Hold repair did not converge. Run 1 found 16,819 endpoints, inserted about 17,000 buffers (4.8 % of the area) in 11,000 iterations and stalled at -70.9 ns of TNS, with the same endpoint worst all the way:

::

   [INFO RSZ-0046] Found 16819 endpoints with hold violations.
    10950 |  0 |  455 |  0 | +4.8% | -173.583 | -70860.781 | u_csr.lines_count[31]$_SDFF_PN0_/SI

We stopped each run and analysed the tree before repair, one corner to a session as sign-off does. Four causes came out:

* The tree builder put 26 delay buffers in front of the ``lite_clk`` gate, so the configuration registers were clocked at 784 ps at SS against 365 to 556 ps for the core registers. The flow now removes that chain, and the configuration registers arrive at 360 ps (SS), about 40 ps ahead of the core median.
* Each SRAM clock pin hung on the nearest leaf of the register tree. For the line buffer that leaf was 64 um away and loaded with 77 fF, so the pin saw 183 ps of slew and arrived 120 ps after the registers that launch into it. With the SRAMs' 50 ps of Liberty hold, 1,260 SRAM inputs missed hold at FF (worst -127.8 ps, -99.5 ns in total). Each SRAM now has a ``BUFx8`` of its own fed from the tree net that puts it about 60 ps ahead of the mean register, and the misses fell to 503 (worst -42.0 ps, -7.9 ns).
* The remaining misses at FF, one corner loaded, were 2,354 data pins (worst -80.1 ps) and 5,248 scan inputs (worst -80.8 ps), from the spread of the register arrivals (365 to 508 ps at SS, 380 to 427 ps between the 10th and 90th percentiles).
* The stalled endpoint is a scan input fed from a ``lite_clk`` register. With both corners loaded, OpenSTA took the generated clock's latency up to its gate from the fast corner when it timed the slow one, so ``lite_clk`` launched 170 ps early at SS and the flow saw a 195 ps hold miss that does not exist. One corner at a time, 11 real misses from ``lite_clk`` remain at SS (worst -75 ps) and 18 at FF (worst -53 ps).

Run 3 excluded hold into ``lite_clk`` only, which removed 43 endpoints and left the stalled one. The flow's SDC now excludes hold from and to ``lite_clk`` during repair, and the real misses that this leaves are for the ECO stage and sign-off, which time one corner at a time.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - hold endpoints found
     - result
   * - 1
     - SRAMs on the nearest leaf, hold margin 15 ps
     - 16,819
     - stopped after 25 minutes at -70.9 ns, 17,000 buffers
   * - 2
     - own SRAM clock buffers, hold margin 10 ps
     - 13,381
     - stopped at -44.8 ns after 7,354 buffers, worst unchanged
   * - 3
     - hold into ``lite_clk`` excluded
     - 13,338
     - stopped at -41.0 ns after 7,507 buffers, worst unchanged

Not run: routing and sign-off on these trees. The figures come from placement parasitics.
