Placement run 3: counter fixed, bump map out of date
====================================================

With the counters counting a registered copy of their events, the placed design came within 8 ps of the period:

::

   Instances: 112018 (105745 cells, 6259 taps, 14 macros)
   Die: 328.320 x 166.320 um, core: 324.000 x 162.000 um
   Design area 24324 um^2 46% utilization.
   worst slack max -7.1
   tns max -15.9
   worst slack min -16.1

The flow's placement report then stopped the run:

::

   Placement check: 112 of 112 VDD bump points lie on no VDD strap
   Placement check: 112 of 112 VSS bump points lie on no VSS strap
   [ERROR FLW-0921] 2 placement checks failed

The floorplan settings had been changed during the run, so the die and the committed bump map no longer agreed. ``make bump-map-check`` now compares the two, and the next run used a bump map generated from the same settings. The hold figure is with ideal clocks and is repaired after the clock tree.
