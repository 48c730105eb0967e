R7: scan chains by clock leaf, hold cells at their cause
========================================================

R7 is the layout of commit ``8d12915`` (tile) and ``9b08b74`` (top). Until R6 each tile carried 14,357
hold cells, three quarters of them on the shift links from one scan flop's
QN to the next one's SI, and hold repair asked for 10 to 14 ps of margin
on every path. We counted the cells by cause before changing anything.

Cause
-----

The chains were stitched after the first placement, in strips across the
die. Neighbouring flops in a strip mostly hang on different clock gates, so
a link crossed from one gate's branch to another's at most steps. The
capture clock then arrived up to 22 ps after the launch clock, and the
flop's own clock-to-QN (29 ps at FF) no longer covered the library hold
time, the 8 ps uncertainty and the skew. One such link before R7:

::

  u_pair_queue.g_entry[24].data[61]/CLK  146.0   (gate of entry 24)
  u_pair_queue.g_entry[26].data[30]/CLK  168.2   (gate of entry 26)
  clock reconvergence pessimism          -16.9
  slack with 10 ps of margin asked        10.0   after 1 to 3 hold cells

The hold census of the tile before hold repair (flow constraints, FF,
placement wires) shows how the cells split between the causes:

==================================== ============ ============ ============
scan input ends below the margin     margin 0     margin 4     margin 10
==================================== ============ ============ ============
chains in placement order            1,948        4,328        7,606
chains by clock leaf                 30           126          399
==================================== ============ ============ ============

The margin multiplied the shift-link repairs by four, and the stitch order
caused them in the first place. The data pins' ends below 0 ps (402) are
almost all the input ports, whose 0 ps minimum input delay from the mean
arrival is the specification's budget, so they keep their cells. The
shift-mode view adds nothing of its own: shift links are timed in the
flow's constraints already, with ``scan_en`` free.

Fix
---

* After the tree is built, the tile's four chains are linked again leaf by
  leaf, leaves in strips by their centroids (``scan_order_by_leaf`` and
  ``scan_relink`` in ``scripts/scan_stitch.tcl``). At the top, each of the
  16 slices between its head flop and its tile chains, and the ``fab_clk``
  chain, are linked again the same way (``scripts/scan_top.tcl``).
* The tile's hold margin is 4 ps at the tree and global route stages, in
  place of 10 and 14 ps. The eco stage still repairs to 5 ps on the
  extracted wires in the functional view.
* Every hold repair may use the kit's hold buffers (``HB1xp67`` to
  ``HB4xp67``), which the ``*xp*`` pattern of the cells kept out barred
  outside the top. They give the same delay as a ``BUFx2`` in less area.
  The buffer cap of 30% is back to the default.

Before and after
----------------

Tile (before: the flow of ``f55cbc6`` rebuilt, which gives the layout of
S6, with S6's sign-off figures; after: R7 and its whole sign-off run S8):

=============================== ============ ============
figure                          before       after
=============================== ============ ============
hold cells, tree stage          10,013       1,346
hold cells, global route        3,594        941
hold cells, eco stage           750          600
placed cells (placement)        43,261       43,261
cells after eco (no fillers)    58,975       47,533
utilization after eco           80.4%        72.2%
cell area                       9,548 um2    8,582 um2
power at TT, workload           8.54 mW      8.31 mW
worst setup, SS (func)          +10.4 ps     +25.4 ps
worst hold, FF (func)           +11.5 ps     +10.3 ps
worst hold, FF (shift)          +11.5 ps     +10.3 ps
=============================== ============ ============

By purpose, from ``make nbf_tile-census``:

=================================== ============ ============
cells added by layout               before       after
=================================== ============ ============
hold cells at a scan input          11,804       853
hold cells at another register pin  2,526        2,012
hold cells at logic                 27           22
repeaters and repair                2,011        2,074
clock tree                          1,354        1,354
port buffers                        560          560
=================================== ============ ============

Flat timing of the R7 top with the R7 tiles (our own check in the clean
run R9) reads FF hold +10.3 ps between registers (R6: +10.0 ps) and SS
setup +23.6 ps (R6: +7.7 ps), with ``core_clk`` skew of 54.0 ps at SS and
36.4 ps at FF (limit 120 ps), so the margin taken out of the tile was not
needed across the boundary.

S8, the tile's whole run on R7, passed 27 checks and failed only on
``record``, because its figures moved and had not been recorded: cell
area, power and setup slack, and the routed wire, which grew by 4% to
267,990 um since a leaf's flops lie wider apart than a strip's. The clean
run records them.

Top
---

``make nbf_array-census`` splits the top's added cells by purpose. The top
had 22,662 cells at synthesis in R6 and 22,788 in R7 (the tiles' new views
move a few gates), including the 8 tiles and 12 SRAMs. The R7 column is
the layout of ``9b08b74``, where the ``fab_clk`` chain also ends next to
its scan output (the first R7 top left 0.385 ns of slew at that port's
buffer, which the top's whole run in the clean build found).

=================================== ============ ============
cells added by layout at the top    R6           R7
=================================== ============ ============
repeaters on spine nets             11,952       11,612
repeaters and repair elsewhere      2,842        2,679
hold cells at a register pin        1,963        2,396
hold cells at an SRAM pin           1,392        1,550
hold cells at a scan input          3,692        678
hold cells at logic                 501          459
hold cells at a port or tile pin    63           61
clock tree                          816          970
port buffers                        442          436
other (ties, rebuilt logic)         76           183
routed signal cells                 46,321       43,670
=================================== ============ ============

The specification estimates 28,000 cells plus about 8,000 hold buffers at
the SRAMs. The SRAM inputs take 1,607 hold cells, since their clock pins
hang on the register tree two levels above a leaf. Most of the difference
is the spine repeaters, 11,594, which timing-driven placement puts on the
broadcast, home and table nets between the stage registers; we left them,
since the top's setup margin at SS is thin and these nets carry it. The
shift-link cells are the part that the tile's cause explains at the top,
and they fall from 3,692 to 678.

The top's whole sign-off on R7 is S10, in the clean run R9
(``r9_clean_signoff.rst``).
