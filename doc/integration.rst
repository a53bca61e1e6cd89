=======================
scdma_demod integration
=======================

scdma_demod is one flat die of 2,455.20 by 3,020.22 um in IHP SG13G2. Its core runs at 1.2 V from six VDD and
six VSS pads, and its pad ring at 3.3 V from four IOVDD and four IOVSS pads. Samples from the tuner enter on the
west edge and decisions leave to the MAC on the east edge. The host's SPI port is on the south edge, and the core
clock, reset and test controls enter on the north edge. The function behind the ports is given in *scdma_demod
specification*, and the ports, frames and registers in *scdma_demod interface*.

The chip is signed off and released as 1.0, 1.1, 1.2 and 1.3. Every figure names its run. Run final-3 is a ``make
signoff`` of commit de20794 in a fresh clone, which sign-off passed in every check, and its final database is the
one handed off as release 1.0. Run final-5, a ``make signoff`` of commit 7728791 in a fresh clone, rebuilt that
database byte for byte, built release 1.1's ECO database on it, and passed both releases' sign-off and every own
check. Figures marked as measured on final-3 or final-5 were taken from those databases by ``make
integration-figures``, as described under Clock insertion.

Release 1.1 adds a capture overflow flag, STATUS[6], made as a functional ECO on release 1.0's database. Every
figure below is release 1.0's unless it is marked as release 1.1; the release 1.1 figures that differ are given
at the end of Clock insertion and under Scan in release 1.1. Release 1.2 (final-7) changes scan mode only (Scan in
release 1.2). Release 1.3 (final-8) mends three host and output port faults; what changes for the board, the
host and the MAC is under Release 1.3.


Pad ring
========

The pad cells are 80 um wide and 180 um deep. A 70 um bond pad stands outside each cell, and the seal ring
outside the bond pads. The tables give each pad's centre along its side in um from the die's south-west corner,
as y on the west and east sides and as x on the north and south sides, read from the final database of run
final-3 (commit de20794) by ``make integration-figures`` (see Clock insertion). The west and east pads share one
grid of 83 um slots, so bit k of ``adc_data`` and bit k of ``out_data`` (the scan input and output of chain k)
stand level. The east side leaves slots 1, 2 and 23 to 25 empty.

The chip keeps the board pinout of the part it replaces. The signals of each side and their order below are
that pinout, and a change to them is a board change.

West side, south to north (tuner):

====  ===========  ========================  ============  ======  =====================  =====
slot  centre (um)  pad instance              signal        dir     pad cell               drive
====  ===========  ========================  ============  ======  =====================  =====
1     431          ``u_pad_adc_sync``        adc_sync      in      ``sg13g2_IOPadIn``
2     514          ``u_pad_adc_frame``       adc_frame     in      ``sg13g2_IOPadIn``
3     597          ``u_pad_vss_west``        VSS           supply  ``sg13g2_IOPadVss``
4     680          ``u_pad_vdd_west``        VDD           supply  ``sg13g2_IOPadVdd``
5     763          ``g_adc_data[0].u_pad``   adc_data[0]   in      ``sg13g2_IOPadIn``
6     846          ``g_adc_data[1].u_pad``   adc_data[1]   in      ``sg13g2_IOPadIn``
7     929          ``g_adc_data[2].u_pad``   adc_data[2]   in      ``sg13g2_IOPadIn``
8     1,012        ``g_adc_data[3].u_pad``   adc_data[3]   in      ``sg13g2_IOPadIn``
9     1,095        ``g_adc_data[4].u_pad``   adc_data[4]   in      ``sg13g2_IOPadIn``
10    1,178        ``g_adc_data[5].u_pad``   adc_data[5]   in      ``sg13g2_IOPadIn``
11    1,261        ``g_adc_data[6].u_pad``   adc_data[6]   in      ``sg13g2_IOPadIn``
12    1,344        ``g_adc_data[7].u_pad``   adc_data[7]   in      ``sg13g2_IOPadIn``
13    1,427        ``g_adc_data[8].u_pad``   adc_data[8]   in      ``sg13g2_IOPadIn``
14    1,510        ``g_adc_data[9].u_pad``   adc_data[9]   in      ``sg13g2_IOPadIn``
15    1,593        ``u_pad_adc_clk``         adc_clk       in      ``sg13g2_IOPadIn``
16    1,676        ``g_adc_data[10].u_pad``  adc_data[10]  in      ``sg13g2_IOPadIn``
17    1,759        ``g_adc_data[11].u_pad``  adc_data[11]  in      ``sg13g2_IOPadIn``
18    1,842        ``g_adc_data[12].u_pad``  adc_data[12]  in      ``sg13g2_IOPadIn``
19    1,925        ``g_adc_data[13].u_pad``  adc_data[13]  in      ``sg13g2_IOPadIn``
20    2,008        ``g_adc_data[14].u_pad``  adc_data[14]  in      ``sg13g2_IOPadIn``
21    2,091        ``g_adc_data[15].u_pad``  adc_data[15]  in      ``sg13g2_IOPadIn``
22    2,174        ``g_adc_data[16].u_pad``  adc_data[16]  in      ``sg13g2_IOPadIn``
23    2,257        ``g_adc_data[17].u_pad``  adc_data[17]  in      ``sg13g2_IOPadIn``
24    2,340        ``g_adc_data[18].u_pad``  adc_data[18]  in      ``sg13g2_IOPadIn``
25    2,423        ``g_adc_data[19].u_pad``  adc_data[19]  in      ``sg13g2_IOPadIn``
26    2,506        ``u_pad_iovdd_west``      IOVDD         supply  ``sg13g2_IOPadIOVdd``
27    2,589        ``u_pad_iovss_west``      IOVSS         supply  ``sg13g2_IOPadIOVss``
====  ===========  ========================  ============  ======  =====================  =====

East side, south to north (MAC):

