final-8: make signoff in a fresh clone of commit 86c1cd7, release 1.3's run of record
======================================================================================

A fresh clone of commit 86c1cd7 with an empty build folder, built by ``make signoff`` at the pinned thread counts
(eight threads for the flow and the three ECO stages, the sign-off at eight). It is release 1.3's run of record.
One command rebuilt release 1.0, ran release 1.1's ECO stage, release 1.2's metal ECO stage and release 1.3's ECO
stage, each on the database before it, signed off release 1.3's configuration and ran release 1.3's own checks. It
ended without an error, from 21:59 to 00:26 (2 h 27 min).

While the flow ran, the clone was fast-forwarded to commit fb18e03, which adds run fix-2's record, release 1.3's
rows of ``runs/signoff.csv`` and an empty ``signoff/pending``; it changes no file that a stage reads, and the
stages' content stamps were taken from the same content. The sign-off therefore read fb18e03's rows and pending
list.

Times
-----

- release 1.0's flow, synthesis to the sealed and filled GDS: 2,868 s of stage time (detailed routing 928 s);
- release 1.1's ECO stage: 1,418 s; release 1.2's metal ECO stage: 84 s;
- release 1.3's ECO stage: 1,016 s (patch 413 s, route 199 s), and its GDS;
- DRC with the kit's extra rules 2,485 s, LVS 1,302 s.

The run shared the machine with run fix-2's sign-off and, from 23:37, with release-6.

Identity with earlier databases
-------------------------------

Release 1.1's ECO database (``eco/final.def``, ``eco/final.v``) and release 1.2's (``metal/final.def``) are byte
for byte those of final-7 (commit 1792aa5), so the settings that release 1.3 added to the shared ECO scripts leave
release 1.1's stage as it was. Release 1.3's ``fix/final.def``, ``fix/final.v`` and patch report equal run fix-2's
byte for byte; its GDS differs in bytes from fix-2's, and KLayout's LayoutDiff (smart cell mapping) found the two
layouts identical.

Sign-off
--------

::

    SIGNOFF PASS scdma_demod_fix: 31 passed; not applicable: rebuilt, levels, faults      (record 19 of 19)
    PASS  equiv 6 of 6, rtl 6 of 6, bench 17 of 17, gatesim 24 of 24, coverage 3 of 3, mutants 2 of 2
    PASS  electrical 37 of 37, slack 78 of 78, frozen 5 of 5 (159 swept gates allowed), goals 8 of 8
    PASS  drc 3 of 3 (with the kit's extra rules), lvs 26 of 26
    figures: synth_cells=42366 cell_area_um2=1.1244e+06 wire_length_um=3.2364e+06 power_mw=152.41
             period_ns=7.512 setup_slack_ns=0.12685 hold_slack_ns=0.044672 timed_endpoints=97239

The stage's patch and repairs::

    patch: 94 anchor pins differ, 0 new registers, 103 released gate pins and 40 anchor pins rewired,
           138 gates copied, 94 released nets reused, 0 released registers without a counterpart
    func slow/fast: 0 drivers of the patch's nets still over the fanout limit, 35 buffers added
    func slow/fast: 0 drivers of the patch's nets still over a limit, 1 buffers added

and its closing timing on its own extraction, which equals sign-off's worst slacks::

    func slow: setup 0.127 ns, hold 0.205 ns       func fast: setup 4.591 ns, hold 0.045 ns
    shift slow: setup 2.795 ns, hold 0.205 ns      capture slow: setup 18.917 ns, hold 0.180 ns

``signoff run --record`` of the figure checks then wrote the configuration's rows from this database; the file
came out unchanged.

Own checks of release 1.3
-------------------------

Passed on the same database::

    reset path slow/typ/fast: 17 output registers, 0 faults
    SCAN PASS: 0 mismatches in each run, and the unloads after 2 and 3 core_clk edges from reset agree in all 45140 bits
    select tree at a 10 ns lead: slack 3.338 ns slow, 6.068 ns typical, 7.663 ns fast
    floorplan: 8 passed; the broken copy fails (7 passed, 1 failed), as it must
    MBIST PASS, XCHECK PASS (1524 samples), HOLD AREA PASS 1.40%, UTILIZATION PASS 52.03%
    IR SHIFT PASS: 0.21%     IR FULL PASS: VDD 9.2 mV (0.77%) at 1.25 x 131.2 mW

One own check passed for the wrong reason: ``make fix-reset-path-broken``, which must see the reset path check
fail on release 1.2's database, passed because that database had no extraction in this build (``make signoff`` no
longer extracts release 1.2), so each session stopped on a missing SPEF file. Commit 90e3b3c makes the target
build release 1.2's extraction first and require reported faults at every corner; run in the same folder at that
commit, it found 51 faults at each corner and passed, ``make fix-reset-path`` passed again, and with the
extraction left out (a folder with the database alone) the mended target failed, as it must. At commit 7502f6e
``make fix-checks`` ran again in the same folder and every own check passed (exit 0), the mended target with 51
faults at each corner. A further gap, found by reading the diff afterwards: the reset path sessions left each
corner's report in place, so a session that stopped before writing its own let the target read an earlier one.
With the reports of this folder copied into a scratch folder and the extraction left out, the target at 7502f6e
passed; with each report removed before its session (the next commit), it failed there and passed again on
final-8's database with 51 faults at each corner, and ``make fix-reset-path`` passed.

After the run, in the same folder: ``make fix-views`` passed every read-back (abstract of 54 pins, west 27, east
22, south 10, north 11; 168,295 instances; SPEF at 1.1200 and 0.8800 of the typical corner's 504.4 pF),
``make fix-views-test`` caught all seven broken views, ``make integration-figures`` ran on the database with the
views' SPEF, and ``make fix-image`` drew ``runs/fix_layout.png`` (189 cells added by the ECO).

Later, at commit 85d6934, in the same folder: ``make metal-gds`` streamed release 1.2's GDS from its database here
(whose DEF and netlist equal final-7's), then ``make metal-views`` passed every read-back (168,283 instances; SPEF
at 1.1200 and 0.8800 of the typical corner's 500.649 pF) and ``make metal-views-test`` ended ``PASS 7 of 7 broken
views fail their read-back``. At commit c3bb5a8, ``signoff run signoff/scdma_demod_fix.toml --only
lock,design,bench,gatesim,mutants,coverage`` on this database with the new bench passed every check it ran (bench
17 of 17, gatesim 24 of 24, mutants 2 of 2, coverage 3 of 3; ``SIGNOFF PARTIAL``); final-9 then ran the whole
sign-off.
