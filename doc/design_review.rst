Organetto-GSP design review
===========================

The design plan, which became the Organetto-GSP specification, was reviewed before design work by readers who had only the requirements and the plan. Each finding below comes with a failing case worked through the plan, and each was fixed in the plan before the RTL was started. The covered-by column names the testbench run (by its plusarg) or the flow run that covers the case. A status of passed means that run was made on the design as committed and passed; the runs and their figures are in runs/. An open status says what has not been run.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 16 8

   * - case
     - failing case
     - severity
     - fix or reason for none
     - covered by
     - status
   * - R1
     - With a beat every cycle, line-buffer macro 0 is written or read in every cycle. A resident hit that needs both macros in one beat-free cycle waits for the whole miss stream, so a group with one resident line misses the eight-cycle figure.
     - serious
     - A resident line is read one half at a time, each when its macro is free, and the first half is held in a 256-bit register. After two cycles of waiting, ``l2_rready`` is held low for one cycle.
     - ``+test=throughput`` with resident hits among the misses, ``group_cycles`` at most 8
     - passed
   * - R2
     - Line A has four records and L2 interleaves A0, B0, A1, B1. The first record of B waits behind the rest of A, so its first tile write lands at edge 8 or 9 with every bank idle.
     - serious
     - The fan-out serves the first record of a newly filled line ahead of the remaining records of older lines.
     - ``+test=interleave`` with multi-record lines, and the bench assertion on the last-beat-to-first-write bound
     - passed
   * - R3
     - A group with ``ld_mask`` = 0 has no line and no lane, so its fence never completes and the load unit waits forever.
     - serious
     - The group pulses its ``fence_done`` bit, with ``fence_error`` low, as it leaves the ingress register.
     - ``+test=errors`` with empty-mask groups alone and between other groups
     - passed
   * - R4
     - Both beats of line L return SLVERR. The slot becomes resident and a later group on L gets the bad data with a clean fence.
     - moderate
     - The error is the OR over both beats. The lanes land, every waiting group gets ``fence_error``, and the slot returns to free.
     - ``+test=errors``, where a second group on the same line must cause a new read
     - passed
   * - R5
     - A core reset arrives with 32 reads at L2. A new miss reuses slot 3 as ``arid`` 3 and takes the old read's beats as its line.
     - serious
     - ``core_rst_n`` is the ARESETn of the ``l2_`` interface, so the interconnect's port is reset with it and drops outstanding reads. A beat with no read pending is dropped and counted in ``ERR_STRAY``.
     - ``+test=core_reset`` with 32 reads outstanding and the L2 model reset with the block
     - passed
   * - R6
     - The texture unit drives the pass-through every cycle and a core reset clears both stages, so returns to the register file are lost.
     - moderate
     - The pass-through stages have no reset.
     - ``+test=core_reset`` and ``+test=lite_reset`` with pass-through traffic
     - passed
   * - R7
     - ``core_rst_n`` falls just after an edge but the synchronous reset arrives two to three edges later, so ``ld_ready`` accepts groups that are then dropped and ``l2_arvalid`` stays high under ARESETn.
     - moderate
     - The first synchroniser asserts at once and forces every valid and ready output of the domain low.
     - ``+test=core_reset`` with the reset falling while ``l2_arvalid`` is high and a load is offered
     - passed
   * - R8
     - With every lane on its own line, fills make one read-modify-write every two cycles, so a single 64-bit shader port leaves most tile banks idle against the peak workload's every bank every cycle.
     - serious
     - The tile port is eight 64-bit bank ports. The peak run drives the shader on the banks, records each macro's duty and charges every SRAM at least 4 mW. The bank schedule was corrected again in S5.
     - ``+test=workload`` and the power record of the peak run
     - bench passed; power record open
   * - R9
     - ``power.macro_mw`` adds to the macro's Liberty power (2.15 mW for each toggling clock pin), so a locked 4 mW on every macro counted 96 mW instead of 56 mW.
     - serious
     - ``macro_mw`` is not locked. It is set per macro so that each macro's total in the peak run is at least 4 mW, and to 0 where Liberty alone is above 4 mW.
     - power and IR run on the peak-workload activity, with each macro's total listed from its instance power report
     - open, no power run yet
   * - R10
     - A 4x4 block of FP32 texels at a 2 KB pitch gives lines L, L+32, L+64 and L+96, which share one set of two ways, so a four-line group needs two L2 round trips.
     - serious
     - The set is the XOR fold of the line address. The tag stays ``line[33:5]``.
     - ``+test=throughput`` with 2 KB and 4 KB pitches
     - passed
   * - R11
     - The valid bit in the tag macro is written only at allocation, so after a core reset a stale tag hits a free slot, and after power-up it is unknown in the four-state simulation.
     - moderate
     - Validity is kept only in the slot-state flops. The macro holds the tag alone.
     - ``+test=core_reset`` (the same lines must miss after the reset) and the four-state reset simulation
     - passed
   * - R12
     - At a destination stride of 16 words every lane maps to one bank under bank = ``w[3:1]``, so a four-line group makes 16 read-modify-writes in one bank and takes 32 cycles.
     - moderate
     - Bank = ``w[3:1] ^ w[6:4] ^ w[9:7]``, row ``w[11:4]``, half ``w[0]``.
     - ``+test=throughput`` with strides of 1, 8 and 16 words
     - passed
   * - R13
     - The pass-through was to cross on M6 and M7, but M7 runs north-south in ASAP7, so over the centre macros only M6 carries it, 273 wires or 17.5 um of tracks before the straps.
     - moderate
     - The bus runs east-west on M6, and on M4 where no macro lies below, in a band beside the centre macros. M7 is kept for the north-south lane select.
     - global-route congestion map after the clock tree (route-r1)
     - passed, no overflow on any layer, M6 at 21 % and M7 at 4 % of their tracks
   * - R14
     - A register on ``lite_en`` before the clock gate puts every ``lite_clk`` pulse one core cycle after the manager's configuration clock, which timing with edges 1, 2 and 5 does not see.
     - moderate
     - ``lite_en`` drives the gate enable directly.
     - ``+test=registers``, with ``cfg_`` transfers checked against a model of the clock controller's gate
     - passed