====  ===========  ========================  ============  ======  =======================  =====
slot  centre (um)  pad instance              signal        dir     pad cell                 drive
====  ===========  ========================  ============  ======  =======================  =====
3     597          ``u_pad_vss_east``        VSS           supply  ``sg13g2_IOPadVss``
4     680          ``u_pad_vdd_east``        VDD           supply  ``sg13g2_IOPadVdd``
5     763          ``g_out_data[0].u_pad``   out_data[0]   out     ``sg13g2_IOPadOut16mA``  16 mA
6     846          ``g_out_data[1].u_pad``   out_data[1]   out     ``sg13g2_IOPadOut16mA``  16 mA
7     929          ``g_out_data[2].u_pad``   out_data[2]   out     ``sg13g2_IOPadOut16mA``  16 mA
8     1,012        ``g_out_data[3].u_pad``   out_data[3]   out     ``sg13g2_IOPadOut16mA``  16 mA
9     1,095        ``g_out_data[4].u_pad``   out_data[4]   out     ``sg13g2_IOPadOut16mA``  16 mA
10    1,178        ``g_out_data[5].u_pad``   out_data[5]   out     ``sg13g2_IOPadOut16mA``  16 mA
11    1,261        ``g_out_data[6].u_pad``   out_data[6]   out     ``sg13g2_IOPadOut16mA``  16 mA
12    1,344        ``g_out_data[7].u_pad``   out_data[7]   out     ``sg13g2_IOPadOut16mA``  16 mA
13    1,427        ``g_out_data[8].u_pad``   out_data[8]   out     ``sg13g2_IOPadOut16mA``  16 mA
14    1,510        ``g_out_data[9].u_pad``   out_data[9]   out     ``sg13g2_IOPadOut16mA``  16 mA
15    1,593        ``u_pad_out_clk``         out_clk       out     ``sg13g2_IOPadOut16mA``  16 mA
16    1,676        ``g_out_data[10].u_pad``  out_data[10]  out     ``sg13g2_IOPadOut16mA``  16 mA
17    1,759        ``g_out_data[11].u_pad``  out_data[11]  out     ``sg13g2_IOPadOut16mA``  16 mA
18    1,842        ``g_out_data[12].u_pad``  out_data[12]  out     ``sg13g2_IOPadOut16mA``  16 mA
19    1,925        ``g_out_data[13].u_pad``  out_data[13]  out     ``sg13g2_IOPadOut16mA``  16 mA
20    2,008        ``g_out_data[14].u_pad``  out_data[14]  out     ``sg13g2_IOPadOut16mA``  16 mA
21    2,091        ``g_out_data[15].u_pad``  out_data[15]  out     ``sg13g2_IOPadOut16mA``  16 mA
22    2,174        ``u_pad_out_valid``       out_valid     out     ``sg13g2_IOPadOut16mA``  16 mA
26    2,506        ``u_pad_iovdd_east``      IOVDD         supply  ``sg13g2_IOPadIOVdd``
27    2,589        ``u_pad_iovss_east``      IOVSS         supply  ``sg13g2_IOPadIOVss``
====  ===========  ========================  ============  ======  =======================  =====

North side, west to east (clock, reset and test):

====  ===========  =====================  ============  ======  =====================  =====
slot  centre (um)  pad instance           signal        dir     pad cell               drive
====  ===========  =====================  ============  ======  =====================  =====
1     502          ``u_pad_test_mode_0``  test_mode[0]  in      ``sg13g2_IOPadIn``
2     629          ``u_pad_test_mode_1``  test_mode[1]  in      ``sg13g2_IOPadIn``
3     756          ``u_pad_vdd_north_0``  VDD           supply  ``sg13g2_IOPadVdd``
4     883          ``u_pad_vss_north_0``  VSS           supply  ``sg13g2_IOPadVss``
5     1,137        ``u_pad_core_clk``     core_clk      in      ``sg13g2_IOPadIn``
6     1,264        ``u_pad_rst_n``        rst_n         in      ``sg13g2_IOPadIn``
7     1,391        ``u_pad_test_se``      test_se       in      ``sg13g2_IOPadIn``
8     1,572        ``u_pad_vdd_north_1``  VDD           supply  ``sg13g2_IOPadVdd``
9     1,700        ``u_pad_vss_north_1``  VSS           supply  ``sg13g2_IOPadVss``
10    1,881        ``u_pad_iovdd_north``  IOVDD         supply  ``sg13g2_IOPadIOVdd``
11    2,008        ``u_pad_iovss_north``  IOVSS         supply  ``sg13g2_IOPadIOVss``
====  ===========  =====================  ============  ======  =====================  =====

South side, west to east (host):

====  ===========  =====================  ========  ======  =======================  =====
slot  centre (um)  pad instance           signal    dir     pad cell                 drive
====  ===========  =====================  ========  ======  =======================  =====
1     447          ``u_pad_iovdd_south``  IOVDD     supply  ``sg13g2_IOPadIOVdd``
2     574          ``u_pad_iovss_south``  IOVSS     supply  ``sg13g2_IOPadIOVss``
3     756          ``u_pad_vdd_south_0``  VDD       supply  ``sg13g2_IOPadVdd``
4     883          ``u_pad_vss_south_0``  VSS       supply  ``sg13g2_IOPadVss``
5     1,191        ``u_pad_spi_sclk``     spi_sclk  in      ``sg13g2_IOPadIn``
6     1,318        ``u_pad_spi_cs_n``     spi_cs_n  in      ``sg13g2_IOPadIn``
7     1,445        ``u_pad_spi_mosi``     spi_mosi  in      ``sg13g2_IOPadIn``
8     1,572        ``u_pad_spi_miso``     spi_miso  out     ``sg13g2_IOPadOut16mA``  16 mA
9     1,754        ``u_pad_vdd_south_1``  VDD       supply  ``sg13g2_IOPadVdd``
10    1,881        ``u_pad_vss_south_1``  VSS       supply  ``sg13g2_IOPadVss``
====  ===========  =====================  ========  ======  =======================  =====

Every gap between pads holds filler cells, and a corner cell (``sg13g2_Corner``) closes each corner. The pad
ring's own rails run through all cells by abutment.

.. list-table:: Pad cells (kit I/O Liberty)
   :header-rows: 1
   :widths: 24 10 66

   * - cell
     - count
     - figures for the board
   * - ``sg13g2_IOPadIn``
     - 31
     - Pad pin 0.22 pF and at most 3.5 ns of input transition, at every corner.
   * - ``sg13g2_IOPadOut16mA``
     - 19
     - 16 mA drive. The 10 pF board load lies over the pad's capacitance limit and inside its delay tables
       (see Output pads at 10 pF).
   * - ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``
     - 6, 6
     - Core supply.
   * - ``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``
     - 4, 4
     - Pad ring supply.

.. list-table:: Supplies
   :header-rows: 1
   :widths: 10 22 22 46

   * - net
     - pads
     - voltage (kit corners)
     - connection
   * - VDD
     - north 2, south 2, west 1, east 1
     - 1.2 V (1.08 to 1.32 V)
     - Core ring on TopMetal1 and TopMetal2. Each pad has a 20 um strap of its own to the ring.
   * - VSS
     - north 2, south 2, west 1, east 1
     - 0 V
     - As VDD.
   * - IOVDD
     - one per side
     - 3.3 V (3.0 to 3.6 V)
     - Pad ring rails.
   * - IOVSS
     - one per side
     - 0 V
     - Pad ring rails.


Clocks
======

.. list-table:: Clocks at the pins
   :header-rows: 1
   :widths: 16 14 22 48

   * - clock
     - pad
     - frequency
     - source and use
   * - ``core_clk``
     - north 5
     - 133.12 MHz
     - From the board. Core clock in func and bist. The tester drives it at 100 MHz in shift and 25 MHz in
       capture.
   * - ``adc_clk``
     - west 15
     - 81.92 MHz
     - From the tuner with the samples. Asynchronous to ``core_clk``. Replaced by ``core_clk`` in scan.
   * - ``spi_sclk``
     - south 5
     - at most 20 MHz
     - From the host, idle low and running only while ``spi_cs_n`` is low. Asynchronous to ``core_clk``.
       Replaced by ``core_clk`` in scan.
   * - ``out_clk``
     - east 15
     - 66.56 MHz
     - ``core_clk`` divided by two, forwarded to the MAC with the decisions. In func and bist it is held low
       while ``rst_n`` is low. In scan it carries ``core_clk`` itself.

