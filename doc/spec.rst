Organetto-GSP specification
===========================

Organetto-GSP sits between the shader's load unit, L2 and the shader's tile memory. The load unit sends groups of 16 lanes, and each lane names a byte address as a common base plus its own offset. The block fetches the 64-byte lines that the lanes touch, once per line however many lanes and groups share it, converts each lane's element to FP32 and writes it to the lane's word of a 16 KB tile memory. The shader reads and writes the tile memory through its own port, which has priority. A fence bit per group tells the shader when every lane of the group has landed.

The block is one flat hardened level, ``organetto_gsp``, in ASAP7 at 800 MHz at the SS corner (0.63 V, 100 C), with hold also closed at FF. Each of the 12 shader cores holds one copy, all from one GDS. The ports and registers are specified in the Organetto-GSP interface, which this note does not repeat.

Design
------

Data flow
~~~~~~~~~

A group takes these steps:

#. The ingress register takes the request from ``ld_``.
#. The address stage forms the sixteen 40-bit lane addresses and splits each into its line ``a[39:6]`` and its byte in the line ``a[5:0]``. The group's format, destinations and bytes are written to the group table under the group ID.
#. The sorter orders the sixteen lines, inactive lanes last, and merges lanes that share a line into one entry with a lane mask.
#. The issue stage hands the unique lines to the merge table, one a cycle, in ascending line order.
#. The merge table looks each line up in two ways of 32 sets. A resident line (filled and kept in the line buffer) sends a fan-out job at once. A pending line (read outstanding) takes a waiter record for the group. A new line takes a slot, a waiter record and an L2 read.
#. The L2 read manager sends the read on ``l2_`` as a two-beat burst whose ID is the slot number.
#. The fill writes the two beats into the line buffer. After the last beat it reads the line's waiter records and the group descriptors, and hands the fan-out one job per record.
#. The fan-out selects each lane's element from the 512-bit line, the converters make the FP32 values, and the bank crossbar sends them to the eight tile banks.
#. Each bank reports the lanes it has written. The fence unit pulses ``fence_done`` when the count of lanes outstanding of a group reaches zero.

The pass-through of the texture unit's return bus and the configuration registers are off this path.

Names
~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - top module and sign-off level
     - ``organetto_gsp``, configured in ``signoff/organetto_gsp.toml``
   * - module prefix
     - ``gsp_``, one module per file in ``rtl/``
   * - clocks
     - ``core_clk`` (port, 1.25 ns) and ``lite_clk`` (generated on the gate output in ``gsp_lite_clock``, 2.5 ns)
   * - modes
     - ``func`` (both clocks) and ``shift`` (``core_clk`` at 10 ns, every clock gate open)
   * - corners
     - the kit's SS, TT and FF
   * - supplies
     - ``VDD`` and ``VSS``
   * - sizing parameter
     - ``N_CONV``, lanes converted per fan-out cycle

``N_CONV`` may be 8 to 16 and is planned at 16. It is set once, at the first synthesis, to the value that brings the placed instance count nearest 50,000. At 8 a record of more than 8 lanes takes two fan-out cycles, and the four-line figure below is unchanged.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
     - register stages
   * - ingress
     - ``gsp_ingress``
     - valid/ready slice for the 766-bit request, registered ``ld_ready``
     - 1
   * - address
     - ``gsp_address``
     - 16 adders of 40 bits, line and byte in line
     - 1
   * - group table
     - ``gsp_group_table``
     - 16 entries by group ID, see Registers below
     - table
   * - sorter
     - ``gsp_line_sort``
     - odd-even merge sort of 16 keys, duplicate removal, compaction
     - 6
   * - issue
     - ``gsp_issue``
     - holds the unique lines of a group, one line a cycle to the merge table
     - queue
   * - merge table
     - ``gsp_merge_table``
     - tag lookup, same-set bypass, way choice, waiter records, slot state
     - 3 (M1 to M3)
   * - L2 read
     - ``gsp_l2_read``
     - AR queue, at most 32 reads outstanding
     - queue
   * - fill
     - ``gsp_fill``
     - R beats into the line buffer, waiter records and descriptors into fan-out jobs
     - 2
   * - fan-out
     - ``gsp_fanout``
     - word, half and byte select for ``N_CONV`` lanes
     - 1
   * - converters
     - ``gsp_convert`` x ``N_CONV``
     - FP32, FP16, UNORM8 and SNORM8 to FP32
     - 1
   * - bank crossbar
     - ``gsp_bank_xbar``
     - lanes to eight banks, two words of one row into one write, per-bank queues
     - 1
   * - tile memory
     - ``gsp_tile_bank`` x 8
     - shader port first, fill writes, read-modify-write of single words
     - 1 to 2
   * - fence
     - ``gsp_fence``
     - lanes outstanding per group, ``fence_done`` and ``fence_error``
     - 1
   * - pass-through
     - ``gsp_passthrough``
     - two stages, fixed two-cycle latency, loaded only when valid
     - 2
   * - registers
     - ``gsp_csr``
     - AXI4-Lite register file on ``lite_clk``, counters in the core domain
     - 
   * - clock and reset
     - ``gsp_lite_clock``, ``gsp_reset_sync``
     - configuration clock gate, two synchroniser chains per domain
     - 

Ingress and address
~~~~~~~~~~~~~~~~~~~

The ingress register is a valid/ready slice with a registered ``ld_ready``. A request whose group ID is busy stays in the register, and the requests behind it wait. A group with an empty lane mask leaves the register without entering the address stage and pulses its fence bit in the next cycle.

The address stage adds base and offset for each lane modulo 2^40 and registers the 34-bit line and 6-bit byte of each lane. The ID becomes busy as the request leaves the ingress register. As the request leaves the address stage its format, destinations and bytes are written to the group table and its lanes outstanding are set to the number of active lanes.

Sorter
~~~~~~

The sorter is a Batcher odd-even merge sort of the 16 keys, ten compare-exchange layers in all, followed by duplicate removal and compaction. Every lane of a group lies within 2^26 + 1 lines of ``base[39:6]``, so the key is ``{inactive, upper, line[26:0]}``, 29 bits, where ``upper`` marks the higher of the two 2^27-line blocks the group can touch (the wrap at 2^34 included). The order is still exactly ascending by line. Placed at SS, one layer costs about 0.5 ns, so a stage holds two layers.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - 1 to 5
     - two compare-exchange layers each
   * - 6
     - duplicate flags against the previous entry, lane mask of each run, output slot of each first entry
   * - 7
     - compaction of the first entries into ``sort_line`` and ``sort_lanes``

