Scan swap refused by the database
=================================

The first scan stage swapped each flip-flop's master in place and stopped at
the first cell::

   [ERROR ODB-0045] Failed(termSize) to swap: DFFHQNx1_ASAP7_75t_R -> SDFHx1_ASAP7_75t_R u_alloc.arready$_SDFF_PP0_

A master can only be swapped for one with the same pins, and ``SDFHx1`` has
``SE`` and ``SI`` beside ``D``, ``CLK`` and ``QN``. The stage now records the
three nets, removes the cell and creates the scan twin under the same name,
reconnects it, ties ``SE`` to ``scan_en`` and reconnects the supplies. Names
stay, so the equivalence proof and sign-off still pair the registers.

========================== ======== ======
Figure                     Before   After
========================== ======== ======
scan flip-flops            0        9,362
synchronizer stages kept   n/a      10
========================== ======== ======

The ten stages kept are the flip-flops of ``rrob_sync`` and ``rrob_reset_sync``
that synthesis lists, which therefore end no chain.
