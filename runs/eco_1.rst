eco-1: route-5's routed chip, extracted at sign-off's corners and repaired by the ECO stage
==========================================================================================

Sign-off of route-5 found setup -0.060 ns at three endpoints that the flow had met by 0.391 ns. Sign-off
extracts with the kit's nominal rules and takes 1.12 and 0.88 times their capacitance as the slow and fast
corners' RC, while the flow had timed the nominal extraction at both corners. This run took route-5's routed
database (its 11_final.odb) through the finish and ECO stages of commit 1418aee, which extract the chip once and
write the slow and fast copies scaled as sign-off does, then the GDS with the project's own fill. The ECO's
first lines now agree with sign-off::

    routed: setup slow -0.061 ns (total -0.124), hold fast 0.075 ns (total 0.000), hold slow 0.200 ns (total 0.000)
    [INFO RSZ-0094] Found 3 endpoints with setup violations.
    [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0043] Swapped pins on 1 instances.
    eco: 2 nets routed again
        Completing 100% with 0 violations.

Sign-off then read setup +0.199 ns and hold +0.072 ns over every mode and corner::

    SIGNOFF FAIL scdma_demod (not signed off): 23 passed; failed: slack; open: rtl, clocks, electrical, record;
    not applicable: frozen, rebuilt, levels, faults; not run: drc, lvs

The one failed item under slack is its pending row, which no longer has a miss under it. The ECO repairs timing
only, so route-5's slew and capacitance misses and its one slow clock pin remain; the flow after route-5 repairs
them before routing (route-8). The fill took 194 s on this GDS.

The decks on eco-1's GDS (about 51 minutes for DRC)::

    PASS  lvs          26 of 26 items passed, 1773 s
    OPEN  drc          3 of 7 items passed, 3068 s
        fail rule/metal1_filler_Offgrid: 2060 of '3.1 metal1_filler_Offgrid: metal1_filler layer is Offgrid (All features are on a drawing grid of 5 nm)'
        fail rule/metal3_filler_Offgrid: 2828 of ...
        fail rule/metal4_filler_Offgrid: 2612 of ...
        fail rule/metal5_filler_Offgrid: 2476 of ...

Density, front-end and well rules are clean: Activ 39.67%, GatPoly 17.44%, Metal1 to Metal5 49.24 to 52.34%,
TopMetal1 29.99%, TopMetal2 25.22%. The off-grid shapes come from flow/fill.py, which calls fill_region without
an origin, so KLayout picks one for each region and some fill cells land off the 5 nm grid. Giving every
fill_region call an origin on the grid is the fix, to be judged by the next deck run; the 867 Pad.fR markers
where each bond pad meets its I/O cell lie inside black boxes and are not counted.
