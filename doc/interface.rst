Organetto-GSP interface
=======================

This note gives what is seen at the ports and registers of ``organetto_gsp``, fully enough to verify the block from its pins. Every port is sampled or driven on the rising edge of ``core_clk`` except the ``cfg_`` ports, which belong to ``lite_clk``. A cycle is one ``core_clk`` period. A transfer on a valid/ready pair takes place at an edge where both were high in the cycle before it.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``
     - in
     - 1
     - core clock, 800 MHz
   * - ``lite_en``
     - in
     - 1
     - configuration clock phase from the core's clock controller, high in the core cycle whose rising edge is a ``lite_clk`` edge
   * - ``core_rst_n``
     - in
     - 1
     - core domain reset, asynchronous, active low; also ARESETn of the ``l2_`` interface
   * - ``lite_rst_n``
     - in
     - 1
     - configuration domain reset, asynchronous, active low; ARESETn of the ``cfg_`` interface
   * - ``test_mode``
     - in
     - 1
     - 0 in functional use; 1 bypasses the reset synchronisers for scan test
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs (tied low in the RTL, driven by the chains after scan insertion)

``lite_clk`` is ``core_clk`` gated by ``lite_en``. The gate latches ``lite_en`` while ``core_clk`` is low, so a ``lite_clk`` rising edge occurs at exactly those ``core_clk`` rising edges that end a cycle in which ``lite_en`` was high. The core's clock controller drives ``lite_en`` high in every other cycle, so ``lite_clk`` runs at 400 MHz, high for half a core period. The ``cfg_`` ports change only after ``lite_clk`` edges and are sampled only at them.

Each reset pin may be asserted at any time and must stay low for at least two cycles of its own clock (``lite_clk`` cycles for ``lite_rst_n``). Release may also be asynchronous. Inside the block each pin goes through two synchronisers. The first asserts at once and releases two edges after the pin rises; it forces the valid and ready outputs of the domain's interfaces low. The second asserts and releases two edges after the first and is the synchronous reset of the domain's logic, so no register of a running domain ever sees an asynchronous change. The interface outputs stay low until both have released. A domain is therefore ready for its first transfer in the cycle after the fourth edge of its clock that follows the rising edge of its reset pin, and the bench must wait for the domain's ready outputs instead of counting edges.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``core_rst_n`` alone
     - Every queue, table, slot and counter of the core domain is cleared. Every group in flight is dropped without a fence pulse and its ID becomes free. Every read outstanding on ``l2_`` is forgotten; the interconnect's port shares the reset and discards them. ``ld_ready``, ``tp_ready``, ``tp_rvalid``, ``l2_arvalid``, ``l2_rready``, ``fence_done`` and ``fence_error`` are low while the domain is in reset. Tile memory contents are kept, but a fill write that had not taken place is lost. Configuration registers keep their values. The pass-through stages are not reset.
   * - ``lite_rst_n`` alone
     - Every configuration register returns to its default at one ``lite_clk`` edge, and the datapath continues with the defaults. An invalidation in progress completes. Counters in the core domain are not cleared. ``cfg_awready``, ``cfg_wready``, ``cfg_arready``, ``cfg_bvalid`` and ``cfg_rvalid`` are low while the domain is in reset, and a transfer that was half done (address without data, or a response not yet taken) is abandoned.

Load requests
-------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``ld_valid``
     - in
     - 1
     - request valid
   * - ``ld_ready``
     - out
     - 1
     - request accepted at the next edge if ``ld_valid`` is high; registered
   * - ``ld_base``
     - in
     - 40
     - byte base address
   * - ``ld_offset``
     - in
     - 512
     - lane ``i`` byte offset in bits ``[32i+31:32i]``, unsigned
   * - ``ld_mask``
     - in
     - 16
     - lane ``i`` active when bit ``i`` is set
   * - ``ld_group``
     - in
     - 4
     - group ID
   * - ``ld_format``
     - in
     - 2
     - source format of every lane of the group
   * - ``ld_dest``
     - in
     - 192
     - lane ``i`` tile word address in bits ``[12i+11:12i]``

Lane ``i`` reads from byte address ``a = (ld_base + ld_offset[i]) mod 2^40``. Its line is ``a[39:6]`` and its byte in the line is ``a[5:0]``. The element is taken from the line at the byte in line rounded down to the element size, so an element never spans two lines. Bytes of a line are little-endian: byte ``j`` of a line is bits ``[8j+7:8j]`` of the 512-bit line, and a multi-byte element has its least significant byte at the lowest address.

