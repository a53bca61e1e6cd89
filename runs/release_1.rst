release-1: the release bars on final-1's database
=================================================

``signoff run signoff/scdma_demod.toml --release`` on the database of final-1 (commit b843440, fresh clone), after
``signoff run --record`` with the figure checks (bench, size, placement, routing, power, slack, constrained,
exceptions) had written ``runs/signoff.csv`` from the same database. The release bars allow no open item::

    PASS  record       19 of 19 items passed
    FAIL  electrical   37 of 38 items passed
            fail pending/*: nothing fails under the pending row scdma_demod:electrical: remove the row
    FAIL  clocks       34 of 38 items passed
            fail slew/func/typ_1p20V_25C: 185.26 ps (at most 150), u_core.u_frame_buffer.g_macro[6].u_sram.read_data[17]$_DFF_P_/CLK; 1 of 11274 pins over
    FAIL  drc          3 of 4 items passed
            fail pending/*: nothing fails under the pending row scdma_demod:drc: remove the row
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    SIGNOFF FAIL scdma_demod (not signed off): 26 passed; failed: rtl, drc, clocks, electrical

Every DRC rule and every slew and capacitance limit passed; the electrical and DRC failures are rows of the
clone's pending list, which b843440 still carried from
eco-1 and which the head commit has since
dropped. What keeps the chip from release 1.0 is the RTL comparison (the tied low bit of the track levels,
runs/rtl_1.rst) and one register's clock slew at the typical corner. Release 1.0 was therefore not declared.
