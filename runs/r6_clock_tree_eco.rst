R6: shorter top tree and eco stages; whole sign-off runs S4 to S6
=================================================================

R6 is the layout of commit ``09c7dc2``: the top's tree builder may use x16
and x24 buffers, setup repair on global routes aims at 10 ps, and an eco
stage at each level repairs hold on the extracted wires and routes the
changed nets again. The tile's layout is that of S3.

Clock tree and timing
---------------------

The larger buffers cut the top's tree from 19 to 16 levels and its latency
from 426-708 ps to 306-570 ps at SS, so the OCV window at the ports shrinks
by about 14 ps on each side.

============================= ============ ============ ============
figure                        R5b          R6 route     R6 eco
============================= ============ ============ ============
SS setup (router)             -8.3 ps      +11.3 ps     +11.3 ps
FF hold (router)              +5.3 ps      -2.1 ps      +8.1 ps
hold buffers added            --           --           851
router violations             0            0            0
top cells (own)               --           45,437       46,288
============================= ============ ============ ============

Our flat timing of R6 (each tile's routed netlist and extraction under the
top's) read, between registers, SS setup +7.7 ps (inside the tiles) and FF
hold +10.0 ps, with ``core_clk`` skew of 38.0 ps at SS and 25.7 ps at FF over
all 109,827 registers of both levels (limit 120 ps). Scan shift (21 chains),
control outputs after reset, the 6 and 7 cycle latencies and the Vt mix pass
on the routed netlists.

Sign-off
--------

S4 is the tile's whole run again on the same layout: SIGNOFF PASS, with the
figures of S3. S6 is the tile's whole run after the RTL checks were made to
wait for the first reset (``92196f9``; the tile's netlist and layout did not
change): SIGNOFF PASS, 27 checks, with mutants at 100% (all, with the new
``carries`` case) and 90% (control), 8.54 mW and 0.10% IR drop.

S5 is the top's first whole run (commit ``bc74aa4``). Its timing met in both
modes at every corner:

======= ======= ============== =============
mode    corner  worst setup    worst hold
======= ======= ============== =============
func    SS      +24.3 ps       +25.0 ps
func    TT      +115.6 ps      +15.4 ps
func    FF      +158.7 ps      +7.0 ps
shift   SS      +147.3 ps      +25.0 ps
shift   TT      +296.7 ps      +15.4 ps
shift   FF      +380.5 ps      +7.0 ps
======= ======= ============== =============

It passed design, bench, coverage, mutants, crossings, placement, grid,
macros, DRC, LVS, power, electrical, parasitics and corners, and failed on:

* gatesim, all 22 runs: the tiles, simulated as RTL under the top's netlist
  from a random start, hit the force pipe's cutoff assertion at time 0,
  before any reset (``nbf_force_pipe.sv:126: Assertion failed``). The three
  checks in the tile RTL now wait for the first reset (``92196f9``).
* equiv and rtl: ``32 of 5100 macro inputs differ``, the tiles' scan inputs,
  which the RTL ties to 0 and the stitcher joins to the top's chains; rtl
  also left two streamer registers undecided ``with differences elsewhere``.
  The scan inputs are now held at 0 in the compared mode, as the scan
  enables are; equiv then passed 6 of 6 (``fb281b2``).
* structure: ``ahb_htrans[0]`` unread; it is allowed with its reason.
* slack: the pending row for the top's slack no longer matched a miss, and
  was removed.

S5 did not end: after 52 minutes, while its routing check ran, the
machine's out-of-memory handler stopped it (13 GB), when we had started the
tile's run S6 beside it. Routing, IR drop, clocks, SDC, constrained,
exceptions, levels and record did not run in S5. S5 also ran with the tile
as a black box, since its macro entry had no GDS,
so the tile's power and the levels check were left out; the entry now names
the tile's GDS.

S7 is the top's whole run with the mended configuration and RTL (commit
``13a4e4f``, layout of ``09c7dc2``), alone on the machine, with ``--record``:

::

  PASS  gatesim      22 of 22 items passed, 496 s
  PASS  equiv        6 of 6 items passed, 80 s
  PASS  rtl          6 of 6 items passed, 100 s
  PASS  slack        36 of 36 items passed, 1944 s
  PASS  power        4 of 4 items passed, 2090 s
          note: each nbf_tile counts with the 8.539 mW of its own run
  PASS  ir           2 of 2 items passed, 3479 s
  PASS  routing      6 of 6 items passed, 4868 s
  PASS  drc          3 of 3 items passed, 5092 s
  PASS  levels       1 of 1 items passed, 0 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS nbf_array: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures: setup +24.3 ps (func SS), hold +7.0 ps (func FF), 188.2 mW at TT
with the eight tiles at their own 8.54 mW and 5 mW for each SRAM, static IR
drop 1.23% (8.6 mV) from the bumps, coverage 99.9% of lines and 99.6% of
branches, mutants 93.3% (all) and 100% (control), 0 router violations and
0 DRC violations outside the rules that stock blocks break too. The worst
paths are port paths: ``hld_valid`` into the home port register's count
(+24.3 ps at SS), ``frc_ready`` into the force port register's count
(+31.8 ps), and ``ahb_hwrite`` into the AHB slave's address-phase register
(+7.0 ps of hold at FF). The power, the IR drop and the paths into the
SRAMs are estimates, since the SRAM views are typical only and carry no
power. Not run: a single ``make signoff`` from a clean checkout.
