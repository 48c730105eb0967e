R15 to R17: the top laid out again, and its power and cells recovered
=====================================================================

Release 1.3 folds the table read-back of release 1.2 into the RTL (commit
``9f584be``: ``rtl/top`` and the bench are 1.2's patched files to the
byte) and lays the top out again. The tile does not change. The plan,
with S26's power by purpose and the targets, is in
``doc/specification.rst`` (Power and cells of the top).

Baseline (R15)
--------------

R15 is the folded RTL laid out with 1.1's scripts unchanged, at
``9f584be``. Its last stage stopped on one slew miss that the old scripts
never met: the fab_clk scan chain's tail flop sits by the AHB pins on the
left edge, 405 um from the ``scan_out[16]`` buffer on the bottom edge,
and nothing repairs that wire after the chains are linked again.

::

  output20265/A                         320.00  403.70  -83.70 (VIOLATED)
  Error: eco.tcl, 21 limit violations at the last stage

The stage writes its database before that check, and the figures below
come from it. S30 is a partial sign-off run (``--only power,ir``) on R15.
It found no tile run in the build folder and counted the tiles at 0 mW,
so its IR drop (1.52%) does not stand; its power, with the tiles' 8 x
6.999 mW added, does.

============================== ============ ============ ==================
figure                         1.2 (S26)    R15, S30     source
============================== ============ ============ ==================
top power at TT, workload      126.79 mW    126.60 mW    sign-off power
top's own cells                10.79 mW     10.58 mW     table
clock buffers                  4.56 mW      4.56 mW      table, ``clkbuf*``
placed cells                   46,654       43,947       table
spine repeaters (census)       14,685       11,993       ``make census``
hold cells on SRAM pins        1,356        1,618        census
setup at SS, hold at FF        +27.2, +9.1  +26.5, +8.0  last stage, router
============================== ============ ============ ==================

Laid out with the rest, the read-back costs far fewer cells than the ECO's
4,756: R15 has 2,707 cells fewer than S26 and about 1,070 more than the
1.1 top (S25, 42,881).

Tries (R16)
-----------

Each try changed one stage on R15's databases in a working tree, and was
judged at that stage. Clock tries were judged by the clock report at the
tree stage (``make nbf_array-clock-report`` with ``POWER=1``: the TT power
of root and trunk, which toggle every cycle, on placement estimates; the
mean register arrival at SS without OCV).

Clock. The builder balances the top's registers to the earliest tile and
pads them in the trunk to get there.

=================================================== ======= ====== ==========
try                                                 regs ps tree   root and
                                                            cells  trunk mW
=================================================== ======= ====== ==========
R15, 1.1's tree                                     383.5   856    4.01
register tree built without the tiles, then one     383.7   1,070  4.40
delay line of three BUFx4 at its root (310.0 ps
before the line)
the same with ``-max_skew 50``                      383.7   1,070  4.40
gates held at the RTL's ICGx1 while the tree is     390.6   1,065  3.47
built (leaves behind them: 6.12 against 4.05 mW at
the estimate's activity)
gates held at ICGx4                                 428.3   865    3.64
=================================================== ======= ====== ==========

Without the tiles to balance to, the builder makes a shallow, wide tree
(path depth 8 to 9 against 5 to 13, 1,049 buffers against 837), and the
delay line then brings it to the tiles; the width costs more than the
padding it saves. Holding the gates small takes their 6.2 fF clock pins
off the trunk (0.55 mW) but the gated branches slow down and every
register follows, which the tiles' window and the 380 ps target do not
allow. Neither was kept.

The tile branch is now derived from the tiles' pins and the SRAM columns
(``flow/nbf_array/cts.tcl``). Made smaller, the buffers that serve only
the near pair of tooth R1 moved its pins from 36 to 32.5 ps before the
others, and every register followed them later; the shared first buffer
of 1.1's tree, which the derivation now reproduces (buffers within 60 um
shared), is kept instead.