A stall from the issue stage holds every stage at once. With the ingress and address registers, a request reaches ``sort_valid`` at least nine cycles after its ``ld_`` transfer.

The output lists the unique lines in ascending order with disjoint lane masks.

Issue
~~~~~

The issue stage holds the unique lines of one group and hands one line a cycle to M1. It also forms the set index and the tag of each line, so M1 starts with a registered set. A stall in M2 holds the issue, and the sorter behind it fills up and drops ``ld_ready`` through the ingress slice.

Merge table
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - M1
     - the tag read of both ways is sampled at the end of M1
   * - M2
     - tag compare with the slot state, same-set bypass, hit or way choice, then at the end of M2 the slot-state update, the waiter record write and, on a miss, the tag write
   * - M3
     - AR queue entry on a miss, fan-out job on a resident hit, event pulses

The tag read data leaves the macro about 200 ps after the edge, and the compare, bypass, way choice and the write enables of the tag and waiter macros follow in the same cycle. This is the tightest path of the block and is kept to one 29-bit compare per way, a 5-bit set compare for the bypass and a small way-choice function of the slot-state flops. The waiter record must be written in M2 and not later, because a fill reads the records that the slot's count includes in the cycle after the last beat. The rules are given under Merge table rules below.

L2 read
~~~~~~~

A miss allocates only while fewer than 32 reads are in use, counting a read from its allocation to its last beat, and otherwise stalls in M2. It enters the AR queue in M3 with its slot and line, so the queue never holds more than 32 reads and never stops the merge table. ``l2_arcache`` and ``l2_arprot`` are taken from ``L2_ATTR`` when the read is issued.

Fill and fan-out
~~~~~~~~~~~~~~~~

Line-buffer macro 0 holds bytes 0 to 31 of each slot and macro 1 bytes 32 to 63, so each beat writes one macro. The slot state keeps the beat count and the OR of the two responses for each read, so beats of different reads may interleave in any order.

* A first beat is written to macro 0 in the cycle after it is accepted.
* A last beat is written to macro 1 in the cycle after it is accepted, and macro 0 is read for the low half in that same cycle. The high half is kept in a 256-bit register, so a returned line never needs a second read of the macro that L2 is writing. The waiter records and the group descriptors of the line are read in the same cycle and the next one, after the last beat, and the first job is registered two edges after the beat.
* A beat whose ID has no read outstanding is accepted and dropped, and pulses ``ev_stray``.

With one beat in every cycle, macro 0 is busy in every cycle, being either written or read. A resident line, and any record of a filled line after its first one, is therefore read from the line buffer one half at a time. The high half is read in a cycle when macro 1 is not written, the low half in a cycle when macro 0 is free, and the first half is held in a 256-bit register. ``l2_rready`` is held low for one cycle when such a job has waited two cycles for a free macro. It is also held low when a completed line could not reach the job registers two edges after its last beat, which happens when the fan-out is still busy with earlier jobs.

The fan-out takes one job a cycle when the record has at most ``N_CONV`` lanes. It serves the first record of a newly filled line ahead of the remaining records of older lines and ahead of resident jobs, so that every line's first tile write keeps the bound below.

Converters, bank crossbar and tile banks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each converter turns one element into FP32 in one stage, as the Organetto-GSP interface defines for each format. FP16 is exact and needs only a 10-bit leading-zero count for subnormals. UNORM8 and SNORM8 need no divider. In binary ``x / 255`` is the byte ``x`` repeated every 8 bits and ``x / 127`` (for ``0 < x < 127``) is ``x`` repeated every 7 bits, so the significand is formed by repetition and rounded on the next bit of the pattern. The pattern never terminates, so a tie cannot occur. The end values (UNORM8 255, SNORM8 127, -127 and -128) give 1.0 and -1.0 directly.

The bank crossbar routes each lane to the bank of its destination word. Two words of one row from the same job merge into one full-row write, and a single word becomes a read-modify-write. Each bank has a short queue, and a full queue stops the fan-out.

Each tile bank registers the shader request, accesses the macro in the next cycle and registers the read data, which gives the three-cycle read of the interface. A registered shader request always takes its bank, and fill operations wait for a cycle in which the shader leaves the bank free. Note that a shader that uses a bank in every cycle stops fills to that bank. A read-modify-write reads in one cycle and writes in a later one. A shader write to the same row accepted between them is merged into the written row, and a later read-modify-write of the same row uses the row just written.

Fence, pass-through and registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fence unit subtracts the lanes landed by each bank write (``land_count``) from the group's lanes outstanding. When a count reaches zero, ``fence_done`` of the group rises in the next cycle, with ``fence_error`` from the group's error flag, and the ID becomes free.

The pass-through has a stage at the west edge and one at the east edge. Both have no reset and no stall, and their data registers load only when the valid bit is set.

``gsp_csr`` runs on ``lite_clk``. ``CTRL`` and ``L2_ATTR`` are read by the core domain in every cycle, and the counters and status live in the core domain and are read across the synchronous boundary. An ``INVALIDATE`` write becomes a one-cycle ``inval_req`` pulse in the core domain. The counters count a registered copy of each event, one cycle after it, because the group event comes straight from the ``ld_`` handshake late in the cycle. A write to ``INVALIDATE`` while the core domain is in reset completes at once, because that reset has already dropped every line.

Unit boundaries
---------------

Every unit is clocked by ``clk`` (the core clock) unless its table says otherwise, and is reset by ``rst_n``, the synchronous, active-low logic reset of its domain. The top gates every valid and ready output of the block with the domain's interface gate, and gates the valid and ready inputs it passes to the units with the same signal, so a unit's handshakes are always the ones seen at the pins. Units that gate clocks take ``scan_en`` and pass it to ``gsp_clock_gate`` as the test enable. Buses of lanes put lane ``i`` at the lowest bits upward, as the ports do.

Sorter to issue
~~~~~~~~~~~~~~~

One transfer per group with at least one active lane, at an edge where ``sort_valid`` and ``sort_ready`` are high.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``sort_valid``, ``sort_ready``
     - 1, 1
     - handshake
   * - ``sort_group``
     - 4
     - group ID
   * - ``sort_count``
     - 5
     - number of unique lines, 1 to 16
   * - ``sort_line``
     - 16 x 34
     - unique line addresses ``a[39:6]``, entries 0 to ``sort_count``-1, each line once
   * - ``sort_lanes``
     - 16 x 16
     - lanes of each entry; the masks are disjoint and their union is the group's ``ld_mask``

