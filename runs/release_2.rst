release-2: the release bars on final-3's database
=================================================

``signoff run signoff/scdma_demod.toml --release`` on the database of final-3 (commit de20794, fresh clone), after
``signoff run --record`` with the figure checks (bench, size, placement, routing, power, slack, constrained,
exceptions) had written ``runs/signoff.csv`` from the same database. The release bars allow no open item::

    PASS  slack        78 of 78 items passed
    PASS  clocks       38 of 38 items passed
    PASS  drc          3 of 3 items passed, 1960 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  rtl          6 of 6 items passed
    PASS  lvs          26 of 26 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        6 of 6 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS scdma_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every check passed under the release bars, with an empty pending list. The kit's extra DRC rules, which the
command leaves out of a release of this size, ran in final-3's whole sign-off and passed there. The ``record``
run that wrote ``runs/signoff.csv`` passed its eight checks (bench, size, placement, routing, power, slack,
constrained, exceptions). Release 1.0 is the commit that brings this record and ``runs/signoff.csv`` into the
repository; its flow, RTL, constraints and sign-off configuration equal de20794's.
