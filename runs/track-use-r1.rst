Track use run 1: signal and grid tracks per layer in the routed design
======================================================================

``make track-use`` (``scripts/track_use.py``) on the DEF that finishing wrote from the route of route-r6 (a finish of ``5_3_fillcell.odb`` without the ECO stage, flow variant ``noeco``), in 26 seconds. For each area and layer it gives the share of the layer's tracks that signal wires use in the layer's own direction, and the share of the area's cross-section that the grid's straps take on that layer. The areas are the pass-through band level with the centre macros across the whole core (336.96 x 33.6 um), the centre channel between the tag macros (18.4 um wide), the channel between the line buffers (21.6 um wide) and the four bank channels (18.4 um wide), whose figures are given as the range over the four.

.. list-table::
   :header-rows: 1

   * - layer
     - pass-through band, signal / grid (%)
     - centre channel, signal / grid (%)
     - line-buffer channel, signal / grid (%)
     - bank channels, signal / grid (%)
   * - M2
     - 19.3 / 6.1
     - 22.7 / 5.8
     - 16.4 / 5.4
     - 12.1 to 14.3 / 5.1
   * - M3
     - 28.4 / 0.0
     - 45.8 / 0.0
     - 46.7 / 0.0
     - 35.2 to 49.1 / 0.0
   * - M4
     - 34.5 / 0.0
     - 34.0 / 0.0
     - 35.5 / 0.0
     - 8.8 to 11.7 / 0.0
   * - M5
     - 11.1 / 3.4
     - 39.1 / 2.6
     - 27.2 / 2.2
     - 8.0 to 25.6 / 1.3
   * - M6
     - 20.3 / 13.6
     - 29.1 / 13.7
     - 18.9 / 13.5
     - 0.4 to 7.7 / 13.7
   * - M7
     - 2.5 / 20.2
     - 9.9 / 20.7
     - 4.2 / 19.1
     - 0.1 to 1.9 / 17.1 to 22.8
   * - M8
     - 0.0 / 28.6
     - 0.0 / 28.6
     - 0.0 / 30.8
     - 0.0 / 30.5
   * - M9
     - 0.0 / 13.3
     - 0.0 / 34.8
     - 0.0 / 29.6
     - 0.0 / 17.4

The lower layers carry the load: M3 uses 28 to 49 % of its tracks everywhere, and M4 34 to 36 % in the band and the centre and line-buffer channels. M6, which carries the pass-through bus across the band, is at 20 % of its tracks there, beside 13.6 % taken by the grid. M7, planned for the north-south lane select, carries 2.5 to 9.9 % and gives 17 to 23 % of its cross-section to the grid's straps at 5.4 um, so the upper layers have room left. M8 and M9 carry no signal.

Not checked: the figures count only wire segments in a layer's own direction, leave out vias and pins, and take the grid's share as the straps' width over the area, not the tracks that their spacing rules block. The ECO stage's changes to the route are not in this DEF.