Spine repeaters. The timing-driven placement buffers nets as it places and
keeps the buffers (``repair_design delta area: 1398.397 um^2 (+59.07%)``).

=================================================== ============ ==========
try                                                 spine (own   placed
                                                    count)       stage
=================================================== ============ ==========
R15                                                 11,200       42,374
spine nets held from placement's buffering          10,664       40,645
(dont_touch): the placement buffers them anyway
spine nets routed on M6 and M7 (set_net_routing):   11,946 at    42,246
estimates take no notice                            placement
placement's spine buffers taken out, spine          9,464        38,278
buffered again by repair_design (kept)
the same with ``-max_wire_length`` 300 or 800 um    8,036 added  38,589
                                                    by the
                                                    repair
                                                    against
                                                    5,446
=================================================== ============ ==========

The spine's own count traces each repeater to the spine stage registers
at both ends; the census counts more (every net at a tile or SRAM pin).
Taken out and put back by the repair, broadcast stage 3 still has 822
repeaters on 63.9 mm of wire: its 128 nets each run from the trunk to the
three teeth.

SRAM hold cells. The SRAM holds its inputs 50 ps at every corner, and in
R15 its clock came 13 ps (median) after its drivers' at FF. Each SRAM's
clock is now tapped where it arrives about 35 ps at SS before its
drivers: the hold cells on SRAM pins fell from 1,504 to 678 at the last
stage (census).

Port setup. With the inputs' hold repaired only at the last stage, on
extracted wires, ``frc_ready`` got one HB2 (40.7 ps at SS) and kept
+17.7 ps of setup; a setup repair after it, on the plain constraints,
brought it to +27.0 ps.

Candidate (R17)
---------------

R17 is the top laid out with the scripts of commit ``563f221`` in a fresh
clone: 41,476 cells at the last stage, spine repeaters 9,693 and SRAM-pin
hold cells 1,060 (census), setup +40.5 ps at SS and hold +10.7 ps at FF by
the router's timer. Flat timing gave a skew across both levels of 70.2 ps
at SS, 0.2 ps over the block's share. Its sign-off run S32 was stopped
after the function checks had passed, and the clean run R18 on
``a615acb`` was cut off with the machine in the tile's sign-off run, so
neither left a verdict. The layout rebuilt to the same DEF on a new
machine, and the second round started from it.

SRAM clock feeds and hold cells (R19, R20)
------------------------------------------

Reading R17's hold cells by purpose (census, and the hold repair's log)
gave two causes. The SRAM clocks came only 35 ps at SS ahead of their
drivers, about 18 ps at FF, against the SRAM's 50 ps of hold, so 1,060
hold cells padded SRAM inputs. And 3,145 of the top's 4,342 hold cells
were HB1, the weakest hold cell, stacked up to five deep on the inputs.
Each try below changed the tree stage or the hold repair on R17's
placement and ran to the last stage (router's figures; the skew is from
``make nbf_array-flat-timing``).

=============================================== ====== ====== ========= ========
try (R19)                                       cells  skew   SRAM-pin  setup SS
                                                       ps     hold      ps
                                                              cells
=============================================== ====== ====== ========= ========
R17: aim 35 ps, buffer beside the SRAM          41,476 70.2   1,060     +40.5
a: aim 50 ps, beside the SRAM                   40,841 78.5   505       +47.4
b: aim 65 ps, beside the SRAM                   40,620 75.3   53        +46.6
c: aim 65 ps, buffer at the feed's driver,      41,073 64.0   --        +52.8
estimated at 20 ps
d: as c, estimated at 40 ps                     43,291 64.3   315       +45.5
e: aim 55 ps, at the driver, estimated at 40 ps 40,978 65.4   310       +59.2
f: e with hold repair by HB3 and HB4 only       40,430 63.5   --        +53.2
g: e with hold repair by HB2 to HB4             40,462 63.7   334       +60.1
h: g with the inputs' hold margin 10 ps, not 7  40,422 --     --        +60.2
i: h with a BUFx12f at each SRAM                39,918 71.3   --        +37.4
j: h with a BUFx10                              40,156 65.7   --        +33.0
R20: h with a BUFx12 (kept, ``6397194``)        40,195 65.3   --        +51.9
=============================================== ====== ====== ========= ========