Second review
-------------

The corrected plan was reviewed again in the same way. These cases changed the architecture and the interface, and their fixes are in the specification and in the Organetto-GSP interface.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 16 8

   * - case
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - S1
     - A resident line can never be invalidated, so after software changes L2 memory a gather still returns the old data.
     - serious
     - The ``INVALIDATE`` command drops every resident line and reports completion in ``STATUS.invalidate_busy`` (Organetto-GSP interface, Merging and residency).
     - ``+test=registers``, where lines resident before the command must miss after it, and ``+test=random``
     - passed
   * - S2
     - The second of two same-set lines takes the bypassed tag in M2 but stalls there. When it resumes, the bypass register holds another line's data and the stale tag read gives a false hit.
     - serious
     - The bypassed tag data is held with the stalled line until it leaves M2.
     - merge-table pipeline model (``make model``) and ``+test=interleave`` with the model's counterexample as a directed case
     - passed (model and bench)
   * - S3
     - An asynchronous reset assertion reaches the synchronous reset logic of a domain at any time, beside a domain that keeps running, so registers of the running domain see an unclocked change.
     - serious
     - A second synchroniser chain makes the logic reset assert on the clock. The first chain still forces the interface outputs low at once. The reset pin has a minimum pulse width of two cycles of its clock.
     - ``+test=core_reset`` and ``+test=lite_reset``, each in mid-traffic with an access in the first cycle after the reset ends
     - passed
   * - S4
     - L2 interleaves the beats of many reads. The records and descriptors were read after the first beat of a line, so a second line's first beat overwrites them before the first line's last beat arrives.
     - serious
     - Records and descriptors are read after the last beat, in the spare latency stage. ``l2_rready`` is held low when the fan-out cannot take another completed line in time.
     - ``+test=interleave`` with interleaved beats and the last-beat-to-first-write assertion
     - passed
   * - S5
     - The peak-workload run drives the shader on all banks in alternate cycles, which exercises the tile banks at about 63 % of the required activity.
     - moderate
     - In the peak run the shader accesses seven banks every cycle, the free bank rotates every two cycles, and fill destinations are spread evenly over the banks. Fill accesses are not visible at the pins, so the bench checks only the shader side; the fill side is to be shown by each macro's duty in the power run.
     - ``+test=workload``
     - shader side passed; fill side open
