tm2-space-1: the TopMetal2 spacing trim in release 1.3's ECO stage, and a full rebuild with sign-off
=====================================================================================================

One build folder, empty at the start, built by ``make signoff`` in the working checkout from 10:56. Its first make
ran af93813's tree and was stopped at 11:07 in release 1.0's global route; the second, from 11:07, ran the tree of
commit 430c02b (``eco_fix/tm2_space.tcl``, ``eco_fix/tm2_drc.py`` and ``eco_fix/fix.mk`` as committed there; every
input of the earlier stages equals af93813's), which rebuilt releases 1.0 to 1.3, ran release 1.3's sign-off and
``make fix-checks``. ``make fix-tm2-image`` ran at 4367471 on the same GDS files.

The stage
---------

``eco_fix/tm2_space.tcl`` after the pad cut session (15 s; ``build/fix/logs/tm2_space.log``)::

    tm2 space: 4 pairs of TopMetal2 supply wires closer than 5.000 um over more than 50.000 um
    tm2 space: VDD (351.160, 2657.440, 2104.040, 2667.440) and VSS (364.160, 2644.440, 2091.040, 2654.440), 3.000 um apart
    tm2 space: VSS RING (364.160, 2644.440, 2091.040, 2654.440) trimmed to (364.160, 2644.440, 2091.040, 2652.440)
    tm2 space: VDD (351.160, 352.780, 2104.040, 362.780) and VSS (364.160, 365.780, 2091.040, 375.780), 3.000 um apart
    tm2 space: VSS RING (364.160, 365.780, 2091.040, 375.780) trimmed to (364.160, 367.780, 2091.040, 375.780)
    tm2 space: VSS (300.000, 614.660, 374.160, 634.660) and VSS (300.000, 596.990, 374.160, 610.320), 4.340 um apart
    tm2 space: VSS STRIPE (300.000, 614.660, 374.160, 634.660) trimmed to (300.000, 615.320, 374.160, 634.660)
    tm2 space: VSS (2081.040, 614.660, 2155.000, 634.660) and VSS (2081.040, 596.990, 2155.000, 610.320), 4.340 um apart
    tm2 space: VSS STRIPE (2081.040, 614.660, 2155.000, 634.660) trimmed to (2081.040, 615.320, 2155.000, 634.660)
    tm2 space: 4 wires trimmed, 176 TopVia2 cuts removed (68 tech vias removed, 48 block vias rebuilt on 4 new definitions)

A count of VSS's TopVia2 vias in release 1.2's and release 1.3's databases: single cuts 140 to 126 at each of the
west and east VSS straps and 100 to 80 where the north and south VSS straps cross the ring; the block vias keep
their number. The same session run again on a copy of its own output stopped as it should::

    Error: tm2_space.tcl, 298 tm2 space: no TopMetal2 supply wires break TM2.bR; the database is not the one this stage expects

``runs/tm2_space.png`` (``make fix-tm2-image``) shows TopMetal1 (blue), TopMetal2 (orange) and TopVia2 (black) at
the ring's south-west corner (left, 340 to 480 by 345 to 395 um) and at the west VSS pad's strap (right, 290 to 390
by 585 to 645 um), release 1.2's GDS above and release 1.3's below.

TM2.bR on each release's GDS
----------------------------

``eco_fix/tm2_drc.py`` (a few seconds each) on the GDS of each release in this folder (release 1.0's and 1.1's
streamed by ``make`` of their GDS targets beside the run; release 1.2's by ``make fix-tm2-drc-broken``):

.. list-table::
   :header-rows: 1

   * - layout
     - result
   * - release 1.0 (``build/flow/final.gds``)
     - 4 markers: (337.08, 612.49) 4.34 um apart over 74.16 um; (1227.60, 364.28) and (1227.60, 2655.94) 3.00 um
       apart over 1,726.88 um; (2118.02, 612.49) 4.34 um apart over 73.96 um
   * - release 1.1 (``build/eco/final.gds``)
     - the same 4
   * - release 1.2 (``make fix-tm2-drc-broken``)
     - the same 4; ``tm2 drc: PASS, TM2.bR found where it was expected``
   * - release 1.3, head (``make fix-tm2-drc``)
     - ``tm2 drc: TM2.bR 0 markers``, ``tm2 drc: PASS``

The kit's main deck (``ihp-sg13g2.drc``, tables topmetal1, topvia2 and topmetal2, recommended rules on, front end
and other tables off, deep mode) on the whole GDS, about 95 s each: release 1.0's gives TV2.a 156 and TV2.b 468
(the strap cuts in the west and east VDD pads, see pad-drc-1) and no TM2.bR; the head's release 1.3 gives no
marker, TV2.c and TV2.d (TopVia2 enclosure) included.

The same derivation in KLayout on a GDS of the supply wires alone, streamed from release 1.0's ``3_pdn.odb``: the
separation check between TopMetal2 and its wide part with a projection of more than 50 um finds nothing when
shielded, as the deck codes it, and the four places when unshielded; a plain space check of TopMetal2 at 5.0 um
with the same projection finds the same four.

Sign-off of release 1.3
-----------------------

``signoff run signoff/scdma_demod_fix.toml`` from ``make signoff``, 12:59 to 13:47::

    PASS  ir           2 of 2 items passed, 725 s
    PASS  lvs          26 of 26 items passed, 1586 s
    PASS  drc          3 of 3 items passed, 2817 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS scdma_demod_fix: 31 passed; not applicable: rebuilt, levels, faults
    (ir: drop/VDD 0.63675 %, 7.64 mV; drop/VSS 0.64917 %, 7.79 mV, from report.json)

The VSS drop was 7.63 mV (0.636%) in pad-drc-2 before the trim; VDD's is unchanged.

Own checks of release 1.3
-------------------------

``make fix-checks`` from 13:47 to 14:11, every check passed, each failing case where it should::

    tm2 drc: /work/main/build/fix/final.gds (scdma_demod): TopMetal2 279 polygons, 211 wide parts; TM2.bR space 5.0 um beside a line wider than 5.0 um over more than 50.0 um
    tm2 drc: TM2.bR 0 markers
    tm2 drc: PASS
    tm2 drc: /work/main/build/metal/final.gds (scdma_demod): TopMetal2 279 polygons, 211 wide parts; TM2.bR space 5.0 um beside a line wider than 5.0 um over more than 50.0 um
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

The whole ``make signoff`` took 3 h 04 min from the restart (3 h 15 min from the empty folder), with a fresh
clone's ``make signoff`` running beside it from 13:03.