Group table read and error flag
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The group table is written when a request leaves the address stage. The fill reads it combinationally when it forms a fan-out job.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``gt_rd_group``
     - 4
     - group to read, from the fill
   * - ``gt_rd_format``
     - 2
     - the group's ``ld_format``
   * - ``gt_rd_dest``
     - 16 x 12
     - the group's ``ld_dest``
   * - ``gt_rd_byte``
     - 16 x 6
     - byte in line ``a[5:0]`` of each lane
   * - ``gt_err_valid``, ``gt_err_group``
     - 1, 4
     - from the fill: set the error flag of this group, which ``fence_error`` reports at its fence

Fan-out jobs
~~~~~~~~~~~~

The fill hands the fan-out one job at a time: a whole 64-byte line and one waiter record with the descriptors of its group. All fields are registers of ``gsp_fill``. A job transfers at an edge where ``job_valid`` and ``job_ready`` are high.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``job_valid``, ``job_ready``
     - 1, 1
     - handshake
   * - ``job_data``
     - 512
     - the line, byte ``j`` at bits ``[8j+7:8j]``
   * - ``job_group``
     - 4
     - group of the record
   * - ``job_lanes``
     - 16
     - lanes of the record, at least one
   * - ``job_format``, ``job_dest``, ``job_byte``
     - 2, 16 x 12, 16 x 6
     - descriptors of the group, as ``gt_rd_*``

Tile writes landed
~~~~~~~~~~~~~~~~~~

The tile banks tell the fence unit which lanes have landed. Bank ``b`` raises ``land_valid[b]`` in the cycle that ends with the edge of its SRAM write, so the fence counter moves at the write edge and ``fence_done`` can rise in the next cycle.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``land_valid``
     - 8
     - bank ``b`` writes fill data at the next edge
   * - ``land_group``
     - 8 x 4
     - group of those lanes
   * - ``land_count``
     - 8 x 2
     - lanes landed by that write, 1 or 2

Configuration and events
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - from, to
     - meaning
   * - ``cfg_keep_resident``
     - 1
     - ``gsp_csr``, merge table
     - ``CTRL.keep_resident``
   * - ``cfg_arcache``, ``cfg_arprot``
     - 4, 3
     - ``gsp_csr``, ``gsp_l2_read``
     - ``L2_ATTR`` fields
   * - ``inval_req``
     - 1
     - ``gsp_csr``, merge table
     - one core cycle pulse per ``INVALIDATE`` write
   * - ``inval_busy``
     - 1
     - merge table, ``gsp_csr``
     - an invalidation is in progress
   * - ``reads_outstanding``
     - 6
     - ``gsp_l2_read``, ``gsp_csr``
     - reads issued and not fully returned
   * - ``ev_line``, ``ev_hit``, ``ev_miss``
     - 1 each
     - merge table, ``gsp_csr``
     - one-cycle pulses when a unique line is looked up, hits, or allocates
   * - ``ev_stray``, ``ev_resp_error``
     - 1 each
     - ``gsp_fill``, ``gsp_csr``
     - a beat dropped for an unknown ID; a line completed with an error response

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - count
     - size (um)
     - organisation
   * - tags
     - ``fakeregfile_32x46`` (1R1W)
     - 2, one per way
     - 6.08 x 16.80
     - row = set, the 29-bit tag ``line[33:5]`` in the low bits, the other bits written as zero
   * - line buffer
     - ``fakeram7_64x256`` (1RW)
     - 2
     - 33.25 x 46.80
     - row = slot ``{way, set}``, macro 0 bytes 0 to 31, macro 1 bytes 32 to 63
   * - waiter list
     - ``fakeregfile_128x64`` (1R1W, bit mask)
     - 2
     - 8.36 x 33.60
     - record ``r`` of slot ``s`` in macro ``r/6``, row ``2s + (r mod 6)/3``, bits ``[21f+20:21f]`` with ``f = r mod 3``
   * - tile memory
     - ``fakeram_256x64`` (1RW)
     - 8
     - 16.72 x 42.00
     - word ``w`` in bank ``w[3:1] ^ w[6:4] ^ w[9:7]``, row ``w[11:4]``, half ``w[0]``

Each macro is used only through its wrapper (``gsp_sram_tag``, ``gsp_sram_line``, ``gsp_sram_waiter``, ``gsp_sram_tile``). The kit's simulation models of these four are missing or have other ports, so the testbench uses the project's own models in ``tb/models/``. Read data is valid after the edge that samples the read and holds until the next read. A register-file read in the same cycle as a write to that row returns the old row. Every macro has its pins on its west edge on M4 and blocks M1 to M4.

We chose the organisation for these reasons:

* The tag store is a two-port register file, so M1 can read a set in the same cycle as M2 writes another. The set index is the XOR fold of the line address, ``line[4:0] ^ line[9:5] ^ ... ^ line[33:30]``, because lines at power-of-two pitches (2 KB, 4 KB) would otherwise share a set. Tag and set together give back the line.
* Validity is kept only in the slot-state flops, so only an allocation writes a tag and a reset needs no walk over the macros.
* The line buffer is split by beat, so each beat writes exactly one macro and the last beat can be written while the other half is read.
* A waiter record is ``{valid, group[3:0], lanes[15:0]}``, one per group and line. Three records fit in a 64-bit row, and the bit mask lets an append write one record without a read. Two macros give 12 records a slot.
* The tile map spreads strides of 1, 8 and 16 words over all eight banks and keeps both words of a row in one bank, so an aligned pair is one write.

Registers
~~~~~~~~~

The large register groups are counted below. Wide data registers have no reset, and only control registers do.

.. list-table::
   :header-rows: 1

   * - group
     - content
     - flops
   * - ingress register
     - 766-bit request and valid
     - 767
   * - address stage
     - 16 x 40-bit address, mask, ID, format, 192-bit destinations, valid
     - 855
   * - group table
     - 16 x (format 2, destinations 192, bytes 96, lanes outstanding 5, error 1, busy 1)
     - 4,752
   * - sorter
     - four stages of 16 x 39, then 16 x 55 and 16 x 50
     - about 4,200
   * - issue
     - 16 x (line 34, lanes 16) and count
     - about 820
   * - slot state
     - 64 x (state 2, records 4, jobs 5, beat 1, error 1, stale 1) and 32 LRU bits
     - 928
   * - fill
     - R register 266, two half-line registers 512, job registers 823
     - about 1,600
   * - lanes and converters
     - 16 x 51 lane registers, 16 x 49 result registers
     - about 1,600
   * - bank crossbar and tile banks
     - 8 x (crossbar output 83, shader request 74, read data 64, read-modify-write 83)
     - about 2,400
   * - pass-through
     - 2 x 273
     - 546
   * - others
     - merge pipeline and bypass, AR queue, fence, registers, reset
     - about 1,000
   * - total
     -
     - about 19,500

