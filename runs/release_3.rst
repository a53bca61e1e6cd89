release-3: the release bars on final-4's ECO database of release 1.1
===================================================================

``signoff run signoff/scdma_demod_eco.toml --release`` on the ECO database of final-4 (attempt C, commit 523146e;
runs/final_4.rst tells how that database was reached), after ``signoff run --record`` with the figure checks
(bench, size, placement, routing, power, slack, constrained, exceptions, frozen) had written the configuration's
first rows of ``runs/signoff.csv`` from the same database. The release bars allow no open item::

    PASS  frozen       5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        17 of 17 items passed
    PASS  electrical   37 of 37 items passed
    PASS  slack        78 of 78 items passed
    PASS  clocks       38 of 38 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed, 1737 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  lvs          26 of 26 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        8 of 8 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS scdma_demod_eco: 31 passed; not applicable: rebuilt, levels, faults

The goals include ``cells_moved`` 0 (at most 0) and ``cells_removed`` 130 (at most 130). Figures: setup +0.127 ns,
hold +0.045 ns, IR drop 0.64% (7.65 mV) at 152.35 mW, clock slew 119.4 ps, coverage 98.76% of lines and 96.93% of
branches, mutants 29 of 30 and 17 of 20 (the survivors of release 1.0).

This passes the release bars on that database. It does not release 1.1: the record that ``--record`` wrote was
the configuration's first, so there were no committed figures to compare with first, and the database did not
come from a fresh-clone ``make signoff`` of one commit (runs/final_4.rst).
