route-10: frame buffers 80 um apart, more room on the upper layers, ECO buffers for small drivers
================================================================================================

The flow of route-9 (commit 3baefb1 as finally committed) with the frame buffers 80 um apart instead of 70 and
the global-route adjustments of Metal3, Metal4 and Metal5 lowered from 0.5, 0.15 and 0.15 to 0.4, 0.1 and 0.1.

Placement met setup on the estimate with 0.22 ns to spare (route-9: -0.02 ns). The first global route, still at
the old adjustments, left 39 gcells over capacity, again at both ends of the middle frame-buffer channel, where
the read data and the BIST compare inputs of the column leave it (fb_bist_read_data names 92 of the 241 nets in
the overflowing gcells). A global route of the repaired database at 0.4, 0.1 and 0.1 in a separate session ended
with no overflow after 9 extra iterations, and Metal4 and Metal5 stay under 10% used, so the flow took those
adjustments::

    Metal3          858435        164620           19.18%             0 /  0 /  0
    Metal4         1035974        102437            9.89%             0 /  0 /  0
    Metal5         1290178         49966            3.87%             0 /  0 /  0
    Total          3577015        432718           12.10%             0 /  0 /  0

The flow then routed globally with no overflow and no antenna violation, and the detailed router converged in
1,326 s with one antenna net left after two rounds of repair, which the ECO's own antenna round cleared.

The routed database missed setup by 0.817 ns at the slow corner on the extracted wires. The path runs from the
frame buffer's read-channel register through the read mux, where a nand3_1 drove 243 fF with a 3.27 ns slew::

    1    0.243    3.270    2.565    9.895 v _42349_/Y (sg13g2_nand3_1)
                                    -0.817   slack (VIOLATED)

The first ECO upsized ten drivers, and its timing repair reached -0.023 ns. The ECO now also buffers the output
of a driver that has no larger size (four here), and its repair ends at +0.030 ns::

    routed: setup slow -0.817 ns (total -4.245), hold fast -0.002 ns (total -0.002), hold slow -0.221 ns (total -0.342)
    routed: 39 pins over their slew limit, 23 over their capacitance limit
    eco: 10 drivers to upsize, 4 to buffer
        final |       0 |      25 |        0 |      0 |     9 |    +0.0% |    0.030 |        0.0 |        0.0 |      1 | u_core.u_frame_buffer.read_data\[17\]$_DFFE_PP_/D

The flow counts include the 20 output pads, which drive the board's 10 pF past their Liberty limits by design.
