Flow and sign-off extraction of the release layout
==================================================

Record 036 found that the flow's parasitics read setup 5.4 to 10.8 ps below
the sign-off's on the same layout. The cause is the flow's extraction of the
routed layout, which gives the release layout 6.5% more wire capacitance than
the sign-off's extraction with the same rules. On release 1.5's final layout
the flow reads setup at SS 9.7 ps against the sign-off's 15.6 ps. Timed on an
OpenROAD extraction made as the sign-off makes its own, the same flow session
reads 15.1 ps. The count of timed endpoints in record 036 differs from the
sign-off's by the output ports and the reset recovery pins, and no endpoint is
missing from the flow's timing.

Parasitics by stage
-------------------

=================== ========================================= =================
Stage               Parasitics                                Corners, derates
=================== ========================================= =================
placement, tree     estimated from the placement, the         SS and FF in one
                    platform's wire RC (0.173 fF and 32.3     session, the flow
                    ohm/um), clock wires at M5's RC           constraints read
global route        estimated on the global routes, the       once with the
                    platform's RC of each layer               slow corner's
detailed route,     the router's own extraction with the      derates (1.09
routed repair       kit's rules (``rcx_patterns.rules``, one  late on cells at
                    model), no cut resistance set; one SPEF   both corners)
                    for both corners
sign-off            OpenROAD's extraction of the flow's DEF,  each mode and
                    the same rules, model 0, cut layers at    corner in a
                    the platform's via resistance (17.2 ohm   session of its
                    on V1 to V3, 11.8 on V4 and V5, 8.2 on    own, with that
                    V6 and V7, 6.3 on V8), couplings under    corner's derates
                    0.1 fF grounded; one SPEF for SS, TT, FF
=================== ========================================= =================

The kit has one set of extraction rules, so neither side has an RC corner of
its own. At SS the flow's derates equal the sign-off's. At FF the flow keeps
the slow corner's aging derate (design review, I6), which bears on hold alone
(record 040).

Capacitance
-----------

``scripts/spef_compare.py`` read the flow's SPEF of release 1.5
(``build/frozen-1.5/rrob.spef``) and the sign-off's of the same layout (run
59's ``parasitics/SS.spef`` of ``rrob_1g``), over the 58,136 nets in both:

=========================== ========== ========== =========
Sum over the nets           Flow       Sign-off   Ratio
=========================== ========== ========== =========
total capacitance           105.834 pF 99.390 pF  0.939
to ground                   65.510 pF  41.231 pF  0.629
coupling                    40.324 pF  58.159 pF  1.442
resistance (kohm)           21,308     21,650     1.016
=========================== ========== ========== =========

Net by net the sign-off's total is 0.877 of the flow's at the median, 0.709 at
the 10% point and 1.037 at the 99% point. The timer grounds every coupling, so
the total is what loads a driver, and the flow's extraction loads nearly every
net more. This is what record 036 saw as cells 12 ps slower on the worst path
with the same wire RC.

The router's extraction was run again on the release's final database with
``-cc_model 10``, with ``-context_depth 5``, with the platform's cut
resistances set on the technology, and with its other engine. Each gave the
flow's SPEF again (105.834 pF, the same resistance), so none of its settings
brings it to the sign-off's. ``scripts/openrcx_spef.tcl`` in OpenROAD, from
the flow's DEF with the rules and the platform's via resistances, gave the
sign-off's sums exactly, entry counts included.

Setup on one layout
-------------------

``scripts/setup_endpoints.tcl`` times a final database in the flow's own
session (the router's report session, ``REPORT_RUN`` of ``tools/tools.mk``,
core 7, one thread, flow scripts of commit e7bbc3e), with a SPEF and
constraints given to it. On ``build/frozen-1.5/rrob.odb``:

============================= ========================= ======== ======== ========
Constraints                   Parasitics                Setup SS Hold SS  Hold FF
                                                        (ps)     (ps)     (ps)
============================= ========================= ======== ======== ========
flow, SS and FF               flow's extraction         +9.7     +20.2    +6.1
functional, SS                flow's extraction         +9.7
functional, SS                sign-off's SPEF           +15.1
flow, SS and FF               OpenROAD, as above        +15.1    +21.6    +3.7
flow, FF, fast derates        OpenROAD, as above                          +7.5
flow, FF, fast derates        flow's extraction                           +7.8
sign-off (run 59)                                       +15.6    +21.6    +7.6
============================= ========================= ======== ======== ========

The first row is the flow's own final report (``final.wns.rpt``, 9.7 ps). The
worst endpoint is the sign-off's, ``u_head_scan.grant_lookup_slot[6]``, in
every row. The extraction makes 5.4 ps of the 5.9 ps difference, and the
remaining 0.5 ps lies between the two timers on the same SPEF. Setup at FF
reads 203.6 ps against the sign-off's 203.6 ps.

With the sign-off's extraction and the flow's derates the flow reads hold at
FF 3.7 ps, under the routed margin of 6 ps, because the lighter wires make the
short paths faster. Under the fast-corner derates it reads 7.5 ps against the
sign-off's 7.6 ps. The two changes therefore belong together: on its own, the
extraction below would make the routed round add hold cells that the sign-off
does not need.