About 39 % of the 50,000 instances are flops. The group table is the largest single table. We keep it in flops because the fill reads a group's entry in the cycle in which the group ID leaves the waiter list, and a macro read would add a cycle to the fill latency.

Merge table rules
-----------------

These rules are checked cycle by cycle in the merge table's pipeline model, which also states what that model leaves out (Organetto-GSP merge table model). A slot is free, pending (read in use) or resident (line in the line buffer). A pending or resident slot may also be stale, which means it will never match a lookup again and becomes free once its last fan-out job is done.

Lookup:

* A way matches when its slot is pending or resident, not stale, and its tag equals the line's tag. At most one way matches.
* A match on a resident slot sends a fan-out job at once.
* A match on a pending slot with fewer than 12 records appends a record for the group.
* A match on a pending slot with 12 records stalls in M2 until the fill has turned the slot resident. The line then takes a resident job, or misses if the fill left the slot stale.
* A line that matches a pending slot in the cycle in which that slot's fill completes (the fill takes the record count in that same cycle) never appends. It takes a job on that fill's data at once, so it receives the data of the fill that is landing, as the interface states. When the fill had an error the group gets ``fence_error``. Records appended in earlier cycles are served by the fill. The pipeline model takes a stricter rule for a failed or stale fill (the line misses and reads again); both keep every record served exactly once.

Allocation:

* A miss allocates only while fewer than 32 reads are in use, counting a read from its allocation to its last beat. Otherwise it stalls in M2.
* A miss takes a free way (way 0 first), else the least recently used resident way that is not stale and has no fan-out job in flight, else the other such way, else it stalls in M2.
* One LRU bit per set points at the way not used by the latest hit or allocation in the set.
* The allocation writes the tag and record 0 at the end of M2 and queues the read in M3.

Same-set bypass:

* The tag read of the next line is sampled at the same edge as the write and returns the old row. M2 therefore compares its set with the set allocated by the previous M2 and uses that tag for that way.
* A line that stalls in M2 keeps the tags it compared, with the bypass applied, until it leaves M2. Without this, the bypass would be lost after the first stall cycle and a stale tag read could give a false hit.

Fill, errors and invalidation:

* The fill reads the waiter records only from the cycle after the last beat, so every append that its count includes has been written.
* A fill whose beats carried an error response on either beat serves its records with the error flag, which sets ``fence_error`` of each waiting group, and leaves the slot stale.
* With ``CTRL.keep_resident`` = 0 the fill leaves the slot stale, so it is freed after its last job. A line already resident when the bit is cleared stays resident.
* An ``INVALIDATE`` makes every pending and resident slot stale at one edge. A read already outstanding still serves its records. ``inval_busy`` is high from ``inval_req`` until no stale slot is left, that is until the last job of every stale slot has read the line buffer and every stale read has landed.
* A stray beat is dropped and never written to the line buffer. A beat is judged against the reads whose AR L2 had accepted before the edge that takes the beat, so a beat on the ID of a read still waiting on ``l2_ar``, or taken at that same edge, is a stray.

The Python reference model (``model/gsp_ref.py``) applies these rules at transaction level, with lookups, fills and fan-out as single events in the order the testbench gives them.

Latency and throughput
----------------------

Fill latency
~~~~~~~~~~~~

The requirement is at most seven cycles from a line's last data beat to its first tile write, without bank contention. Edges are counted from the edge that accepts the last beat.

.. list-table::
   :header-rows: 1

   * - edge
     - step
   * - 0
     - last beat in the R register
   * - 1
     - macro 1 written, macro 0 read, first waiter row read, slot leaves pending
   * - 2
     - fan-out job registered with line, record and group descriptors
   * - 3
     - lane select into the lane registers
   * - 4
     - FP32 values registered
   * - 5
     - bank crossbar output registers
   * - 6
     - full-row write, or the read of a read-modify-write
   * - 7
     - write of a read-modify-write

Edge 2 was spare in the earlier design, which read a line's first record and descriptors after its first beat. That early read fails when L2 interleaves the beats of many reads, so the records and descriptors are now read after the last beat, in this stage (Organetto-GSP design review, case S4). The bound is therefore met with no cycle to spare.

Throughput
~~~~~~~~~~

A group whose 16 lanes span four lines takes, at one beat a cycle from L2:

* 4 cycles at the merge table, one line a cycle
* 4 AR transfers
* 8 beats, two per line, so 8 cycles of ``l2_r``
* 4 fan-out jobs, one per line, with at most 16 lanes together. At ``N_CONV`` = 8 one record may exceed 8 lanes, which gives 5 cycles.
* 16 tile words, which at worst are 16 read-modify-writes, 32 bank cycles over 8 banks

L2 sets the rate at 8 cycles per group. A resident line among the misses saves two beats and costs at most one cycle with ``l2_rready`` low, so it never slows the group. The bank map spreads strides of 1, 8 and 16 words over all eight banks (two words per bank at strides 8 and 16), so the bank share stays at 4 cycles of 8. The XOR-folded set index puts lines at pitches of 64 B, 2 KB and 4 KB in different sets, so a four-line group does not wait for a way.

The bench reports ``FIGURE group_cycles X`` as the cycles per four-line group over a sustained run with one beat a cycle. The goal is at most 8.

Peak workload
~~~~~~~~~~~~~

The peak-workload run (``+test=workload``) gives the activity for power and IR. Within every group each lane reads its own line, and the pass-through toggles in every cycle. The rest of the run is shaped so that the line buffers and the tile banks are used in as many cycles as the fill allows:

* Five lanes of each group read new lines. The other eleven read lines that the same lane read at least four groups earlier, which are resident by then, so misses and resident hits alternate at the merge table.
* Each new line is placed in the next set in turn, so the two ways of a set are seldom both pending.
* After the first 128 beats, L2 returns a beat at most every other cycle, and the fill reads resident lines in the cycles between.
* The shader accesses six banks in every cycle. The two free banks (``b`` and ``b`` + 4) change every two cycles, and the fill destinations move on by one bank from group to group.
* In every other window of twelve groups, lane 5 of each group reads one shared line, whose read L2 holds back for 240 cycles. The line collects up to twelve records, and records 6 to 11 go to waiter macro 1.

The bench checks every fence, every shader read and, at the end, every tile word. It cannot see fill accesses at the pins, so a probe bound into each macro model counts the cycles in which that macro is enabled. The models stand in for the macros in RTL and netlist runs alike, so the probes count the same way in both. The bench prints each macro's share of the cycles between ``workload_start_ns`` and ``workload_end_ns`` as ``FIGURE duty_<macro>`` (``line_low``, ``line_high``, ``tag0``, ``tag1``, ``waiter0``, ``waiter1``, ``bank0`` to ``bank7``), and the share over the whole run as plain lines. A build in which no probe matches a macro prints a note in place of its figure.

