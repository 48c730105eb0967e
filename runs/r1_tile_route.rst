R1 and S1: tile clock tree, routing and sign-off
================================================

R1 ran ``make tile-route`` on commit ``5ab4223`` (4 threads): clock tree 58
s, routing 81 s, views 41 s for three corners, GDS 45 s.

The tree was built from LVT buffers with a root BUFx24, skew bounded at 20 ps
and sink slew at 45 ps. Mean insertion delay is 254 ps at SS and 155 ps at
FF. Hold repair at FF added 10,013 buffers at the tree and 3,594 at global
route, most of them on scan shift paths between neighbouring scan flops
(QN to SI). That takes the tile from 43,261 placed cells to 58,225 and from
68% to 79.9% utilization. Global route had no overflow against the real
capacity, and detailed route closed with 0 violations after 5 iterations.

======== ===================== ===================== =====================
corner   setup at global route setup routed (ours)   hold routed (ours)
======== ===================== ===================== =====================
SS       +16.6 ps              +7.7 ps               +21.3 ps
FF       +136.4 ps             +137.3 ps             +9.2 ps
======== ===================== ===================== =====================

S1 is ``signoff run signoff/nbf_tile.toml`` on that layout, with the RTL of
``ea58886``. Its first whole run failed every check that builds the bench:

.. code-block:: text

   ERROR bench        0 of 1 items passed, 150 s
           error run: the bench does not build: %Error-MODMISSING:
           rtl/common/sram_256x128.sv:12:3: Cannot find file containing
           module: 'fakeram_256x128'

The tile is tested in place by the top's bench, whose SRAMs need their
model, so the tile's configuration now names the SRAM macro. A second run of
those groups (``--only bench,coverage,gatesim,power,ir``) passed:

.. code-block:: text

   PASS  lock, placement, size, grid, design, structure, equiv, parasitics,
         electrical, crossings, slack (30 of 30), corners, rtl, lvs,
         routing, exceptions, constrained, clocks, sdc, drc
   PASS  coverage     3 of 3 items passed   (lines 100%, branches 100%)
   PASS  bench        14 of 14 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  power        3 of 3 items passed   (8.52 mW)
   PASS  ir           2 of 2 items passed   (0.104%)
   figures: setup_slack_ns=0.010405 hold_slack_ns=0.010116 die_area_um2=12214

Left from S1: mutants did not run at this level (they pass at the top with
the same bench), and ``record`` needs a whole run with ``--record``.
DRC covered 36 of the die's 128 windows, as the command samples large dies;
45,876 markers fall in 8 rules that stock blocks also break, which it does
not judge.

S2 is the whole run again, ``signoff run signoff/nbf_tile.toml --record``,
once the tile's design description named the SRAM macro that its in-place
bench uses. It took 54 minutes on 6 cores and wrote ``runs/signoff.csv``:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3246 s
   PASS  ir           2 of 2 items passed, 3252 s
   SIGNOFF PASS nbf_tile: 26 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, goals, faults, record
