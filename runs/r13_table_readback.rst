R13: table read-back ECO on the routed 1.1 top
==============================================

Release 1.2 adds ``TABLE_SEL`` and the read path from every table SRAM
(``doc/eco1_table_readback.rst``) as an ECO on the routed and repaired 1.1
top. The working runs below are on the working build, whose 1.1 stage
folders are copies of the clean run R12's. The clean run of the release is
at the end.

Cones
-----

Synthesis of the patched RTL gave 23,150 cells and 10,215 flops, against
22,518 and 10,212 for 1.1 (``make nbf_array_eco1-synth``). The first
comparison by structure alone flagged 2,242 register inputs, since two runs
of synthesis buffer and map unchanged logic differently. Leaving buffers,
inverter pairs and drive strengths out and comparing the rest on random
patterns left 188, none of them in the AHB slave, although the slave's
address decode changed: 0x010 is one address in 1,024, and uniform
patterns missed it even at 262,144 patterns. With patterns biased to 0 and
1 they still missed it, so inside the three changed modules every cone that
synthesis built differently is now taken (``build/nbf_array_eco1/cones/report.txt``):

::

  new registers or macros: 3
  sinks whose logic synthesis built differently, with the same values on 262144 random patterns: 1800
  changed sinks: 442, of which 254 in the changed modules with the same values on the random patterns
     128 u_table.host_read_q[*]$_DFF_P_ D
       8 u_table.g_tooth[*].g_tile[*].u_ram.u_ram ce_in
       3 u_host.u_regs.tbl_select[*]$_DFFE_PP_ D
      16 u_host.u_regs.rsp_rdata[*]$_DFFE_PP_ D (32 with the restructured)
      33 u_host.u_regs.cfg_* D
     ... and the restructured cones of the slave and the register block
  new cells: 1354

The final netlist is proved equal to the patched RTL by our equivalence
check (``make nbf_array_eco1-equiv``, 18 s) and by the sign-off command's
``rtl`` and ``equiv`` checks, so a cone that the comparison had missed
would have failed there.

Layout
------

The layout stage runs on four threads in 84 s alone on the machine, and
in 196 s in the clean run R14 beside a CI run (peak 4.8 GB). Its first
runs failed in ways worth keeping:

* A stale handle: two changed pins on one old net, the second of which the
  sweep had already removed. Old nets are now looked up by name.
* ``ODB-0362``: the sweep reached a port buffer, which is ``dont_touch``.
  The new cones had been wired to the port itself rather than behind its
  buffer. Port references now follow the port's hold buffers to its port
  buffer, and the sweep leaves ``dont_touch`` cells alone.
* Hold at FF of -13.5 ps on the new flops' scan enables, wired to the
  ``scan_en`` port. They now take the enable net of the flop whose leaf
  they share.
* Sign-off then failed ``parasitics`` (11 nets with partial parasitics)
  and ``electrical`` (``fab_rst_n`` reaching logic without its buffer).
  The new flops had been named without the escaped brackets of the 1.1
  flops, so the SPEF and the netlist disagreed on their names, and
  ``fab_rst_n`` passes a hold buffer before its port buffer. Both are
  fixed in ``65da633``, and both checks pass (run S21 below).

What the stage reports (``build/nbf_array_eco1/layout`` of R14, the same
as in the working build):

::

  netlist change: 1357 cells added, 983 removed
  tbl_select[0..2]: clock clknet_leaf_86_core_clk, scan enable net20323
  chain: inserted ahead of u_reset.count\[1\]$_DFFE_PP_ (chain 8, 632 to 635 flops)
  repair on global routes: 3343 cells added; on extracted wires: 56 cells added
  nets rerouted by the change 1750, router violations 0

========================== ============= ============= =============
router's timing            1.1 routed    global routes after the ECO
========================== ============= ============= =============
setup SS                   +41.7 ps      -817.7 ps     +24.6 ps
hold FF                    +9.7 ps       +9.1 ps       +9.5 ps
hold SS                    +30.2 ps      +28.9 ps      +29.9 ps
========================== ============= ============= =============

The global routes read -817.7 ps because the 1,024 read nets from the
SRAMs are long and not yet buffered. Repair on them added 1,937 buffers for
slew and load and 1,415 for wire length (R14, counted below), about 3.3
for each read net.