Inside the chip the divide-by-two register makes ``core_clk_div2``, which clocks the output registers at the east
pads and is forwarded as ``out_clk``. In shift, four group clock gates make ``shift_clk0`` to ``shift_clk3`` from
the tester clock (see Scan). The clock structure is given in *scdma_demod specification*, section Clocks.

Clock insertion
---------------

The insertion delays below were measured on release 1.0's final database as run final-5 rebuilt it (commit
7728791; the same database as final-3's, see *Runs*, final-5) by ``make integration-figures
FIGURES_VIEWS=build/views``, which writes this manual's pad, clock, port, chain and group figures to
``build/reports/integration_figures.txt``. It runs OpenSTA (OpenROAD) once for each corner, with the Liberty of
that corner (the standard cells as the flow reads them, and the kit's I/O cells and SRAMs), the func constraints,
propagated clocks and the SPEF of the hand-off views: one extraction of the final database, its wire capacitance
scaled to 1.12 times nominal at the slow corner and 0.88 times at the fast corner, as sign-off scales it. Figures
are the rising arrival at the register clock pins, from the clock at the pad cell's pad pin, with the 5% derates
of the constraints removed. The input is driven as the constraints drive it (``sg13g2_buf_4``).

The drivers that the parasitics leave unannotated are the 31 input ports and the 19 output pads, which reach
their pins without routed wire, and the clock tree's 295 dummy loads, 345 in all; no net is partly annotated.

The flow's own extraction of the final database (``final_fast.spef``, written before the ECO's capture session)
carries 0.786 times the nominal wire capacitance at the fast corner, not 0.88: ``adjust_rc`` scales the extracted
values, and the flow scales the fast copy by 0.88 / 1.12 after the slow one. The flow is frozen with release 1.0,
so that file stays as it is. Earlier editions of this manual took their fast-corner figures from it, and read
them up to 0.066 ns early (the latest gated flop at 1.599 ns against 1.665 ns) and the MAC hold slack 0.002 ns
above sign-off's. Every slow-corner figure is the same to within 0.001 ns with either extraction.

.. list-table:: Clock insertion, measured on release 1.0's database of final-5 with the views' SPEF (ns)
   :header-rows: 1
   :widths: 14 42 10 17 17

   * - clock
     - to
     - pins
     - slow (1.08 V, 125 C)
     - fast (1.32 V, -40 C)
   * - core_clk
     - through the pad cell (pad to core side)
     - 1
     - 0.306
     - 0.092
   * - core_clk
     - divide-by-two register and shift phase counter (raw clock)
     - 3
     - 0.848 to 0.851
     - 0.345 to 0.346
   * - core_clk
     - SRAM clock pins
     - 14
     - 1.972 to 2.159
     - 0.856 to 0.950
   * - core_clk
     - flops behind the group and unit clock gates
     - 10,979
     - 2.789 to 3.598, mean 3.003
     - 1.188 to 1.665, mean 1.319
   * - core_clk_div2
     - output registers at the east pads (from ``core_clk``)
     - 17
     - 3.168 to 3.187
     - 1.232 to 1.241
   * - adc_clk
     - through the pad cell
     - 1
     - 0.249
     - 0.080
   * - adc_clk
     - input registers at the west pads
     - 22
     - 1.698 to 1.713
     - 0.710 to 0.723
   * - adc_clk
     - every flop on ``adc_clk``
     - 209
     - 1.388 to 1.713
     - 0.577 to 0.723
   * - spi_sclk
     - through the pad cell
     - 1
     - 0.246
     - 0.081
   * - spi_sclk
     - every flop on ``spi_sclk``
     - 62
     - 1.601 to 1.641
     - 0.684 to 0.699

The SRAM clock pins lead the flops by about 0.93 ns at the slow corner (the means of both, final-5), as planned
for the read path. The 11,267 scan flops are the 10,979 on ``core_clk`` gates together with the flops on
``adc_clk``, ``spi_sclk`` and ``core_clk_div2``.

Release 1.1 (``make integration-figures`` on final-5's ECO database with its views' SPEF): the 18 new flops put
10,985 flops behind the ``core_clk`` gates (2.789 to 3.595 ns slow, 1.188 to 1.660 ns fast) and 221 on
``adc_clk``. The twelve new ``adc_clk`` flops hang on two new clock buffers and are clocked up to 1.971 ns (slow)
and 0.822 ns (fast), so ``adc_clk``'s flops now span 1.390 to 1.971 ns and 0.578 to 0.822 ns. The input registers
at the west pads take 1.709 to 1.730 ns (slow) and 0.718 to 0.723 ns (fast); at the ``adc_clk`` inputs the worst
hold slack falls from +0.851 to +0.840 ns (fast, ``adc_frame``) and the worst setup slack rises from +4.337 to
+4.347 ns (slow). Every other figure of this section and of the next two is within 0.003 ns of release 1.0's,
apart from the latest gated flop at the fast corner (above). The 28 spare flops, whose clock pins a tie cell holds, are left
out.

Forwarded out_clk
-----------------

The output registers launch ``out_data`` and ``out_valid`` on the rising edge of ``core_clk_div2``, and the same
edge leaves on ``out_clk``. The data paths carry planned delay so that the data change well after the rising
``out_clk`` at the MAC, which takes them on the next rising edge with 6.8 ns of setup and 1.0 ns of hold into
10 pF. The data must therefore change between 1.0 ns and 8.224 ns after ``out_clk`` rises at the pins.

.. list-table:: out_clk and the decisions at the pins, release 1.0's database of final-5 (ns)
   :header-rows: 1
   :widths: 52 24 24

   * - figure
     - slow
     - fast
   * - ``out_clk`` rising after ``core_clk`` rising at the pins, measured
     - 7.36 to 7.42
     - 2.95 to 2.97
   * - ``out_clk`` high time of its 15.024 ns period, measured
     - 6.47
     - 6.95
   * - ``out_clk`` transition at the pin, rising and falling, measured
     - 3.75 and 3.55
     - 1.73 and 1.61
   * - ``out_data`` and ``out_valid`` change after ``out_clk`` rising at the pins, measured
     - 4.90 to 5.69
     - 1.86 to 2.47
   * - setup slack at the MAC, with 5% derates and 225 ps uncertainty, measured
     - +1.473 (``out_data[14]``)
     - +5.175 (``out_data[14]``)
   * - hold slack at the MAC, with 5% derates and 50 ps uncertainty, measured
     - +3.053 (``out_data[2]``)
     - +0.493 (``out_data[2]``)
   * - the same slacks from sign-off on final-3
     - setup +1.473, hold +3.053
     - setup +5.175, hold +0.493

The arrivals and transitions are nominal (derates removed) and the slacks use the constraints as written. Each
range runs from the min analysis to the max analysis of the constraints' input drive, and each arrival is taken
against the clock edge of its own analysis. The hold margin at the fast corner is the tight one. It rests on the
planned delay of the data paths and on the 16 mA pad falling faster than it rises.

Output pads at 10 pF
--------------------

