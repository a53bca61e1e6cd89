final-7: make signoff in a fresh clone of commit 1792aa5, release 1.2's run of record
======================================================================================

A fresh clone of commit 1792aa5 with an empty build folder, built by ``make signoff`` at the pinned thread counts
(eight threads for the flow and the two ECO stages, the sign-off of releases 1.0 and 1.1 at three threads each and
release 1.2's at eight). It is release 1.2's run of record. One command rebuilt release 1.0, ran release 1.1's ECO
stage and release 1.2's metal ECO stage, signed off all three releases, release 1.2's once release 1.0's had ended
(at most two sign-offs at once), and ran release 1.2's own checks. It ended without an error, from 15:25 to 18:22
(2 h 57 min).

Times
-----

- release 1.0's flow, synthesis to the sealed and filled GDS: 3,018 s of stage time (detailed routing 1,002 s);
- release 1.1's ECO stage, beside release 1.0's sign-off: 1,642 s;
- release 1.2's metal ECO stage: 260 s, and its GDS;
- DRC with the kit's extra rules: 3,446 s (release 1.0), 3,568 s (release 1.1), 2,680 s (release 1.2).

Sign-off
--------

Each configuration's whole sign-off passed, its record check comparing with the committed rows of
``runs/signoff.csv``::

    SIGNOFF PASS scdma_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults      (record 19 of 19)
    SIGNOFF PASS scdma_demod_eco: 31 passed; not applicable: rebuilt, levels, faults          (record 19 of 19)
    SIGNOFF PASS scdma_demod_metal: 31 passed; not applicable: rebuilt, levels, faults        (record 19 of 19)

Release 1.2's figures::

    synth_cells=42591 cell_area_um2=1.1241e+06 wire_length_um=3.2186e+06 power_mw=152.36 period_ns=7.512
    setup_slack_ns=0.12653 hold_slack_ns=0.044672 timed_endpoints=97235 bench_latency_ns=17590

Its ``frozen`` check passed 11 of 11 items and ``goals`` 8 of 8 (no cell added, removed, moved or resized, at most
12 nets rerouted). The stage's comparison with its start::

    cells: 168283 in both, 0 differ

and its closing timing on its own extraction, which equals sign-off's worst slacks::

    func slow: setup 0.127 ns, hold 0.197 ns      func fast: setup 4.591 ns, hold 0.045 ns
    shift slow: setup 2.803 ns, hold 0.205 ns     capture slow: setup 18.903 ns, hold 0.180 ns

Own checks of release 1.2
-------------------------

All passed on the same database::

    SCAN PASS: 0 mismatches in each run, and the unloads after 2 and 3 core_clk edges from reset agree in all 45140 bits
    floorplan: every item passed (scan select: 11285 select pins on u_core.shift_active); the broken copy fails,
        with 9891 select pins on shift_active, as it must
    select tree at a 10 ns lead: slack 3.338 ns slow, 7.663 ns fast (typical also passed)
    mask changes: Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3 changed; base layers and Via4 to TopMetal2 unchanged
    MBIST PASS: 14 macros clear; stuck-at-1 cell in macro 10 flagged alone
    XCHECK PASS: out_valid, out_clk and spi_miso known in all 1524 samples
    HOLD AREA PASS: 1.41%    UTILIZATION PASS: 52.02%
    IR SHIFT PASS: 0.21%     IR FULL PASS: VDD 9.2 mV (0.77%) at 1.25 x 131.1 mW

Not compared: the databases of final-6 and metal-1 were not kept on this machine, so byte identity with them was
not checked; the three record checks compared the figures instead.