Beside the SRAM, the buffer's wire to the SRAM loaded the trunk net, and
the registers on that net came later: the top's latest register moved from
404.6 to 409.8 ps (b) and 412.7 ps (a). At the feed's driver the wire is
the buffer's own load, and the latest register came at 398.1 ps (c). At an
aim of 65 ps some SRAM clocks landed up to 78 ps ahead (d), and the spine
took 1,576 more repeaters (11,236 against 9,660), so 55 ps was kept. Hold
repair on R17 without HB1 (HB3 and HB4 alone: 41,240 cells; HB4 alone:
41,302) took BUFx2 in its place; with HB2 allowed it kept the delay per
cell and the FF hold margin (f left +9.1 ps). The input margin and the
BUFx12 answer the review of g (``doc/design_review.rst``, M4 to M7): the
worst input hold at FF came from +9.5 to +21.8 ps, and the worst SRAM
clock slew at TT from 56.7 to 51.8 ps. A BUFx12f held the aim best but
loaded the trunk with 2.4 fF a pin and widened the skew.

R20 against R17 (census):

================================== ======= =======
cells by purpose                   R17     R20
================================== ======= =======
spine repeaters                    9,693   9,673
other repeaters and repair         2,857   2,884
hold cells at register pins        2,246   2,129
hold cells at SRAM pins            1,060   218
hold cells at scan inputs          487     416
hold cells at logic                518     287
hold cells at ports                31      36
clock tree                         957     957
routed signal cells, macros too    41,509  40,228
================================== ======= =======

Clock power. S33's power table gives the top's clock buffers 5.74 mW,
above 1.2's 4.56 mW: the trunk has 384 buffers (5.12 mW) against 292 in
R15, and the registers' mean arrival at SS is 395.8 ps against 377.0 ps
(``make nbf_array-clock-report``). The register trees' commands are those
of 1.1. On R15's placement the tree stage of 1.1 built 837 clock buffers
and that of 1.3 built 1,051, while on R20's placement 1.1's fixed tile
branch gave 977 and the derived one 927. The builder's count thus moves by
50 to 200 buffers with the branch's points alone, in either direction, and
the cause of the larger trunk was not isolated.

Partial sign-off runs on R20 (S33, S34)
---------------------------------------

S33 ran ``--only placement,routing,power,ir,goals`` on R20: 40,208 placed
cells, 1.226M um of wire, router and DRC clean. It found no whole run of
the tile in the build folder and counted the tiles at 0 mW, so its power
(71.79 mW) and drop do not stand. S34 ran ``--only power,ir`` with a
scratch configuration, not committed, that gave each tile the 6.9995 mW of
its own run (``[power] macro_mw``): 127.78 mW, and a drop of 1.49% on
``VDD`` and 1.68% on ``VSS``, at the builder's root by the notch corner.
The tiles' current moved the drop by 0.01 points, so S30's 1.52% on R15,
which left them out too, was nearly right. The pending list took S34's
power and S33's wire before the clean run.

Clean run (R21)
---------------