Every output uses ``sg13g2_IOPadOut16mA`` into the board's 10 pF. The kit's Liberty limits the pad pin to far
less (2.10 pF at the slow corner), but its delay and transition tables reach from 1 to 15 pF of load and from
0.02 to 2.5 ns of input transition. At 10 pF the timer therefore reads the tables rather than extrapolating
them, and sign-off holds these pad pins to the tables' range instead of the capacitance limit. The core side of
the pads (``c2p``) sees 0.35 to 0.88 ns of transition on the data and ``spi_miso`` and 1.77 ns on ``out_clk`` at
the slow corner (measured on final-3), within its limit of 2.5 ns. The pad pin has no transition limit of its
own, so the library's default of 1.2 ns applies to it, and the edge into 10 pF is slower than that at every
corner. The MAC and the host must accept edges of up to 3.75 ns (10% to 90%).

.. list-table:: Kit I/O Liberty at 10 pF and 0.33 ns input transition (ns)
   :header-rows: 1
   :widths: 18 22 20 20 20

   * - corner
     - pad
     - capacitance limit (pF)
     - delay, rise and fall
     - transition, rise and fall
   * - slow
     - 16 mA
     - 2.10
     - 4.36 and 4.06
     - 3.75 and 3.55
   * - slow
     - 30 mA
     - 2.63
     - 4.21 and 3.92
     - 2.44 and 2.54
   * - typical
     - 16 mA
     - 4.21
     - 2.71 and 2.29
     - 2.45 and 2.26
   * - typical
     - 30 mA
     - 4.53
     - 2.64 and 2.22
     - 1.62 and 1.67
   * - fast
     - 16 mA
     - 6.50
     - 1.94 and 1.52
     - 1.73 and 1.61
   * - fast
     - 30 mA
     - 9.69
     - 1.92 and 1.48
     - 1.18 and 1.22

The 30 mA pad's tables reach from 2 to 30 pF. It would also stand over its capacitance limit at 10 pF at every
corner. It would give faster edges, but hardly less delay, and the timing at the MAC is met with the 16 mA pad.

Port timing
-----------

.. list-table:: Worst slack at the signal pins, release 1.0's database of final-5, func constraints (ns)
   :header-rows: 1
   :widths: 22 34 22 22

   * - pins
     - budget at the pins
     - setup, slow
     - hold, fast
   * - ``adc_data``, ``adc_sync``, ``adc_frame``
     - arrive 1.0 to 5.5 ns after ``adc_clk`` rises
     - +4.337 (``adc_data[17]``)
     - +0.851 (``adc_frame``)
   * - ``spi_mosi``, ``spi_cs_n``
     - 22 ns of the 50 ns period, 1.0 ns hold
     - +26.056 (``spi_cs_n``)
     - +0.824 (``spi_mosi``)
   * - ``spi_miso``
     - 22 ns, 10 pF
     - +18.915
     - +1.715
   * - ``out_data``, ``out_valid``
     - 6.8 ns setup and 1.0 ns hold at the MAC, 10 pF
     - +1.473 (``out_data[14]``)
     - +0.493 (``out_data[2]``)

``rst_n`` is bounded to one core period (7.512 ns) inside the chip in func and bist and to 40 ns in scan, and
``test_mode`` and ``test_se`` are static in each mode.


Resets and start-up
===================

The chip reset is ``rst_n``, active low. It asserts every reset at once, and a synchronizer on the clock of each
domain releases it there. The SPI shifter is the exception. It is held in reset by ``rst_n`` low or ``spi_cs_n``
high, without a synchronizer, and leaves reset when ``spi_cs_n`` falls while ``spi_sclk`` idles. What each reset
does is given in *scdma_demod specification*, section Resets, and its effect in mid-traffic in *scdma_demod
interface*, section Resets in mid-traffic.

.. list-table:: Start-up
   :header-rows: 1
   :widths: 6 94

   * - step
     - action
   * - 1
     - With VDD and IOVDD applied, hold ``rst_n`` low, ``spi_cs_n`` high, ``spi_sclk`` low, ``test_se`` low
       and ``test_mode`` at 00. ``out_clk``, ``out_valid`` and ``spi_miso`` stay low while ``rst_n`` is low. The
       testbench holds ``rst_n`` low for 100 ns.
   * - 2
     - Run ``core_clk`` and ``adc_clk``, then raise ``rst_n`` with ``spi_cs_n`` still high. The core leaves
       reset within three rising ``core_clk`` edges and capture within three rising ``adc_clk`` edges.
   * - 3
     - Begin the first SPI frame at least 50 ns after ``rst_n`` rises, with at least 50 ns from ``spi_cs_n``
       falling to the first rising ``spi_sclk`` edge.
   * - 4
     - Write the coefficients (state word 0) of every modem to be allocated, since SRAM contents are undefined
       after power-up. Fill the next map bank, set HOP_SEED and FRAME_LENGTH and write COMMIT, as in
       *scdma_demod interface*, section Host procedures.
   * - 5
     - Start the tuner's first interval with ``adc_sync`` and ``adc_frame`` high, on the fourth rising
       ``adc_clk`` edge after ``rst_n`` rises or later. Capture ignores samples until then.

A datapath reset (CONTROL = 1, then 0) may be issued at any time. A capture reset (CONTROL = 2, then 0) may be
issued only after the last word of any interval in decode has left, because capture restarts at frame-buffer
half 0 and could overwrite chips that the decode has not yet read.


Host interface
==============

The host reaches the chip through an SPI mode 0 slave. Frame formats and bit timing are given in *scdma_demod
interface*, section SPI frames.

.. list-table:: SPI rules
   :header-rows: 1
   :widths: 40 18 42

   * - rule
     - value
     - reason
   * - ``spi_sclk`` frequency
     - at most 20 MHz
     - The ports are timed at a 50 ns period with 22 ns budgets. The read holding register crosses into the
       transmit shifter without a synchronizer. The core loads it shortly after the eighth rising edge
       (*scdma_demod interface*, section SPI frames), and the shifter takes it on the sixteenth, eight
       turnaround clocks (400 ns at 20 MHz) later.
   * - ``spi_cs_n`` while ``rst_n`` rises
     - high
     - The shifter and the frame registers leave reset while ``spi_sclk`` is idle only if no frame is open.
   * - ``spi_cs_n`` falling to the first rising ``spi_sclk``
     - at least 50 ns
     - Release of the shifter's reset, timed as recovery on ``spi_sclk``.
   * - ``spi_cs_n`` high between frames
     - at least 200 ns
     - *scdma_demod interface*, section SPI frames.
   * - load on ``spi_miso``
     - 10 pF
     - Budget of the constraints.
   * - capture reset (CONTROL[1])
     - after the last word of any interval in decode
     - Capture restarts at frame-buffer half 0.

Every register is 16 bits, reset by ``rst_n`` only. A read returns the register as the core copies it, at the
time given in *scdma_demod interface*, section SPI frames. The meaning of each bit and the access rules are given
in *scdma_demod interface*, section Registers.

