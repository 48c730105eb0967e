Release 1.5: the top laid out again without 1.4's losses
========================================================

Release 1.4 laid the top out again for the ``STATUS`` mend, and the new
layout lost four figures that 1.3 met or stated: the placed-cell goal, the
worst port setup at SS, the routed wire and the SRAM clocks' landing.
Release 1.5 keeps the mended RTL and mends the layout scripts of the top.
The tile's scripts and databases are unchanged (tile route DEF
``ffcb4fba``, eco DEF ``12f02ebe``, as in 1.3 and 1.4).

Cause
-----

We rebuilt both releases with ``make all``: 1.4 at ``d0f0e28`` (R25, the
top DEF ``af0b5f94`` of R24) and 1.3 at ``f44c3d7`` (R26, top DEF
``28fc868c``). Their logs show where the cells went:

* The route stage's repair added 2,665 cells to 1.4 and 1,355 to 1.3.
  Its setup pass sized 3,586 cells, most of them up, and its last hold
  pass began with 77 ends below 0 ps at FF and added 2,197 hold cells
  (1.3: 2 ends, 1,336 cells). The router's hold repair pads the ends that
  meet its 5 ps margin narrowly as well as those that miss it, and the eco
  stage repairs hold again on extracted wires.
* The tree came 27 ps earlier at the top's registers (380.2 against 406.8
  ps mean at SS on placement estimates), and the SRAMs' aims fell with
  it. The import buffer SRAM 1 found no trunk net within 180 um early
  enough, and its clock landed 16.9 ps after its aim. The feed estimate
  (40 ps a buffer and 0.3 ps/um) expected two-buffer feeds 28 ps later
  than they came, so the ten feeds tried were often not the best ones.
* The worst port path, ``scan_in[8]`` into a chain head, carried three
  hold cells (190 ps at SS) from the inputs' hold pass.
* The routed wire (1,233,839 against 1,226,020 um) came from placement:
  the placed half-perimeter was 1,166,572 against 1,164,248 um, and the
  top's place stage ended on legalization, with no improvement pass, while
  the tile's place and tree stages have one.

Tries
-----

Each try is the flow from the first stage that it changes, on the 1.4 RTL
and the unchanged tile, built from a working tree. Figures are the eco
stage's own timing (SS setup, FF hold), the router's wire count, the cells
that ``make vt-mix`` counts, and the latest SRAM clock after its aim in the
tree stage's ``sram_clocks.txt``.

==== ============================================= ====== ========= ====== ====== ========
run  change, on top of the row before unless noted cells  wire um   SS ps  FF ps  SRAM ps
==== ============================================= ====== ========= ====== ====== ========
R26  1.3 (``f44c3d7``) rebuilt                     40,208 1,226,020 +51.9  +11.3  +12.3
R25  1.4 (``d0f0e28``) rebuilt                     41,127 1,233,839 +25.9  +11.0  +16.9
R27  route stage mends only ends that miss         39,534 1,232,624 +36.5  +11.0  +16.9
R28  R27 and the eco stage's register pass too     38,377 1,231,887 +33.1  +5.2   +16.9
R29  R27 and the tree stage too                    39,546 1,232,572 +65.7  +10.6  +16.9
R30  R29, SRAM feed search, eco inputs' pass       39,521 1,231,819 +50.7  +10.1  +4.6
R31  R30 with the configuration flops in a box     38,957 1,222,356 +45.5  +11.3  +8.9
R32  R30 with 20% of the tracks held back, not 30% 39,446 1,227,704 +55.9  +10.1  +4.6
R33  R30 and ``improve_placement`` at placement    39,068 1,202,261 +41.4  +11.2  +5.3
==== ============================================= ====== ========= ====== ====== ========

* R27: with the router's option that mends only the ends missing the
  margin, the route stage added 571 cells. R29 takes the same option to
  the tree stage, whose hold cells fell from 287 to 115, and the eco
  stage's setup rose to +65.7 ps; the cells come out the same.
* R28 stopped the padding at the eco stage too. It saved 1,150 more cells
  but left hold at +5.2 ps at FF in the flow's view, against the +10 ps
  that the ports are to keep in sign-off, so the last stage keeps its
  padding.
