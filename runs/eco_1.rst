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
