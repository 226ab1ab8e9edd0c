Organetto-GSP integration notes
===============================

Organetto-GSP is one hardened block, ``organetto_gsp``, placed once in each of the 12 shader cores from one GDS. These notes give what the chip team must provide around it and what the block hands over. Port behaviour is in the Organetto-GSP interface and the internal design in the Organetto-GSP specification.

Clocks
------

The block takes ``core_clk`` at 800 MHz and ``lite_en`` from the core's clock controller. Inside, ``lite_en`` drives a clock gate on ``core_clk`` with no register in between, and the gate output is the 400 MHz ``lite_clk`` of the configuration registers.

* The controller drives ``lite_en`` high in every other core cycle, in the cycles that end at a rising edge of the AXI4-Lite manager's clock. ``lite_clk`` then rises at the same core edges as the manager's clock.
* ``lite_en`` is timed against ``core_clk`` with 0.50 ns outside the block. It must be driven from a register of the controller and be free of glitches.
* ``lite_en`` must keep toggling while ``lite_rst_n`` is low, because the configuration domain releases its reset on ``lite_clk``.
* In scan shift ``scan_en`` opens every gate, so ``lite_en`` has no effect there.

The ``cfg_`` ports belong to ``lite_clk``. In chip timing they are timed against the manager's clock, which must be the controller's divided clock with the same edges (edges 1, 2 and 5 of ``core_clk``).

Resets
------

``core_rst_n`` and ``lite_rst_n`` are asynchronous and active low. Each may be asserted at any time and released asynchronously, and each must stay low for at least two cycles of its own clock, with that clock running. The block synchronises both internally, and its interface outputs are low from the moment a reset falls until the fourth edge of the domain's clock after it rises.

* ``core_rst_n`` is also the ARESETn of the ``l2_`` interface. The interconnect port that serves ``l2_`` must be reset by the same signal, so that reads outstanding at a core reset are discarded there and their beats never reach the block. A late beat of such a read is accepted, dropped and counted in ``ERR_STRAY``.
* ``lite_rst_n`` is the ARESETn of the ``cfg_`` interface, and the AXI4-Lite manager must be reset with it.
* The two resets may be asserted and released in any order. A reset of one domain alone leaves the other running, as the Organetto-GSP interface describes.
* ``test_mode`` must be 0 in functional use. In scan test it is 1 and the reset pins then drive the logic resets directly.

At power-up both resets must be held low until ``core_clk`` runs and ``lite_en`` toggles. They may then be released in either order.

Port budgets
------------

Budgets are counted from the mean clock arrival at the block's registers. Each figure below is the part of the cycle that the chip may use outside the block. The chip's clock tree must balance the block's own insertion delay, which the Liberty model gives, against the registers on the other side of each interface.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - input (ns)
     - output (ns)
   * - ``ld_``
     - south
     - core
     - 0.50
     - 0.56
   * - ``tp_``
     - south
     - core
     - 0.50
     - 0.56
   * - ``fence_``
     - south
     - core
     -
     - 0.56
   * - ``l2_``
     - north
     - core
     - 0.68
     - 0.68
   * - ``cfg_``
     - north-east
     - lite
     - 1.25
     - 1.25
   * - ``lite_en``
     - north centre
     - core
     - 0.50
     -
   * - ``pt_``
     - west in, east out
     - core
     - 0.56
     - 0.56
   * - ``scan_``
     - north centre
     - core
     - 40 % of the period
     - 40 % of the period

The block was closed with every input driven by ``BUFx2_ASAP7_75t_L`` and every output loaded with 5 fF. A stronger load or a weaker driver must be buffered at chip level.

Pass-through
------------

The texture unit's 272-bit return bus enters on the west edge (``pt_in_valid``, ``pt_in_data``) and leaves on the east edge (``pt_out_valid``, ``pt_out_data``). The latency is fixed at two ``core_clk`` cycles, with no stall and no reset, so the bus runs through both resets. The chip must count these two cycles in the path from the texture unit to the register file. The stages have no reset, so ``pt_out_valid`` is unknown after power-up until ``core_clk`` has made two edges with ``pt_in_valid`` driven.

Power and bumps
---------------

The block has one supply pair, ``VDD`` and ``VSS``, at 0.63 V at the SS corner. It is fed from package bumps directly above it, in a checkerboard at a 50 um pitch. The bump map is delivered in block coordinates with sites at (25 + 50i, 25 + 50j) um, and VDD where ``i + j`` is even.

* Every copy must be placed in R0, with block site (25, 25) on a chip VDD bump. A mirrored or rotated copy would put its sites off the chip's bump grid.
* M8 and M9 over the block carry only the block's power straps. Chip signals must not route over the block on M8 or M9.
* The block meets a static drop of 2.4 % per rail at peak-workload power, which is 3 % at 1.25 times that power. This is the block's share only. The drop in the package and the chip grid above the bumps adds to it.

Scan
----

The block has 16 scan chains from ``scan_in[i]`` to ``scan_out[i]``, all on the north edge, shifted at up to 100 MHz with ``scan_en`` high. ``scan_en`` also opens every clock gate. Each chain inverts its data, because the kit's scan flop has only an inverting output. The SRAM macros are not on the chains, and the reset synchronisers are bypassed when ``test_mode`` is 1.

Hand-off views
--------------

The Makefile builds every view from the routed database.

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - layout of the block with the SRAM macros
   * - LEF
     - abstract with outline, pins, routing blockages on M1 to M7, and the power straps on M8 and M9
   * - Liberty
     - timing model of the ports at SS, TT and FF in functional mode
   * - netlist
     - Verilog netlist after scan insertion and timing repair
   * - SPEF
     - extracted parasitics of the routed block
   * - SDC
     - constraints for ``func`` and ``shift``, with the port budgets above
   * - bump map and grid description
     - bump sites in block coordinates, strap layers, widths and pitches

The SRAM macros have a typical-corner Liberty view only. Every timing and power figure that rests on them, including the block's Liberty model at SS and FF and the IR drop, is therefore an estimate.