Cells added, by purpose
-----------------------

Counted by name in the routed DEF of the clean run R14 against the routed
1.1 top's DEF of the same run (``layout.tcl`` names the cells it makes by
purpose; ``make nbf_array_eco1-census`` gives the same total by the 1.1
flow's classes). Physical cells (fill, decaps, taps) are left out, as
sign-off leaves them out of ``cells_added``.

======================================= ======
purpose                                 cells
======================================= ======
new cones (``eco1_cell_*``)             1,334
``TABLE_SEL`` flops                     3
logic remapped by setup repair          36
buffers for slew and load               1,937
buffers for wire length                 1,415
setup rebuffering                       24
hold                                    7
total, as sign-off counts it (S26)      4,756
======================================= ======

983 cells were removed: 568 gates of the old cones, 332 of their rebuffers,
58 hold cells and 25 other buffers. No 1.1 cell moved or changed size.

Sign-off on the working build
-----------------------------

S21 is ``--only parasitics,electrical,frozen,goals,slack`` on the ECO top
after the fixes, S22 ``--only power,ir,routing``, S23 ``--only
lock,design,bench`` (CI's step, 464 s). An earlier run of most groups on
the first layout passed structure, equiv, rtl, placement, frozen,
crossings, lvs and drc before it was stopped.

::

  PASS  frozen       6 of 6 items passed
        note: placement: frozen.except allows 983 changes
        note: clock_tree: frozen.except allows 3 changes
  PASS  electrical   13 of 13 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  slack        36 of 36 items passed
  figures: cells_added=4756 cells_removed=983 cells_resized=0 cells_moved=0 nets_rerouted=7737

========================== ============= ============= ==================
figure                     goal          S21           1.1 (S18)
========================== ============= ============= ==================
cells added                at most 5,500 4,756         --
cells removed              at most 1,000 983           --
cells moved                0             0             --
cells resized              0             0             --
nets rerouted              at most 9,000 7,737         --
setup, func SS             0             +27.2 ps      +26.8 ps
hold, func FF              0             +9.1 ps       +9.2 ps
========================== ============= ============= ==================

The least setup, in S21 as in S18, is from ``frc_ready`` into the force
port's count register.

The read path, timed by the router on sign-off's SS SPEF of S21 with the
``func`` constraints: the worst path from each table SRAM to the host read
register keeps +45.9 ps (SRAM 6) to +131.3 ps (SRAM 1). The path from SRAM
3, the farthest, keeps +65.9 ps: 240 ps from the SRAM's clock to its
output, then an AO32 of the multiplexer, three buffers on about 290 um of
wire and the final OR3 and two buffers.

S22 is ``--only power,ir,routing`` on the same layout: power and ir passed,
with the static drop at 0.99% on ``VDD`` and 2.26% on ``VSS`` (1.1, S18:
2.27% on ``VSS``). Its routing verdict was not read before the machine
that held the run was replaced, so S22 stands for power and ir only; the
clean run below gives routing.

Clean run R14
-------------

R14 is one ``make signoff SIGNOFF_OPTIONS=--record`` on commit
``3be2817`` (release 1.2), from a fresh clone with an empty build folder
and an empty ``HOME``. It built the tile and the 1.1 top from the RTL, the
ECO on the routed 1.1 top, the GDS of all three, ran the sign-off command
on the tile (S24), the 1.1 top (S25) and the ECO top (S26), and then our
own checks on the ECO top and the 1.1 top.

Every step of R14 with its time and the peak memory of its process tree,
sampled by ``scripts/steps.sh`` (``build/signoff-steps/steps.tsv``). The
tile's and the tops' sign-off runs went one after the other, since each
peaks at 28 to 29 GB of the machine's 47; the own checks ran beside the
ECO top's, one or two at a time. A local CI run (C1, below) shared the
machine during the flow and the tile's run, and a release run of the tile
at one core (S27) from the tile's end on, so the times are longer than
alone.

==================== ======== ========= ======
step                 seconds  peak MB   result
==================== ======== ========= ======
flow (both levels)   548      3,398     pass
eco1-layout          196      4,769     pass
tile-gds             40       247       pass
array-gds            191      1,621     pass
eco1-gds             186      1,636     pass
tile-signoff (S24)   1,587    29,007    pass
array-signoff (S25)  8,634    27,867    pass
eco1-signoff (S26)   9,406    30,884    pass
tile-targets         5        2         pass
array-targets        10       40        pass
tile-scan-shift      15       60        pass
array-scan-shift     182      3,044     pass
eco1-scan-shift      192      2,960     pass
tile-reset-x         5        2         pass
array-reset-x        20       2,573     pass
eco1-reset-x         35       2,681     pass
array-latency        35       2,806     pass
eco1-latency         46       2,962     pass
vt-mix               46       570       pass
eco1-vt-mix          61       569       pass
spine                25       1,108     pass
eco1-spine           40       1,246     pass
eco1-targets         55       900       pass
eco1-equiv           60       1,243     pass
eco1-table-fault     96       712       pass
flat-timing          141      3,217     pass
eco1-flat-timing     156      3,252     pass
eco1-clock-report    35       619       pass
==================== ======== ========= ======

The run ended ``28 passed, 0 open, 0 failed`` after 5 hours 50 minutes.
The ECO top's run peaked 0.9 GB above the 30 GB that ``scripts/signoff.sh``
plans for a top, which the 41 GB budget absorbed.

Verdicts:

::

  SIGNOFF PASS nbf_tile: 27 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, faults, record                                   (S24)
  SIGNOFF PASS nbf_array: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record                                           (S25)
  SIGNOFF PASS nbf_array_eco1: 30 passed; not applicable: antenna,
    rebuilt, faults, record                                           (S26)

The routed DEFs of both 1.1 levels in R14 have the same SHA-256 digests as
those of a build of 1.1's release commit ``95b7468`` made on the same
machine the same day (``make all`` in a clone of its own): tile
``12f02ebe0b12...``, top ``d029e3c304a6...``; the routed netlists and the
tile's views are the same bytes too. R12's own build folder was on a
machine that has since been replaced, so the comparison is with that
rebuild of R12's commit, not with R12's files. S25's figures equal S18's
to the digits that ``runs/signoff.csv`` keeps, so its record left the file
unchanged, as S24's did for the tile.

Figures of the ECO top against the 1.1 top, both from R14:

=============================== ========================== ==========================
figure                          1.1 top (S25)              ECO top (S26)
=============================== ========================== ==========================
setup, func SS                  +26.8 ps (``frc_ready``)   +27.2 ps (``frc_ready``)
hold, func FF, registers        +9.2 ps                    +9.1 ps
input ports, hold FF            +16.1 ps (``ahb_hwdata``)  +18.0 ps (``ahb_hwrite``)
static IR drop, VDD and VSS     0.99% and 2.27%            0.99% and 2.27%
=============================== ========================== ==========================

The setup on ``frc_ready`` is also the least setup of each run. The port
hold figures are the least slack in sign-off's timing tables
(``timing/func/FF/sta.tsv``) over paths that start at an input port. The read path, timed by the router on the SS SPEF of each
run with the ``func`` constraints (``make nbf_array_eco1-read-path`` and
``make nbf_array-read-path`` with ``READ_PATH_SPEF``), from each table
SRAM to the host read register:

=================================== ============= =============
table SRAM (tooth.slot)             1.1 (S25)     ECO (S26)
=================================== ============= =============
0.0 (tile 0)                        +324.4 ps     +65.0 ps
0.1 (tile 1)                        no path       +131.3 ps
1.0 (tile 2), farthest              no path       +63.3 ps
1.1 (tile 3), farthest              no path       +65.9 ps
2.0 (tile 4)                        no path       +64.2 ps
2.1 (tile 5)                        no path       +66.0 ps
2.2 (tile 6)                        no path       +45.9 ps
2.3 (tile 7)                        no path       +106.6 ps
=================================== ============= =============

The worst, from SRAM 2.2, takes 240 ps from the SRAM's clock to its
output, then 351 ps through four wire-length buffers, the AO332 and OR3
of the multiplexer and three slew buffers. It arrives at 971.8 ps against
1017.8 ps required, with the launch clock at 381.2 ps and the capture
clock at 354.9 ps plus 21.9 ps of reconvergence credit, less 20 ps of
uncertainty and 19 ps of setup. The SRAMs of tooth 1, about 260 um above the host
read register, are the farthest and keep +63 to +66 ps. The router's
timer reads the port paths up to 9 ps more optimistically than sign-off
(+35.5 ps against +27.2 ps on ``frc_ready``), as in 1.1; its read-path
figures stand without a sign-off path of their own, since sign-off
reports only the least slack of each group.

Own checks on R14's ECO top, besides those in the table above:
scan shift 17 of 17 chains (chain 8 now 635 flops); control outputs known
after reset from X; broadcast 6 and table 7 edges at every tile; Vt mix
15.00% SLVT at the top and 13.09% in all (1.1: 11.14% and 12.67%); target
checks 24 of 24; the planted SRAM 5 fault read back from SRAM 5 only;
equivalence with the patched RTL (``make nbf_array_eco1-equiv``, 60 s). On
a copy of R14's stage folders, taken after its layout steps: equivalence
with the patched RTL's synthesized netlist (``make
nbf_array_eco1-equiv-synth``, EQUIVALENT, 10,317 registers, 28 s), flat
timing across both levels (SS setup +15.2 ps, FF hold +9.5 ps, ``core_clk``
skew 65.5 ps at SS and 51.9 ps at FF; 1.1 in R12: +15.2, +9.7 and 63.3),
the clock report (mean register arrival 369.7 ps at SS without OCV, clock
buffers 4.56 mW at TT from S26's power table; R14's own clock report step
read the same table), and ``make handoff`` and
``make handoff-1.1`` (24 views each; the top's abstract LEF and both plain
SDCs the same bytes in both).

