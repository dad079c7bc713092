Slews left by timing repair
===========================

After timing repair and legalization, 47 pins were over the 80 ps slew limit
at SS, none of them on a failing path::

   _11887_/A                                          80.00  100.53  -20.53 (VIOLATED)
   u_buffer.u_r_queue.out_data[148]$_SDFF_PP0_/SI     80.00   98.57  -18.57 (VIOLATED)
   u_req_table.g_entry[60].tag[0]$_DFFE_PP_/SI        80.00   93.69  -13.69 (VIOLATED)

Timing repair sizes cells down where it gains slack elsewhere, and
legalization moves cells, so the first design-rule repair no longer holds.
Several of these nets are scan-chain connections hanging on a functional
output. A second design-rule repair after detailed placement, followed by
another legalization, clears them.

=========================== ====== ======
Figure                      Before After
=========================== ====== ======
pins over the slew limit    47     0
buffers added               n/a    30
WNS (ps)                    +62.4  +62.4
cells                       59,371 59,401
=========================== ====== ======
