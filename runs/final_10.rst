final-10: make signoff in a fresh clone of commit 6aca253, with the pad cut session in release 1.3's ECO stage
==============================================================================================================

A fresh clone of commit 6aca253 with an empty build folder, built by ``make signoff`` at the pinned thread counts
(eight threads for the flow and the three ECO stages, the sign-off at eight), from 22:40 to 01:50 (3 h 09 min).
During release 1.0's flow the clone was fast-forwarded to commit 717fe85, whose changes (a faster cut search in
``eco_fix/pad_cuts.tcl`` with the same removals, and the marker classification of ``eco_fix/pad_drc.py``) reach
only release 1.3's pad cut session and own checks, both run later. Against release 1.3's tag the clone's release
1.3 ECO stage adds the pad cut session after its route session, and ``make fix-checks`` adds ``make fix-pad-drc``
and ``make fix-pad-drc-broken``. The run shared the machine with run pad-drc-2's stage, checks and sign-off, and
with a CI run from 01:40.

Times
-----

- release 1.0's flow, synthesis to the sealed and filled GDS: 3,486 s of stage time (detailed routing 1,002 s);
- release 1.1's ECO stage: 1,538 s; release 1.2's metal ECO stage: 90 s;
- release 1.3's ECO stage: 1,277 s (patch 486 s, route 254 s, the pad cut session included), and its GDS;
- DRC with the kit's extra rules 2,818 s, LVS 1,800 s.

Identity with the other build
-----------------------------

Release 1.0's ``flow/final.def``, release 1.1's ``eco/final.def`` and ``eco/final.v``, release 1.2's
``metal/final.def`` and ``metal/final.v`` and release 1.3's ``fix/final.def`` and ``fix/final.v`` are byte for
byte those of run pad-drc-2's folder. The GDS files differ as files and were not compared shape by shape.

Sign-off
--------

::

    SIGNOFF PASS scdma_demod_fix: 31 passed; not applicable: rebuilt, levels, faults      (record 19 of 19)
    PASS  grid 11 of 11, ir 2 of 2 (VDD 7.64 mV, 0.637%; VSS 7.63 mV, 0.636%), frozen 5 of 5, goals 8 of 8
    PASS  drc 3 of 3 (with the kit's extra rules; I/O cells, bond pad and SRAMs as black boxes), lvs 26 of 26
    figures: synth_cells=42366 cell_area_um2=1.1244e+06 wire_length_um=3.2364e+06 power_mw=152.41
             period_ns=7.512 setup_slack_ns=0.12685 hold_slack_ns=0.044672 timed_endpoints=97239

Own checks of release 1.3
-------------------------

Passed on the same database (``make fix-checks``)::

    PAD RING DRC PASS: no marker in the pad ring                                  (four sides)
    PAD RING DRC PASS (faulty layout): TV2.a 156, TV2.b 936; 1092 markers counted  (release 1.2, west and east)
    reset path slow/typ/fast: 17 output registers, 0 faults; release 1.2's database: 51 faults at each corner
    SCAN PASS: 0 mismatches in each run, and the unloads after 2 and 3 core_clk edges from reset agree in all 45140 bits
    select tree at a 10 ns lead: slack 3.338 ns slow, 6.068 ns typical, 7.663 ns fast
    floorplan: 8 passed; the broken copy fails (7 passed, 1 failed), as it must
    MBIST PASS, XCHECK PASS (1524 samples), HOLD AREA PASS 1.40%, UTILIZATION PASS 52.03%
    IR SHIFT PASS: 0.21%     IR FULL PASS: VDD 9.2 mV (0.77%) at 1.25 x 131.2 mW

Listed and not counted by the pad ring check, as in pad-drc-2: Pad.fR 867, Pad.kR 144 and Seal.n 13 on each side,
Pad.d1R 94.
