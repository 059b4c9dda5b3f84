Early sign-off of the placed RTL
================================

``signoff run --early`` was run on the RTL's placed DEF (100,514 cells) with
the scratch configuration of the stand-in's early run, that is the locked
limits, the kit's four macros and the two port entries that the project's
configuration still lacks. It took 4 min 21 s::

    PASS  lock         2 of 2 items passed
    PASS  placement    2 of 2 items passed
            note: only taps were judged, by the rows and by the 100514 of 100514 cells that lie on one
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
            note: timed by set_max_delay alone, with no port budget: rst_cfg_n, rst_fab_n, rst_line_n
    PASS  sdc          24 of 24 items passed
    figures: timed_endpoints=80116 exceptions=19 excepted_endpoints=268 max_delays_ns=0.8
    SIGNOFF PARTIAL

The shift constraints now hold the three functional clocks low by case
analysis, as the tester does while it shifts, so that the setup check of the
layout tool no longer lists them as inputs without a delay. The exceptions
check counts that line among the 19 and passed it.

``make early`` then ran on the project's own configuration, which names the
macros and takes ``func`` from the design file but has no ``[[mode]]`` entries
and no port entries beyond the locked ones. It took 5 min 19 s with the
placement it had to redo, and failed::

    PASS  constrained  12 of 12 items passed
    PASS  exceptions   3 of 3 items passed
    FAIL  sdc          12 of 14 items passed
            fail driver/func: clk_cfg, clk_fab, clk_line and 3 more: driven by BUFx2_ASAP7_75t_R, and no [[timing.port]] gives its driver
            fail unmatched: 3 tighter limits bind nothing: [[timing.clock]] shift matches no mode, [[timing.clock]] scan_clk matches no clock, [[timing.port]] shift matches no mode

The configuration needs the two modes (``func`` from
``constraints/func.sdc``, ``shift`` from ``constraints/shift.sdc``) and the
two ``[[timing.port]]`` entries of the stand-in's record. With them the same
constraints passed above.
