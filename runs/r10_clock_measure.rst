R10: the clock trees of release 1.0, measured
=============================================

Before any change to the clock, we measured the trees of the release 1.0
build (commit ``9b08b74``, the clean build of R9) with
``scripts/clock_tree_report.tcl``. It walks ``core_clk`` from the pin
through buffers and clock gates and names each cell's role: the root, the
trunk (buffers with no gate above them), the gates, and the leaves (buffers
below a gate). Arrivals are read at SS on the eco stage's database with its
SPEF, without on-chip variation. They come out 6 to 9 ps above the
sign-off figures (250.5 ps and 561.0 ps in S9 and S10), since the report
drives the clock pin through the constraints' input driver. Clock power
comes from the per-instance table of the sign-off power check of S9 and
S10 (TT, workload), joined to the report's cell list by
``scripts/clock_power.py``.

Tile
----

::

  sinks                         count     mean      min      max
  registers, all                12465    259.6    246.1    271.6
  registers behind a gate       12032    259.6    246.1    271.6
  registers on the trunk          433    260.5    255.0    267.0

  role      cells    in mean     in max      delay     depths
  root          1       17.9       17.9       34.4     0-0
  trunk       264      179.6      235.3       27.5     1-7
  gate        146      179.7      212.3       23.4     3-6
  leaf       1089      220.3      237.0       32.4     4-7

  clock gates 146: registers 82 mean (32 to 210)
    gate to centroid of its registers 4.4 um mean, 32.0 um max
    half perimeter of its registers   69.2 um mean, 116.5 um max

Every register is 7 or 8 cells from the pin. The gates see the clock at
180 ps on average, after up to six trunk levels, and their leaves add
about 80 ps. The gates already stood near the centroid of their
registers. Their registers, however, spread over 69 um on average and up
to 117 um (the pair queue's entries, the home records and the force
pipe's range stages), since placement follows the data, not the clock.
The tree under such a gate is as wide as the tile, and the builder pads
the trunk of every other branch to the slowest of them.

==================== ======= ========== ========= ======== =========
group (S9, TT)       cells   internal   switching leakage  total mW
==================== ======= ========== ========= ======== =========
clock root           1       0.017      0.011     0.000    0.028
clock trunk          264     1.748      1.234     0.001    2.982
clock gates          146     0.165      0.041     0.001    0.208
clock leaves         1089    0.307      0.350     0.006    0.662
registers            12465   2.585      0.277     0.037    2.899
other cells          33606   0.621      0.801     0.105    1.527
==================== ======= ========== ========= ======== =========

The clock buffers take 3.67 mW of the tile's 8.31 mW, and the trunk alone
2.98 mW: it toggles every cycle, while the leaves below the gates toggle
only when their gates are enabled. Trunk buffers are the power to cut.

Top
---

::

  sinks                         count     mean      min      max
  registers, all                10107    566.9    553.9    582.8
  macro clock pins                 20    459.5    299.2    564.7

  role      cells    in mean     in max      delay     depths
  root          1        5.5        5.5       27.7     0-0
  trunk       396      470.6      553.2       30.8     1-18
  gate        102      504.0      555.5       24.6    12-18
  leaf        566      530.9      548.2       32.2    13-18

  clock gates 102: registers 93 mean (4 to 256)
    gate to centroid of its registers 5.9 um mean, 23.7 um max

Registers are 15 to 19 cells from the pin. The tiles' pins see the clock
from 299 ps on, and the top's registers are balanced to the tiles'
registers behind them (299 plus 250 in the tile). The pin is at the foot of
the trunk on the bottom edge, 521 um (Manhattan) from the farthest tile
pin. The clock buffers take 5.00 mW, of which the ungated trunk takes
4.21 mW (S10 power table; 0.75 mW in the leaves).

Causes
------

* Tile: the gates' registers span most of the tile, so the slowest gated
  branches take about 90 ps below the gate, and the builder balances
  everything to them with trunk levels that toggle every cycle.
* Top: the distance from the pin to the tiles and the tiles' own 250 ps
  set the latency of every register, and the builder reaches that latency
  with up to 18 levels of ungated buffers.

Both scripts were seen to fail on a bad input: the report stops with an
error on a missing database, and ``clock_power.py`` exits 1 when a clock
cell of the list has no row in the power table. ``make LEVEL-clock-report``
runs both on a level's last stage.