Not every macro can be busy in every cycle. Let ``b`` be the share of cycles that carry a beat and ``h`` the share in which the fill reads a line again for a resident hit:

* Line-buffer macro 0 is written by a first beat and read by a last beat. A resident hit can read it only in a cycle without a beat, so its duty is ``b + h``, which can reach 1.
* The fill prepares one job from its queues at a time. It reads the macros in one cycle and loads the job register in the next, so ``h`` is at most 1/2.
* Macro 1 is written by last beats and read once for each resident hit, so its duty is ``b/2 + h``. With ``b`` at most ``1 - h`` this is at most ``(1 + h) / 2``, which is 3/4 at ``b = h = 1/2``. At one beat in every cycle, a hit gets a beat-free cycle only when ``l2_rready`` is held low after it has waited two cycles, which gives one hit in five cycles and a duty of 0.6. This is why the run spaces the beats.
* At ``b = h = 1/2`` the fill lands 1/4 + 1/2 = 3/4 of a lane a cycle, which is 16/3 new lines in a group of 16 lanes. The run takes five, which keeps the L2 queue short.
* Every lane is a single word, so it lands by read-modify-write in two bank cycles, and 3/4 of a lane a cycle needs 1.5 bank cycles. With six shader banks the banks are therefore busy in at most (6 + 1.5) / 8 = 94 % of cycles. With seven, fills get one bank cycle a cycle, which caps the fill at 1/2 lane a cycle and macro 1 at a duty of 1/2.
* The tag macros are read whenever a line waits in M1, which is nearly always, because the merge table waits for room in the resident hit queue. They are written once per miss.
* Waiter macro 1 holds records 6 to 11 only, so it is used only on lines that more than six groups wait for. Each such group keeps its ID until the line fills, and the line's later records are served from the job register with no line-buffer access. Each shared line therefore costs line-buffer cycles, and the run has one in every 24 groups.

The run on the RTL gave these duties between the two ``FIGURE`` marks (4,448 cycles):

.. list-table::
   :header-rows: 1

   * - macro
     - duty
     - bound from the rules above
   * - line buffer, macro 0 (``line_low``)
     - 90.8 %
     - 100 %
   * - line buffer, macro 1 (``line_high``)
     - 67.4 %
     - 75 %
   * - tag, ways 0 and 1
     - 99.0 %
     - 100 %
   * - waiter, macro 0
     - 44.8 %
     -
   * - waiter, macro 1
     - 1.4 %
     -
   * - tile banks 0 to 7, each
     - 92.3 %
     - 94 %

The shortfall against the bounds comes from the first 128 beats, before any line is resident, from the shared lines, and from the drain at the end. Every SRAM is charged at least the 4 mW of a macro accessed in every cycle (Macro power).

Tile memory map
---------------

Word ``w`` of the 4096-word tile memory is in bank ``w[3:1] ^ w[6:4] ^ w[9:7]``, row ``w[11:4]``, and half ``w[0]`` of the 64-bit row. The map is one to one because for a fixed row the bank is ``w[3:1]`` combined with a constant. Aligned word pairs share a row, so a stride of 1 fills eight whole rows with eight full-row writes.

.. list-table::
   :header-rows: 1

   * - destination stride (words)
     - banks used by 16 lanes
     - writes per bank
   * - 1
     - 8
     - 1 full row
   * - 8
     - 8
     - 2 read-modify-writes
   * - 16
     - 8
     - 2 read-modify-writes

Clocking
--------

``core_clk`` enters at the north centre and drives one tree with LVT buffers. Gated branches leave the tree through ``gsp_clock_gate`` cells (``ICGx1``), whose test enable is ``scan_en``.

``lite_clk`` is a gated branch of the same tree. The core's clock controller makes the 400 MHz configuration clock of the AXI4-Lite manager by passing every other core pulse, and sends us its gate enable as ``lite_en``. ``lite_en`` drives the enable of the ``ICGx1`` in ``gsp_lite_clock`` directly, with no register in between. The gate's latch is open while ``core_clk`` is low, so ``lite_clk`` rises at the core edges that end a cycle in which ``lite_en`` was high, which are the manager's clock edges, and it stays high for half a core period. The SDC creates ``lite_clk`` on the gate output as a generated clock with edges 1, 2 and 5 of ``core_clk`` (2.5 ns period, high for 0.625 ns).

* A register on ``lite_en`` would put every ``lite_clk`` pulse one core cycle after the manager's clock, which timing with these edges does not see.
* The latch closes at the rising edge of the clock at the gate, which is earlier than the mean arrival at the registers. The ``lite_en`` budget below loses that insertion delay difference, so ``gsp_lite_clock`` is placed near the clock entry and the ``lite_en`` pin at the north centre.
* Every ``lite_clk`` edge is a ``core_clk`` edge, so paths between the two domains are synchronous and timed as single core cycles in both directions, with no exception.
* The ``lite_clk`` branch has one gate more than the core branches. Clock tree synthesis balances the two, and hold between them is closed at FF.
* In ``shift`` ``scan_en`` opens every gate, so every flop sees ``core_clk`` at 10 ns.

Clock tree
~~~~~~~~~~

The tree builder of the flow builds the tree from ``core_clk`` with LVT ``BUFx12f``, ``BUFx8`` and ``BUFx4`` buffers, and the clock wires are estimated on M5. Three steps follow it in the flow:

* The builder delays the ``lite_clk`` gate as if its branch were as deep as those of the other gates. In the first tree that put the configuration registers 380 ps behind the core registers, so the chain of delay buffers in front of the gate is removed.
* The SRAM clock pins are taken off ``core_clk`` before the tree is built, because the builder would put the SRAMs on a tree of their own. Each SRAM then gets its own ``BUFx8`` at its clock pins, fed from the ungated tree net whose arrival puts the SRAM about 60 ps ahead of the mean register arrival at SS. The SRAM inputs need 50 ps of hold, and the early clock gives most of it without hold buffers in the channels. The read paths out of the SRAMs gain the same time.
* Each scan chain keeps its flops but is ordered again by clock gate and leaf (see Scan and clock gating).
* The SDC is read again with the tree built, so that the port budgets count from the mean register arrival, and timing is repaired at SS and FF together with 10 ps of setup and hold margin.

