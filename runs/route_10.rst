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

Sign-off on the GDS (whole run, 22 checks passed)::

    FAIL  antenna      0 of 1 items passed
        fail nets: 1 nets break an antenna rule: net19612 on Metal3 at macro_input_buffer20643/A (ratio 205.54, at most 200.00)
    OPEN  electrical   33 of 37 items passed
        fail slew/func/slow_1p08V_125C: 2 pins over; worst _61959_/A1 2.513 ns (at most 2.507), _61957_/Y 2.51 ns (at most 2.507)
    FAIL  slack        72 of 78 items passed
        fail hold/shift/slow_1p08V_125C: -0.08183 ns, u_core.u_adc_capture.write_gray[2]$_DFFE_PN0P_/Q to u_core.u_adc_capture.u_pointer_sync.first_stage[2]$_DFF_PN0_/D; 16 of 21977 endpoints miss
        fail hold/capture/fast_1p32V_m40C: -0.055209 ns, u_core.u_adc_capture.fifo_entry[1][18]$_DFFE_PP_/Q to u_core.u_adc_capture.sample[18]$_DFFE_PP_/D; 23 of 23950 endpoints miss
    OPEN  clocks       34 of 38 items passed
        fail slew/func/typ_1p20V_25C: 150.61 ps (at most 150), u_core.u_modem_state.macro_write_data0[32]$_DFFE_PP_/CLK; 1 of 11274 pins over
    OPEN  drc          3 of 4 items passed
        fail rule/TM2.b: 2 of 'Min. TopMetal2 space or notch: 2.0 um' at (280.36, 690.08), (2173.64, 690.08)
    PASS  lvs          26 of 26 items passed
    FAIL  goals        4 of 6 items passed
        fail core_area_um2/min: 3.8226e+06 (at least 3.8245e+06)
        fail die_area_um2/min: 7.4123e+06 (at least 7.415e+06)

Setup was met in every mode (+0.061 ns at the slow corner, func and bist), hold in func and bist (+0.046 ns at the
fast corner), and the state macros' outputs, at up to 124 fF in route-8, were all under their limit. The hold
misses lie between the capture registers' tree and the core trees in the test modes: the placement estimate had
their skew at 0.02 ns where the extraction gives 0.52 ns at the fast corner, so the repair before routing could
not see them. The notches are where the new VDD straps start 1.5 um outside the pads' own TopMetal2. The outline
goals failed because the floorplan recomputed the core from the -nordff netlist (1,693.92 um wide instead of
the frozen 1,694.88).

Three ECO trials ran on copies of route-10's database, each with sign-off's timing, electrical, clock and
antenna checks:

.. list-table::
   :header-rows: 1

   * - trial
     - ECO change
     - func ECO's setup at its end (ns)
     - result
   * - route-10b
     - capture-mode hold session, 5% slew margin, clock buffers of slow register pins upsized (commit 95914e6)
     - -0.343
     - antenna clean, hold met; setup -0.596 ns at the frame buffer's read mux, the same two pins over their slew
       limit
   * - route-10c
     - as 10b without the clock buffers
     - -0.343
     - stopped after the func ECO; the margin's extra buffers on the read mux cost its setup
   * - route-10d
     - capture session on a new extraction of route-10b's database, no margin (commit b843440)
     - not run (capture only)
     - see below

Commit eb30ac4 fixed the outline and the strap ends, and b843440 took the margin and the clock buffers out of the
ECO and gave the capture session its own extraction.
