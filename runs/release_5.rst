release-5: the release bars on final-7's metal ECO database, releasing 1.2
===========================================================================

After final-7 (``make signoff`` in a fresh clone of commit 1792aa5, runs/final_7.rst) had passed release 1.2's
whole sign-off with its record check against the committed rows (19 of 19), ``signoff run
signoff/scdma_demod_metal.toml --record`` with the figure checks (bench, size, placement, routing, power, slack,
constrained, exceptions and frozen) wrote release 1.2's rows from final-7's database. The file came out unchanged,
since every figure equals the committed one. Then ``signoff run signoff/scdma_demod_metal.toml --release`` ran on
the same database, at six threads in final-7's folder, beside the development of release 1.3. The release bars
allow no open item::

    PASS  bench        17 of 17 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       11 of 11 items passed
    PASS  electrical   37 of 37 items passed
    PASS  slack        78 of 78 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          26 of 26 items passed, 1406 s
    PASS  drc          3 of 3 items passed, 1488 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        11 of 11 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS scdma_demod_metal: 31 passed; not applicable: rebuilt, levels, faults

The kit's extra DRC rules, which the release run leaves out at this size, passed in final-7's whole sign-off of
the same database (2,680 s). ``signoff/pending`` is empty. Release 1.2 is commit 1792aa5 (tag ``release-1.2``),
the commit that final-7 built; its run records are in later commits.