.. list-table:: Registers and what a read returns
   :header-rows: 1
   :widths: 14 22 12 40 12

   * - address
     - name
     - access
     - a read returns
     - reset
   * - 0x00
     - ID
     - R
     - 0x5CD0
     - constant
   * - 0x01
     - CONTROL
     - RW
     - [1] capture reset, [0] datapath reset, as written
     - 0
   * - 0x02
     - STATUS
     - R, [3] and [6] W1C
     - [6] capture overflow (release 1.1, 0 in release 1.0), [5] BIST fail of any macro, [4] BIST done, [3] access
       error, [2] access read data ready, [1] access busy, [0] commit pending
     - 0
   * - 0x03
     - FRAME_LENGTH
     - RW
     - [7:0] as written
     - 8
   * - 0x04
     - HOP_SEED
     - RW
     - [6:0] as written
     - 0
   * - 0x05
     - COMMIT
     - W
     - 0
     -
   * - 0x06
     - ACCESS_ADDRESS
     - RW
     - [9:0] as written, with [8:0] advanced by each accepted MAP_WRITE
     - 0
   * - 0x07
     - ACCESS_CONTROL
     - W
     - 0
     -
   * - 0x08 to 0x0B
     - ACCESS_DATA0 to ACCESS_DATA3
     - RW
     - bits [15:0] to [63:48] of the access data, as written or as loaded by a map or state read
     - 0
   * - 0x0C
     - MAP_WRITE
     - W
     - 0
     -
   * - 0x0D to 0x7F
     - none
     -
     - 0
     -

Bits not named read as 0.

Capture overflow
----------------

From release 1.1 STATUS[6] is set by every sample that the capture FIFO drops because it is full, and it stays set
until the host writes 1 to it or a reset of capture clears it. The FIFO fills only while ``core_clk`` is stopped
or runs below about 85 MHz, so a 1 means that the board's core clock failed while samples arrived. One lost sample
costs the rest of its frame, and a loss in a frame's first interval can cost the next frame as well. The host
software must react to STATUS[6] as *scdma_demod interface*, section Capture overflow, describes. The delays of
the flag and of its clear are given in *scdma_demod specification*, section Release 1.1 capture overflow flag.


Test
====

.. list-table:: Modes and pin settings
   :header-rows: 1
   :widths: 11 12 10 22 45

   * - mode
     - test_mode
     - test_se
     - core_clk
     - other pins
   * - func
     - 00
     - low (either level in release 1.2)
     - 133.12 MHz
     - Tuner on the west pins, host on the south pins, decisions on the east pins. ``test_mode`` 11 acts as 00.
   * - shift
     - 01
     - high
     - 100 MHz tester clock
     - ``rst_n`` high. Scan inputs on ``adc_data[15:0]``, scan outputs on ``out_data[15:0]``. ``out_clk``
       carries ``core_clk``.
   * - capture
     - 01
     - low
     - 25 MHz (40 ns)
     - ``rst_n`` high. Every input is held at the pattern's value.
   * - bist
     - 10
     - low (either level in release 1.2)
     - 133.12 MHz
     - ``rst_n`` pulsed low to start. ``spi_cs_n`` high. Result on ``out_valid`` and ``out_data``.

In releases 1.0 and 1.1 ``test_se`` must be held low in func and bist mode. It reaches the scan enable of all
11,267 scan flops (11,285 in release 1.1) through three to eleven buffers only, with no gating by the mode
(final-3), so a high ``test_se`` shifts the chains in any mode and the chip loses its state. Release 1.2 gates it
with the scan mode and lifts the rule (see Scan in release 1.2). Sign-off of every release times func and bist with
``test_se`` low and compares the RTL with the layout only with ``test_se`` low.

Scan
----

Full scan has 16 chains through 11,267 flops (final-3). Chain k (0 to 15) begins at the input register of
``adc_data[k]`` and ends at the output register of ``out_data[k]``. The chain file of final-3 (``chains.txt`` of
the flow) lists each chain's flops in order with their shift group.

.. list-table:: Chains, final-3
   :header-rows: 1
   :widths: 20 20 20 40

   * - chains
     - scan input
     - scan output
     - flops
   * - 0 to 4, 6 to 9 and 11 to 14
     - ``adc_data[k]``
     - ``out_data[k]``
     - 704
   * - 5, 10 and 15
     - ``adc_data[k]``
     - ``out_data[k]``
     - 705

The scan flops fall into four groups, which are vertical strips of the core. Every flop's clock passes the gate
of its group. In shift a two-bit phase counter on the raw tester clock opens one group gate per tester cycle,
east group first, so each group shifts at 25 MHz and the groups' edges are 10 ns apart. A chain crosses only from
group g to group g + 1, which shifts one tester cycle earlier, so no lockup latch is needed.

.. list-table:: Shift groups, final-3
   :header-rows: 1
   :widths: 10 26 12 28 24

   * - group
     - strip (x of the flops, um)
     - flops
     - pulses on tester cycle of each step
     - timing clock
   * - 3
     - 1,575 to 2,067 (east)
     - 2,817
     - 1st (0 ns)
     - ``shift_clk3``
   * - 2
     - 1,338 to 1,575
     - 2,817
     - 2nd (10 ns)
     - ``shift_clk2``
   * - 1
     - 883 to 1,345
     - 2,817
     - 3rd (20 ns)
     - ``shift_clk1``
   * - 0
     - 389 to 886 (west)
     - 2,816
     - 4th (30 ns)
     - ``shift_clk0``

A step of four tester cycles shifts every chain by one bit, so a load or unload of 705 bits takes 2,820 tester
cycles (28.2 us at 100 MHz). The chains of 704 flops take one padding bit first in each load and give one extra
bit last in each unload. The scan input registers are in group 0 and the scan output registers in group 3. A scan
input changes between 1.0 and 5.5 ns after the rising ``core_clk`` edge of the fourth cycle of a step (the edge of
group 0), and the same edge of the next step takes it. A scan output is valid from 6.8 ns before the rising edge
of the first cycle of the next step to 1.0 ns after it, so the tester strobes it just before that edge.

In capture (``test_se`` low) the phase counter is held at group 3 and every group gate is open, so all groups
capture on each rising ``core_clk`` edge at 25 MHz. ``adc_clk``, ``spi_sclk`` and ``core_clk_div2`` are replaced
by ``core_clk``, and every reset pin of the core is ``rst_n`` itself. The SRAM clocks run in capture and stop in
shift, so the macros are written and read by a capture edge but keep their contents through a load. The macros
are not in the chains, and their contents are undefined after power-up. The scan simulation therefore fills them
with known data, and a pattern set must model them or mask the registers that take their read data.

In release 1.0 the divide-by-two register and the two bits of the phase counter are the only flops outside the
chains. Both are reset by ``rst_n`` (the divider to 0, the counter to group 3) and clocked by every rising
``core_clk`` edge. The divider therefore holds the parity of the number of rising ``core_clk`` edges since
``rst_n`` rose. Every load is a multiple of four edges, so the divider's phase at a capture edge is the parity of
the edges between ``rst_n`` rising and the first load plus the number of capture pulses already applied. The output
port pops its FIFO and loads its holding register only in a cycle where the divider is 1, so a pattern generator
must model the divider as a toggle flop of known phase. In the scan simulation two edges pass between ``rst_n``
rising and the first load, so its three capture edges (one capture, then two) see the phases 0, 1 and 0.