.. list-table::
   :header-rows: 1

   * - ``ld_format``
     - source
     - element bytes
     - FP32 result
   * - 0
     - FP32
     - 4
     - the 32 bits unchanged
   * - 1
     - FP16
     - 2
     - exact conversion; subnormals are normalised, infinities and zeros keep their sign, a NaN keeps its sign and its payload shifted left by 13 with the quiet bit (bit 22) set
   * - 2
     - UNORM8
     - 1
     - ``x / 255`` rounded to nearest even
   * - 3
     - SNORM8
     - 1
     - ``max(x / 127, -1.0)`` for the signed byte ``x``, rounded to nearest even; -128 and -127 both give -1.0

Each active lane writes its FP32 result to tile word ``ld_dest[i]``. Lanes of one group that name the same tile word write it in an order that is free, so the surviving value is that of one of them. Lanes of one group that read the same line share one L2 read.

Group IDs and fences
~~~~~~~~~~~~~~~~~~~~

An ID is busy from the edge at which its request leaves the ingress register until its ``fence_done`` pulse. A request whose ID is busy can still be accepted at ``ld_``, but it waits in the ingress register, and the requests behind it wait too, until the fence of the earlier group completes. Groups with different IDs complete in any order.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``fence_done``
     - out
     - 16
     - bit ``g`` is high for one cycle when group ``g`` has landed every lane
   * - ``fence_error``
     - out
     - 16
     - bit ``g`` is high in the same cycle as ``fence_done[g]`` when any line of the group came back with an L2 error response

``fence_done[g]`` rises no earlier than the cycle after the edge at which the last tile write of the group takes place, so a shader read of any word of the group that is presented in or after that cycle returns the new value. A group with ``ld_mask`` = 0 reads nothing and writes nothing. Its ``fence_done`` bit pulses, with ``fence_error`` low, in the cycle after it leaves the ingress register.

Tile port
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``tp_ready``
     - out
     - 1
     - high whenever the core domain is out of reset; registered
   * - ``tp_valid``
     - in
     - 8
     - bit ``b`` requests an access to bank ``b``
   * - ``tp_write``
     - in
     - 8
     - bit ``b`` makes the access to bank ``b`` a write
   * - ``tp_addr``
     - in
     - 64
     - bank ``b`` row in bits ``[8b+7:8b]``
   * - ``tp_wdata``
     - in
     - 512
     - bank ``b`` write data in bits ``[64b+63:64b]``
   * - ``tp_rdata``
     - out
     - 512
     - bank ``b`` read data in bits ``[64b+63:64b]``
   * - ``tp_rvalid``
     - out
     - 8
     - bit ``b`` is high in the cycle that carries the read data of bank ``b``

An access to bank ``b`` is accepted at an edge where ``tp_valid[b]`` and ``tp_ready`` are high. Read data appears on ``tp_rdata`` with ``tp_rvalid[b]`` high exactly three cycles after the request cycle, so a read presented in cycle ``c`` returns in cycle ``c+3``. A write writes the whole 64-bit row. The shader port always wins its bank, so it is never stalled by fills, and ``tp_rdata`` holds its last value between reads.

Word ``w`` of tile memory is in bank ``w[3:1] ^ w[6:4] ^ w[9:7]``, row ``w[11:4]``, and in bits ``[31:0]`` of the row when ``w[0]`` is 0 and bits ``[63:32]`` when it is 1.

Ordering at a tile row:

* A shader write and a fill write to the same word in flight together: the fill write lands after every shader write accepted before the fill's write edge, so the fill value survives. Software that needs the shader's value writes after the group's fence.
* A fill that writes one word of a row does so by read-modify-write. A shader write to the same row accepted between the read and the write is merged into the written row, so the shader's other word is kept.
* A shader read of a word whose group has not fenced returns the old or the new value.

L2 read manager
---------------