Endpoints
---------

The sign-off's timing of release 1.4 at 1 GHz (record 036's layout) and that
of release 1.5 (func, SS) each list 18,744 endpoints under their setup check, 348 under its output setup check and 6 under its recovery
check, 19,098 in all. Record 036's session counted every pin with a setup-type
check, 19,098, so the 354 are the 348 output ports and the 6 reset
synchronizer pins, which the sign-off reports as checks of their own. With the
functional constraints and the sign-off's SPEF the flow's timer times the same
19,098 endpoints and four more, the inverted carry outputs (``CON``) of four
adder cells in ``u_alloc``, ``u_buffer.u_r_queue`` and
``u_req_table.u_command_queue``, which were not traced further.

With its own constraints, which leave ``scan_en`` and ``scan_in`` free so that
shift paths get hold repair, the flow times 27,572 endpoints: the same set and
8,305 scan enables, 133 clock gate pins on the scan enable, 16 scan-in hops
from the ports and the 16 ``scan_out`` ports. No endpoint that the sign-off
times is missing from the flow's timing, and no case analysis, macro view or
clock gating check leaves one out.

Proposed setting
----------------

``signoff_extraction``: 0 in ``flow/outline_tall.tcl``, 1 in
``flow/outline_wide.tcl``. With it on, the routed layout is extracted by
OpenROAD as the sign-off extracts it, and the flow times and repairs on that
SPEF:

* a new ``flow/extract.tcl`` holds the commands of
  ``scripts/openrcx_spef.tcl`` (OpenROAD's own commands only);
* ``tools/tools.mk`` gets ``EXTRACT_RUN = $(PIN) openroad -no_init
  -no_splash -threads $(THREADS) -exit``, exported to the layout stages, and
  ``tools/README.rst``'s table of steps a row for it, since the router's own
  extraction was seen to read 6.5% more capacitance than the sign-off's;
* a proc ``extract_layout {spef}`` in ``flow/load.tcl`` writes the DEF to
  ``$RESULTS_DIR``, runs ``EXTRACT_RUN`` on ``flow/extract.tcl`` with ``DEF``
  and ``SPEF_OUT`` set, and stops the stage if the SPEF is missing or empty;
  with the setting off it runs ``extract_parasitics`` and ``write_spef`` as
  now;
* ``flow/detail_route.tcl`` lines 19 and 20 and ``flow/eco.tcl`` lines 49 and
  50 call ``extract_layout`` in place of those two commands.

The tall outline extracts as before, so its layout does not change. The
extraction took 26 s on one thread for the release layout, against 2.6 s on
eight threads for the router's, and the routed repair extracts up to three times.

Shown on ``build/frozen-1.5``: with this SPEF the flow's setup at SS is
15.1 ps against the sign-off's 15.6 ps, where it was 9.7 ps, so setup repair
on the routed layout works to within 0.5 ps of the sign-off's figure. Together
with ``hold_fast_derates`` (record 040) the flow's hold at FF is 7.5 ps against
7.6 ps. For the tall layout, which keeps its extraction, the flow's setup
figure stays 5.9 ps under the sign-off's, a margin that costs repair but is
never optimistic there.

Commands and inputs
-------------------

::

    python3 scripts/spef_compare.py build/frozen-1.5/rrob.spef SIGNOFF/parasitics/SS.spef --names flow,signoff
    DEF=build/frozen-1.5/rrob.def SPEF_OUT=build/trace16/extract/openrcx.spef \
      taskset -c 7 openroad -no_init -no_splash -threads 1 -exit scripts/openrcx_spef.tcl
    INPUT_DB=build/frozen-1.5/rrob.odb SPEF=... SDC_FILE=... [CORNERS=FF SIGNOFF_CORNER=FF] \
      $(REPORT_RUN) scripts/setup_endpoints.tcl
    INPUT_DB=build/frozen-1.5/rrob.odb SPEF_OUT=... EXTRACT_OPTIONS=... CUT_OHMS=... \
      $(REPORT_RUN) scripts/extract_spef.tcl

``SIGNOFF`` is ``/var/cache/rrob-rel15-build/signoff/rrob_1g``, the release
run's sign-off, read only. No sign-off was run for this record. The outputs
are in ``build/trace16/extract``. Each script was seen to refuse a bad input
once (``build/trace16/fault``)::

    FAIL spef-compare: build/trace16/fault/bad.spef: units {...} are not 1 PF and 1 OHM
    FAIL setup-endpoints: no file at build/trace16/fault/none.spef
    FAIL extract-spef: no database at build/trace16/fault/none.odb
    FAIL openrcx-spef: no DEF at build/trace16/fault/none.def

Not checked
-----------

The setting was not built: no wide or tall flow ran with it, so its effect on
repair, run time and the routed round's hold cells is estimated from the
release layout alone. The 0.5 ps between the two timers on one SPEF and the
four ``CON`` endpoints were not traced. Why the router's extraction reads more
capacitance was not traced inside it. The estimates of the placement, tree and
global route stages were not compared with the sign-off; the flow's own setup
figures of release 1.5 are 1.9 ps behind the tree, 4.6 ps on the global routes
and 9.7 ps routed.
