route-9: read registers at the pin edge, pin-edge buffers and side supply straps
================================================================================

The flow of route-8 with five changes, each aimed at a class that route-8's sign-off left open:

- synthesis with ``-nordff``, so that the despread control's code table keeps its address register under the
  RTL's name (route-8's RTL comparison found seven unnamed flops in its place);
- the stacked state and map macros 100 um apart instead of 60, so that the upper state macro's read registers
  have room in front of its pins;
- every macro's read registers placed in three rows in front of the pin that drives each one, and held there
  while the placer places the rest;
- a buffer at each macro's pin edge for every input net that also feeds other cells or comes from more than
  100 um away, and one for each macro clock net at the clock pins;
- straps from the west and east supply pads to the core ring.

Its first start used the placer's own regions for the read registers, and global placement stopped at once::

    [INFO GPL-0017] Fixed instances area:       1354219.171 um^2
    [INFO GPL-0019] Utilization:                    -0.068 %
    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

Each region counted the fixed area of the whole core as its own, so the registers are now placed by script and
held instead. The clock tree stage then stopped on a macro whose two clock pins the tree builder had put on
different nets (ODB-1200); the clock pin buffers are now made for each net of a macro.

Placement put 576 read registers in front of 14 macros and 876 buffers at the pin edges. After repair at global
route the flow met setup and hold on the estimate, with 19 pins over their slew and 19 over their capacitance
limit (route-8: 26 and 28)::

    groute: setup slow -1.764 ns (total -48.686), hold fast -0.209 ns (total -0.948), hold slow -0.087 ns (total -0.100)
    repaired: setup slow 0.026 ns (total 0.000), hold fast 0.053 ns (total 0.000), hold slow 0.100 ns (total 0.000)
    repaired: 19 pins over their slew limit, 19 over their capacitance limit

Global routing did not converge. The router's 50 extra iterations left 11 gcells over capacity, all at the two
mouths of the channel between frame buffers 3 and 4, and the first round of antenna repair then rerouted for
over 40 minutes on one thread without finishing, so the run was stopped before detailed routing::

    Metal3          705907        156319           22.14%             1 /  0 /  3
    Metal4          961847        107991           11.23%             1 /  1 /  2
    Metal5         1204197         54775            4.55%             1 /  0 /  6
    Total          3264665        428501           13.13%             3 /  1 / 11

The channel held 500 cells in its 20 um strip (7,751 um2, 75% of the strip): the read registers, 67 pin-edge
buffers and 229 logic cells that the placer drew after them. The frame buffers now stand 80 um apart (route-10).
