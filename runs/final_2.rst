final-2: make signoff in a fresh clone of commit 016ad04
========================================================

A fresh clone of commit 016ad04 with an empty build folder, built by ``make signoff`` at the pinned eight
threads. Its flow is final-1's, and its RTL stores the slicer's track levels without their constant low bit
(rtl-1, attempt 3). Its pending list still held final-1's rows for rtl and clocks. The run's own scripts were
stopped after sign-off, since its verdict was known.

Flow lines::

    floorplan: this netlist would give a core of 1694.40 x 2256.66 um
    floorplan: core 1694.88 x 2256.66 um at (380.16, 381.78), die 2455.20 x 3020.22 um
    macro inputs: 876 buffers at the pin edges
    sinks: 6 buffers for 8 clock pins over 0.12 ns
    repair: setup slow 0.166 ns (total 0.000), hold fast 0.090 ns (total 0.000), hold slow 0.132 ns (total 0.000)
    repaired: setup slow -0.186 ns (total -0.186), hold fast 0.046 ns (total 0.000), hold slow 0.303 ns (total 0.000)
    Total          3587981        438164           12.21%             0 /  0 /  0
    routed func: setup slow -1.354 ns (total -7.453), hold fast -0.005 ns (total -0.006), hold slow 0.190 ns (total 0.000)
    eco: 15 drivers to upsize, 11 to buffer
        final |       0 |      29 |        0 |      0 |     5 |    +0.0% |   -0.747 |       -3.1 |       -0.7 |      1 | u_core.u_frame_buffer.macro_address\[63\]$_DFFE_PP_/D
    routed capture: setup slow 18.815 ns (total 0.000), hold fast -0.101 ns (total -0.465), hold slow 0.130 ns (total 0.000)
    fill:  238.5 s  every filler shape on the grid and every density within the kit's rules

Sign-off, whole run::

    FAIL  slack        76 of 78 items passed
            fail setup/func/slow_1p08V_125C: -0.033669 ns (at least 0), u_core.u_frame_buffer.read_channel_pending[6]$_DFF_P_/Q to u_core.u_frame_buffer.read_data[23]$_DFFE_PP_/D; 2 of 23948 endpoints miss, by 0.03948 ns in all
            fail setup/bist/slow_1p08V_125C: (the same path)
    FAIL  clocks       38 of 39 items passed
            fail pending/*: nothing fails under the pending row scdma_demod:clocks: remove the row
    FAIL  rtl          6 of 7 items passed
            fail pending/*: nothing fails under the pending row scdma_demod:rtl: remove the row
    PASS  lvs          26 of 26 items passed
    FAIL  record       18 of 19 items passed
            fail excepted_endpoints: 4440, recorded as 4496 (within 0.02)
    SIGNOFF FAIL scdma_demod (not signed off): 26 passed; failed: rtl, slack, clocks, record

The RTL comparison passed on the routed database, and so did every clock slew (worst 127.0 ps at the typical
corner against 150 ps); both failed only on their stale pending rows. Hold was met in every mode (+0.042 ns,
fast corner, shift and capture). Setup missed by 0.034 ns at the slow corner on the frame buffer's read mux,
from the select register ``read_channel_pending[6]`` to the mux register ``read_data[23]``. The record check
compared with final-1's ``runs/signoff.csv`` and failed on the count of endpoints under exceptions (4,440
against 4,496).

The func ECO's own timing had ended at -0.747 ns on ``macro_address[63]``, a path that sign-off met, while
sign-off's miss lay elsewhere. Its view after the slew repairs was stale: a net that the ECO buffers keeps its
extracted wire on the driver's side, so the ``a221oi_1`` ahead of the new ``eco_drive`` buffer still drove the
whole net there, and the net behind the buffer had no wire at all. Timed on the extraction that follows the ECO,
the same path has +1.40 ns. The flow's timing of the same session on the extraction that follows the ECO
(``final_slow.spef``) read sign-off's figures (-0.03 ns on ``read_data[23]``, -0.01 ns on ``read_data[14]``,
+0.07 ns on ``read_data[22]``). A second func ECO round on that extraction, run as a trial on a copy of this
database (eco2try: ``ECO_ROUND=2``), added 2 buffers, routed 6 nets again and ended at +0.056 ns in its own
timing::

    routed func, round 2: setup slow -0.034 ns (total -0.039), hold fast 0.051 ns (total 0.000), hold slow 0.192 ns (total 0.000)
        final |       0 |       2 |        0 |      0 |     0 |    +0.0% |    0.056 |        0.0 |        0.0 |      0 | u_core.u_frame_buffer.read_data\[23\]$_DFFE_PP_/D
    eco: 6 nets routed again

Extracted again and timed by the same session, the trial database read 0.00 ns on ``read_data[23]`` (met to two
decimals) and +0.07 ns on ``read_data[22]``: the second round's own view was again about 0.05 ns better than its
extraction, for the same reason. Sign-off did not judge that trial database.

A second trial on final-2's routed database before its ECO (eco3try) kept the first round to the slew and hold
repairs and left setup repair to the second round, with a margin of 0.1 ns::

    routed func, round 2: setup slow -1.213 ns (total -4.198), hold fast 0.050 ns (total 0.000), hold slow 0.190 ns (total 0.000)
        final |       0 |      17 |        0 |      0 |     2 |    +0.0% |   -0.106 |       -0.1 |       -0.1 |      1 | u_core.u_frame_buffer.read_data\[22\]$_DFFE_PP_/D

Extracted again, that database read -0.10 ns on ``read_data[22]``, worse than the single round's -0.034 ns. The
slew repairs alone leave the read mux 1.2 ns short, and neither order of the ECO's repairs gives it margin; the
mux needs a change of structure or placement rather than a later repair.

A fresh clone of final-3's commit with the second round added to the flow was started as well and stopped after
its first func ECO round, once final-3 had passed; it judged nothing, and the second round is not in the flow.
