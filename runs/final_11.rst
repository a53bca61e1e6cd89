final-11: make signoff in a fresh clone, with the TopMetal2 trim in release 1.3's stage
=======================================================================================

``make signoff`` in a fresh clone of commit 2c85bec with an empty build folder, from 13:03 to 16:02 (2 h 59 min),
beside run tm2-space-1's sign-off and own checks in another folder until 14:11 and a CI run from 14:15 to 14:24.
2c85bec holds the TopMetal2 trim (``eco_fix/tm2_space.tcl``), its check (``eco_fix/tm2_drc.py``) and its picture
script; no later commit changes a file that a stage or check reads.

Databases
---------

Release 1.0's, 1.1's, 1.2's and 1.3's final databases are byte for byte tm2-space-1's. Release 1.3's GDS differs
in byte order from tm2-space-1's but not in shapes: a layer-by-layer XOR in KLayout over all 57 layers of the two
files finds no difference. The SPEF files differ only in their ``*DATE`` line.

Sign-off of release 1.3
-----------------------

From 14:48 to 15:35::

    SIGNOFF PASS scdma_demod_fix: 31 passed; not applicable: rebuilt, levels, faults      (record 19 of 19)
    PASS  drc 3 of 3 (2,812 s), lvs 26 of 26 (1,600 s)
    PASS  ir 2 of 2: VDD 7.64 mV (0.637%), VSS 7.79 mV (0.649%)
    figures: setup_slack_ns=0.126847 hold_slack_ns=0.044672 power_mw=152.41 cell_area_um2=1.1244e+06

Own checks of release 1.3
-------------------------

``make fix-checks``, every check passed, each failing case where it should::

    tm2 drc: TM2.bR 0 markers, PASS                     (release 1.3)
    tm2 drc: TM2.bR 4 markers, PASS, found where it was expected   (release 1.2)
    PAD RING DRC PASS: no marker in the pad ring
    PAD RING DRC PASS (faulty layout): TV2.a 156, TV2.b 936; 1092 markers counted
    reset path slow, typ, fast: 17 output registers, 0 faults (release 1.2's database: 51 faults at each corner)
    SCAN PASS: 0 mismatches in each run, and the unloads after 2 and 3 core_clk edges from reset agree in all 45140 bits
    floorplan check passes; its broken case fails scan select
    MBIST PASS, XCHECK PASS, HOLD AREA PASS: 1.40%, UTILIZATION PASS: 52.03%
    IR SHIFT PASS: VDD 2.5 mV (0.21%), VSS 2.4 mV (0.20%) at 1.25 x 36.5 mW
    IR FULL PASS: VDD 9.2 mV (0.77%), VSS 8.7 mV (0.72%) at 1.25 x 131.2 mW
