pad-drc-2: make fix-pad-drc and make fix-pad-drc-broken on a full rebuild, and the tag's layout of release 1.3
==============================================================================================================

One build folder, empty at the start, built by ``make fix`` from commit 3b9720c (releases 1.0 to 1.3 through the
stages as that commit runs them, whose layout inputs equal release 1.3's tag), then by ``make fix`` again from
commit 717fe85, which reran release 1.3's route session, the pad cut session, the extraction, the timing reports and
the GDS. ``eco_fix/pad_drc.py`` then ran at four deck runs at once (``PAD_DRC_JOBS=4``).

.. list-table::
   :header-rows: 1

   * - layout
     - command
     - result
   * - release 1.3, head (140 strap cuts removed; the pad cut session logged 70 at ``u_pad_vdd_east`` and 70 at
       ``u_pad_vdd_west``)
     - ``make fix-pad-drc``, four sides
     - ``PAD RING DRC PASS: no marker in the pad ring``
   * - release 1.2 (``make metal-gds``)
     - ``make fix-pad-drc-broken``, west and east
     - ``PAD RING DRC PASS (faulty layout): TV2.a 156, TV2.b 936; 1092 markers counted``: TV2.a 78 and TV2.b 468
       on each side, all in the two VDD pads
   * - release 1.3 as the tag's stage builds it (this folder's GDS from 3b9720c's recipe, copied aside before the
       second ``make fix``)
     - ``eco_fix/pad_drc.py --sides west east --expect TV2.a TV2.b``
     - TV2.a 156, TV2.b 936, the same places

Listed and not counted on the head's layout, as in pad-drc-1: Pad.fR 867 (west 266, east 280, north 163, south
158; the 867 recommended-rule markers that sign-off notes), Pad.kR 144 and Seal.n 13 on each side, Pad.d1R 3 (west),
62 (east), 17 (north) and 12 (south). Each deck run took 159 to 187 s (main deck) and 296 to 320 s (extra rules).

Release 1.3's timing reports of the stage after the second ``make fix`` equal the first's in every mode and corner
(func slow setup +0.127 ns, fast hold +0.045 ns); the pad cut session took 23 s.

Sign-off of the head's release 1.3 in the same folder
-----------------------------------------------------

``signoff run signoff/scdma_demod_fix.toml -j 8`` on that database, with the tree at commit 717fe85 and its
uncommitted documents, from 00:11 to 01:01::

    SIGNOFF PASS scdma_demod_fix: 31 passed; not applicable: rebuilt, levels, faults      (record 19 of 19)
    PASS  grid 11 of 11, ir 2 of 2 (VDD 7.64 mV, 0.637%; VSS 7.63 mV, 0.636%), lvs 26 of 26
    PASS  drc 3 of 3 (863 KLayout rules and density, 2,778 s): 0 shapes of the database missing from the GDS
    figures: setup_slack_ns=0.12685 hold_slack_ns=0.044672 power_mw=152.41 cell_area_um2=1.1244e+06

Its DRC notes that the kit's I/O cells, the bond pad and the SRAMs are black boxes, not checked inside, and that
867 Pad.fR markers inside them are not counted; ``make fix-pad-drc`` above is the check of the pad ring inside them.

The two GDS files of release 1.3 compared
-----------------------------------------

A layer-by-layer XOR in KLayout (every layer of either file, the whole die) of the GDS from 3b9720c's recipe
against the GDS from 717fe85's: every layer is equal but TopVia2 (133/0), whose 1,393 difference polygons all lie
within (282.67, 691.73) to (2,172.33, 710.27) um, the two strap cut arrays inside the west and east VDD pads.
