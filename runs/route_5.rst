route-5: the frozen RTL routed with repair of route-3's sign-off misses
=======================================================================

The whole flow from synthesis to GDS on commit 603e206 (RTL of bf2b39e, with the despread delay lines as packed
arrays), after route-3's sign-off run. Against route-3 the flow now repairs hold in capture mode, repairs the
electrical limits and timing on CUGR's global-route parasitics before routing again with FastRoute, and buffers
the register clock pins that the tree leaves slow. Figures are the stage scripts' own lines, func mode with the
scan enable free, slow corner for setup and both corners for hold, unless a line names another mode.

route-4 was the same flow on route-3's RTL, started to see the repairs early; it was stopped in detailed routing
once route-5 had started, and left no record beyond the lines of commit 603e206.

Placement and tree::

    floorplan: cells 1009543 um2 (scan flops), macros 865669 um2, utilization 0.53
    floorplan: core 1694.88 x 2256.66 um at (380.16, 381.78), die 2455.20 x 3020.22 um
    Design area 1911324 um^2 50% utilization.
    worst slack max 0.06
    ties: 11672 single tie cells, 9543 removed
    balance: 6 buffers ahead of 8 gates, to 3.477292282861475 ns
    sinks: 6 buffers for 8 clock pins over 0.12 ns
    sram: tap clknet_0_core_clk_core gives 0.695 ns ahead of 574 read registers

Repair after the tree, in func, shift and capture::

    repair: setup slow 0.526 ns (total 0.000), hold fast 0.088 ns (total 0.000), hold slow 0.111 ns (total 0.000)
    shift fast: hold 0.099 ns, setup 6.900 ns after
    capture fast: hold -0.237 ns before
    capture fast: hold 0.096 ns, setup 26.795 ns after
    capture slow: hold -0.281 ns before
    capture slow: hold 0.169 ns, setup 19.196 ns after

Repair on the global route's parasitics (CUGR), then FastRoute from scratch::

    groute: setup slow -0.090 ns (total -0.350), hold fast -0.162 ns (total -1.107), hold slow -0.040 ns (total -0.101)
    groute: 427 pins over their slew limit, 90 over their capacitance limit
    design: 43 pins over their slew limit, 32 over their capacitance limit
    repaired: setup slow 0.065 ns (total 0.000), hold fast 0.051 ns (total 0.000), hold slow 0.142 ns (total 0.000)
    Total          3274872        425248           12.99%             0 /  0 /  0
    groute: setup slow 0.237 ns (total 0.000), hold fast -0.130 ns (total -1.166), hold slow 0.110 ns (total 0.000)

Of the pins left over their limits, 19 are the output pads at the board's 10 pF, which sign-off judges against
their delay tables instead. FastRoute's parasitics differ from CUGR's, so hold at the fast corner reads -0.13 ns
again at global route; the extracted database meets it.

Detailed route converged (markers at the end of iterations read from the log while it ran: 6,053, 2,207, ...,
22, 0), and one antenna round on 3 nets converged again (42, 4, 1, then 0). A later stray build rewrote this
run's detailed-routing log, so its stage time is not recorded. Extracted::

    routed: setup slow 0.391 ns (total 0.000), hold fast 0.069 ns (total 0.000), hold slow 0.168 ns (total 0.000)
    Design area 1978600 um^2 52% utilization.

The ECO stage found nothing to repair. Stage times: global placement 311 s, tree 68 s, repair 53 s, shift and
capture repair 53 s, global route with repair 258 s and again 240 s, finish 17 s, ECO 27 s.

Own IR analysis of the routed database (scripts/ir_drop.py), full load with the sign-off run's activity and
shift with random fill, each at 1.25 times its power; maps ``ir_full_routed.png`` and ``ir_shift_routed.png``
(VDD)::

    IR FULL PASS: VDD 8.8 mV (0.73%), VSS 8.1 mV (0.67%) at 1.25 x 130.4 mW, limit 24.0 mV (2% of 1.2 V)
    IR SHIFT PASS: VDD 2.5 mV (0.21%), VSS 2.3 mV (0.19%) at 1.25 x 36.8 mW, limit 24.0 mV (2% of 1.2 V)

The drop peaks over the despread and correction logic east of the frame-buffer column, farthest from the north
and south supply pads; sign-off's own analysis read 0.61% at the workload's power.
