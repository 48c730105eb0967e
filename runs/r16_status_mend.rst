Release 1.4: the STATUS answer after a short core reset
=======================================================

Release 1.4 mends one defect of the AHB slave and makes the last routing
stage of each level stop on router violations and wiring faults. The
mend changes the top's RTL, so the top was laid out again; the tile's
databases came out the same bytes as in 1.3.

The defect (S39, S40)
---------------------

A ``STATUS`` read whose core access completed just before a one-cycle
core reset answered OKAY with 0x00000001: bit 0 (idle) came from the
core's answer, made before the reset, and bit 1 (core ready) from the
slave's synchronized flag at completion, which had fallen by then. The
bench's ``core_reset`` run meets a ``STATUS`` read with a one-cycle core
reset 0 to 15 ``core_clk`` cycles after its address phase, at ``fab_clk``
periods of 3.1, 3.9, 4.7 and 5.3 ns.

============================== ====== ==================================================
RTL                            run    ``core_reset`` run
============================== ====== ==================================================
1.3 (``b0a3b76``)              S39    FAIL: 8 reads answered 0x00000001 (2 at 3.1 ns,
                                      3 at 3.9 ns, 3 at 4.7 ns), and the bench stopped
                                      after 8 errors
mended (``be6d1c2``)           S40    PASS: of 16 reads, 8, 11, 14 and 14 answered 0 at
                                      3.1, 3.9, 4.7 and 5.3 ns, the rest with bit 1 set
============================== ====== ==================================================

The mend's commit message counts 9 failing reads; the ninth ``BENCH
FAIL`` line of S39's log is the bench's notice that it stopped. S39 ran
``design`` and ``bench``; S40 ran ``design``, ``bench``,
``coverage`` and ``mutants``, and all four passed (the two mutant
survivors of 1.1 to 1.3 again). The mend: in ``nbf_ahb_slave``, a
completed access takes the core's answer unless it is a ``STATUS``
access and the slave sees the flag low; that access answers OKAY with 0,
as the slave's own answer does.

Routing faults at the last stage
--------------------------------

The eco stage of both levels and the tile's route stage now count the
design rule check's violations and the wiring check's faults
(``flow/common/routing.tcl``), write them to ``routing.txt`` and stop on
either unless ``signoff/pending`` lists ``LEVEL:routing``. Run on a copy of
the routed tile, the check stopped with 8 violations and 17 faults after
one cell was moved by 270 nm, and with 0 violations and 1 fault after
one net's wire was destroyed; on the unchanged tile it passed.

The counts that each routed stage printed:

=============================== ========== ========== ========
stage                           R22        R24        result
=============================== ========== ========== ========
tile route (violations, faults) 0, 0       0, 0       pass
tile eco                        0, 0       0, 0       pass
top route (router's report)     0          0          pass
top eco                         0, 0       0, 0       pass
=============================== ========== ========== ========

The layout (R22)
----------------

The tile's routed DEFs are the same bytes as 1.3's, so its views, its
sign-off and its figures are 1.3's. The top's netlist differs only in the
AHB slave, but its cells are numbered anew, and placement and the clock
tree came out anew:

* The tree brings ``core_clk`` to the top's registers 27 ps earlier than
  1.3's (380.2 against 406.8 ps mean at SS on placement estimates, and
  369.8 against 387.5 ps at sign-off), closer to the tiles' registers.
* The trunk nets near the SRAMs by the clock pin and at the top of the
  trunk come at 300 ps or later, while the SRAMs' aim, 55 ps before their
  drivers, fell to about 352 ps. With one BUFx12 on a feed within 120 um,
  the tree stage stopped: import buffer SRAM 0 at 382.0 ps against an
  aim of 351.4 ps. Forced through, that layout had 1,190 hold cells at the
  tree stage (400 of them into SRAM inputs) and 41,069 cells at its last
  stage.
