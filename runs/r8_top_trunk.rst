R8: a stronger top clock trunk, tried at global route and not kept
==================================================================

The thinnest margins of the top are at its ports, because the port budgets
count from the mean register arrival and 5% OCV on a tree of about 550 ps
at SS opens a window of some 27 ps there. A shallower trunk to the tiles'
clock pins would let the whole tree come earlier, since the top balances
its registers to the tiles' own insertion delay (252.6 ps at SS).

The R7 tree reaches each tile's ``core_clk`` pin through nine buffers in
about 345 ps at SS (placement wires). Its levels mix x4 to x24 buffers,
and the trunk wanders across the trunk band before it turns to the tile:

::

  clkbuf_0_core_clk        BUFx24     37.2 ps   at (262, 1) um
  clkbuf_1_0_0_core_clk    BUFx24     98.1      (258, 125)
  clkbuf_2_1_0_core_clk    BUFx16f   138.7      (319, 119)
  clkbuf_3_1_0_core_clk    BUFx12    183.2      (398, 104)
  clkbuf_4_3_0_core_clk    BUFx12    213.2      (402, 97)
  clkbuf_5_3_0_core_clk    BUFx24    250.4      (353, 105)
  clkbuf_6_5_0_core_clk    BUFx16f   273.4      (364, 104)
  clkbuf_7_4__f_core_clk   BUFx4     308.5      (388, 104)
  clkbuf_leaf_6_core_clk   BUFx8     344.6      (389, 86), tile 4's clock pin

Trial
-----

R8 builds the top's tree from the R7 placement with x24 buffers at every
level above the leaves (``-tree_buf``) and double-width wires on half of
the levels (``-apply_ndr half``), and stops after repair on the global
routes. We judged it by the worst port paths in the functional
constraints, with the tile views of R7, against the same steps on the R7
tree:

============================= ============ ============
figure                        R7 tree      R8 trunk
============================= ============ ============
mean arrival at SS            574.4 ps     576.0 ps
register arrivals at SS       562-593 ps   541-591 ps
tree cells                    958          553
hold cells at the tree stage  2,492        1,875
inputs, setup at SS           +11.7 ps     -1.0 ps
inputs, hold at FF            +7.2 ps      +12.7 ps
outputs, setup at SS          +40.2 ps     +29.7 ps
outputs, hold at FF           +39.6 ps     +27.6 ps
============================= ============ ============

The stronger trunk did not bring the tree earlier: the builder spent the
time it saved on the trunk in padding the short branches, so the mean
arrival stayed at 576 ps and the arrivals spread wider (50 ps against
31 ps). Input setup, the margin that binds, fell by 12.7 ps. We kept the R7
tree. A real gain needs the tiles' own insertion delay, or the top's trunk
to the tile pins, to shrink together with the branches that balance to it,
which the tree builder does not do on its own.

Not run: detailed routing and sign-off of R8.
