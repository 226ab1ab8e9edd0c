Organetto-GSP specification
===========================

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
