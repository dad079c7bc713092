Release 1.0 of rrob
===================

``rrob`` is the read reorder buffer of one LPDDR5 controller, a hard macro of
154.224 by 231.390 um on ASAP7 with eight ``fakeram7_64x256`` macros, closed
as one flat level at 900 MHz under the automotive 15-year grade. Release 1.0
is the block as the controller's integration team takes it: the routed GDS,
the block abstract, the SS and FF timing models, the final netlist and SPEF,
the constraints of the functional and shift modes, the grade set-up script and
the clock trunk report. ``doc/integration.rst`` describes each view and what
the SoC must hold at the block's pins.

Figures
-------

The figures of the release come from commit ee56b4d, with the RTL frozen at
71fdd7f and ``NUM_QUEUES`` = 16.

============================================= ===============================
Run                                           Result
============================================= ===============================
``make signoff SIGNOFF_FLAGS=--release`` on a SIGNOFF PASS with the release
clean checkout (run 18)                       bars, 29 checks, and every
                                              project check passes
``make handoff`` in a build folder of its own the views written and read
(run 19)                                      back, equal to those that run
                                              18 read
============================================= ===============================

The sign-off ran with ``--release``, so an open item would have failed it, and
``signoff/pending`` is empty. Its main figures are those of the routed
reference (run 12) and of ``runs/signoff.csv``, which was not renewed, since
the layout is byte for byte the same. The table of targets and results is in
the README.

Open items
----------

The block is signed off. The following are not misses of a limit, but the
integration should know them.

* The worst clock-net slew at SS is 49.0 ps against 50 ps, at the outputs of
  the SRAM clock buffers, with the timer's default delay calculator. With the
  Arnoldi calculator those pins read up to 51.7 ps.
* Hold at FF has 9.9 ps in hand inside the block, and the models have not been
  timed in a SoC.
* Paths through the SRAMs and their power rest on the macro's typical-only
  view.
* DRC is the kit's stock deck on a sample of windows. Five runs covered 183 of
  the die's 384 windows with no marker beyond the stock blocks' rules. The kit
  has no antenna rules, and LVS treats the SRAMs as black boxes.
* There is no TT timing model and no model of the shift mode.
* The testbench does not time commands after a ``cmd_ready`` stall (design
  review, F3).

Rebuilding the release
----------------------

From a clean checkout of the release commit, with ``build`` pointing to an
empty folder, on eight threads (the flow repeats exactly at a fixed thread
count)::

    git checkout ee56b4d
    make signoff SIGNOFF_FLAGS=--release
    make handoff

``make signoff`` rebuilds the grade's Liberty copies, synthesis and the layout
to the GDS, which took 2.5 minutes in run 18, and then runs the sign-off and
the project's checks, 49.2 minutes in all with other runs beside it.
``make handoff`` then writes the views from the same build. The flow saves a database after each stage in
``build/flow``, so a later ECO or a derivative starts from
``build/flow/final/rrob.odb`` and its SPEF.
