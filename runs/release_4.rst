release-4: the release bars on final-5's ECO database, releasing 1.1
====================================================================

After final-5 (``make signoff`` in a fresh clone of commit 7728791, runs/final_5.rst) had compared both
configurations' figures with the committed ``runs/signoff.csv`` (``record`` 19 of 19 each), ``signoff run
--record`` with the figure checks renewed the rows from final-5's databases: release 1.0's configuration with
bench, size, placement, routing, power, slack, constrained and exceptions, and the ECO configuration with the same
and frozen. Both wrote the file unchanged, since every figure equals the committed one. Then ``signoff run
signoff/scdma_demod_eco.toml --release`` on final-5's ECO database, at eight threads in the same folder. The
release bars allow no open item::

    PASS  lock         1 of 1 items passed
    PASS  design       14 of 14 items passed
    PASS  structure    6 of 6 items passed
    PASS  bench        17 of 17 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    20 of 20 items passed
    PASS  frozen       5 of 5 items passed
            note: placement: frozen.except allows 130 changes
    PASS  electrical   37 of 37 items passed
    PASS  slack        78 of 78 items passed
    PASS  coverage     3 of 3 items passed
    PASS  clocks       38 of 38 items passed
    PASS  ir           2 of 2 items passed
    PASS  rtl          6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed, 1504 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  lvs          26 of 26 items passed, 1911 s
    PASS  gatesim      24 of 24 items passed
    PASS  goals        8 of 8 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS scdma_demod_eco: 31 passed; not applicable: rebuilt, levels, faults

The other checks (size, antenna, placement, grid, parasitics, corners, exceptions, sdc, constrained, macros,
power, routing) passed as well. The goals include ``cells_moved`` 0 (at most 0) and ``cells_removed`` 130 (at
most 130). Figures: setup +0.127 ns, hold +0.045 ns, IR drop 0.64% (7.65 mV) at 152.35 mW, clock slew 119.4 ps,
coverage 98.76% of lines and 96.93% of branches, mutants 29 of 30 and 17 of 20 (the survivors of release 1.0).

This releases 1.1. The kit's extra DRC rules, which the release run leaves out at this size, ran and passed in
final-5's whole sign-off of the same database (3,476 s).