.. list-table:: Scan procedure, as the scan simulation applies it
   :header-rows: 1
   :widths: 6 94

   * - step
     - action
   * - 1
     - Set ``test_mode`` to 01 and ``test_se`` low, hold ``adc_clk`` and ``spi_sclk`` low and ``spi_cs_n`` high.
       Hold ``rst_n`` low for four tester cycles of ``core_clk``, raise it, and give two more cycles.
   * - 2
     - Raise ``test_se`` while ``core_clk`` is low, and hold ``core_clk`` low for at least 10 ns after it, so that
       the next rising edge, the first shift edge, comes at least 10 ns after ``test_se``. Shift 705 steps of
       four cycles, loading ``adc_data[15:0]`` and strobing ``out_data[15:0]`` once a step.
   * - 3
     - Lower ``test_se`` while ``core_clk`` is low, at least 20 ns before the capture edge. Give one or more
       capture pulses at a 40 ns period.
   * - 4
     - Repeat from step 2, unloading the capture while the next pattern loads. Keep ``rst_n`` high throughout.

``test_se`` is held constant in each mode's timing, so sign-off does not time the change between shift and capture.
The project's own check of the select tree (``make metal-select-timing``, on a database folder with its extraction)
times it in scan mode with ``test_se`` free, against the first shift edge at the lead of step 2, at the slow,
typical and fast corners with 5% derates and the clock uncertainty of the constraints. Every select pin and clock
gate enable is judged against that edge, although groups 0 to 2 shift one to three tester cycles later. The 10 ns
lead holds on the databases of all three releases. Until release 1.2 this procedure gave a lead of 5 ns, and at
5 ns the databases of releases 1.0 and 1.1 miss by 0.158 and 0.159 ns at the slow corner, at the enable of the SRAM
clock gate, which then opens for the first shift edge (the check on final-5's databases with their own extraction,
run metal-1). Step 3's 20 ns before a capture edge leaves more than 11 ns on every database. On
final-3's final netlist the scan simulation (``make scan-sim``) compared 135,204 bits over five loads, four
unloads and three capture edges with no mismatch, found three registers outside the chains, and counted no SRAM
clock edge in shift.

Scan in release 1.1
-------------------

Release 1.1 adds 18 scan flops, all in group 0: the write side's read-pointer synchronizer, the clear
synchronizer, the flag and its acknowledge on ``adc_clk``, and the flag synchronizer and the two clear handshake
flops on ``core_clk`` (*scdma_demod specification*, section Release 1.1 capture overflow flag). They are stitched
into group 0 chains where they are placed, so the chains and their lengths change and the tester program needs
the chain file of the ECO database and patterns generated from the netlist of release 1.1. A load or unload still
takes four tester cycles per bit of the longest chain, and the shorter chains take padding bits first in each load.

The spare flops of release 1.1 (``sg13g2_dfrbp_1``, one in each spare cluster) are outside the chains, together
with the divide-by-two register and the phase counter. Their clock, data and reset inputs are tied low, so they
hold 0 and a pattern generator treats them as constants.

.. list-table:: Scan, release 1.1
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - plan
     - ECO database, final-4 and final-5 (the same database)
   * - scan flops
     - 11,285
     - 11,285
   * - flops of group 0
     - 2,834 (25.1%)
     - 2,834 (25.1%)
   * - chain lengths
     - within 5% of each other
     - 704 to 722 (chain 14, group 0, takes all 18 new flops: 704 in release 1.0), 2.6% apart
   * - tester cycles for a load or unload
     - four per bit of the longest chain
     - 2,888 (release 1.0: 2,820)
   * - flops outside the chains
     - 3 and one spare flop per cluster (28 on a development run of the ECO stage)
     - 3 and the 28 spare flops (31 registers, scan simulation of final-4 and final-5)

Scan in release 1.2
-------------------

Release 1.2 adds, removes and moves no cell, so its chains, their order and lengths, the shift groups and the
flops outside the chains are those of release 1.1, and a load or unload still takes 2,888 tester cycles. It
changes two things in scan mode (*scdma_demod specification*, section Release 1.2 scan-mode hardening). The
divide-by-two register is held at 1, and the select pins of the scan flops take ``shift_active``, the AND of the
scan mode and ``test_se``, instead of the ``test_se`` pad net. The order of the scan procedure above (scan reset,
loads, capture pulses, unloads) is the same. Patterns must be generated from the netlist of release 1.2, because
the output port captures differently.

In releases 1.0 and 1.1 the divider toggles in scan mode, and a pattern generator models it as a toggle flop whose
phase at a capture edge is the parity of the rising ``core_clk`` edges between ``rst_n`` rising and that edge
(above). In release 1.2 the divider is 0 while ``rst_n`` is low, becomes 1 on the first rising ``core_clk`` edge
after ``rst_n`` rises and stays 1 while ``test_mode`` is 01 and ``rst_n`` is high. A pattern generator models it as
a constant 1 in every capture, which holds when at least one rising ``core_clk`` edge comes between ``rst_n`` rising
and the first capture edge. Step 1 of the procedure gives two such edges and every load 2,888 more. The output port
then pops a word at every capture edge on which its FIFO holds one and loads its holding register at every capture
edge, whatever the number of edges since ``rst_n`` rose.

.. list-table:: Select tree from the test_se pad, 5% derates, each corner on its own extraction (run metal-1)
   :header-rows: 1
   :widths: 28 24 24 24

   * - figure
     - slow corner
     - typical corner
     - fast corner
   * - release 1.2: latest and earliest of 11,285 select pins
     - 8.481, 3.972 ns
     - 5.057, 2.377 ns
     - 3.050, 1.447 ns
   * - release 1.1: the same
     - 6.925, 2.569 ns
     - 4.124, 1.503 ns
     - 2.483, 0.882 ns
   * - release 1.2: setup slack at the first shift edge with the 10 ns lead
     - +3.338 ns
     - +6.068 ns
     - +7.663 ns
   * - release 1.2: the same with a 5 ns lead
     - -1.662 ns
     - +1.068 ns
     - +2.663 ns

``test_se`` reaches the select pins through its pad, ``fanout22985`` and ``wire22986``, the inverter ``_46994_``
and the NOR gate ``_60098_`` that forms ``shift_active``, then one spare cell (``spare_19_and2`` for the branches
south of ``clk_rst_ctrl``, ``spare_19_mux2`` for those north of it) and the released branch buffers below that
cell. In func and bist mode ``shift_active`` is 0, so a high ``test_se`` asserts no select pin. It then moves only
the shift phase counter and the group enables, which the group clock gates ignore outside scan mode, so the chip
keeps its state and its outputs are as with ``test_se`` low. Release 1.2 therefore lifts the rule that ``test_se``
be held low in func and bist mode. The start-up and BIST procedures still set it low, as the func and bist
constraints assume, and the other test rules listed under Rules the chip relies on still apply.

Memory BIST
-----------

Memory BIST runs March C- over all 14 macros in parallel at the core clock, once after each release of the
configuration reset in bist mode. The algorithm is given in *scdma_demod specification*, section Memory BIST.

.. list-table:: BIST procedure
   :header-rows: 1
   :widths: 6 94

   * - step
     - action
   * - 1
     - Set ``test_mode`` to 10 and ``test_se`` low, keep ``spi_cs_n`` high and run ``core_clk`` at 133.12 MHz.
   * - 2
     - Pulse ``rst_n`` low. The BIST starts when the core leaves reset.
   * - 3
     - Wait for ``out_valid`` high. On final-3's final netlist done came within 2,569 core cycles (19.3 us)
       after ``rst_n`` rose (``make mbist-sim``).
   * - 4
     - Read the result word on ``out_data``, or STATUS[4] (done) and STATUS[5] (any fail) over SPI. It stays
       until the next reset. A further run needs a further ``rst_n`` pulse.

