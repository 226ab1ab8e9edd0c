Organetto-GSP integration notes
===============================

Organetto-GSP is one hardened block, ``organetto_gsp``, placed once in each of the 12 shader cores from one GDS. It sits between the texture unit to the west and the register file to the east, takes load requests and the shader's tile port on its south edge, and talks to L2 and the configuration bus on its north edge. Its power comes from the package bumps directly above it. These notes give what the chip team must provide around the block and what the block hands over. Port behaviour is in the Organetto-GSP interface and the internal design in the Organetto-GSP specification.

The block is not signed off yet. Figures that depend on the closure of the final database are not repeated here: see the README's results table.

Outline and pins
----------------

The die is 341.28 x 172.80 um with its origin at the lower-left corner, and the core is inset by 2.16 um on every side. Signals route on M1 to M7 inside the block, and M8 and M9 carry only its power straps. The LEF abstract blocks M1 to M9 over the whole outline, so chip wiring reaches the block only at its pins on the edges and never crosses it.

Every copy is placed in R0. A copy mirrored about the vertical axis would keep its bumps on their nets but put ``pt_in_`` on the east edge, and any orientation that mirrors north and south puts VDD sites on VSS bumps.

North and south pins are on M5 and east and west pins on M4, one pin on every second track. The LEF gives each pin its exact place. The ranges below are along the edge, from the die origin.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
     - range (um)
   * - north
     - M5
     - ``l2_``, above the line-buffer macros
     - 126.58 to 214.69
   * - north
     - M5
     - ``core_clk``, ``core_rst_n``, ``lite_rst_n``, ``lite_en``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 164.64 to 176.64
   * - north
     - M5
     - ``cfg_``
     - 244.77 to 322.27
   * - south
     - M5
     - ``ld_``, ``tp_ready``, ``fence_``
     - 108.00 to 233.28
   * - south
     - M5
     - ``tp_`` bits of banks 0 to 3, each bank's bits under that bank
     - 2.16 to 105.82, 25.9 um a bank
   * - south
     - M5
     - ``tp_`` bits of banks 4 to 7, each bank's bits under that bank
     - 235.44 to 339.10, 25.9 um a bank
   * - west
     - M4
     - ``pt_in_valid``, ``pt_in_data``
     - 66.96 to 100.56
   * - east
     - M4
     - ``pt_out_valid``, ``pt_out_data``
     - 66.96 to 100.56

The bits of bank ``b`` are ``tp_valid[b]``, ``tp_write[b]``, ``tp_rvalid[b]``, ``tp_addr[8b+7:8b]``, ``tp_wdata[64b+63:64b]`` and ``tp_rdata[64b+63:64b]``. Banks 0 to 3 run from west to east from the south-west corner, and banks 7 to 4 from east to west from the south-east corner.

Power and bumps
---------------

The block has one supply pair, ``VDD`` and ``VSS``, at 0.63 V at SS, 0.70 V at TT and 0.77 V at FF. It is fed only from the package bumps above it. The bumps form a checkerboard of 7 columns and 4 rows at a 50 um pitch, centred on the die, with 16 um pads:

* Site RrCc is at (20.64 + 50 (c - 1), 11.40 + 50 (r - 1)) um in block coordinates, R1 being the south row and C1 the west column.
* VDD is where r + c is even, so R1C1 at (20.64, 11.40) is VDD. There are 14 VDD and 14 VSS sites.
* The chip's bump grid must put a VDD bump at block (20.64, 11.40).

Under each bump column four M9 straps 1.6 um wide run the height of the die, VDD, VSS, VDD and VSS at -6, -2, +2 and +6 um from the column's centre. The M9 straps are the block's supply pins in the LEF, and every pad lands on two straps of its own net. Below them an M8 mesh spreads the current over the whole block.

.. list-table::
   :header-rows: 1

   * - layer
     - straps
     - width (um)
     - pitch (um)
   * - M1, M2
     - rails on every row
     - 0.018
     - 0.54
   * - M5
     - VDD-VSS pairs over cells, reaching down to the rails
     - 0.12
     - 10.8
   * - M5
     - VDD-VSS pairs over every macro, reaching its M4 supply stripes
     - 0.12
     - 1.08
   * - M6
     - VDD-VSS pairs
     - 0.288
     - 4.32
   * - M7
     - VDD-VSS pairs
     - 0.544
     - 5.4
   * - M8
     - VDD-VSS pairs over the whole die
     - 1.6
     - 10.8
   * - M9
     - two VDD-VSS pairs under each bump column
     - 1.6
     - 50

The requirement is a static drop of at most 3 % of the supply per rail at 1.25 times the peak-workload power. Static drop scales with current, so at the workload's own power the block is held to 2.4 %, 16.8 mV per rail at the 0.70 V of the typical corner at which power and IR are measured. The figure is measured from the bumps to the cells and is the block's share only: the drop in the package and in the chip grid above the bumps adds to it, and the chip budget must hold both. The measured drop rests on estimated SRAM power and is in the README's results table.

