release-6: the release bars on final-8's database, releasing 1.3
=================================================================

``signoff run signoff/scdma_demod_fix.toml --release`` ran on final-8's database of release 1.3 (commit fb18e03,
the clone of final-8), at seven threads beside final-8's own sign-off, once final-8's ECO stage had ended. The
release bars allow no open item, and ``signoff/pending`` is empty::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       5 of 5 items passed
    PASS  electrical   37 of 37 items passed
    PASS  slack        78 of 78 items passed
    PASS  bench        17 of 17 items passed
    PASS  rtl          6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed, 1247 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  lvs          26 of 26 items passed, 1333 s
    PASS  goals        8 of 8 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS scdma_demod_fix: 31 passed; not applicable: rebuilt, levels, faults

The kit's extra DRC rules, which the release run leaves out at this size, passed in final-8's whole sign-off of
the same database (2,485 s). ``signoff run --record`` on that database afterwards left ``runs/signoff.csv``
unchanged. Release 1.3 is commit fb18e03 (tag ``release-1.3``); its run records and the mended
``fix-reset-path-broken`` (runs/final_8.rst) are in later commits.