* R30: the SRAM feed search of ``a1683ba``. The estimate is a fit to the
  120 feeds timed in R31 (42 ps and 0.68 ps/um on one buffer, 51 ps and
  0.32 ps/um on two, 4 ps rms), feeds may reach 240 um, twenty are tried,
  the shortest in the window stays, a late miss counts twice, and a
  two-buffer feed has SLVT buffers. The twelve clocks land 9.1 ps before
  to 4.6 ps after their aims. With the tree and route stages no longer
  padding, the inputs' pass at the eco stage added 1,851 cells against
  1,251 in R25.
* R31 held the 32 ``CUTOFF`` and ``INV_RC2`` flops in a box at the middle
  of the tiles' configuration pins. Its placement came out anew, with
  9.5k um less wire, but the configuration nets themselves grew from
  28.3k to 30.7k um, so the box was not kept. Its layout showed two other
  faults. The inputs' hold pass reached its 5% cap and stopped the stage,
  and with a 10% cap it put a hold cell at the head of ``frc_ready``,
  leaving +6.9 ps of setup. Keeping 35 ps of setup in that pass gave
  +45.5 ps with the same cells, and ``9f30ac4`` takes both changes. Two of
  its SRAMs had no feed in the window (+14.1 and +14.6 ps with the fitted
  estimate); counting a late miss twice took feeds 22.0 and 17.1 ps early
  instead.
* R32 held back 20% of the tracks in the global route in place of 30%,
  with 0 router violations. It took 4.1k um off the wire; R33 took more,
  so the track share stays.
* R33: ``improve_placement`` after the last legalization of the place
  stage cut the placed half-perimeter by 2.1% (1,166,572 to 1,142,374 um)
  and the routed wire by 29.6k um. The route stage then added 156 cells,
  and the tree came 401.5 ps at SS at the registers (mean, placement
  estimates), as in 1.3.

The build of ``86c5bd3`` with ``make all`` (R34) gave R33's top DEF to the
byte (sha256 ``4163bb3f``) and the tile's DEFs of 1.3 and 1.4.

By purpose (``make nbf_array-census``), the hold cells of the three
layouts:

=============================== ======== ======== ========
hold cells padding              1.3 R26  1.4 R25  1.5 R33
=============================== ======== ======== ========
an SRAM pin                     218      595      402
a register pin                  2,129    2,561    1,693
a port                          36       210      0
a scan input                    416      542      439
=============================== ======== ======== ========

The partial sign-off run S45 on R33 (placement, electrical, slack and
clocks) passed all four: setup +43.0 ps at SS, the worst a port path
(``frc_ready`` into ``u_force.u_out_port.count[0]``), hold +11.1 ps at FF,
39,068 placed cells.

Clean run (R35)
---------------

R35 is ``make signoff TILE_SIGNOFF_OPTIONS=--release
ARRAY_SIGNOFF_OPTIONS=--record`` on a fresh clone of ``e11e18e`` under
``env -i`` with ``FLOW_HOME`` set, an empty ``HOME`` and an empty build
folder. Two earlier starts under ``env -i`` without ``FLOW_HOME`` stopped
at the tile's synthesis within seconds, since the kit's path comes from
it; they are not counted. R35 took 107.2 minutes (6,431 s), against 89.6
for R24, most of it in the top's run. It built R33's DEFs again (top
``4163bb3f``, tile route ``ffcb4fba``, tile eco ``12f02ebe``), and every
routed stage wrote 0 router violations and 0 wiring faults.

=============================== ======= ========== =====================
step                            seconds peak MB    result
=============================== ======= ========== =====================
layout of both levels           285     3,528      pass
GDS of the tile                 25      242        pass
GDS of the top                  96      1,625      pass
sign-off of the tile (S46)      1,073   29,952     PASS under the release
                                                   bars
sign-off of the top (S47)       4,827   30,862     OPEN (two goals)
own checks, 12 beside S47       5 to 85 2 to 3,217 all pass
clock report, power breakdown   10, 25  17, 768    pass
=============================== ======= ========== =====================

* Tile (S46): **SIGNOFF PASS** under the release bars, 27 checks; the
  record check matched 16 of 16 figures, which are 1.4's: setup +18.8 ps
  at SS, hold +10.5 ps at FF, 6.999 mW.
