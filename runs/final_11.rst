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

    PASS  ir           2 of 2 items passed, 665 s
    PASS  lvs          26 of 26 items passed, 1600 s
    PASS  drc          3 of 3 items passed, 2812 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS scdma_demod_fix: 31 passed; not applicable: rebuilt, levels, faults
    (ir: drop/VDD 0.63675 %, 7.64 mV; drop/VSS 0.64917 %, 7.79 mV, from report.json)

Own checks of release 1.3
-------------------------

``make fix-checks``, every check passed, each failing case where it should::

    tm2 drc: /work/rr11/build/fix/final.gds (scdma_demod): TopMetal2 279 polygons, 211 wide parts; TM2.bR space 5.0 um beside a line wider than 5.0 um over more than 50.0 um
    tm2 drc: TM2.bR 0 markers
    tm2 drc: PASS
    tm2 drc: /work/rr11/build/metal/final.gds (scdma_demod): TopMetal2 279 polygons, 211 wide parts; TM2.bR space 5.0 um beside a line wider than 5.0 um over more than 50.0 um
    TM2.bR at (337.08, 612.49): 4.34 um apart over 74.16 um
    TM2.bR at (1227.60, 364.28): 3.00 um apart over 1726.88 um
    TM2.bR at (1227.60, 2655.94): 3.00 um apart over 1726.88 um
    TM2.bR at (2118.02, 612.49): 4.34 um apart over 73.96 um
    tm2 drc: TM2.bR 4 markers
    tm2 drc: PASS, TM2.bR found where it was expected
    PAD RING DRC PASS: no marker in the pad ring
    PAD RING DRC PASS (faulty layout): TV2.a 156, TV2.b 936; 1092 markers counted
    reset path slow: 17 output registers, 0 faults
    reset path typ: 17 output registers, 0 faults
    reset path fast: 17 output registers, 0 faults
    reset path slow: 17 output registers, 51 faults
    reset path typ: 17 output registers, 51 faults
    reset path fast: 17 output registers, 51 faults
    SCAN PASS: 0 mismatches in each run, and the unloads after 2 and 3 core_clk edges from reset agree in all 45140 bits
    slow setup lead 10.0 ns: arrival 13.481 ns at u_core.u_adc_capture.pad_data[3]$_DFF_P_/SCE, required 16.819 ns, slack 3.338 ns
    slow hold lead 10.0 ns: arrival 6.585 ns at u_core.u_clk_rst_ctrl.u_spi_gate.u_cell_group2/GATE, required 2.119 ns, slack 4.466 ns
    floorplan: 8 passed, 0 failed
    floorplan: 7 passed, 1 failed
    MBIST PASS: 14 macros clear, done after 2569 core cycles (out_data 0100000000000000); stuck-at-1 cell in macro 10 at address 90 bit 5 flagged alone (out_data 1100010000000000)
    XCHECK PASS: out_valid, out_clk and spi_miso known in all 1524 samples from rst_n release at 403.3 ns to 6103.3 ns (378 out_clk edges, spi_miso high on 7 host clocks)
    HOLD AREA PASS: 1.40% of standard-cell area (15692.7 of 1124410.9 um2, 961 hold buffers: 961 sg13g2_dlygate4sd3_1), limit 10%
    UTILIZATION PASS: 52.03% of the core (1124411 um2 of standard cells and 865669 um2 of macros in 3824768 um2), target 53% +/- 2 points
    IR SHIFT PASS: VDD 2.5 mV (0.21%), VSS 2.4 mV (0.20%) at 1.25 x 36.5 mW, limit 24.0 mV (2% of 1.2 V)
    IR FULL PASS: VDD 9.2 mV (0.77%), VSS 8.7 mV (0.72%) at 1.25 x 131.2 mW, limit 24.0 mV (2% of 1.2 V)

The second ``tm2 drc`` run is release 1.2's GDS (``make fix-tm2-drc-broken``), the three reset path lines with
51 faults are release 1.2's database (``make fix-reset-path-broken``), and ``floorplan: 7 passed, 1 failed`` is
the database with the select tree broken on purpose (``make metal-floorplan-broken``); each of those targets
passes only on that failure.
