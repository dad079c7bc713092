Release 1.6
===========

Release 1.6 is commit cf37233. On a fresh clone of it, with an empty build
folder and eight threads, ``make signoff SIGNOFF_FLAGS=--release`` (run 70)
built both outlines from synthesis side by side, the tall one on cores 0 to 4
and the wide one on cores 5, 6, 8 and 9, with release 1.5 built from commit
5534bbe beside them, then signed the tall layout off under
``signoff/rrob_1g.toml`` and ``signoff/rrob.toml`` beside the wide layout
under ``signoff/rrob_wide.toml``, ran the project's checks and the proof of
the final netlist against the RTL on each, and ended with the release checks
against release 1.5::

    RESULT_LINES

Both layouts came out byte for byte as their records have them: the tall DEF
is release 1.5's (SHA-256 2371cba5, ``check-release-def``), and the wide DEF
is run 66's (SHA-256 6310b165), the layout that records 042 and 043 and the
views of ``doc/integration_wide.rst`` read. Release 1.5's final netlist
rebuilt in its tree has SHA-256 d1d7806f, run 59's.

RUN_FIGURES
