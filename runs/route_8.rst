route-8: the head flow with sign-off's corner RC at every stage
===============================================================

The whole flow from placement to the ECO on commit 5181111, with the finish and ECO stages of a9e3fd0 (they
joined while the run was in detailed routing): every stage scales the wire capacitance to 1.12 and 0.88 times
nominal at the slow and fast corners as sign-off does, repair_design on the global route keeps 10% of margin,
and stacked macros keep 60 um after the pin-grid snap. route-6 and route-7 were started on the way there and
stopped: route-6 for the macro spacing that the floorplan check found at 59.72 um, route-7 because a 20 um back
halo let the placer fill the channels, and global routing overflowed by 187. The GDS of this run was not
written, and the decks were not run on it.

Flow lines (slow corner setup, both corners hold, on the scaled parasitics)::

    worst slack max 0.35
    sinks: 4 buffers for 5 clock pins over 0.12 ns
    repair: setup slow 0.255 ns (total 0.000), hold fast 0.089 ns (total 0.000), hold slow 0.106 ns (total 0.000)
    capture slow: hold -0.587 ns before
    capture slow: hold 0.110 ns, setup 18.931 ns after
    groute: 463 pins over their slew limit, 107 over their capacitance limit
    design: 26 pins over their slew limit, 28 over their capacitance limit
    repaired: setup slow 0.040 ns (total 0.000), hold fast 0.054 ns (total 0.000), hold slow 0.163 ns (total 0.000)
    Total          3274900        423280           12.92%             0 /  0 /  0
    groute: setup slow -0.286 ns (total -0.619), hold fast -0.065 ns (total -0.141), hold slow 0.117 ns (total 0.000)
    routed: setup slow -0.355 ns (total -0.355), hold fast -0.074 ns (total -0.074), hold slow 0.076 ns (total 0.000)
    eco: 22 nets routed again

Detailed routing took 1,472 s and the ECO 740 s. Sign-off on the final database, timing and layout groups only::

    PASS  slack        78 of 78 items passed, 480 s
    FAIL  clocks       38 of 39 items passed, 642 s
            fail pending/*: nothing fails under the pending row scdma_demod:clocks: remove the row
    OPEN  electrical   13 of 37 items passed, 478 s
        fail slew/func/slow_1p08V_125C: 29 pins over; worst ...g_macro[0].u_sram.u_macro/A_BIST_ADDR[6] 0.8893 ns (at most 0.5952)
        fail capacitance/func/slow_1p08V_125C: 24 pins over; worst u_core.u_modem_state.u_word0.u_macro/A_DOUT[45] 124.3 fF (at most 64)

Every clock item passed (the one failure is the pending row written for eco-1's slow clock pin): the tree
stage now finds slow clock pins on the scaled estimate. Against eco-1 the slew misses at the slow corner fell from 65 to 29 and the capacitance misses from 38 to 24.
The capacitance misses are the outputs of modem state word 0, whose read registers the placer keeps away from
the macro's pin edge; a region for the read registers in front of each macro is the next step.

The function and logic groups on the same database passed bench, gatesim, coverage, mutants, equiv,
structure and crossings, with rtl open as for eco-1. The own scripts on its netlist and database::

    HOLD AREA PASS: 1.16% of standard-cell area (12949.4 of 1113188.8 um2, 793 hold buffers: 793 sg13g2_dlygate4sd3_1), limit 10%
    UTILIZATION PASS: 51.74% of the core (1113189 um2 of standard cells and 865669 um2 of macros in 3824768 um2), target 53% +/- 2 points
    XCHECK PASS: out_valid, out_clk and spi_miso known in all 1524 samples from rst_n release at 403.3 ns to 6103.3 ns (378 out_clk edges, spi_miso high on 7 host clocks)
    SCAN PASS: 0 mismatches in 16 chains of 704 to 705 flops, 11278 flops, 3 registers outside the chains, 135336 bits compared over 5 loads, 4 unloads and 3 capture edges, 0 clock edges on 14 macros in shift
    MBIST PASS: 14 macros clear, done after 2569 core cycles (out_data 0100000000000000); stuck-at-1 cell in macro 10 at address 90 bit 5 flagged alone (out_data 1100010000000000)

The CI script passed in a fresh clone of commit f049781 (``ci: 5 passed, 0 failed``).