.. list-table:: BIST result word on out_data
   :header-rows: 1
   :widths: 16 84

   * - bits
     - content
   * - [15]
     - any fail, the OR of bits 13 to 0
   * - [14]
     - done, equal to ``out_valid``
   * - [13], [12]
     - modem state words 1 and 0
   * - [11] to [8]
     - maps: bank 1 channels 4 to 7, bank 1 channels 0 to 3, bank 0 channels 4 to 7, bank 0 channels 0 to 3
   * - [7] to [0]
     - frame buffers of channels 7 to 0

A passing chip shows 0x4000. On final-3's final netlist the good run gave 0x4000, and a stuck-at-1 cell in macro
10 (address 90, bit 5) gave 0xC400, with only bit 10 among the macro flags.


Power and IR drop
=================

The limit is a static drop of 2% per rail (24 mV) at 1.25 times each workload's power, which is 1.6% at the
workload's power. Full load has every channel allocated, 64-QAM and random data, with the activity of the
testbench's sustained run. Shift has the chains randomly filled at 25 MHz per group.

.. list-table:: Power and static IR drop
   :header-rows: 1
   :widths: 14 42 30 14

   * - workload
     - figure
     - value
     - run
   * - full load
     - power, typical corner
     - 152.8 mW, of which 55.0 mW in the clock network, 10.4 mW in the SRAMs and 21.3 mW in the pad cells
     - sign-off, final-3
   * - full load
     - static drop at the workload's power (limit 1.6%)
     - VDD 7.66 mV (0.639%), VSS 7.64 mV (0.637%)
     - sign-off, final-3
   * - full load
     - static drop at 1.25 times 131.5 mW of core power (limit 2%)
     - VDD 9.3 mV (0.77%), VSS 8.5 mV (0.71%)
     - ir-full, final-3
   * - shift, random fill
     - static drop at 1.25 times 36.4 mW (limit 2%)
     - VDD 2.5 mV (0.21%), VSS 2.3 mV (0.19%)
     - ir-shift, final-3

The sign-off power takes its activity from a simulation without cell delays, so glitch power is left out, and
its IR analysis leaves out the pads' own current and the IOVDD and IOVSS nets. On final-3 the sign-off drop peaks
in the middle of the core east of the frame-buffer column, farthest from the north and south supply pads, at
(1,550, 1,640) um on VDD and (1,571, 1,644) um on VSS.


Release 1.3
===========

Release 1.3 is a functional ECO on release 1.2's database (*scdma_demod specification*, section Release 1.3 host
access and output port repairs). Its pads, pins, clocks, modes, chains and registers are release 1.2's. Three
behaviours change:

- A map write (MAP_WRITE, or ACCESS_CONTROL's map write) always goes to the next bank. ACCESS_ADDRESS[9] chooses
  the bank of a map read only, so host software may leave it set between a read of the current bank and a write.
  In releases 1.0 to 1.2 a single map write or MAP_WRITE with ACCESS_ADDRESS[9] set goes to the current bank, so
  host software for those releases clears bit 9 before it writes.
- A datapath reset (CONTROL = 1, then 0) no longer cuts the word on the MAC port. The word on ``out_data`` finishes
  its ``out_clk`` cycle, ``out_valid`` falls at the next rising ``out_clk`` edge, and ``out_data`` keeps its value.
  The MAC sees only whole words, and no word after the reset belongs to an interval from before it. In releases
  1.0 to 1.2 ``out_valid`` and ``out_data`` fall to 0 on the ``core_clk`` edge at which the reset acts, which can
  be in the middle of an ``out_clk`` cycle, so a MAC attached to those releases ignores the port from the CONTROL
  write until ``out_valid`` is low.
- A state access (read, write or fill) that waits while an interval is handed over is granted once no interval
  is in decode and tracking is idle, within one interval, and the queued interval is decoded after it with every
  word. In releases 1.0 to 1.2 such an access could wait until three more intervals had passed, and those
  intervals left no word.

Release 1.3's layout as the head of the project builds it, which no release tag holds yet, also changes the
TopVia2 mask. The supply straps that join the west and east VDD pads (``u_pad_vdd_west``, ``u_pad_vdd_east``) to
the core ring put 70 TopVia2 cuts each, on a 1.96 um pitch, over the pad's vdd rail, where the pad's own TopMetal2
and its own cuts on a 2.0 um pitch already join the rail. The two arrays merge and crowd, and in releases 1.0 to
1.3 as tagged they break the kit's rules TV2.a (cut width) and TV2.b (cut space) inside those two pads: 156 and 936
markers of the kit's decks on the pad ring of release 1.2's GDS, and the same on release 1.3's as tagged (run
pad-drc-2). The head's ECO stage removes the strap's 140 cuts; each strap joins its pad's TopMetal2 directly, and
the pad's own cuts join the rail. Sign-off reads the I/O cells as black boxes and no cut inside them, so its DRC,
clean in every release, did not show the fault; ``make fix-pad-drc`` runs the kit's main deck and extra rules on
the pad ring, and counts no marker on the head's layout.

The head's layout of release 1.3 also changes the TopMetal2 mask of the supply grid. In releases 1.0 to 1.3 as
tagged, four places break the kit's recommended rule TM2.bR (at least 5.0 um between TopMetal2 lines where one is
wider than 5.0 um and they run side by side for more than 50.0 um): the VDD and VSS TopMetal2 of the core ring's
north and south sides, 10 um wide and 3 um apart, and at the west and east VSS pads (``u_pad_vss_west``,
``u_pad_vss_east``) the 20 um strap to the ring, 4.34 um from the pad's own 13.33 um connection to it. The
head's ECO stage trims the ring's VSS sides from 10 to 8 um (north side y 2,644.44 to 2,652.44 um, south side
367.78 to 375.78 um) and the two straps from 20 to 19.34 um (y 615.32 to 634.66 um), and takes out the 176 TopVia2
cuts that the trimmed wires no longer enclose. The core ring's VDD sides, its TopMetal1 columns and every other
supply wire are as before. The kit's main deck as installed reports none of the four (its check is shielded by
the wide line's own edge), nor does sign-off; ``make fix-tm2-drc`` runs the rule unshielded on the whole die and
counts no marker on the head's layout (run tm2-space-1, where it found the four on releases 1.0 to 1.2). In the
same run sign-off's static drop on VSS was 7.79 mV (0.649%), against 7.63 mV before the trim (pad-drc-2); VDD's
stayed at 7.64 mV.

``make integration-figures`` on final-8's database of release 1.3, with its views' SPEF, gave the pads, straps,
chains and shift groups of release 1.2, the clock insertion of release 1.1 within 0.002 ns (10,985 gated flops at
2.791 to 3.596 ns slow and 1.189 to 1.660 ns fast; the output registers at 3.158 to 3.177 ns and 1.230 to 1.239
ns), and at the MAC a setup slack of +1.476 ns (``out_data[11]``, slow) and a hold slack of +0.492 ns
(``out_data[15]``, fast), against +1.473 and +0.493 ns in release 1.0. The data change 4.897 to 5.689 ns (slow) and
1.864 to 2.472 ns (fast) after ``out_clk`` rises at the pins. The ``adc_clk`` inputs' slacks are release 1.1's (+4.347 ns
setup at the slow corner, +0.840 ns hold at the fast), and the SPI ports' are within 0.003 ns of release 1.0's. Its hand-off views are written by ``make fix-views`` into ``build/fix/views``.


