route-3: first routed, filled and sealed chip
=============================================

The first whole pass from synthesis to GDS, on commit 6549a0f: the frame buffers facing one way, every macro on
the pin grid, the tree with balanced group gates, repair after placement, after the tree and again on the global
route's parasitics, FastRoute, detailed routing with antenna repair, finish, the ECO stage and the GDS with the
kit's seal ring and metal fill. Figures are the stage scripts' own lines, func mode with the scan enable free,
slow corner for setup and both corners for hold; the sign-off figures are in the sign-off record.

Placement::

    Design area 1910300 um^2 50% utilization.
    worst slack max 0.15

Clock tree::

    ties: 11672 single tie cells, 9540 removed
    balance: 8 buffers ahead of 8 gates, to 3.2735515502846213 ns
    sram: tap clknet_0_core_clk_core gives 0.688 ns ahead of 574 read registers
       1.36    3.77 latency
               2.41 skew

The tap nearest the aim of 0.8 ns gave 0.69 ns of SRAM clock advance on the placement estimate; on the
global-routed database the project's clock report reads 0.81 ns at the slow corner (see below). The 2.41 ns that the tool calls skew is
between the three registers clocked at the clock pad's output (phase and divide-by-two registers, 1.36 ns) and
the latest map read register; the gated trees span 3.12 to 3.79 ns.

Repair after the tree, output delay (review finding R9) and shift::

    outputs: 125 delay cells
    tree: setup slow 0.487 ns (total 0.000), hold fast -0.367 ns (total -11.246), hold slow -0.882 ns (total -29.125)
    repair: setup slow 0.496 ns (total 0.000), hold fast 0.073 ns (total 0.000), hold slow 0.113 ns (total 0.000)
    repair: 541 hold buffers
    shift fast: hold -0.280 ns before
    shift fast: hold 0.101 ns, setup 6.775 ns after
    shift fast: 672 hold buffers in all

Global route, repair on its parasitics, and route again (layer adjustments 0.65, 0.5, 0.15, 0.15)::

    groute: setup slow 0.152 ns (total 0.000), hold fast -0.201 ns (total -1.187), hold slow -0.024 ns (total -0.024)
    repaired: setup slow 0.152 ns (total 0.000), hold fast 0.051 ns (total 0.000), hold slow 0.056 ns (total 0.000)
    groute repair: 752 hold buffers
    Total          3265151        420442           12.88%             0 /  0 /  0
    antennas: setup slow 0.152 ns (total 0.000), hold fast 0.041 ns (total 0.000), hold slow 0.061 ns (total 0.000)

With the pins on the grid, the global route lost 0.34 ns against the placement estimate (1.85 ns in route-2)
and overflowed nowhere.

Detailed route (8 threads), markers at the end of each iteration, then one round of antenna repair::

    5907, 2104, 1619, 55, 7, ..., 0
    [INFO ANT-0002] Found 3 net violations.
    19, 6, 3, 0
    [INFO ANT-0002] Found 0 net violations.

Extracted (finish stage, the kit's extraction rules), read at both corners by the ECO stage, which found nothing
to repair::

    routed: setup slow 0.892 ns (total 0.000), hold fast 0.058 ns (total 0.000), hold slow 0.038 ns (total 0.000)
    Design area 1970123 um^2 52% utilization.

Clock report of the project's own script on the global-routed database (slow, then fast)::

    clock core_clk          10993 registers  3.341  1.526  3.788  2.262
    sram advance: 0.806 ns on the read registers, 0.793 ns on all core_clk registers
    clock core_clk          10993 registers  1.717  0.861  2.098  1.236
    sram advance: 0.372 ns on the read registers, 0.355 ns on all core_clk registers

Stage times: placement about 2.5 minutes, tree 60 s, output delay 20 s, repair 43 s, shift repair 30 s, global
route with repair 177 s and again about 200 s, detailed route 1,171 s, finish 21 s, GDS about 6 minutes.

The layout picture is ``routed.png``.
