Placement run 2: counter on the load handshake
==============================================

The first full placement at ``N_CONV`` = 8 (106,921 cells after synthesis) placed 112,402 instances at 43 % as the flow counts it. Timing at SS with placement parasitics and ideal clocks:

::

   worst slack max -173.8
   tns max -1618.1
   worst slack min -16.6

The 32 failing endpoints were almost all one path:

::

   Startpoint: ld_valid (input port clocked by core_clk)
   Endpoint: u_csr.groups_count[31]$_SDFF_PN0_
   -173.831   slack (VIOLATED)

``ld_valid`` arrives 500 ps into the cycle, and the ``GROUPS`` counter added the ``ld_`` handshake to a 32-bit count in the same cycle. The rest of the list was within 13 ps: the fan-out's lane registers (-12 ps) and the merge table's M2 set register (-3 ps).

Fix: every counter in ``gsp_csr`` now counts a registered copy of its event, one cycle late, which the register description allows. The bench passed unchanged.