AXI4 read address and read data channels, manager side.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - value or meaning
   * - ``l2_arvalid``
     - out
     - 1
     - registered
   * - ``l2_arready``
     - in
     - 1
     -
   * - ``l2_araddr``
     - out
     - 40
     - line address, ``{line, 6'b0}``
   * - ``l2_arid``
     - out
     - 6
     - line-buffer slot of the line
   * - ``l2_arlen``
     - out
     - 8
     - 1 (two beats)
   * - ``l2_arsize``
     - out
     - 3
     - 5 (32 bytes)
   * - ``l2_arburst``
     - out
     - 2
     - 1 (INCR)
   * - ``l2_arcache``
     - out
     - 4
     - from register ``L2_ATTR``
   * - ``l2_arprot``
     - out
     - 3
     - from register ``L2_ATTR``
   * - ``l2_rvalid``
     - in
     - 1
     -
   * - ``l2_rready``
     - out
     - 1
     - registered
   * - ``l2_rdata``
     - in
     - 256
     - first beat bytes 0 to 31 of the line, second beat bytes 32 to 63
   * - ``l2_rid``
     - in
     - 6
     -
   * - ``l2_rresp``
     - in
     - 2
     - bit 1 set (SLVERR, DECERR) marks an error
   * - ``l2_rlast``
     - in
     - 1
     - high on the second beat

At most 32 reads are outstanding. Each read has its own ID, and L2 may interleave the beats of different reads in any order. A read with an error response on either beat still lands its lanes with the data returned, raises ``fence_error`` for every group that waited for it, and its line is never served to a later request. A beat whose ID has no read outstanding is accepted, dropped and counted in ``ERR_STRAY``. ``l2_rready`` may be low for a cycle when the line buffer needs a free cycle for a resident line or when the fan-out is full.

Merging and residency
~~~~~~~~~~~~~~~~~~~~~

* Lanes of any groups that read one line while its read is outstanding share that read, up to 12 groups a line. The 13th group on the line waits until the fill has fanned out and then hits the resident line.
* A line that has been filled without error stays resident in the line buffer and serves later requests without an L2 read, until it is replaced, invalidated, or the core domain is reset. With ``CTRL.keep_resident`` = 0 no line stays resident after its fill has fanned out.
* A request for a line whose fill is landing in the same cycle receives the data of that fill.
* L2 memory that changes after a line was read is not seen by later hits on the resident line. Software writes ``INVALIDATE`` and waits for ``STATUS.invalidate_busy`` to clear. Every request accepted at ``ld_`` after that reads from L2. A read outstanding when the command was written serves its waiting groups and does not stay resident.

Pass-through
------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``pt_in_valid``
     - in
     - 1
     - west side
   * - ``pt_in_data``
     - in
     - 272
     - west side
   * - ``pt_out_valid``
     - out
     - 1
     - east side, ``pt_in_valid`` two cycles later
   * - ``pt_out_data``
     - out
     - 272
     - east side, ``pt_in_data`` of two cycles earlier when it was valid; holds its last valid value otherwise

The two stages have no reset and no stall, so neither reset interrupts the bus.

Configuration registers
-----------------------

AXI4-Lite subordinate on ``lite_clk``: ``cfg_aw{valid,ready,addr[11:0],prot[2:0]}``, ``cfg_w{valid,ready,data[31:0],strb[3:0]}``, ``cfg_b{valid,ready,resp[1:0]}``, ``cfg_ar{valid,ready,addr[11:0],prot[2:0]}``, ``cfg_r{valid,ready,data[31:0],resp[1:0]}``. The address and data of a write may arrive in either order or together. One write and one read are handled at a time. The byte strobes are honoured. An address outside the table below gives SLVERR and no effect; ``prot`` is ignored. Writes to read-only fields are ignored with OKAY.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x47535001
     - block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0x00000001
     - bit 0 ``keep_resident``
   * - 0x008
     - ``L2_ATTR``
     - RW
     - 0x00000003
     - bits 3:0 ``arcache``, bits 6:4 ``arprot``
   * - 0x00C
     - ``INVALIDATE``
     - WO
     - 0
     - writing 1 to bit 0 starts an invalidation of every line
   * - 0x010
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``invalidate_busy``, bits 12:8 groups busy, bits 21:16 reads outstanding
   * - 0x014
     - ``ERR_STRAY``
     - RO, write clears
     - 0
     - bits 15:0 beats dropped for an unknown ID, saturating
   * - 0x018
     - ``ERR_RESP``
     - RO, write clears
     - 0
     - bits 15:0 lines returned with an error response, saturating
   * - 0x020
     - ``GROUPS``
     - RO
     - 0
     - groups accepted, modulo 2^32
   * - 0x024
     - ``LINES``
     - RO
     - 0
     - unique lines looked up, modulo 2^32
   * - 0x028
     - ``HITS``
     - RO
     - 0
     - lines that hit a pending or resident slot, modulo 2^32
   * - 0x02C
     - ``MISSES``
     - RO
     - 0
     - lines that caused an L2 read, modulo 2^32

``CTRL`` and ``L2_ATTR`` live in the configuration domain; the datapath reads them every cycle, so a write during traffic applies from the next read issued or line filled. ``INVALIDATE`` has effect in the core domain one cycle after the ``lite_clk`` edge that completes the write, and ``STATUS.invalidate_busy`` reads 1 from the response of that write until the invalidation completes. Counters and status are in the core domain, are cleared only by ``core_rst_n``, and a write to ``ERR_STRAY`` or ``ERR_RESP`` clears that counter at the edge that completes the write.