With both corners loaded in one session, OpenSTA gives ``lite_clk`` one corner's latency up to its gate at the other corner too. At SS the flow then saw ``lite_clk`` launch 170 ps early, and hold misses of up to 195 ps from ``lite_clk`` registers that SS alone does not have. The flow's own SDC leaves hold from and to ``lite_clk`` out of repair, and sign-off, which times one corner at a time, checks it. A single-corner analysis of the first tree found no hold miss into ``lite_clk``, and 11 real misses out of it at SS (worst -75 ps) and 18 at FF (worst -53 ps). The ECO stage leaves them out as well, so they are open.

The builder splits ``core_clk`` at the port into a tree for the 100 clock-gate pins and a deeper one for the 2,111 ungated sinks, and balances the two with delay-buffer chains sized from its own estimate. In cts-r6 the gate groups arrived between 444 and 555 ps on average at SS, the large gated groups early and the small ``u_fanout`` groups late. Because the two trees share nothing after the port, the 5 % derate separates a launch on one from a capture on the other by 35 to 45 ps at FF with no pessimism removed, which is why neighbours of equal arrival on different gates still need hold buffers. Ordering each chain by gate and leaf is now part of the flow (cts-r7), and balancing the gates by whole delay buffers is the next change (cts-skew-r1).

Resets
------

Each domain has its own asynchronous, active-low pin (``core_rst_n``, ``lite_rst_n``) and its own ``gsp_reset_sync`` with two chains of two flops:

* The first chain is made of ``DFFASRHQNx1`` cells, cleared asynchronously by the pin and released on the clock. Its output forces every valid and ready output of the domain's interfaces low at once.
* The second chain is made of ordinary flops fed by the first chain. Its output is the synchronous reset ``rst_n`` of the domain's logic, so the logic reset asserts and releases on the clock and no register of a running domain sees an unclocked change.
* The interface outputs stay low until both chains have released.
* Both chains are off the scan chains. In ``test_mode`` both outputs follow the pin, so scan test controls the resets directly.

.. list-table::
   :header-rows: 1

   * - event
     - first chain
     - logic reset
     - interface outputs
   * - pin falls
     - low at once
     - low after the second edge
     - low at once
   * - pin rises
     - high after the second edge
     - high after the fourth edge
     - released after the fourth edge

The pin must stay low for at least two cycles of its own clock (``lite_clk`` cycles for ``lite_rst_n``). The first chain clears within the cell's pulse width and then stretches the reset to at least two edges, so the logic reset always lasts two cycles. The two-cycle minimum also lets the L2 interconnect port that shares ``core_rst_n`` sample it. Release may be asynchronous, because the second flop of the first chain resolves it. The clock controller must keep ``lite_en`` toggling during a ``lite_rst_n`` pulse, or the configuration domain never leaves reset.

The effect of each reset alone is given in the Organetto-GSP interface (Reset of one domain alone). Inside the block this means:

* A core reset clears the slot state, so every tag becomes unmatched without a walk over the tag macros. The group table, queues and counters are cleared. Tile memory, tags, line buffer and waiter macros keep their contents, which nothing reads until an allocation or a write replaces them.
* A configuration reset returns ``CTRL`` and ``L2_ATTR`` to their defaults at one ``lite_clk`` edge, and the core domain reads the defaults from the next cycle.
* The pass-through stages have no reset, so neither reset interrupts the bus.

Scan and clock gating
---------------------

The block has full scan with 16 chains (``scan_in[i]`` to ``scan_out[i]``). The floorplan stage swaps each of the 21,722 flops outside the reset synchronisers for the ``SDFH`` scan flop of the same drive, with SE on ``scan_en``. Global placement then stitches the chains by location. The die is cut into eight columns of equal flop count from west to east, and each column at its median height into a south and a north chain, so every chain holds 1,357 or 1,358 flops. Inside its region a chain runs in 2.16 um bands from north to south, alternating direction from band to band. A load of 1,358 flops takes 13.6 us at the 100 MHz shift clock.

The ASAP7 scan flop has only a QN output, so each flop inverts and the scan shift simulation checks each chain with the parity of its length. ``scan_out`` is tied low in the RTL, and the stitching moves the input of each port's buffer onto its chain's last QN, or puts a buffer named ``scan_out_i_buffer`` in place of the tie cell. A name with brackets, as the first stitching gave, is not found again by OpenSTA when it reads a SPEF. Each chain's first SI is fed by a port buffer next to its ``scan_in`` pin. The flow buffers ports before the chains exist, so the stitching adds the buffer where the port had none.

Chains stitched by location put neighbours on different branches of the clock tree. The tree's gated and ungated parts share nothing after the port, so the 5 % derate separates a launch under one gate from a capture under another by 35 to 45 ps at FF, even when both clock at the same time. Once the tree is built, each chain is therefore ordered again by the mean SS arrival of its flops' clock gates, latest gate first (the ungated registers count as one gate), then by leaf net, latest first, and nearest neighbour inside a leaf. The chains keep their members. In cts-r7 this left 229 hold buffers in front of scan inputs instead of 7,155 and 10,459 hold buffers in all instead of 15,397, for about 65 mm more scan wire than the stitched order.

Clock gates are used throughout for wide data registers that load on an enable. Every gate is a ``gsp_clock_gate`` with ``scan_en`` on its test enable, so shift clocks every flop.

Timing
------

The setup budget at SS is the 1.25 ns period less 38 ps of uncertainty, 1.212 ns. Derates of 5 % apply to cells and nets, and a further 10 % to the SRAM arcs, whose Liberty is typical only. An SRAM read therefore costs about 220 ps of the budget before any logic. We design for at most about 25 levels of logic between registers and register SRAM outputs before heavy logic. Placed timing must be within 5 % of the period (62.5 ps) before routing starts. Hold has 8 ps of uncertainty and is closed at SS and FF.

LVT is the base flavour for flops and clock buffers. SLVT is used only by timing repair, at most 25 % of cells.

Port budgets
~~~~~~~~~~~~

Port delays are counted from the mean clock arrival at the registers. The time left inside the block is the period less the uncertainty and the outside delay. Each input reaches its first register, and each output leaves its last register, through a few levels of logic at most. A valid or ready output passes one gate of the reset chain after its register. Every port is modelled as driven by ``BUFx2_ASAP7_75t_L`` and loaded with 5 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside in (ns)
     - inside in (ns)
     - outside out (ns)
     - inside out (ns)
   * - ``ld_``, ``tp_``, ``fence_``
     - core
     - 0.50
     - 0.712
     - 0.56
     - 0.652
   * - ``lite_en``
     - core
     - 0.50
     - 0.712 less the gate's early clock
     -
     -
   * - ``l2_``
     - core
     - 0.68
     - 0.532
     - 0.68
     - 0.532
   * - ``pt_``
     - core
     - 0.56
     - 0.652
     - 0.56
     - 0.652
   * - ``cfg_``
     - lite (2.5 ns)
     - 1.25
     - 1.212
     - 1.25
     - 1.212
   * - ``scan_`` in ``func``
     - core
     - 0.50
     - 0.712
     - 0.50
     - 0.712
   * - every port in ``shift``
     - core (10 ns)
     - 4.0
     - 5.962
     - 4.0
     - 5.962