Local CI run C1
---------------

C1 is ``.ci/run`` on a fresh clone of ``3be2817`` with an empty ``HOME``,
started beside R14 in a memory group of 12 GB that we set so that it
could not take memory from R14. It took 3,272 s and ended ``29 passed, 0
open, 1 failed``: the step with the 1.1 bench, mutants and coverage was
stopped at 276 s when it reached the group's limit (peak 12,490 MB), so C1
did not measure that step, and its failure is the group's. The ECO's steps
took 287 s (layout), 5 s (slack), 61 s (equivalence), 85 s (planted
fault) and 599 s (the ECO's bench), 17.3 minutes in all.

Release runs
------------

S27 is ``signoff run signoff/nbf_tile.toml --release`` on R14's build and
clone, with its own output folder. A first try at four cores in a 13 GB
memory group beside S25 was stopped by that group's limit after 921 s, in
the coverage check. The second ran at one core in a 10 GB group beside S25
and S26; it had passed 23 checks (the last ir, at 14,157 s) and had not
ended when the session closed, so it gives no verdict.

S28 and S29 ran in a later session on the same clone and build, whose
``runs/signoff.csv`` held the record that R14 wrote (the bytes committed
in ``5adbe70``), with an empty ``HOME`` and the default core count, one
after the other and nothing else running on the machine. S28 is
``signoff run signoff/nbf_tile.toml --release --out
build/signoff-release/nbf_tile``, S29 the same on
``signoff/nbf_array_eco1.toml`` with ``--out
build/signoff-release/nbf_array_eco1``:

::

  SIGNOFF PASS nbf_tile: 28 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, faults                          (S28, 1,567 s)
  SIGNOFF PASS nbf_array_eco1: 31 passed; not applicable: antenna, rebuilt,
    faults                                           (S29, 6,630 s)

The ``record`` check compares each run's figures with those of S24 and S26
and passed (16 and 17 items). In S29 the goals passed 8 of 8 and the
frozen check 6 of 6, with the same notes as S26 (983 placement changes
and 3 clock-tree changes allowed by ``frozen.except``). Their figures
equal S24's and S26's: setup +18.8 ps and hold +10.5 ps in the tile,
setup +27.2 ps, hold +9.1 ps and 126.79 mW at the ECO top. S29 took
6,630 s against S26's 9,406 s, which ran beside the one-core S27.
The mutants check of S29 notes the same two survivors as S26 and S25.