* On one BUFx12, 92 um of feed took 120 ps from the trunk net to the SRAM
  pin, most of it in the wire into the SRAM's 25 fF clock pin. A feed over
  60 um now ends in a second BUFx12 beside the SRAM, and feeds may reach
  180 um. All twelve SRAM clocks land 9.1 ps before to 16.9 ps after
  their aim, eight of them on two buffers, and the tree stage leaves 287
  hold cells (1.3's layout: 487).
* The route stage's hold repair, to 5 ps of margin on global routes, then
  added 2,658 buffers, against 1,340 on 1.3's layout rebuilt from
  ``f44c3d7`` (its DEF the same bytes as R21's). By the registers they
  pad, most lie in the table coefficient pipelines (``coef4_q`` to
  ``coef6_q``, 120 bits a stage, behind a clock gate each) and into SRAM
  inputs. The top ends with 41,127 own cells (``make vt-mix``) against
  the 41,000 goal, which 1.3 met with 40,208.
* The worst port path at SS keeps +27.0 ps (S38): ``scan_in[8]`` into the
  chain head ``index2_q[6]`` of tooth 2, tile 0, through three hold cells
  (190 ps) from the inputs' hold repair, with the capture register's
  clock 53 ps before the ports' reference register. 1.3 kept +55.8 ps
  (S36) against the +30 ps target.

The partial sign-off run S38 on R22 passed placement, electrical, slack
and clocks. The spine carries 9,431 repeaters (``make nbf_array-census``
on R22), against 9,673 in R21.

Clean runs (R23, R24)
---------------------

The clean run R23 (``make signoff TILE_SIGNOFF_OPTIONS=--release
ARRAY_SIGNOFF_OPTIONS=--record`` on a fresh clone of ``f13be41``) built
both levels to the same DEFs as R22 and was cut off in the tile's sign-off
(S41) when the machine was replaced; nothing of it is counted here.

R24 is the same command on a fresh clone of ``f13be41`` on the new
machine, under ``env -i`` with an empty ``HOME`` and an empty build folder.
It took 89.6 minutes (5,374 s) and built the same DEFs as R22 (top sha256
``af0b5f94``, tile route ``ffcb4fba``, tile eco ``12f02ebe``, the tile's
the same bytes as 1.3's):

=============================== ======= ========== =====================
step                            seconds peak MB    result
=============================== ======= ========== =====================
layout of both levels           296     3,530      pass
GDS of the tile                 25      243        pass
GDS of the top                  100     1,631      pass
sign-off of the tile (S42)      1,123   29,143     PASS under the release
                                                   bars
sign-off of the top (S43)       3,747   31,117     OPEN (three goals)
own checks, 12 beside S43       5 to 55 2 to 3,209 all pass
clock report, power breakdown   10, 15  18, 773    pass
=============================== ======= ========== =====================

* Tile (S42): **SIGNOFF PASS** under the release bars, 27 checks; the
  record check matched 16 of 16 figures. Every figure is 1.3's (S35):
  setup +18.8 ps at SS, hold +10.5 ps at FF, 6.999 mW, 46,842 placed cells.
* Top (S43, ``--record``): **SIGNOFF OPEN**, 27 checks pass; open are the
  goals ``power_mw`` (127.11 mW against 125.8), ``placed_cells`` (41,127
  against 41,000) and ``wire_length_um`` (1.234M um against 1.15M), all
  listed in ``signoff/pending``; the IR goal (1.87% on VSS against 2.0%)
  passes. The record of 15 figures was written to the clone's
  ``runs/signoff.csv`` and is committed beside this record. Lock was not
  applicable in either run, since the clone had no locked files beside it.
* Top, release run S44 (``--release`` on the same build and clone, its
  ``runs/signoff.csv`` holding R24's record): **SIGNOFF FAIL** (3,855 s),
  since the release bars fail every open item: 28 checks pass, the record
  check among them (17 of 17 figures against R24's), and goals fail on the
  same three open items alone.

The top's worst paths in S43:

* setup at SS, func: +27.0 ps, ``scan_in[8]`` into
  ``u_table.g_tooth[2].g_tile[0].index2_q[6]``, the worst port path too;
* hold at FF: +10.9 ps, ``u_home.settling`` into ``u_home.settle_count[1]``
  (a scan link), in both modes; at SS +32.3 ps;
* output setup at SS: +77.3 ps into ``frc_data[97]``; setup in shift at
  SS: +156.2 ps;
* clock arrival at the registers: ``core_clk`` 369.8 ps at SS, 288.1 at
  TT and 244.4 at FF; ``fab_clk`` 66.5 at SS and 42.6 at FF; skew in the
  top 32.0 ps, port skew 15.7 ps at FF;
* IR drop: 1.14% on VDD and 1.87% on VSS (at ``clkbuf_0_core_clk``); 1.3
  had 1.68% on VSS (S36).

Own figures on R24's build: flat timing setup +15.2 ps at SS and hold
+10.7 ps at FF, with 55.1 ps of skew at SS and 46.6 at FF; table read
path +116.6 ps worst (table SRAM 2.1) against 1.3's +158.1 (R21); Vt mix
8.97% SLVT at the top and 12.46% in all; scan shift of 17 and 4 chains;
latencies 6 and 7; the planted table fault shows in SRAM 5 alone; the
floorplan targets pass (24 and 13), widest channel 10.10 um. ``make
nbf_array-clock-report``: 302 trunk buffers, clock buffers 5.04 mW at TT
(1.3: 5.77 mW), mean arrival 377.1 ps at SS on the router's extraction;
``make nbf_array-power-breakdown``: own cells 11.09 mW; ``make
nbf_array-census``: 9,431 spine repeaters, 595 hold cells on SRAM pins.

Queries on R24's routed top with the router's extraction
(``report_checks`` and pin arrivals, not committed): the worst port hold
at FF is +19.1 ps, ``ahb_haddr[8]`` into
``u_host.u_ahb_slave.phase_addr[8]`` (1.3: +22.6 ps, S36), and the
eight tile clock pins see ``core_clk`` at 180.9 to 208.4 ps at SS, within
the branch's 210 ps (1.3: up to 211.0 ps, R20).

``make handoff`` on R24's build wrote 22 views; the top's abstract LEF
is sha256 ``afb018aa``, as in 1.1 to 1.3.

Local CI run (C5)
-----------------

C5 is ``.ci/run`` under ``env -i`` on a fresh clone of ``1602643`` (the
design of ``f13be41``, with the record and pending rows of R24), with an
empty ``HOME`` and no other run on the machine: ``27 passed, 0 open, 0
failed`` in 812 s. Its longest step was the top's bench, mutants and
coverage (812 s, peak 11.8 GB); the flow built both levels to their last
stages (95 s and 166 s), and both eco stages and the tile's route stage
wrote 0 violations and 0 wiring faults.
