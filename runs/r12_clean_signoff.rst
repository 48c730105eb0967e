R12: one clean make signoff of release 1.1, runs S17 and S18
============================================================

R12 is one ``make signoff SIGNOFF_OPTIONS=--record`` on commit
``95b7468``, run from a fresh clone with an empty build folder. It built
both levels from the RTL to GDS, ran the sign-off command on the tile
(S17), and then our own checks on the routed netlists. The routed DEFs of
both levels have the same digests as those of our working build.

::

  == flow: make all                                      pass (404 s)
  == tile-gds: make nbf_tile-gds                         pass (28 s)
  == array-gds: make nbf_array-gds                       pass (147 s)
  == tile-signoff: signoff run signoff/nbf_tile.toml     pass (1257 s)
  == array-signoff: signoff run signoff/nbf_array.toml   FAIL (312 s), killed
  ...
  14 passed, 0 open, 1 failed

The top's run was killed by the machine's out-of-memory handler five
minutes in, while a partial run of the top, a release run of the tile and
a local CI run shared the machine with it (S18's first attempt; the
kernel log names the processes). Every other step passed. The top's
sign-off command then ran again on the same build and the same clone with
``--record`` (S18). Beside it ran only our early and equivalence checks of
CI and, for ten minutes, a release run of the tile, which we stopped when
memory ran low:

::

  SIGNOFF PASS nbf_tile: 27 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, faults, record                                   (S17)
  SIGNOFF PASS nbf_array: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record                                           (S18)

Figures
-------

========================== ===================== ==========================
figure                     tile (S17)            top (S18)
========================== ===================== ==========================
setup, func SS             +18.8 ps              +26.8 ps (``frc_ready``
                                                 port)
hold, func FF              +10.5 ps              +9.2 ps (registers), +16.1
                                                 ps (ports)
placed cells               46,842                42,719 own cells
power at TT, workload      7.00 mW               126.4 mW, with the tiles
                                                 at 7.00 mW and each SRAM
                                                 at 5.0 mW
clock buffers at TT        2.40 mW               4.54 mW
static IR drop             0.10%                 2.27% on VSS at the clock
                                                 root by the notch corner
core_clk latency, SS       181.5 ps              361.8 ps
core_clk latency, FF       117.8 ps              240.4 ps
core_clk skew              25.0 ps               40.3 ps
port registers from mean   10.6 ps               19.4 ps
coverage, lines/branches   100% / 100%           99.9% / 99.6%
router and DRC violations  0 and 0               0 and 0
========================== ===================== ==========================

The thinnest port path is ``frc_ready`` into the force port's count
register (+26.8 ps at SS), three hold cells long; the worst hold at the
ports is +16.1 ps at FF (``ahb_hwdata`` into the AHB slave). The top's
least hold, +9.2 ps at FF, is between two of its registers. The drop on
``VSS`` sits where the clock now enters: the root buffers of the register
trees and of the tile branch stand together at the notch corner, where the
grid ends at the notch.

Our own checks on the same build:

* flat timing across both levels: SS setup +15.2 ps and FF hold +9.7 ps
  between registers, ``core_clk`` skew 63.3 ps at SS and 50.3 ps at FF
  (limit 120 ps), in both modes
* scan shift: 4 of 4 tile chains and 17 of 17 top chains
* control outputs after reset from X, routed netlists: pass
* spine latencies: broadcast 6 and table 7 edges at every tile
* Vt mix: SLVT 12.85% in the tile, 11.14% at the top, 12.67% in all
* target checks: 13 of 13 (tile) and 24 of 24 (top) on the placed DEFs
* spine report: written (``doc/spine_report.rst``)

``runs/signoff.csv`` holds S17's and S18's figures.

After R12, on the same build and commit ``4993a16`` (which adds only the
recorded figures), the sign-off command ran with ``--release`` on each
level, each with an ``--out`` of its own. The tile's run overlapped the
end of the top's:

::

  SIGNOFF PASS nbf_tile: 28 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, faults                                          (S19)
  SIGNOFF PASS nbf_array: 30 passed; not applicable: frozen, antenna,
    rebuilt, faults                                                  (S20)

The ``record`` check compares the figures with those that S17 and S18
recorded, and passed at both levels (16 and 17 items). Two earlier
release runs of the tile were not completed: one was killed for memory
beside the top's first run, and we stopped the other to keep memory for
S18.