The ``l2_`` ports are the tightest at 0.532 ns each way. Their registers sit under the pins at the north edge, above the line buffers, so no port path crosses the die.

Floorplan
---------

Outline
~~~~~~~

The die is a rectangle of about 2:1, long side east-west, sized from 46 % utilization at the first synthesis:

* Macros: 2 x 1556.1 + 8 x 702.2 + 2 x 102.1 + 2 x 280.9 = 9,496 um².
* Cells: about 50,000 instances. The 19,500 scan flops at 0.36 um² give 7,100 um² and the other 30,500 cells about 3,000 um², so about 10,100 um².
* Area at 46 %: (10,100 + 9,496) / 0.46 = 42,600 um², which at 2:1 is 292 x 146 um.

We took 291.6 x 145.8 um as the first estimate. Synthesis at ``N_CONV`` = 8 gave 106,141 cells and 14,500 um² of cell area, about twice the estimate's instance count, and the scan swap adds 0.073 um² to each of its 21,722 flops, so the fixed outline is derived from 16,084 um² of cells:

* Core area: (16,084 x 1.03 + 9,496) / 0.46 = 56,657 um², where the factor 1.03 covers the taps, port buffers and placement repair.
* Core: 336.96 x 168.48 um, each side rounded up to the 2.16 um grid, so 56,771 um².
* Die: 341.28 x 172.80 um with a 2.16 um margin on each side, 58,973 um².

The outline joins the locked limits at RTL freeze. Utilization is lowered below 46 % only for the crossbar wiring around the macros.

Placement
~~~~~~~~~

* Line-buffer macros at the north centre, flush with the core edge, in a mirrored pair with their pins facing a shared channel. The fill registers sit in and below that channel.
* Tag and waiter macros at the centre, beside the merge table logic.
* Tile banks along the south edge, four at the south-west and four at the south-east, in mirrored pairs with pins facing a channel, each bank's ``tp_`` pins below it.
* Load request registers, address and sorter logic at the south centre, between the bank groups and under the ``ld_`` pins.
* Lane select, converters and bank crossbar in the band between the line buffers and the tile banks. Between the 46.8 um line buffers and the 42 um banks this band is about 57 um high.
* Pass-through stage 1 at the west edge and stage 2 at the east edge.

Pins
~~~~

North and south pins are on M5 and east and west pins on M4, both at a 0.048 um track pitch. We place one pin on every second track, 0.096 um a pin.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - length (um)
     - edge (um)
   * - north
     - ``l2_`` 335 above the line buffers, ``cfg_`` 112 at the north-east, clock, resets, test, scan and ``lite_en`` 38 at the centre
     - 485
     - 46.6
     - 291.6
   * - south
     - ``tp_`` 139 under each bank (13.3 um under a 16.72 um bank), ``ld_`` 768, ``fence_`` 32 and ``tp_ready`` at the centre (76.9 um)
     - 1,913
     - 183.6
     - 291.6
   * - west
     - ``pt_in_valid``, ``pt_in_data``
     - 273
     - 26.2
     - 145.8
   * - east
     - ``pt_out_valid``, ``pt_out_data``
     - 273
     - 26.2
     - 145.8

The south edge is the fullest at 63 %. The four banks of each side take 66.9 um, so even with two 15 um channels per side the centre keeps 98 um for its 76.9 um of pins.

Pass-through band and layers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 273 pass-through wires run east-west on M6, and on M4 where no macro lies below, in a band beside the centre macros. On M6 at a 0.064 um pitch they take 17.5 um of tracks. The M6 straps of the grid, pairs of 0.288 um straps at a 4.32 um pitch, take about one track in six, so the band is 20.4 um high. On M4 the same wires take 13.1 um.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - use
   * - M1, M2
     - vertical, horizontal
     - cell pins, followpin rails
   * - M3
     - vertical
     - local routing
   * - M4
     - horizontal
     - macro pins and supplies, east and west pins, pass-through away from macros
   * - M5
     - vertical
     - north and south pins, straps, routing over macros
   * - M6
     - horizontal
     - pass-through band, straps, routing over macros
   * - M7
     - vertical
     - north-south lane select (512 wires, 32.8 um of tracks), straps
   * - M8, M9
     - horizontal, vertical
     - power only, an M8 mesh and M9 straps under the bump columns

Power
-----

The grid is built from an IR budget, because the first grid (M5 straps at 2.16 um, M8 only under the bump rows) missed the limit by 60 % at the register-file macros while its 80,000 M2 to M5 via stacks blocked the signal layers. The current is drawn mostly by the 14 macros (57.7 mW of the 79.4 mW at peak), and the two tag register files draw 4.43 mW each in 6.08 x 16.8 um. The grid therefore spreads current sideways on the top layers and brings it down densely only over the macros.

Grid
~~~~

Offsets count from the core edge (macro grid: from the macro edge) to the centre of the first strap. Each strap is a VDD and VSS pair at the given spacing, VDD first.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - spacing (um)
     - pitch (um)
     - offset (um)
     - extent
   * - M1, M2
     - horizontal
     - 0.018
     - 
     - 0.54
     - 0
     - followpin rails on every row
   * - M5
     - vertical
     - 0.12
     - 0.072
     - 5.4
     - 1.5
     - core, outside the macro halos
   * - M5
     - vertical
     - 0.12
     - 0.072
     - 1.08
     - 0.3
     - over every macro and its halo
   * - M6
     - horizontal
     - 0.288
     - 0.096
     - 4.32
     - 1.5
     - whole core
   * - M7
     - vertical
     - 0.544
     - 0.544
     - 5.4
     - 2.0
     - whole core
   * - M8
     - horizontal
     - 1.6
     - 3.8
     - 10.8
     - 3.0
     - to the die edge
   * - M9
     - vertical
     - 1.6
     - 2.4
     - 50 (two pairs)
     - under each bump column
     - to the die edge, block pins

Under each bump column lie two M9 pairs, at -6, -2, +2 and +6 um from the column centre, so every bump lands on straps of its own net inside its 16 um pad.

Vias are placed at every crossing of straps of one net:

