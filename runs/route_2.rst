route-2: facing frame buffers turned, and the clock tree with balanced gates
============================================================================

A pass of the clock tree, repair and global route on a new placement (called place-5 in the commit message of
f77798e), run from the back-end scripts of f77798e with the working tree's new macro placement, before the pin-grid
alignment that the next commit adds to it: every frame buffer faces its pins south, so that each 70 um channel holds the nets of one macro, the
modem state macros both face south and the maps north. Figures are the stage scripts' own lines, func mode with
the scan enable free, slow corner for setup and both corners for hold.

Placement and clock tree::

    Design area 1910300 um^2 50% utilization.
    worst slack max 0.15
    ties: 11672 single tie cells, 9546 removed
    balance: u_core.u_clk_rst_ctrl.g_group\[1\].u_core_gate.u_cell from 3.247 to 3.507 ns
    balance: u_core.g_pipe\[0\].u_pipe_gate.u_cell_group3 from 2.782 to 3.524 ns
    balance: 14 buffers ahead of 8 gates, to 3.495401301207849 ns
    sram: tap clknet_0_core_clk_core gives 0.848 ns ahead of 573 read registers
       1.41    3.94 latency
               2.52 skew

The buffers ahead of the early gates bring the eight core-clock gates' registers to 3.48 to 3.55 ns of mean
latency at the slow corner, and the SRAM branch taps the tree 0.85 ns ahead of the 573 read registers (aim
0.8 ns). The skew of 2.52 ns that the tool reports is between the divide-by-two phase register on the raw clock,
near the root (1.41 ns), and the map read registers in the south-east corner (3.94 ns); these two share no path.

Repair::

    outputs: 117 delay cells
    repair: setup slow 0.140 ns (total 0.000), hold fast 0.089 ns (total 0.000), hold slow 0.115 ns (total 0.000)
    shift fast: hold 0.100 ns, setup 6.717 ns after
    shift fast: 636 hold buffers in all

Global route with the CUGR router and layer adjustments of 0.65 (Metal2), 0.5 (Metal3) and 0.15 (Metal4,
Metal5)::

    Total wire overflow:   103
    Bottleneck:            (4, 162, 204)
    groute: setup slow -1.696 ns (total -54.421), hold fast -0.331 ns (total -3.308), hold slow -0.102 ns (total -0.118)

Turning the frame buffers took the overflow from 827 (route-1) to 103. Two causes stood out in the reports:

- The router warned ``[WARNING DRT-0418] Term ... has no pins on routing grid`` for 725 macro pins: every pin of
  frame buffers 0, 2, 4 and 6, of modem state word 0 and of maps 1 and 3, and none of the others. The pins are
  0.26 um squares on the macro's edge, and at those macros' heights no horizontal track (0.42 um pitch) crossed
  them. The macros now stand where a track crosses their pins' middle.
- The worst setup path ended at the frame buffers' address registers, through a sg13g2_buf_1 driving 0.319 pF at
  2.0 ns slew and a sg13g2_buf_2 driving 0.712 pF: nets into the channels detour round the macro column, which the
  placement estimate leaves out. Repair now runs again on the global route's parasitics.

The same database routed by FastRoute in a scratch session (20 congestion iterations) left an overflow of 1, at
the west mouth of the channel between frame buffers 3 and 4 (525.6 to 532.8 um, 1,504.8 to 1,512.0 um; capture
clock and BIST read data), in 19 s. The flow went back to FastRoute for global routing.