Clocks
------

The block takes ``core_clk`` at 800 MHz and ``lite_en`` from the core's clock controller. Inside, ``lite_en`` drives a clock gate on ``core_clk`` with no register in between, and the gate output is the 400 MHz ``lite_clk`` of the configuration registers.

* The controller drives ``lite_en`` high in every other core cycle, in the cycles that end at a rising edge of the AXI4-Lite manager's clock. ``lite_clk`` then rises at the same core edges as the manager's clock.
* ``lite_en`` is timed against ``core_clk`` with 0.50 ns outside the block. It must be driven from a register of the controller and be free of glitches.
* ``lite_en`` must keep toggling while ``lite_rst_n`` is low, because the configuration domain releases its reset on ``lite_clk``.
* In scan shift ``scan_en`` opens every gate, so ``lite_en`` has no effect there.

The ``cfg_`` ports belong to ``lite_clk``. In chip timing they are timed against the manager's clock, which must be the controller's divided clock with the same edges (edges 1, 2 and 5 of ``core_clk``).

Chip timing with the Liberty model must propagate ``core_clk`` into the block. The model's arcs include the block's own clock insertion delay, and it also carries that delay as clock tree path arcs. With an ideal clock OpenSTA takes those out of every arc and times the block as if its tree had no delay.

The model times the configuration registers against ``core_clk``, because ``write_timing_model`` makes arcs only for clocks that enter at a port. Those registers load only at ``lite_clk`` edges, so chip timing gives the ``cfg_`` paths two core cycles from and to the manager's clock, for example with the block instance ``u_gsp`` and the manager's clock ``axi_lite_clk``:

.. code-block:: tcl

   set_multicycle_path 2 -setup -end -from [get_clocks axi_lite_clk] -through [get_pins u_gsp/cfg_*]
   set_multicycle_path 1 -hold -end -from [get_clocks axi_lite_clk] -through [get_pins u_gsp/cfg_*]
   set_multicycle_path 2 -setup -start -through [get_pins u_gsp/cfg_*] -to [get_clocks axi_lite_clk]
   set_multicycle_path 1 -hold -start -through [get_pins u_gsp/cfg_*] -to [get_clocks axi_lite_clk]

Resets
------

``core_rst_n`` and ``lite_rst_n`` are asynchronous and active low. Each may be asserted at any time and released asynchronously, and each must stay low for at least two cycles of its own clock, with that clock running. The block synchronises both internally, and its interface outputs are low from the moment a reset falls until the fourth edge of the domain's clock after it rises. No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - reset alone
     - outputs held low
     - what it does
   * - ``core_rst_n``
     - ``ld_ready``, ``tp_ready``, ``tp_rvalid``, ``l2_arvalid``, ``l2_rready``, ``fence_done``, ``fence_error``
     - Clears every queue, table and counter of the core domain and drops every group in flight without a fence pulse. Tile memory keeps its contents and the configuration registers keep their values.
   * - ``lite_rst_n``
     - ``cfg_awready``, ``cfg_wready``, ``cfg_arready``, ``cfg_bvalid``, ``cfg_rvalid``
     - Returns the configuration registers to their defaults and abandons a half-done transfer. The datapath runs on with the defaults.

* ``core_rst_n`` is also the ARESETn of the ``l2_`` interface. The interconnect port that serves ``l2_`` must be reset by the same signal, so that reads outstanding at a core reset are discarded there and their beats never reach the block. A late beat of such a read is accepted, dropped and counted in ``ERR_STRAY``.
* ``lite_rst_n`` is the ARESETn of the ``cfg_`` interface, and the AXI4-Lite manager must be reset with it.
* The two resets may be asserted and released in any order, and a reset of one domain alone leaves the other running. Neither touches the pass-through.
* ``test_mode`` must be 0 in functional use. In scan test it is 1 and the reset pins then drive the logic resets directly.

At power-up both resets must be held low until ``core_clk`` runs and ``lite_en`` toggles. They may then be released in either order. A domain takes its first transfer in the cycle after the fourth edge of its clock that follows the release, and the logic on the other side should wait for its ready outputs rather than count edges.

Port budgets
------------

Budgets are counted from the mean clock arrival at the block's registers. Each figure below is the part of the cycle that the chip may use outside the block. The views give that mean arrival for each corner (``organetto_gsp_ss_arrival.tsv`` and ``organetto_gsp_ff_arrival.tsv``), and the budgets hold when the registers on the other side of an interface are clocked at the block's clock pin arrival plus that mean.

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

