R9: one clean make signoff, runs S9 and S10
===========================================

R9 is one ``make signoff SIGNOFF_OPTIONS=--record`` on commit ``9b08b74``,
run from a fresh clone with an empty build folder and alone on the
machine. It built both levels from the RTL to GDS, ran the sign-off command
on the tile (S9) and then on the top (S10), both with ``--record``, and then
our own checks on the routed netlists:

::

  == flow: make all                                      pass (330 s)
  == tile-gds: make nbf_tile-gds                         pass (26 s)
  == array-gds: make nbf_array-gds                       pass (108 s)
  == tile-signoff: signoff run signoff/nbf_tile.toml     pass (994 s)
  == array-signoff: signoff run signoff/nbf_array.toml   pass (4722 s)
  ...
  15 passed, 0 open, 0 failed

  SIGNOFF PASS nbf_tile: 27 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, faults, record
  SIGNOFF PASS nbf_array: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record

The frozen outline is now a goal of both locked limits, and both met it
(``goals`` passed at each level): the tile's die is 12,214 um2 (limit
12,215) and the top's bounding box 259,617 um2 (limit 259,620). The layout
is the same as that of R7: the routed DEFs of the clean build and of our
working build have the same digest at both levels.

The first attempt, on commit ``8cffae0``, passed the tile and failed the
top's ``electrical`` check on one pin: the ``scan_out[16]`` port buffer's
input had 0.385 ns of slew at SS (limit 0.32 ns), because the ``fab_clk``
chain, linked again by clock leaf, ended on a flop far from that buffer and
no repair follows the tree stage at the top. The top's limit reports had
shown it (1.17 ns at the tree stage). ``9b08b74`` ends that chain on the
flop nearest the buffer, and we stopped the first attempt and started R9
from a new clone.

Figures
-------

========================== ===================== ==========================
figure                     tile (S9)             top (S10)
========================== ===================== ==========================
setup, func SS             +25.4 ps              +10.0 ps
hold, func FF              +10.3 ps              +6.6 ps
setup, shift SS            +5,756 ps             +146.8 ps
hold, shift FF             +10.3 ps              +6.6 ps
placed cells               47,571                43,650 own cells
utilization                72.6%                 47.2% of the core, SRAMs
                                                 and tiles not counted
power at TT, workload      8.31 mW               186.4 mW, with the tiles
                                                 at 8.31 mW and 5 mW for
                                                 each SRAM
static IR drop             0.09%                 1.24% (8.7 mV) from the
                                                 bumps
core_clk latency, SS       250.5 ps              561.0 ps
core_clk skew              23.4 ps               32.5 ps
port registers from mean   11.3 ps               16.5 ps
coverage, lines/branches   100% / 100%           99.9% / 99.6%
mutants, all/control       100% / 90%            93.3% / 100%
router and DRC violations  0 and 0               0 and 0
========================== ===================== ==========================

The worst paths are the top's port paths: ``hld_data[76]`` into the home
port register (+10.0 ps of setup at SS) and ``ahb_haddr[4]`` into the AHB
slave's address-phase register (+6.6 ps of hold at FF). Both margins are thinner
than in S7 (+24.3 ps and +7.0 ps). The top's tree came out 28 ps later
than in R6 (574 ps mean at SS at the tree stage, against 546 ps), so the
5% on-chip variation on the capture clock takes about 1.4 ps more at the
ports. Sign-off reads exactly the 10 ps that setup repair on the global
routes aims at for the home port's data, so the router's timer and sign-off
agree on that path and the repair stopped there. We judged this margin enough to sign off, and the
trunk trial of R8 did not widen it.

Our own checks on the same build:

* flat timing across both levels: SS setup +23.6 ps and FF hold +10.3 ps
  between registers, ``core_clk`` skew 54.0 ps at SS and 36.4 ps at FF
  (limit 120 ps), in both modes
* scan shift: 4 of 4 tile chains and 17 of 17 top chains
* control outputs after reset from X, RTL and routed netlists: pass
* spine latencies: broadcast 6 and table 7 edges at every tile
* Vt mix: SLVT 13.5% in the tile, 6.8% at the top, 12.8% in all
* target checks: 13 of 13 (tile) and 24 of 24 (top) on the placed DEFs
* spine report: written (``doc/spine_report.rst``)

``runs/signoff.csv`` holds S9's and S10's figures.

After R9, on the same build and commit ``2e60456`` (which adds only the
recorded figures and documents), ``make handoff`` wrote its 22 views, and
the sign-off command ran with ``--release`` on each level, each with an
``--out`` of its own:

::

  SIGNOFF PASS nbf_tile: 28 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, faults                                          (S11)
  SIGNOFF PASS nbf_array: 30 passed; not applicable: frozen, antenna,
    rebuilt, faults                                                  (S12)

With ``--release`` the ``record`` check compares the figures with those
that S9 and S10 recorded, and passed at both levels (16 and 17 items).
The figures equal S9's and S10's. ``make ci`` ran on ``9949d0c`` in its own
clone beside S12 and gave 25 passed, 0 open, 0 failed.
