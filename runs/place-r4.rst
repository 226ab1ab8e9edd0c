Placement run 4: the placed design within the period
====================================================

Run from a clean checkout of commit 16bd5dd with ``make ci-early ci-floorplan`` on six threads (synthesis to detailed placement in about 20 minutes). The flow's report on the placed database, at both corners with placement parasitics and ideal clocks:

::

   Instances: 112762 (106354 cells, 6394 taps, 14 macros)
   Die: 332.640 x 168.480 um, core: 328.320 x 164.160 um
   Design area 24303 um^2 45% utilization.
   worst slack max 40.4
   tns max 0.0
   worst slack min -13.7

Setup is met with 40 ps to spare, against the placement target of -62 ps (5 % of the period). Hold is left for repair after the clock tree. Every cell is LVT, since no repair has needed SLVT yet.

The run before this one used partial blockages over the macro channels. On a clean checkout global placement of the pass-through regions then diverged:

::

   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

and the blockages had also made the legaliser fail on port buffers at the channel mouths (DPL-0036). Without them the channels hold about 20 % cells, which the congestion map at global route must still confirm. The run repeats exactly: the same figures came out of the working tree and the clean checkout.

The early sign-off on this database passed lock (not applicable without the lock folder), placement (taps), sdc, constrained and exceptions. The floorplan check passed every item: utilization 45.1 % against 46 %, aspect 1.97:1, every macro in its slot and turned as planned, pins on their edges and in their ranges, signals on M2 to M7 and only supplies on M8 and M9.

Not run: clock tree, global and detailed routing, congestion map, IR drop, and timing with extracted parasitics.