The block was closed with every input driven by ``BUFx2_ASAP7_75t_L`` and every output loaded with 5 fF, and with no outside delay on the hold side. A stronger load or a weaker driver must be buffered at chip level. ``make views-check`` times the Liberty model against these budgets and prints, for each interface and corner, the outside delay at which setup would just be met.

Pass-through
------------

The texture unit's 272-bit return bus enters on the west edge (``pt_in_valid``, ``pt_in_data``) and leaves on the east edge (``pt_out_valid``, ``pt_out_data``). The latency is exactly two ``core_clk`` cycles, with no stall and no reset, so the bus runs through both resets. The chip must count these two cycles in the path from the texture unit to the register file. The stages have no reset, so ``pt_out_valid`` is unknown after power-up until ``core_clk`` has made two edges with ``pt_in_valid`` driven.

Scan and test
-------------

The block has 16 scan chains from ``scan_in[i]`` to ``scan_out[i]``, all on the north edge, of 1,357 or 1,358 flops each. They shift at up to 100 MHz with ``scan_en`` high and ``test_mode`` high. ``scan_en`` also opens every clock gate. Each chain inverts its data, because the kit's scan flop has only an inverting output. The SRAM macros are not on the chains, and the reset synchronisers are off the chains and bypassed when ``test_mode`` is 1. Shift timing is given by ``organetto_gsp_shift.sdc``, with every port at 40 % of the 10 ns period each way.

Known limits
------------

* The SRAM macros have a typical-corner Liberty view only. Their arcs carry a 10 % derate each way in both modes, and every timing and power figure that rests on them, the block's Liberty models at SS and FF included, is an estimate.
* The IR drop rests on an estimate of 4 mW for each SRAM accessed in every cycle and 0.3 mW idle, and on that typical-only Liberty.
* The kit's SRAM macros have no layout. In their place the GDS holds an empty cell of each macro's name, 14 instances at their places and orientations, and the chip must merge real layouts into them before chip DRC and LVS.
* The Liberty models are of the functional mode only. Each output has one clock-to-output delay, the longest, so hold at the block's outputs is not in the model. In the flat timing of views-r1 every output met hold with no outside delay, by at least 34 ps at FF.
* The models are optimistic at the inputs against the block's own flat timing: at the same database the slack of the ``core_clk`` inputs was larger by 55 to 85 ps at SS and by 30 to 46 ps at FF, setup and hold alike, that of the ``cfg_`` inputs by up to 21 ps, while the outputs agreed within 13 ps (views-r1). Chip timing through the models must keep that margin on block inputs, or time the block flat from its netlist and SPEF.
* The kit has one set of extraction rules, so one SPEF serves SS, TT and FF.
* The block's SDCs source the sign-off command's ``sdc.tcl`` for ``at_mean_arrival``, so they read only where that command is installed.

Hand-off views
--------------

``make views`` writes every view from one routed results folder, the flow's own unless ``VIEWS_SOURCE`` names another, into ``build/views``. ``make views-check`` reads them back, and ``make views-check-selftest`` shows each of its checks failing on a broken input from ``tests/cases``. The views of the current database and their checks are recorded in views-r1.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``organetto_gsp.gds``
     - layout of the block, with empty cells in place of the SRAM macros
   * - ``asap7.lyt``
     - the KLayout technology of the platform that wrote the GDS, whose layer map names each GDS layer
   * - ``organetto_gsp.lef``
     - abstract: outline, every signal pin on its edge and layer, ``VDD`` and ``VSS`` as the M9 straps under the bumps, and M1 to M9 blocked over the whole outline
   * - ``organetto_gsp.v``
     - final netlist after scan insertion and timing repair, without taps, decaps and fill
   * - ``organetto_gsp_pg.v``
     - the same with ``VDD`` and ``VSS`` ports and supply connections, taps, decaps and fill included, for chip LVS
   * - ``organetto_gsp.spef``
     - extracted parasitics of the routed block, for SS, TT and FF alike
   * - ``organetto_gsp_func.sdc``, ``organetto_gsp_shift.sdc``
     - the block's constraints for ``func`` and ``shift``, as its sign-off reads them
   * - ``organetto_gsp_ss.lib``, ``organetto_gsp_ff.lib``
     - timing models of the functional mode at SS and FF, written from the routed and extracted block, with ``VDD`` and ``VSS`` as supply pins
   * - ``organetto_gsp_ss_arrival.tsv``, ``organetto_gsp_ff_arrival.tsv``
     - mean register clock arrival of ``core_clk`` and ``lite_clk`` at each corner, from which the port budgets count
   * - ``organetto_gsp_bumps.toml``
     - the bump map in block coordinates, with the M9 source points under each pad that sign-off feeds the grid from
   * - ``organetto_gsp_bumps.png``
     - the bumps over the outline and the M9 straps
   * - ``SOURCE``
     - the results folder, commit and tool versions that the views came from

Timing models are written at SS and FF, the corners at which timing is closed. There is none at TT.