One ``make signoff TILE_SIGNOFF_OPTIONS=--release
ARRAY_SIGNOFF_OPTIONS=--record`` ran on commit ``3fa224f`` in a fresh
clone, under ``env -i`` with an empty ``HOME`` and an empty build folder.
It built both levels again to the same DEFs as R20 (and the tile to 1.2's),
and took 88.9 minutes:

=============================== ======= ========== ==========================
step                            seconds peak MB    result
=============================== ======= ========== ==========================
layout of both levels           301     3,504      pass
GDS of the tile                 30      246        pass
GDS of the top                  101     1,633      pass
sign-off of the tile (S35)      944     28,613     SIGNOFF PASS, release bars
sign-off of the top (S36)       3,855   29,517     SIGNOFF OPEN, goals
own checks, 12 beside S36       5 to 65 2 to 2,684 all pass
clock report, power breakdown   10, 20  19, 855    pass
=============================== ======= ========== ==========================

::

  SIGNOFF PASS nbf_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
  OPEN  goals        5 of 7 items passed, 0 s
          fail power_mw: 127.78 (at most 125.8) [open: ...]
          fail wire_length_um: 1.226e+06 (at most 1.15e+06) [open: ...]
  SIGNOFF OPEN nbf_array (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults, record

The clone had no locked files beside it, so the lock check was not
applicable in both runs; ``signoff lock`` on the project's checkout at
``3fa224f`` passes (49 files). The tile's record check matched R14's
figures (16 items). The top's worst paths in S36:

* setup at SS, func: +55.8 ps, ``hld_data[73]`` into
  ``u_hld_port.g_entry[1].entry_q[73]``, the worst port path too (1.2:
  +27.2 ps on ``frc_ready``);
* hold at FF: +10.7 ps, the scan link from
  ``u_force.u_out_port.g_entry[0].entry_q[32]`` to ``entry_q[30]``, in
  both modes; the worst port hold is +22.6 ps (``ahb_hsel``);
* hold at SS: +28.9 ps; setup in shift at SS: +160.0 ps.

Own checks on the same build: scan shift of all 17 chains at the top and 4
in the tile, control outputs after reset and the latencies (6 and 7) on
the routed netlists, the planted fault in table SRAM 5 (one word differs,
the other seven SRAMs read back clean), the floorplan targets (24 and 13),
the Vt mix (9.39% SLVT at the top, 12.51% in all), the spine report, the
read path (+158.1 ps at SS from table SRAM 2.1, the worst), and flat
timing (setup +15.2 ps at SS, hold +10.7 ps at FF, skew 65.3 ps at SS).
The power breakdown adds up with the macros to S36's 127.783 mW; the
top's clock is 6.04 mW of its 11.76 mW (1,059 cells), of which the
trunk's ungated buffers are 4.32 mW.

Recovery against 1.2:

====================================== =============== =========== ==========================
figure                                 1.2 (run)       1.3 target  1.3 (run)
====================================== =============== =========== ==========================
top power at TT on the workload        126.79 mW (S26) 125.8 mW    127.78 mW (S36), open
top's own cells at TT                  10.79 mW (S26)  9.8 mW      11.76 mW (S36), open
top clock buffers at TT                4.56 mW (S26)   3.5 mW      5.77 mW (S36), open
spine repeaters (census)               14,685 (S26)    8,000       9,673 (R21), open
top placed cells                       46,654 (S26)    41,000      40,208 (S36), met
top wire length                        1.289M um (S26) 1.15M um    1.226M um (S36), open
worst port setup at SS                 +27.2 ps (S26)  +30 ps      +55.8 ps (S36), met
top static IR drop on VSS              2.27% (S26)     2.0%        1.68% (S36), met
====================================== =============== =========== ==========================

Release run (S37)
-----------------

The sign-off command then ran with ``--release`` on the top, in the same
clone and build, with ``runs/signoff.csv`` holding R21's record (the bytes
committed in ``6f6bae1``). It took 3,947 s::

  FAIL  goals        5 of 7 items passed, 0 s
          fail power_mw: 127.78 (at most 125.8) [open: ...]
          fail wire_length_um: 1.226e+06 (at most 1.15e+06) [open: ...]
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF FAIL nbf_array (not signed off): 28 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, faults

The release bars fail every open item, so the two open goals fail the
top's release run; every other check passes. The tile's run in R21 was
its release run (S35, PASS).