* Top (S47, ``--record``): **SIGNOFF OPEN**, 27 checks pass; open are the
  goals ``power_mw`` (127.51 mW against 125.8) and ``wire_length_um``
  (1.202M um against 1.15M), both listed in ``signoff/pending``. The goals
  for placed cells (39,068 against 41,000) and IR drop (1.80% on VDD
  against 2.0%) pass. The record was written to the clone's
  ``runs/signoff.csv`` and is committed beside this record.

The top's figures in S47, with S43's (1.4) beside them:

=================================== ========================== ==========================
figure                              1.5 (S47)                  1.4 (S43)
=================================== ========================== ==========================
worst setup at SS, func             +43.0 ps, ``frc_ready``    +27.0 ps, ``scan_in[8]``
                                    into ``count[0]`` of the   into a chain head
                                    force port
worst hold at FF                    +11.1 ps, a force entry    +10.9 ps, a scan link
                                    scan link
worst setup at SS, shift            +163.0 ps                  +156.2 ps
placed cells                        39,068                     41,127
routed wire                         1,202,261 um               1,233,839 um
power at TT on the workload         127.51 mW                  127.11 mW
``core_clk`` mean arrival, SS / FF  387.6 / 255.1 ps           369.8 / 244.4 ps
``fab_clk`` mean arrival, SS / FF   66.5 / 42.5 ps             66.5 / 42.6 ps
skew in the top, port skew          27.7 ps, 10.4 ps           32.0 ps, 15.7 ps
IR drop, VDD / VSS                  1.80% / 1.17%              1.14% / 1.87%
coverage, lines / branches          99.87% / 99.59%            99.87% / 99.59%
mutant survivors                    the same two               two
=================================== ========================== ==========================

The register trees now come later, as in 1.3 (387.5 ps, S36), balanced to
the tiles' registers; 1.4's came 18 ps earlier than that. The 380 ps
target that 1.4 met is missed by 7.6 ps, and the clock buffers draw more
than in 1.4 (below). Both are listed in ``signoff/pending``
(``clock_arrival_top``, ``clock_power_top``).

Own figures on R35's build: flat timing setup +15.2 ps at SS and hold
+10.7 ps at FF, with 63.6 ps of skew at SS and 48.1 at FF (1.4: 55.1 and
46.6); table read path +144.2 ps worst (table SRAM 2.1; 1.4: +116.6); Vt
mix 7.34% SLVT at the top and 12.33% in all; scan shift of 17 and 4
chains; latencies 6 and 7; the planted table fault shows in SRAM 5 alone;
the floorplan targets pass. ``make nbf_array-clock-report``: 366 trunk
buffers (4.96 mW), clock buffers 5.58 mW at TT (1.4: 302 and 5.04 mW),
mean arrival 394.7 ps at SS on the router's extraction. ``make
nbf_array-power-breakdown``: own cells 11.50 mW, 5.92 mW of it outside
the clock buffers (1.4: 11.09 and 6.05 mW). ``make nbf_array-equiv`` on
R34's build: equivalent.

Queries on R34's routed top (the same DEF) with the router's extraction
(``report_checks`` and pin arrivals, not committed): the worst input
hold at FF is +15.4 ps, ``frc_ready`` into ``u_force.u_out_port.count[1]``
(1.4: +19.1 ps), and +22.7 ps on ``fab_clk`` (``ahb_hwdata[14]``); the
eight tile clock pins see ``core_clk`` at 183.8 to 213.2 ps at SS, 3.2 ps
over the branch's 210 ps target at tiles 5 and 7 (1.4: 208.4 ps), which
``signoff/pending`` lists (``tile_branch_top``).

``make handoff`` on R35's build wrote 22 views for commit ``e11e18e``;
the top's abstract LEF is sha256 ``afb018aa``, as in 1.1 to 1.4.

Release run (S48)
-----------------

S48 is ``signoff run signoff/nbf_array.toml --release`` on R35's build
and clone, whose ``runs/signoff.csv`` held R35's record, under the same
environment: **SIGNOFF FAIL** (3,946 s), since the release bars fail every
open item. 28 checks pass, the record check among them (17 of 17 figures
against R35's), and goals fail on the power and wire goals alone.

What was not run: a local CI run on this release. CI runs on the
landing.
