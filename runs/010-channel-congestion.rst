Congestion in the data channel
==============================

The first global route of the clock tree stage's database ended over the
adjusted capacity on 3,359 gcell edges by 4,012 tracks, with free tracks left on
each edge but a tightest area that asked for 123% of what detailed routing can
fill::

   [INFO GRT-9010] 3359 gcell edges exceed the adjusted capacity by 4012 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (99.2, 86.6) (101.5, 88.9) um: 123% of what detailed routing can fill; 4.4% of the die is above 100%.

Of the congestion markers, 3,346 of 4,012 tracks lay in the data channel and most
of the rest over the macro columns. Their nets were the read multiplexer of
``u_buffer`` and the buffers that repair had put on it and on the write data.
The placement picture showed why: the placer had packed the cells at its target
of 0.62 into little more than half of the free area, and the 15,000 buffers of
design repair and 2,400 of hold repair then filled the channel's middle to the
last site, while rows below the columns and in the south-west stayed empty. The
channel also held 1,700 cells of ``u_alloc`` (the free bitmap, which the east
input register reads) and 1,400 of ``u_regs``, which have no reason to be there.

The fixes were judged at global route, one at a time, on the same RTL:

===================================================== ========== ========== =======
Run                                                   first      after      cells
                                                      route      repair
===================================================== ========== ========== =======
density 0.62, a quarter of the tracks kept on M2-M7   4,012      n/a        54,836
density 0.45                                          1,819      2,018      61,414
and a tenth kept on M5-M7, channel 28 um              98         160        58,395
channel 30 um                                         114        289        54,755
and the channel held to 75% of the density            16         33         59,821
the same with the channel at 26 um                    14         101        58,510
===================================================== ========== ========== =======

Tracks are those over the adjusted capacity. No run had an edge short of tracks.

* A target density of 0.45 leaves room for the repair buffers beside their nets.
* M5 to M7 carry no pins, so global routing now keeps a tenth of their tracks in
  hand in place of a quarter. M2 to M4 keep a quarter.
* A partial placement blockage over the channel, at 75% of the density, serves
  global placement alone. The channel's cells fell from 41% to 31% of its area,
  and the free bitmap and register port moved out.
* Routability-driven placement gave the same placement, and more rounds of
  global routing changed nothing, since the router stops once every edge has a
  free track.
* The channel width moved the overflow less than the spread between runs. It
  stays at 30 um, which left the least overflow after repair.

With all of these the global route's repair met setup (+11.6 ps at SS) and hold
(+9.6 ps at FF), and detailed routing closed without a marker. The channel and
the control region are now 30 and 41 um wide, against the plan's 26 and about 45.
