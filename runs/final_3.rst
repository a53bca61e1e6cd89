final-3: make signoff in a fresh clone of commit de20794
========================================================

A fresh clone of commit de20794 with an empty build folder, built by ``make signoff`` at the pinned eight
threads: synthesis, the flow to a sealed and filled GDS, the sign-off command and the own scripts. Against
final-1 it carries the slicer's track levels without their constant low bit (rtl-1, attempt 3), the clock tree
step that moves registers off trunk nets, and an empty pending list.

Flow lines::

    floorplan: this netlist would give a core of 1694.40 x 2256.66 um
    floorplan: core 1694.88 x 2256.66 um at (380.16, 381.78), die 2455.20 x 3020.22 um
    pdn: 4 straps from the west and east supply pads
    macro inputs: 876 buffers at the pin edges
    trunk: 19 registers moved to leaves, 13 buffered
    sinks: 0 buffers for 0 clock pins over 0.12 ns
    macro clocks: 16 buffers
    repair: setup slow 0.170 ns (total 0.000), hold fast 0.090 ns (total 0.000), hold slow 0.132 ns (total 0.000)
    repair: 550 hold buffers
    repaired: setup slow -0.025 ns (total -0.025), hold fast 0.050 ns (total 0.000), hold slow 0.303 ns (total 0.000)
    Total          3587981        438899           12.23%             0 /  0 /  0
    antennas: setup slow -0.290 ns (total -0.344), hold fast -0.021 ns (total -0.037), hold slow 0.118 ns (total 0.000)
    routed func: setup slow -1.230 ns (total -5.534), hold fast 0.052 ns (total 0.000), hold slow 0.210 ns (total 0.000)
    eco: 12 drivers to upsize, 10 to buffer
        final |       0 |      26 |        1 |      1 |     7 |    +0.0% |   -0.764 |       -3.1 |       -0.8 |      1 | u_core.u_frame_buffer.macro_address\[63\]$_DFFE_PP_/D
    eco: 220 nets routed again
    routed capture: setup slow 18.906 ns (total 0.000), hold fast -0.094 ns (total -0.390), hold slow 0.143 ns (total 0.000)
    eco: 1 drivers to upsize, 1 to buffer
    eco: 125 nets routed again
    fill:  322.6 s  every filler shape on the grid and every density within the kit's rules

The trunk step was first run alone on final-1's placed database (the CTS stage from final-1's
``6_detail_place.odb``): it moved 16 registers and buffered 9, the slow-sink step then found no pin over its aim
against final-1's 8, and the stage's closing figures were unchanged (setup -0.013 ns, hold -1.036 ns before
repair, as in final-1).

Global routing had no overflow. With the registers off the trunk nets, the slow-sink step found no clock pin over
its aim (final-1: 8 pins). The func ECO's own timing again ended on ``macro_address[63]`` at -0.764 ns, a path
that sign-off met (final-2 describes why that view is stale). Detailed routing took 1,538 s, the func ECO
1,041 s and the capture ECO 1,111 s, with other runs on the machine.

Sign-off, whole run::

    PASS  electrical   37 of 37 items passed
    PASS  slack        78 of 78 items passed
    PASS  clocks       38 of 38 items passed
    PASS  ir           2 of 2 items passed
    PASS  rtl          6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          26 of 26 items passed
    PASS  drc          3 of 3 items passed, 3821 s
            note: not counted: 867 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
    PASS  goals        6 of 6 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS scdma_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table:: Worst slack by mode and corner, final-3 (ns)
   :header-rows: 1

   * - mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - func
     - +0.178
     - +3.012
     - +4.594
     - +0.197
     - +0.114
     - +0.045
   * - bist
     - +0.178
     - +3.012
     - +4.594
     - +0.197
     - +0.114
     - +0.045
   * - shift
     - +2.808
     - +5.725
     - +7.242
     - +0.212
     - +0.111
     - +0.045
   * - capture
     - +18.906
     - +24.289
     - +27.121
     - +0.199
     - +0.111
     - +0.045

The worst setup path is the frame buffer's read mux again (``read_channel_pending[8]`` to ``read_data[38]``),
at +0.178 ns against final-1's +0.078 ns. The worst hold path is a despread delay line register pair at the fast
corner, the same in every mode. The MAC port has +1.473 ns of setup (``out_data[14]``, slow) and +0.493 ns of
hold (``out_data[2]``, fast). The worst clock slew at a register is 119.4 ps at the typical corner (limit 150;
final-1: 185.26). Sign-off's IR drop is 0.64% (7.66 mV) at 152.8 mW. The die and core keep the frozen outline
(7,415,244 and 3,824,768 um2), at 51.86% utilization, with 0 router violations and 3,200,390 um of wire. The
record check compared with the ``runs/signoff.csv`` that a ``--record`` run of the figure checks had written from
the same database while the decks ran (the file that the release commit holds).

Fill density of the GDS, from the fill's own measurement::

    density Activ     global  39.48%  windows  32.73% at 1655.2,800 to  45.54% at 1600,2220.22  margin  4.48 points
    density GatPoly   global  17.27%  margin  2.27 points
    density Metal1    global  54.71%  windows  38.97% at 1200,1600 to  65.03% at 1600,0  margin  5.29 points
    density Metal2    global  49.59%  windows  27.66% at 1200,1200 to  58.65% at 0,2220.22  margin  2.66 points
    density Metal3    global  51.52%  windows  30.77% at 1200,1200 to  59.45% at 1600,0  margin  5.77 points
    density Metal4    global  51.68%  windows  35.20% at 1200,1200 to  57.70% at 1600,2220.22  margin  8.32 points
    density Metal5    global  53.40%  windows  41.17% at 1200,1200 to  59.27% at 1600,2000  margin  6.60 points
    density TopMetal1 global  52.25%  margin 17.75 points
    density TopMetal2 global  49.45%  margin 20.55 points
