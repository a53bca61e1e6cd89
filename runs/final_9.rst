final-9: make signoff in a fresh clone of commit c3bb5a8, the head's bench of release 1.3
=========================================================================================

A fresh clone of commit c3bb5a8 with an empty build folder, built by ``make signoff`` at the pinned thread counts
(eight threads for the flow and the three ECO stages, the sign-off at eight). Against release 1.3 (fb18e03) the
commit changes documents and adds one test, ``state_write_after_decisions``, to release 1.3's bench
(``eco_fix/tb.patch``); no file that a layout stage reads changed. One command rebuilt release 1.0, ran release
1.1's ECO stage, release 1.2's metal ECO stage and release 1.3's ECO stage, each on the database before it, signed
off release 1.3's configuration and ran release 1.3's own checks. It ended without an error, from 02:27 to 05:06
(2 h 39 min).

Times
-----

- release 1.0's flow, synthesis to the sealed and filled GDS: 2,872 s of stage time (detailed routing 966 s);
- release 1.1's ECO stage: 1,408 s; release 1.2's metal ECO stage: 110 s;
- release 1.3's ECO stage: 1,413 s (patch 620 s, route 273 s), and its GDS;
- DRC with the kit's extra rules 2,654 s, LVS 1,604 s.

Until 02:49 the run shared the machine with a partial sign-off of the new bench on final-8's database, a CI run and
``make metal-views``.

Identity with earlier databases
-------------------------------

Release 1.0's ``flow/final.def``, release 1.1's ``eco/final.def`` and ``eco/final.v``, release 1.2's
``metal/final.def`` and ``metal/final.v`` and release 1.3's ``fix/final.def`` and ``fix/final.v`` are byte for
byte those of final-8.

Sign-off
--------

::

    SIGNOFF PASS scdma_demod_fix: 31 passed; not applicable: rebuilt, levels, faults      (record 19 of 19)
    PASS  equiv 6 of 6, rtl 6 of 6, bench 17 of 17, gatesim 24 of 24, coverage 3 of 3, mutants 2 of 2
    PASS  electrical 37 of 37, slack 78 of 78, frozen 5 of 5, goals 8 of 8
    PASS  drc 3 of 3 (with the kit's extra rules), lvs 26 of 26
    figures: synth_cells=42366 cell_area_um2=1.1244e+06 wire_length_um=3.2364e+06 power_mw=152.41
             period_ns=7.512 setup_slack_ns=0.12685 hold_slack_ns=0.044672 timed_endpoints=97239

The directed run on the RTL ended at 1,066,433 ns with ``state_write_after_decisions passed``, and every gate-level
run passed on both netlists from the three random starts and from all ones. The mutants check caught 29 of 30
and 17 of 20 (the four survivors of release 1.2); coverage reached 98.94% of lines and 97.16% of branches, as in
final-8.

Own checks of release 1.3
-------------------------

Passed on the same database::

    reset path slow/typ/fast: 17 output registers, 0 faults; release 1.2's database: 51 faults at each corner
    SCAN PASS: 0 mismatches in each run, and the unloads after 2 and 3 core_clk edges from reset agree in all 45140 bits
    select tree at a 10 ns lead: slack 3.338 ns slow, 6.068 ns typical, 7.663 ns fast
    floorplan: 8 passed; the broken copy fails (7 passed, 1 failed), as it must
    MBIST PASS, XCHECK PASS (1524 samples), HOLD AREA PASS 1.40%, UTILIZATION PASS 52.03%
    IR SHIFT PASS: 0.21%     IR FULL PASS: VDD 9.2 mV (0.77%) at 1.25 x 131.2 mW

After the run, in the same folder fast-forwarded to commit df445d2, whose ``eco_fix/fix.mk`` makes
``fix-reset-path`` depend on the extraction of the database that it reads: ``make fix-reset-path
fix-reset-path-broken`` passed (0 faults at each corner on release 1.3's database, 51 on release 1.2's).
Commit fe8a923 lists that extraction over the check's own corner list; with its ``eco_fix/fix.mk`` in the same
folder, ``make fix-reset-path`` passed again (0 faults at each corner).