Hand-off views
==============

``make views`` writes the views of the chip into ``build/views/`` from the database that ``make signoff``
judged, with no step by hand, and reads each one back in the tool that consumes it.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 30 38 32

   * - view
     - file
     - read back by
   * - GDS with seal ring and fill, the sign-off GDS
     - ``scdma_demod.gds``
     - KLayout, as one top cell of the die's size with no cell lacking layout
   * - LEF abstract with the outline, the pins by side and obstructions on every routing layer
     - ``scdma_demod.lef``
     - OpenROAD, with the kit's LEFs and the netlist
   * - Liberty models, func mode
     - ``scdma_demod_slow_1p08V_125C.lib``, ``scdma_demod_typ_1p20V_25C.lib``,
       ``scdma_demod_fast_1p32V_m40C.lib``
     - OpenSTA, with the netlist, each mode's SDC and the corner's SPEF
   * - netlist, without and with supply pins
     - ``scdma_demod.v``, ``scdma_demod_supplies.v``
     - OpenROAD
   * - SPEF at each corner
     - ``scdma_demod_slow_1p08V_125C.spef``, ``scdma_demod_typ_1p20V_25C.spef``,
       ``scdma_demod_fast_1p32V_m40C.spef``
     - OpenSTA
   * - SDC of each mode as the final timing reads it
     - ``scdma_demod_func.sdc``, ``scdma_demod_bist.sdc``, ``scdma_demod_shift.sdc``,
       ``scdma_demod_capture.sdc``
     - OpenSTA

The SPEF files are a new extraction of the final database, its wire capacitance scaled from nominal to 1.12 times
at the slow corner and 0.88 times at the fast corner, as sign-off scales it; a read-back sums each corner's
capacitance and fails unless the ratios are those. Views written before commit 09d8641 carried 0.786 times nominal
at the fast corner (see Clock insertion), so a fast SPEF or a fast Liberty model from release 1.0's hand-off must
be written again. Each Liberty model was written in a session with only its corner loaded. The models have no arcs
for the MAC port (``out_clk``, ``out_data``, ``out_valid``), because its outputs launch from clocks defined on
internal pins, so a system that uses them must time that port from the netlist, the SPEF and the func SDC, as
under Forwarded out_clk. ``make views-test`` breaks a copy of each kind of view and passes only if every read-back
then fails. ``make views`` ran on release 1.0's database of final-5 (the same database as final-3's) with every
read-back passing (the fast SPEF at 0.8800 and the slow at 1.1200 of the typical corner's capacitance), and ``make
views-test`` caught all seven broken views there, the seventh a fast SPEF at the old 0.786 scale. ``make
eco-views`` and ``make eco-views-test`` write and test the same views of release 1.1's ECO database in
``build/eco/views``, and ``make metal-views`` and ``make metal-views-test`` those of release 1.2's database in
``build/metal/views``; on final-8's rebuild of release 1.2's database every read-back passed and all seven broken
views were caught.


Rules the chip relies on
========================

Several crossings and test modes are safe only because the host, the board or the tester keeps a rule. Sign-off
lists the crossings among them but does not time them.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - rule
     - why
   * - ``spi_sclk`` at most 20 MHz
     - The read holding register crosses into the SPI transmit shifter without a synchronizer and is taken eight
       turnaround clocks after the core loads it.
   * - ``spi_cs_n`` high while ``rst_n`` rises, and at least 50 ns from ``spi_cs_n`` falling to the first
       rising ``spi_sclk``
     - The SPI shifter and frame registers are released asynchronously, which is safe only while ``spi_sclk``
       idles.
   * - ``core_clk`` running at 133.12 MHz whenever ``adc_clk`` runs and capture is out of reset, with
       ``adc_clk`` at 81.92 MHz
     - The capture FIFO cannot overflow while the core side never stalls and ``core_clk`` is faster than
       ``adc_clk``. Release 1.0 has no full flag, so a breach loses samples unseen. From release 1.1 the FIFO drops
       the samples that find it full and sets STATUS[6].
   * - capture reset only after the last word of any interval in decode
     - Capture restarts at frame-buffer half 0, which an interval still in decode may need.
   * - ``test_se`` held low in func and bist mode, in releases 1.0 and 1.1
     - It reaches the scan enable of every scan flop through buffers only, so a high level shifts the chains.
       Release 1.2 gates it with the scan mode and needs no such rule.
   * - ``test_mode`` static in each mode
     - At 01 ``test_se`` shifts the chains in every release, and the clock muxes switch every clock root to
       ``core_clk``.
   * - ``rst_n`` high through shift and capture after the scan reset
     - In scan every reset pin of the core is ``rst_n`` itself, bounded only to 40 ns.
   * - the divider's phase modelled in capture patterns, in releases 1.0 and 1.1
     - The divide-by-two register is not scanned and keeps running in scan.
   * - at least one rising ``core_clk`` edge between ``rst_n`` rising and the first capture edge, from release 1.2
     - The divider is 0 until that edge and 1 after it, and patterns take it as 1.
   * - SRAM read registers modelled or masked in capture patterns
     - The macros are clocked in capture and are not in the chains.
   * - MAC and host inputs that accept edges of up to 3.75 ns
     - The 16 mA pads into 10 pF are slower than the library's 1.2 ns default limit at every corner.

Known weaknesses
----------------

* The frame buffer's read mux gathers its eight inputs along the whole frame-buffer column and holds the chip's
  worst setup slack, +0.178 ns at the slow corner on final-3. A run of the same flow with other placement
  (final-2) missed it by 0.034 ns, so a change to the frame buffer's placement needs a full sign-off.
* On final-3's GDS LVS passes and sign-off's DRC is clean on all 863 rules with density. Every filler shape is on
  the 5 nm grid, TopMetal1 and TopMetal2 are filled, and every density rule holds. Sign-off reads no cut inside an
  I/O cell: the kit's decks on the pad ring find TV2.a and TV2.b in the west and east VDD pads of releases 1.0 to
  1.3 as tagged, which the head's layout of release 1.3 removes (section Release 1.3). The same releases as tagged
  break the kit's recommended rule TM2.bR at four places of the supply grid's TopMetal2, which the kit's main deck
  as installed does not report; the head's layout of release 1.3 trims them (section Release 1.3).
* The kit's DRC marks 867 recommended-rule markers (Pad.fR, metal exit length) where each bond pad meets its I/O
  cell (final-3). Sign-off does not count them, since they lie inside the pad cells.
* The antenna check cannot judge the inputs of ``sg13g2_IOPadOut16mA`` and the bond pads, whose LEF gives no
  gate area.
* The Liberty models of the hand-off views do not describe the MAC port (see Hand-off views).
* Four mutants survive the testbench (final-3). Each is argued unobservable at the outputs, not proved.
* The crossings and modes in the table above are safe by rule, not by structure.