* M1 to M2 on the rails, and M2 to M5 stacks where an M5 strap crosses a rail. At 5.4 um there are 2.5 times fewer stacks than in the first grid. At 10.8 um the rows of a 14 um bank channel reached a single pair of straps, and the first routed design of this grid had its worst VSS drop there (signoff-r6).
* M4 to M5 over the macros, where the straps cross the macros' M4 supply stripes, and M5 to M6.
* M6 to M7 with a cut pitch of 0.078 um and M8 to M9 with 0.114 um, because the default arrays break the kit's cut spacing. M7 to M8 uses the default array.

Bumps
~~~~~

VDD and VSS bumps alternate in a checkerboard at a 50 um pitch, as many as fit with their 16 um pads inside the die, centred on it. At 341.28 x 172.80 um that is 7 columns by 4 rows from (20.64, 11.40) um, 14 VDD and 14 VSS bumps, with VDD where the row and column numbers add up to an even number. ``scripts/bump_map.py`` writes the map in block coordinates (``flow/bump_map.toml``), and sign-off feeds each net at the map's source points on the M9 straps under its own bumps.

IR limit
~~~~~~~~

The requirement is a static drop of at most 3 % of the supply per rail at 1.25 times the peak-workload power. Sign-off measures the drop at the workload's own power, and static drop scales with current, so the limit at that power is 3 % / 1.25 = 2.4 %. At 0.7 V that is 16.8 mV per rail. This is the block's share only. The drop of the chip and package above the bumps adds to it and is budgeted at chip level.

Layer budget
~~~~~~~~~~~~

The budget splits the drop at the worst point, the VSS pin of tag macro 0, by layer. Each layer's share is the drop that goes when it and every layer above it are made ideal in turn, from the bumps down, so the shares add up to the total. The figures are those of the quick estimate (``flow/ir_estimate.tcl``) on the placed database of place-r6 at 79.4 mW, with the macros at their peak power and the cells sharing the rest by area. The same estimate on the first routed design gave 3.80 % against sign-off's 3.88 %.

.. list-table::
   :header-rows: 1

   * - part of the path
     - budget (mV)
     - VDD (mV)
     - VSS (mV)
   * - bump points, M8, M9
     - 10.0
     - 8.0
     - 9.5
   * - M7
     - 1.5
     - 0.7
     - 0.9
   * - M6
     - 2.0
     - 1.9
     - 1.5
   * - M5
     - 1.0
     - 0.8
     - 0.7
   * - M2 to M5 stacks, M3, M4 and the macro pins
     - 1.3
     - 1.1
     - 1.1
   * - M1 and M2 rails
     - 1.0
     - 1.1
     - 1.0
   * - total
     - 16.8
     - 13.5 (1.93 %)
     - 14.7 (2.10 %)

Most of the drop lies between the bumps and the top of the grid, because a point midway between bumps is 25 to 35 um from the nearest one of its net. Away from the four register files no point drops more than 9.6 mV. In the estimate on the first routed design, a uniform M8 mesh took the worst point from 3.80 % to 2.68 %, the sparser M5 in the core cost 0.09 points of that, denser M5 over the macros brought it to 2.45 % and M7 at 5.4 um to 1.90 %. A finer M8 mesh or a denser bump pitch is the next step if the workload's power grows.

The table above was made with the core M5 straps at 10.8 um. Sign-off on the first route of that grid, with the peak workload's own instance power (83.6 mW), found VDD at 2.08 % at the tag macro but VSS at 2.43 % at a clock buffer at the foot of the south-east bank channel, where the cell power is far above its area share and the rows reach one strap pair. The estimate with that power table gave 16.4 mV there against sign-off's 17.0 mV. With the core M5 straps at 5.4 um it gives 14.7 mV on VSS and 13.7 mV on VDD, both again at the tag macro (grid-r2).

Macro power
~~~~~~~~~~~

Each SRAM is taken as 4 mW when accessed in every cycle and 0.3 mW idle. Sign-off adds ``power.macro_mw`` to the macro's own Liberty power, which is 2.15 mW for each toggling clock pin, plus data pins and 0.13 mW leakage. ``macro_mw`` is therefore set per macro in the sign-off configuration, so that each macro's total in the peak run is at least 4 mW, and to 0 where Liberty alone is above it.

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - clock pins
     - Liberty clock and leakage (mW)
     - ``macro_mw``
   * - ``fakeram7_64x256``
     - 2
     - 1
     - 2.28
     - 4 mW less the Liberty total in the peak run
   * - ``fakeram_256x64``
     - 8
     - 1
     - 2.28
     - 4 mW less the Liberty total in the peak run
   * - ``fakeregfile_32x46``
     - 2
     - 2
     - 4.43
     - 0
   * - ``fakeregfile_128x64``
     - 2
     - 2
     - 4.43
     - 0

The macros then draw at least 40 + 4 x 4.43 = 57.7 mW in the peak run. The SRAM Liberty is typical only, so every power and IR figure that rests on it is an estimate.


Routing and ECO
---------------

Signals route on M2 to M7, and M8 and M9 carry only the grid. Global routing keeps the platform's 25 % layer adjustment. With global-route parasitics the flow then repairs slew, capacitance and long wires, setup and hold, with the margins of the clock tree stage, so that detailed routing starts from a netlist that meets timing. The first routes skipped this repair and ended 304 ps short of setup at SS on long unbuffered wires.

The detailed router runs until it is clean or has made 16 iterations (indices 0 to 15). Its first three iterations reroute most nets and take most of its time, and the later ones work only on tiles with violations. Run again on a routed database, the router keeps the wires in place and starts its iteration count again, so a route that is not clean can be finished in a later session from its database. On a small design the first three iterations of such a call only check, and the repair starts at the fourth. Each antenna round is such a call, and two are allowed.

The router runs under jemalloc, which gives freed memory back between batches. With the first grid and placement its peak was 45 GB, at the machine's limit; its peak with this grid is given in the run records.

The ECO stage repairs what is left on the routed database:

* A session of its own extracts the routed database with the platform's OpenRCX rules and writes the SPEF. Extraction rewrites the wires' encoding, and a detailed route in the same session then loses the connections of nets it was not asked to touch, which a trial on a small design showed.
* The second session reads that SPEF for both corners and repairs design rules, setup and hold at SS and FF together with the flow's margins. Hold from and to ``lite_clk`` stays out of it, as at the clock tree stage.
* In ``shift`` the core reset pin is timed against ``core_clk`` with no input delay, and its removal check at the first synchroniser stage missed by 10 ps. The flow times only ``func``, where hold from the reset pins is cut, so the stage puts two ``BUFx2`` in front of the asynchronous inputs of ``u_core_reset``.
* New, resized and moved cells are placed, every net on them loses its wires, and the router routes those nets again among the wires that stay.

* Fill cells are put back, and the result is the database that finishing reads.
